module cft_row_pool #(
  parameter CONTEXTS = 32
) (
  input clock,
  input reset,
  input test_enable,

  // allocation at the pointer stage
  output [7:0] alloc_row,
  input consume,

  // links
  input link_write,
  input [7:0] link_row,
  input [7:0] link_next,
  input [7:0] link_read_row,
  output [7:0] link_read_next,

  // rows returned by the egress
  input free_valid,
  input [7:0] free_row,

  output reg [8:0] free_rows,
  output room
);

  // after the reset sweep context c owns row c
  localparam [255:0] RESET_MAP = ~((256'd1 << CONTEXTS) - 256'd1);
  localparam integer RESET_FREE = 256 - CONTEXTS;

  // free bitmap with find-first
  reg [255:0] free_map;
  wire found;
  wire [7:0] first_free;
  wire [255:0] first_free_bit;

  cft_find_first #(
    .WIDTH(256),
    .INDEX_BITS(8)
  ) finder (
    .bits(free_map),
    .found(found),
    .index(first_free),
    .first(first_free_bit)
  );

  // two prefetched rows, so that allocations in consecutive cycles find one ready
  reg [7:0] slot0;
  reg [7:0] slot1;
  reg slot0_valid;
  reg slot1_valid;
  wire refill = found & ~(slot0_valid & slot1_valid);

  // The returned row is decoded only when one is returned, so that an unknown row number in
  // simulation does not spread to the whole map.
  wire [255:0] returned_bit = free_valid ? (256'd1 << free_row) : 256'd0;

  always @(posedge clock) begin
    if (reset)
      free_map <= RESET_MAP;
    else
      free_map <= (free_map & ~(first_free_bit & {256{refill}})) | returned_bit;
  end

  // consume arrives late in the cycle, so it only steers the last multiplexer
  always @(posedge clock) begin
    if (reset) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      slot0_valid <= consume ? (slot1_valid | refill) : (slot0_valid | refill);
      slot1_valid <= ~consume & (slot1_valid | (slot0_valid & refill));
    end
  end

  always @(posedge clock) begin
    if (consume)
      slot0 <= slot1_valid ? slot1 : first_free;
    else if (~slot0_valid)
      slot0 <= first_free;
    if (~slot1_valid)
      slot1 <= first_free;
  end

  assign alloc_row = slot0;

  // free count includes the prefetched rows
  wire [8:0] free_rows_returned = free_rows + {8'd0, free_valid};

  always @(posedge clock) begin
    if (reset)
      free_rows <= RESET_FREE[8:0];
    else
      free_rows <= consume ? free_rows_returned - 9'd1 : free_rows_returned;
  end

  // three rows cover the cell taken now and the two still ahead of the pointer stage
  assign room = free_rows >= 9'd3;

  // next-row links
  wire [2047:0] links;

  genvar r;
  generate
    for (r = 0; r < 256; r = r + 1) begin : row
      wire link_clock;
      reg [7:0] next;

      cft_clock_gate gate (
        .clock(clock),
        .enable(link_write & (link_row == r)),
        .test_enable(test_enable),
        .gated_clock(link_clock)
      );

      always @(posedge link_clock)
        next <= link_next;

      assign links[8*r +: 8] = next;
    end
  endgenerate

  assign link_read_next = links[8*link_read_row +: 8];

endmodule
