// Zero-delay stand-in for the library rising-edge flop, for unit simulation only.
module DFFHQNx1_ASAP7_75t_R (
    input      CLK,
    input      D,
    output reg QN
);

    always @(posedge CLK) begin
        QN <= ~D;
    end

endmodule
