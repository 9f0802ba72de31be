// SRAM wrapper

module psr_sram (
    input  logic         clk,
    input  logic         test_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    logic ram_clk;

    // Stop the macro clock in every cycle without an access
    // The macro draws its clock energy on every edge, enabled or not.
    psr_clock_gate u_gate (
        .clk     (clk),
        .enable  (ce),
        .test_en (test_en),
        .gclk    (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
