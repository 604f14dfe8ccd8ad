module cft_context_ram (
    input clock,
    input test_enable,
    input read_enable,
    input [4:0] read_address,
    output [45:0] read_data,
    input write_enable,
    input [4:0] write_address,
    input [45:0] write_data
);

    wire read_clock;
    wire write_clock;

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

    fakeregfile_32x46 ram (
        .rclk(read_clock),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data),
        .wclk(write_clock),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in({46{1'b1}})
    );

endmodule
