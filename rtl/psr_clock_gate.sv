// Clock gate wrapper

module psr_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_en,
    output logic gclk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
