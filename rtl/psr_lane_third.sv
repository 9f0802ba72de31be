// Division by three

module psr_lane_third (
    input  logic [7:0] numerator,
    input  logic [1:0] residue,
    output logic [7:0] quotient
);

    // The numerator less its residue is an exact multiple of three, and 171 is
    // the inverse of 3 modulo 256, so the low byte of the product is the
    // quotient. The residue term -171 r modulo 256 is 85 r, the residue
    // repeated four times. Only the low byte of the numerator matters.
    assign quotient = numerator * 8'd171 + {4{residue}};

endmodule
