module cft_scheduler #(
  parameter DEPTH = 40
) (
  input clock,
  input reset,
  input test_enable,

  input push,
  input [4:0] push_context,
  input [7:0] push_length,
  input [7:0] push_start,
  input push_bad,
  input push_flushed,
  input [15:0] push_sequence,
  input [15:0] push_destination,
  input [31:0] push_template,
  input [7:0] push_row,
  input [5:0] push_offset,

  input pop,
  output reg head_valid,
  output [4:0] head_context,
  output [7:0] head_length,
  output [7:0] head_start,
  output head_bad,
  output head_flushed,
  output [15:0] head_sequence,
  output [15:0] head_destination,
  output [31:0] head_template,
  output [7:0] head_row,
  output [5:0] head_offset,

  output room
);

  localparam ENTRY = 101;
  localparam STORED = DEPTH - 1;

  // entries are registered on the way in, which keeps the pointer stage's fanout to one register
  reg push_valid;
  reg [ENTRY-1:0] pushed;
  wire push_clock;

  always @(posedge clock) begin
    if (reset)
      push_valid <= 1'b0;
    else
      push_valid <= push;
  end

  cft_clock_gate push_gate (
    .clock(clock),
    .enable(push),
    .test_enable(test_enable),
    .gated_clock(push_clock)
  );

  always @(posedge push_clock)
    pushed <= {push_context, push_length, push_start, push_bad, push_flushed, push_sequence, push_destination, push_template, push_row, push_offset};

  // the oldest entry sits in its own register so that the egress reads it straight from flops
  reg [ENTRY-1:0] head;
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg [5:0] stored_count;
  wire [ENTRY*STORED-1:0] entries;
  wire stored_empty = stored_count == 6'd0;
  wire head_from_push = push_valid & (pop ? stored_empty : ~head_valid);
  wire head_from_store = pop & ~stored_empty;
  wire store = push_valid & ~head_from_push;
  wire head_clock;

  genvar e;
  generate
    for (e = 0; e < STORED; e = e + 1) begin : entry
      wire entry_clock;
      reg [ENTRY-1:0] data;

      cft_clock_gate gate (
        .clock(clock),
        .enable(store & (write_pointer == e)),
        .test_enable(test_enable),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock)
        data <= pushed;

      assign entries[ENTRY*e +: ENTRY] = data;
    end
  endgenerate

  cft_clock_gate head_gate (
    .clock(clock),
    .enable(head_from_push | head_from_store),
    .test_enable(test_enable),
    .gated_clock(head_clock)
  );

  always @(posedge head_clock)
    head <= head_from_store ? entries[ENTRY*read_pointer +: ENTRY] : pushed;

  always @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored_count <= 6'd0;
    end else begin
      head_valid <= head_from_push | head_from_store | (head_valid & ~pop);
      if (store)
        write_pointer <= (write_pointer == STORED - 1) ? 6'd0 : write_pointer + 6'd1;
      if (head_from_store)
        read_pointer <= (read_pointer == STORED - 1) ? 6'd0 : read_pointer + 6'd1;
      if (store & ~head_from_store)
        stored_count <= stored_count + 6'd1;
      else if (head_from_store & ~store)
        stored_count <= stored_count - 6'd1;
    end
  end

  // three entries cover the segments that the cell taken now and the two ahead of it may close
  assign room = stored_count + {5'd0, head_valid} + {5'd0, push_valid} <= DEPTH - 3;

  assign {head_context, head_length, head_start, head_bad, head_flushed, head_sequence, head_destination, head_template, head_row, head_offset} = head;

endmodule
