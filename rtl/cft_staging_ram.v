module cft_staging_ram (
    input clock,
    input test_enable,
    input read_enable,
    input [6:0] read_address,
    output [63:0] read_data,
    input write_enable,
    input [6:0] write_address,
    input [63:0] write_data,
    input [7:0] write_byte_mask
);

    wire read_clock;
    wire write_clock;
    wire [63:0] write_mask;

    genvar lane_byte;
    generate
        for (lane_byte = 0; lane_byte < 8; lane_byte = lane_byte + 1) begin : mask_byte
            assign write_mask[8 * lane_byte +: 8] = {8{write_byte_mask[lane_byte]}};
        end
    endgenerate

    cft_clock_gate read_clock_gate (
        .clock(clock),
        .enable(read_enable),
        .test_enable(test_enable),
        .gated_clock(read_clock)
    );

    cft_clock_gate write_clock_gate (
        .clock(clock),
        .enable(write_enable),
        .test_enable(test_enable),
        .gated_clock(write_clock)
    );

    fakeregfile_128x64 ram (
        .rclk(read_clock),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data),
        .wclk(write_clock),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in(write_mask)
    );

endmodule
