// Reset synchronizer: asserts at once, releases after two clock edges.
module frl_reset_sync (
    input  clk,
    input  arst_n,
    input  hold,
    input  test_mode,
    output rst_n
);

    reg first_stage;
    reg second_stage;

    // The first stage takes the output back in, so hold can delay a release
    // but never re-assert a reset that has already been released.
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= ~hold | second_stage;
            second_stage <= first_stage;
        end
    end

    assign rst_n = second_stage | test_mode;

endmodule
