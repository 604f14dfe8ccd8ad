module cft_in_buffer #(
  parameter IN_CREDITS = 4
) (
  input clock,
  input reset,
  input test_enable,
  input in_valid,
  input [511:0] in_data,
  output reg in_credit,
  input credit_enable,
  input take,
  output head_valid,
  output [511:0] head_data,
  output [15:0] head_code,
  output received
);

  // The port register is the last of the entries: it keeps its cell while the queue is full,
  // which happens only when every credit is out, so no cell can arrive then.
  localparam DEPTH = IN_CREDITS - 1;
  localparam integer LAST = DEPTH - 1;

  // port register
  reg port_valid;
  reg port_arrival;
  reg [511:0] port_data;
  wire port_clock;
  wire port_moves;

  always @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_arrival <= 1'b0;
    end else begin
      port_valid <= in_valid | (port_valid & ~port_moves);
      port_arrival <= in_valid;
    end
  end

  cft_clock_gate port_gate (
    .clock(clock),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clock(port_clock)
  );

  always @(posedge port_clock)
    port_data <= in_data;

  assign received = port_arrival;

  // payload code of each cell as it arrives, kept with the cell so that the head select stays out of the tree
  wire [15:0] port_code;

  cft_crc #(
    .WIDTH(16),
    .POLYNOMIAL(32'h0000_1021),
    .BYTES(54)
  ) payload_crc (
    .state(16'hFFFF),
    .data(port_data[495:64]),
    .next_state(port_code)
  );

  // queue behind the port register
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] count;
  wire [512*DEPTH-1:0] entries;
  wire [16*DEPTH-1:0] codes;
  wire queue_empty = count == 3'd0;
  wire queue_full = count == DEPTH[2:0];
  wire push = port_valid & ~(queue_empty & take) & ~queue_full;
  wire pop = take & ~queue_empty;

  assign port_moves = push | (queue_empty & take);

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      wire entry_clock;
      reg [511:0] data;
      reg [15:0] code;

      cft_clock_gate gate (
        .clock(clock),
        .enable(push & (write_pointer == e)),
        .test_enable(test_enable),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= port_data;
        code <= port_code;
      end

      assign entries[512*e +: 512] = data;
      assign codes[16*e +: 16] = code;
    end
  endgenerate

  always @(posedge clock) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST[1:0]) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == LAST[1:0]) ? 2'd0 : read_pointer + 2'd1;
      if (push & ~pop)
        count <= count + 3'd1;
      else if (pop & ~push)
        count <= count - 3'd1;
    end
  end

  // cells bypass the queue while it is empty
  assign head_valid = port_valid | ~queue_empty;
  assign head_data = queue_empty ? port_data : entries[512*read_pointer +: 512];
  assign head_code = queue_empty ? port_code : codes[16*read_pointer +: 16];

  // credits: the initial ones once the core may take cells, then one per cell taken
  reg [2:0] initial_credits;
  wire initial_return = (initial_credits != 3'd0) & credit_enable & ~take;

  always @(posedge clock) begin
    if (reset) begin
      in_credit <= 1'b0;
      initial_credits <= IN_CREDITS[2:0];
    end else begin
      in_credit <= take | initial_return;
      if (initial_return)
        initial_credits <= initial_credits - 3'd1;
    end
  end

endmodule
