module cft_reset_sync (
    input clock,
    input reset_n,
    output reset
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock) begin
        first_stage <= reset_n;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
