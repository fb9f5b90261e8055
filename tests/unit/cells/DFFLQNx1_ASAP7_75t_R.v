// Zero-delay stand-in for the library falling-edge flop, for unit simulation only.
module DFFLQNx1_ASAP7_75t_R (
    input      CLK,
    input      D,
    output reg QN
);

    always @(negedge CLK) begin
        QN <= ~D;
    end

endmodule
