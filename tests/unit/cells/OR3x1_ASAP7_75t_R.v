// Zero-delay stand-in for the library three-input OR, for unit simulation only.
module OR3x1_ASAP7_75t_R (
    input  A,
    input  B,
    input  C,
    output Y
);

    assign Y = A | B | C;

endmodule
