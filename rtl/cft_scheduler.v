module cft_scheduler #(
  parameter DEPTH = 41
) (
  input clock,
  input reset,
  input test_enable,

  // segment closed by a cell
  input push,
  input [4:0] push_context,
  input [7:0] push_length,
  input [7:0] push_start,
  input push_bad,
  input push_short,
  input [15:0] push_destination,
  input [31:0] push_template,
  input [7:0] push_row,
  input [5:0] push_offset,

  // segment closed by a flush
  input flush_push,
  input [4:0] flush_context,
  input [7:0] flush_length,
  input [7:0] flush_start,
  input flush_bad,
  input [15:0] flush_destination,
  input [31:0] flush_template,
  input [7:0] flush_row,
  input [5:0] flush_offset,

  // flushes picked and not yet closed
  input [1:0] flushes_ahead,

  input pop,
  output reg head_valid,
  output [4:0] head_context,
  output [7:0] head_length,
  output [7:0] head_start,
  output head_bad,
  output head_short,
  output [15:0] head_destination,
  output [31:0] head_template,
  output [7:0] head_row,
  output [5:0] head_offset,

  output room
);

  localparam ENTRY = 85;
  localparam STORED = DEPTH - 1;

  // entries are registered on the way in, which keeps the pointer stage's fanout to one register
  reg cell_valid;
  reg flush_valid;
  reg [ENTRY-1:0] cell_entry;
  reg [ENTRY-1:0] flush_entry;
  wire cell_clock;
  wire flush_clock;

  always @(posedge clock) begin
    if (reset) begin
      cell_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      cell_valid <= push;
      flush_valid <= flush_push;
    end
  end

  cft_clock_gate cell_gate (
    .clock(clock),
    .enable(push),
    .test_enable(test_enable),
    .gated_clock(cell_clock)
  );

  cft_clock_gate flush_gate (
    .clock(clock),
    .enable(flush_push),
    .test_enable(test_enable),
    .gated_clock(flush_clock)
  );

  always @(posedge cell_clock)
    cell_entry <= {push_context, push_length, push_start, push_bad, push_short, push_destination, push_template, push_row, push_offset};

  always @(posedge flush_clock)
    flush_entry <= {flush_context, flush_length, flush_start, flush_bad, 1'b1, flush_destination, flush_template, flush_row, flush_offset};

  // The two entries of one cycle belong to different contexts, so their order is free. The cell's
  // goes first.
  reg [ENTRY-1:0] head;
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg [5:0] stored_count;
  wire [ENTRY*STORED-1:0] entries;
  wire head_clock;
  wire stored_empty = stored_count == 6'd0;
  wire head_free = pop | ~head_valid;
  wire head_from_store = head_free & ~stored_empty;
  wire head_from_arrival = head_free & stored_empty & (cell_valid | flush_valid);
  wire [ENTRY-1:0] first_entry = cell_valid ? cell_entry : flush_entry;

  // arrivals that go to the store: none, one at the write pointer, or two
  wire store_one = (cell_valid | flush_valid) & ~(head_from_arrival & ~(cell_valid & flush_valid));
  wire store_two = cell_valid & flush_valid & ~head_from_arrival;
  wire [ENTRY-1:0] store_first = (cell_valid & ~head_from_arrival) ? cell_entry : flush_entry;
  wire [5:0] write_next = (write_pointer == STORED - 1) ? 6'd0 : write_pointer + 6'd1;
  wire [5:0] write_after = (write_next == STORED - 1) ? 6'd0 : write_next + 6'd1;

  // Even and odd entries have a write bus each. Two entries of one cycle land at neighbouring
  // places, one on each bus, which needs an even store size.
  wire [ENTRY-1:0] even_data = write_pointer[0] ? flush_entry : store_first;
  wire [ENTRY-1:0] odd_data = write_pointer[0] ? store_first : flush_entry;

  genvar e;
  generate
    for (e = 0; e < STORED; e = e + 1) begin : entry
      wire entry_clock;
      reg [ENTRY-1:0] data;

      cft_clock_gate gate (
        .clock(clock),
        .enable((store_one & (write_pointer == e)) | (store_two & (write_next == e))),
        .test_enable(test_enable),
        .gated_clock(entry_clock)
      );

      if (e % 2 == 0) begin : even
        always @(posedge entry_clock)
          data <= even_data;
      end else begin : odd
        always @(posedge entry_clock)
          data <= odd_data;
      end

      assign entries[ENTRY*e +: ENTRY] = data;
    end
  endgenerate

  cft_clock_gate head_gate (
    .clock(clock),
    .enable(head_from_arrival | head_from_store),
    .test_enable(test_enable),
    .gated_clock(head_clock)
  );

  always @(posedge head_clock)
    head <= head_from_store ? entries[ENTRY*read_pointer +: ENTRY] : first_entry;

  always @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored_count <= 6'd0;
    end else begin
      head_valid <= head_from_arrival | head_from_store | (head_valid & ~pop);
      if (store_two)
        write_pointer <= write_after;
      else if (store_one)
        write_pointer <= write_next;
      if (head_from_store)
        read_pointer <= (read_pointer == STORED - 1) ? 6'd0 : read_pointer + 6'd1;
      stored_count <= stored_count + {5'd0, store_one} + {5'd0, store_two} - {5'd0, head_from_store};
    end
  end

  // Four entries cover the segments that may still close without a further check: those of the
  // two cells ahead of the pointer stage, a cell taken now and a flush picked beside it.
  wire [5:0] held = stored_count + {5'd0, head_valid} + {5'd0, cell_valid} + {5'd0, flush_valid} + {4'd0, flushes_ahead};

  assign room = held <= DEPTH - 4;

  assign {head_context, head_length, head_start, head_bad, head_short, head_destination, head_template, head_row, head_offset} = head;

endmodule
