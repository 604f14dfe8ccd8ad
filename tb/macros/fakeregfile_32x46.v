module fakeregfile_32x46 (
    input rclk,
    input ren_in,
    input [4:0] raddr_in,
    output reg [45:0] rdata_out,
    input wclk,
    input wen_in,
    input [4:0] waddr_in,
    input [45:0] wdata_in,
    input [45:0] wmask_in
);

    reg [45:0] memory [0:31];
    integer bit_index;

    always @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];

    always @(posedge wclk)
        if (wen_in)
            for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1)
                if (wmask_in[bit_index])
                    memory[waddr_in][bit_index] <= wdata_in[bit_index];

endmodule
