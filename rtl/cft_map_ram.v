module cft_map_ram (
    input clock,
    input test_enable,
    input enable,
    input write,
    input [7:0] address,
    input [63:0] write_data,
    output [63:0] read_data
);

    wire ram_clock;

    cft_clock_gate clock_gate (
        .clock(clock),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clock(ram_clock)
    );

    fakeram_256x64 ram (
        .clk(ram_clock),
        .ce_in(enable),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
    );

endmodule
