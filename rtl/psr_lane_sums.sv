// Palette numerators

module psr_lane_sums (
    input  logic [7:0] high,
    input  logic [7:0] low,
    output logic [7:0] sum_two,
    output logic [1:0] residue_two,
    output logic [7:0] sum_three,
    output logic [1:0] residue_three
);

    function automatic logic [1:0] modulo_three(input logic [3:0] value);
        case (value)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: modulo_three = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13: modulo_three = 2'd1;
            default: modulo_three = 2'd2;
        endcase
    endfunction

    // Take residues from the base-4 digits, because 4 is 1 modulo 3
    logic [3:0] digits_high;
    logic [3:0] digits_low;
    logic [1:0] residue_high;
    logic [1:0] residue_low;

    assign digits_high = 4'(high[1:0]) + 4'(high[3:2]) + 4'(high[5:4]) + 4'(high[7:6]);
    assign digits_low = 4'(low[1:0]) + 4'(low[3:2]) + 4'(low[5:4]) + 4'(low[7:6]);
    assign residue_high = modulo_three(digits_high);
    assign residue_low = modulo_three(digits_low);

    // Form 2a + b + 1 and a + 2b + 1, low bytes and residues
    assign sum_two = {high[6:0], 1'b0} + low + 8'd1;
    assign sum_three = high + {low[6:0], 1'b0} + 8'd1;
    assign residue_two = modulo_three({residue_high, 1'b0} + 4'(residue_low) + 4'd1);
    assign residue_three = modulo_three(4'(residue_high) + {residue_low, 1'b0} + 4'd1);

endmodule
