module cft_find_first #(
  parameter WIDTH = 256,
  parameter INDEX_BITS = 8,
  parameter GROUP = 16
) (
  input [WIDTH-1:0] bits,
  output found,
  output [INDEX_BITS-1:0] index,
  output [WIDTH-1:0] first
);

  localparam GROUPS = WIDTH / GROUP;

  // lowest set bit inside each group, and the lowest group with a bit set
  wire [GROUPS-1:0] group_any;
  wire [GROUPS-1:0] group_first;
  wire [WIDTH-1:0] member_first;

  genvar g;
  genvar i;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      wire [GROUP-1:0] member = bits[GROUP*g +: GROUP];

      assign group_any[g] = |member;

      for (i = 0; i < GROUP; i = i + 1) begin : member_bit
        if (i == 0) begin : lowest
          assign member_first[GROUP*g] = member[0];
        end else begin : higher
          assign member_first[GROUP*g + i] = member[i] & ~|member[i-1:0];
        end
      end
    end

    for (g = 0; g < GROUPS; g = g + 1) begin : group_pick
      if (g == 0) begin : lowest
        assign group_first[0] = group_any[0];
      end else begin : higher
        assign group_first[g] = group_any[g] & ~|group_any[g-1:0];
      end
    end

    for (i = 0; i < WIDTH; i = i + 1) begin : one_hot
      assign first[i] = group_first[i / GROUP] & member_first[i];
    end

    // index bit b is set for the positions whose number has bit b set
    for (i = 0; i < INDEX_BITS; i = i + 1) begin : encode
      wire [WIDTH-1:0] positions;

      for (g = 0; g < WIDTH; g = g + 1) begin : position
        assign positions[g] = ((g >> i) & 1) == 1;
      end

      assign index[i] = |(first & positions);
    end
  endgenerate

  assign found = |group_any;

endmodule
