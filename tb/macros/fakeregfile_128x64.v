module fakeregfile_128x64 (
    input rclk,
    input ren_in,
    input [6:0] raddr_in,
    output reg [63:0] rdata_out,
    input wclk,
    input wen_in,
    input [6:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    integer bit_index;

    always @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];

    always @(posedge wclk)
        if (wen_in)
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
                if (wmask_in[bit_index])
                    memory[waddr_in][bit_index] <= wdata_in[bit_index];

endmodule
