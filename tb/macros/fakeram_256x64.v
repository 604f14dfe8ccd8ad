module fakeram_256x64 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] memory [0:255];

    always @(posedge clk)
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;

    always @(posedge clk)
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];

endmodule
