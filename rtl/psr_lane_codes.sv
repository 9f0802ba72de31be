// Lane code store

module psr_lane_codes (
    input  logic              clk,
    input  logic              test_mode,
    input  logic              write,
    input  logic [1:0]        write_entry,
    input  logic [1:0]        write_block,
    input  logic [63:0]       write_code,
    input  logic [1:0]        read_entry,
    output logic [1:0][127:0] read_word
);

    localparam int ENTRIES = 3;

    logic [ENTRIES-1:0][3:0][63:0] codes;

    // Gate each block code on its own write, in place of an enable on every flop
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        for (genvar b = 0; b < 4; b++) begin : g_block
            logic        code_enable;
            logic        code_clk;
            logic [63:0] stored;

            assign code_enable = write && write_entry == 2'(e) && write_block == 2'(b);

            psr_clock_gate u_gate (
                .clk     (clk),
                .enable  (code_enable),
                .test_en (test_mode),
                .gclk    (code_clk)
            );

            always_ff @(posedge code_clk) begin
                stored <= write_code;
            end

            assign codes[e][b] = stored;
        end
    end

    // Read both words of the head entry
    logic [3:0][63:0] entry_codes;

    assign entry_codes = codes[read_entry];
    assign read_word[0] = {entry_codes[1], entry_codes[0]};
    assign read_word[1] = {entry_codes[3], entry_codes[2]};

endmodule
