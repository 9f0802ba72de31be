// Hash stream input stage

module psr_hash_input (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [95:0] in_data,
    input  logic [10:0] in_tile,
    input  logic        in_last,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [95:0] out_data,
    output logic [10:0] out_tile,
    output logic        out_last
);

    logic        main_valid;
    logic [95:0] main_data;
    logic [10:0] main_tile;
    logic        main_last;
    logic        skid_valid;
    logic [95:0] skid_data;
    logic [10:0] skid_tile;
    logic        skid_last;
    logic        accept;
    logic        main_load;
    logic        skid_load;
    logic        skid_valid_next;
    logic        main_fill;
    logic        main_clk;
    logic        skid_clk;

    // Handshakes
    assign accept = in_valid & in_ready;
    assign main_load = ~main_valid | out_ready;
    assign skid_load = accept & ~main_load;
    assign skid_valid_next = (skid_valid & ~main_load) | skid_load;
    assign main_fill = main_load & (skid_valid | accept);

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            in_ready <= ~skid_valid_next;
        end
    end

    // Main register, fed from the skid entry first
    // It loads only when a beat enters, and holds while empty, to save the
    // clock of 108 flops in idle cycles. Its data is read only with out_valid.
    psr_clock_gate u_main_gate (
        .clk     (clk),
        .enable  (main_fill),
        .test_en (test_mode),
        .gclk    (main_clk)
    );

    always_ff @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : in_data;
        main_tile <= skid_valid ? skid_tile : in_tile;
        main_last <= skid_valid ? skid_last : in_last;
    end

    // Skid entry
    psr_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_load),
        .test_en (test_mode),
        .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
        skid_tile <= in_tile;
        skid_last <= in_last;
    end

    assign out_valid = main_valid;
    assign out_data = main_data;
    assign out_tile = main_tile;
    assign out_last = main_last;

endmodule
