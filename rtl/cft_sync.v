module cft_sync #(
    parameter WIDTH = 1
) (
    input clock,
    input reset,
    input [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clock)
        if (reset) begin
            first_stage <= {WIDTH{1'b0}};
            second_stage <= {WIDTH{1'b0}};
        end else begin
            first_stage <= data_in;
            second_stage <= first_stage;
        end

    assign data_out = second_stage;

endmodule
