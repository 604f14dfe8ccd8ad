module cft_crc #(
  parameter WIDTH = 16,
  parameter [31:0] POLYNOMIAL = 32'h0000_1021,
  parameter BYTES = 54
) (
  input [WIDTH-1:0] state,
  input [8*BYTES-1:0] data,
  output [WIDTH-1:0] next_state
);

  localparam BITS = 8 * BYTES;

  function [WIDTH-1:0] step;
    input [WIDTH-1:0] value;
    begin
      step = {value[WIDTH-2:0], 1'b0} ^ (value[WIDTH-1] ? POLYNOMIAL[WIDTH-1:0] : {WIDTH{1'b0}});
    end
  endfunction

  // A one entering with m bits still to follow leaves step^m(POLYNOMIAL).
  // Bytes go in increasing index, each most significant bit first.
  function [BITS-1:0] data_mask;
    input integer out_bit;
    integer m;
    integer position;
    reg [WIDTH-1:0] value;
    begin
      data_mask = {BITS{1'b0}};
      value = POLYNOMIAL[WIDTH-1:0];
      for (m = 0; m < BITS; m = m + 1) begin
        position = BITS - 1 - m;
        data_mask[8 * (position / 8) + 7 - position % 8] = value[out_bit];
        value = step(value);
      end
    end
  endfunction

  // state bit i reaches the top after WIDTH-1-i shifts, so it ends as step^(BITS-WIDTH+i)(POLYNOMIAL)
  function [WIDTH-1:0] state_mask;
    input integer out_bit;
    integer m;
    reg [WIDTH-1:0] value;
    begin
      state_mask = {WIDTH{1'b0}};
      value = POLYNOMIAL[WIDTH-1:0];
      for (m = 0; m < BITS; m = m + 1) begin
        if (m >= BITS - WIDTH)
          state_mask[m - BITS + WIDTH] = value[out_bit];
        value = step(value);
      end
    end
  endfunction

  genvar o;
  generate
    for (o = 0; o < WIDTH; o = o + 1) begin : bit_
      localparam [BITS-1:0] DATA_MASK = data_mask(o);
      localparam [WIDTH-1:0] STATE_MASK = state_mask(o);
      assign next_state[o] = ^(data & DATA_MASK) ^ ^(state & STATE_MASK);
    end
  endgenerate

endmodule
