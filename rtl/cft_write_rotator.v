module cft_write_rotator (
  input clock,
  input reset,
  input test_enable,

  // cell at the pointer stage
  input valid,
  input [431:0] payload,
  input [5:0] offset,
  input [5:0] length,
  input [7:0] row,
  input [7:0] next_row,

  // lane writes, registered
  output reg [7:0] write_enable_a,
  output reg [7:0] write_enable_b,
  output reg [55:0] write_address,
  output reg [511:0] write_data,
  output reg [63:0] write_mask
);

  // cell register
  reg valid_1;
  reg [431:0] payload_1;
  reg [5:0] offset_1;
  reg [5:0] length_1;
  reg [7:0] row_1;
  reg [7:0] next_row_1;
  wire clock_1;

  always @(posedge clock) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= valid;
  end

  cft_clock_gate gate_1 (
    .clock(clock),
    .enable(valid),
    .test_enable(test_enable),
    .gated_clock(clock_1)
  );

  always @(posedge clock_1) begin
    payload_1 <= payload;
    offset_1 <= offset;
    length_1 <= length;
    row_1 <= row;
    next_row_1 <= next_row;
  end

  // rotate the payload and its byte mask to the write offset
  wire [511:0] data = {80'd0, payload_1};
  wire [63:0] mask = ~(64'hFFFF_FFFF_FFFF_FFFF << length_1);
  wire [1023:0] data_twice = {data, data} << {offset_1, 3'd0};
  wire [127:0] mask_twice = {mask, mask} << offset_1;
  wire [511:0] rotated_data = data_twice[1023:512];
  wire [63:0] rotated_mask = mask_twice[127:64];

  // lanes before the start lane hold the bytes that wrapped into the next row
  wire [7:0] lane_enable_a;
  wire [7:0] lane_enable_b;
  wire [55:0] lane_address;

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      wire [7:0] lane_row = (l >= offset_1[5:3]) ? row_1 : next_row_1;
      wire lane_written = valid_1 & (rotated_mask[8*l +: 8] != 8'd0);

      assign lane_enable_a[l] = lane_written & ~lane_row[7];
      assign lane_enable_b[l] = lane_written & lane_row[7];
      assign lane_address[7*l +: 7] = lane_row[6:0];
    end
  endgenerate

  // lane registers at the staging macros
  wire clock_2;

  always @(posedge clock) begin
    if (reset) begin
      write_enable_a <= 8'd0;
      write_enable_b <= 8'd0;
    end else begin
      write_enable_a <= lane_enable_a;
      write_enable_b <= lane_enable_b;
    end
  end

  cft_clock_gate gate_2 (
    .clock(clock),
    .enable(valid_1),
    .test_enable(test_enable),
    .gated_clock(clock_2)
  );

  always @(posedge clock_2) begin
    write_address <= lane_address;
    write_data <= rotated_data;
    write_mask <= rotated_mask;
  end

endmodule
