module cft_crc_rewind #(
  parameter WIDTH = 32,
  parameter [31:0] POLYNOMIAL = 32'h04C1_1DB7,
  parameter BITS = 32
) (
  input [WIDTH-1:0] state,
  output [WIDTH-1:0] previous_state
);

  // inverse of one zero-input shift: the bit shifted out reappears in bit 0
  function [WIDTH-1:0] unstep;
    input [WIDTH-1:0] value;
    reg [WIDTH-1:0] unfolded;
    begin
      unfolded = value ^ (value[0] ? POLYNOMIAL[WIDTH-1:0] : {WIDTH{1'b0}});
      unstep = {value[0], unfolded[WIDTH-1:1]};
    end
  endfunction

  function [WIDTH-1:0] state_mask;
    input integer out_bit;
    integer i;
    integer m;
    reg [WIDTH-1:0] value;
    begin
      for (i = 0; i < WIDTH; i = i + 1) begin
        value = {WIDTH{1'b0}};
        value[i] = 1'b1;
        for (m = 0; m < BITS; m = m + 1)
          value = unstep(value);
        state_mask[i] = value[out_bit];
      end
    end
  endfunction

  genvar o;
  generate
    for (o = 0; o < WIDTH; o = o + 1) begin : bit_
      localparam [WIDTH-1:0] STATE_MASK = state_mask(o);
      assign previous_state[o] = ^(state & STATE_MASK);
    end
  endgenerate

endmodule
