module cft_header #(
  parameter CONTEXTS = 32
) (
  input clock,
  input reset,
  input test_enable,

  // input buffer
  input head_valid,
  input [511:0] head_data,
  input [15:0] head_code,
  output take,
  input room,

  // map access from the register port
  input map_request,
  input map_write,
  input [7:0] map_index,
  input [63:0] map_write_data,
  output reg map_done,
  output [63:0] map_read_data,

  // context macro read
  output context_read_enable,
  output [4:0] context_read_address,

  // operation at the pointer stage
  output reg op_accept,
  output reg op_drop_header,
  output reg op_drop_map,
  output reg op_drop_payload,
  output reg op_charge,
  output reg [4:0] op_context,
  output reg op_sop,
  output reg op_eop,
  output reg [5:0] op_length,
  output reg [15:0] op_destination,
  output reg [31:0] op_template,
  output reg op_same_fields,
  output reg [431:0] op_payload
);

  // lookup slot: map access first, then a cell
  wire take_map = map_request & ~map_done;

  assign take = ~take_map & head_valid & room;

  // map macro
  wire [63:0] map_data;

  cft_map_ram map (
    .clock(clock),
    .test_enable(test_enable),
    .enable(take | take_map),
    .write(take_map & map_write),
    .address(take_map ? map_index : head_data[7:0]),
    .write_data(map_write_data),
    .read_data(map_data)
  );

  assign map_read_data = map_data;

  // header stage register
  reg cell_valid;
  reg [63:0] header_2;
  reg [15:0] payload_code_2;
  reg [15:0] payload_expected_2;
  reg [431:0] payload_2;
  wire header_clock;

  always @(posedge clock) begin
    if (reset) begin
      cell_valid <= 1'b0;
      map_done <= 1'b0;
    end else begin
      cell_valid <= take;
      map_done <= take_map;
    end
  end

  cft_clock_gate header_gate (
    .clock(clock),
    .enable(take),
    .test_enable(test_enable),
    .gated_clock(header_clock)
  );

  always @(posedge header_clock) begin
    header_2 <= head_data[63:0];
    payload_code_2 <= head_code;
    payload_expected_2 <= {head_data[503:496], head_data[511:504]};
    payload_2 <= head_data[495:64];
  end

  // header check, beside the map read
  wire [7:0] hec;
  wire [5:0] length_2 = header_2[21:16];

  cft_crc #(
    .WIDTH(8),
    .POLYNOMIAL(32'h0000_0007),
    .BYTES(7)
  ) hec_code (
    .state(8'h00),
    .data(header_2[55:0]),
    .next_state(hec)
  );

  wire header_ok_2 = (hec == header_2[63:56]) & (length_2 != 6'd0) & (length_2 <= 6'd54);

  // map stage
  wire [4:0] map_context = map_data[52:48];
  wire context_out_of_range;

  generate
    if (CONTEXTS < 32) begin : partial
      assign context_out_of_range = map_context >= CONTEXTS[4:0];
    end else begin : full
      assign context_out_of_range = 1'b0;
    end
  endgenerate

  wire unmapped = ~map_data[63] | context_out_of_range;
  wire disabled = ~unmapped & ~map_data[62];
  wire payload_ok = payload_code_2 == payload_expected_2;
  wire checked = cell_valid & header_ok_2;
  wire mapped = checked & ~unmapped & ~disabled;

  assign context_read_enable = checked;
  assign context_read_address = map_context;

  // pointer stage register
  wire op_clock;

  always @(posedge clock) begin
    if (reset) begin
      op_accept <= 1'b0;
      op_drop_header <= 1'b0;
      op_drop_map <= 1'b0;
      op_drop_payload <= 1'b0;
      op_charge <= 1'b0;
    end else begin
      op_accept <= mapped & payload_ok;
      op_drop_header <= cell_valid & ~header_ok_2;
      op_drop_map <= checked & (unmapped | disabled);
      op_drop_payload <= mapped & ~payload_ok;
      op_charge <= checked & ~unmapped & (disabled | ~payload_ok);
    end
  end

  always @(posedge clock) begin
    op_context <= context_read_address;
    op_sop <= header_2[8];
    op_eop <= header_2[9];
    op_length <= length_2;
  end

  cft_clock_gate op_gate (
    .clock(clock),
    .enable(cell_valid),
    .test_enable(test_enable),
    .gated_clock(op_clock)
  );

  // The segment cut compares a cell's map fields with those of the cell ahead of it when both
  // name one context. That compare is made here, a stage early, off the pointer loop.
  always @(posedge op_clock) begin
    op_destination <= map_data[15:0];
    op_template <= map_data[47:16];
    op_same_fields <= map_data[47:0] == {op_template, op_destination};
    op_payload <= payload_2;
  end

endmodule
