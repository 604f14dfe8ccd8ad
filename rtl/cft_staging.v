module cft_staging (
  input clock,
  input test_enable,

  input [7:0] write_enable_a,
  input [7:0] write_enable_b,
  input [55:0] write_address,
  input [511:0] write_data,
  input [63:0] write_mask,

  input [7:0] read_enable_a,
  input [7:0] read_enable_b,
  input [55:0] read_address,
  output [511:0] read_data_a,
  output [511:0] read_data_b
);

  // lane L holds bytes 8L to 8L+7 of a row, macro A rows 0 to 127 and macro B rows 128 to 255
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      cft_staging_ram ram_a (
        .clock(clock),
        .test_enable(test_enable),
        .read_enable(read_enable_a[l]),
        .read_address(read_address[7*l +: 7]),
        .read_data(read_data_a[64*l +: 64]),
        .write_enable(write_enable_a[l]),
        .write_address(write_address[7*l +: 7]),
        .write_data(write_data[64*l +: 64]),
        .write_byte_mask(write_mask[8*l +: 8])
      );

      cft_staging_ram ram_b (
        .clock(clock),
        .test_enable(test_enable),
        .read_enable(read_enable_b[l]),
        .read_address(read_address[7*l +: 7]),
        .read_data(read_data_b[64*l +: 64]),
        .write_enable(write_enable_b[l]),
        .write_address(write_address[7*l +: 7]),
        .write_data(write_data[64*l +: 64]),
        .write_byte_mask(write_mask[8*l +: 8])
      );
    end
  endgenerate

endmodule
