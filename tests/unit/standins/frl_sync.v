// Two-flop synchronizer stand-in for unit simulation only.
module frl_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    always @(posedge clk) begin
        first <= d;
        second <= first;
    end

    assign q = second;

endmodule
