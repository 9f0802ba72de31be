// Tile CRC-32 engine

module psr_hash_crc (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        beat_taken,
    input  logic        beat_first,
    input  logic [95:0] beat_data,
    output logic [31:0] crc_state
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    // Build the dependence of each next-state bit on {data, state}
    function automatic logic [31:0][127:0] update_matrix();
        logic [31:0][127:0] terms;
        logic [127:0]       feedback;
        for (int i = 0; i < 32; i++) begin
            terms[i] = 128'd1 << i;
        end
        for (int j = 0; j < 96; j++) begin
            feedback = terms[0] ^ (128'd1 << (32 + j));
            for (int i = 0; i < 31; i++) begin
                terms[i] = terms[i + 1] ^ (POLYNOMIAL[i] ? feedback : 128'd0);
            end
            terms[31] = POLYNOMIAL[31] ? feedback : 128'd0;
        end
        return terms;
    endfunction

    localparam logic [31:0][127:0] MATRIX = update_matrix();

    logic         gated_clk;
    logic [31:0]  state_in;
    logic [127:0] operand;
    logic [31:0]  state_next;

    // Gate the engine to beats, and keep it running through reset
    psr_clock_gate u_gate (
        .clk     (clk),
        .enable  (beat_taken | reset),
        .test_en (test_mode),
        .gclk    (gated_clk)
    );

    // Start each tile from all ones
    assign state_in = crc_state | {32{beat_first}};
    assign operand = {beat_data, state_in};

    // Twelve bytes per beat, data[7:0] first
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            state_next[i] = ^(MATRIX[i] & operand);
        end
    end

    // Keep the running remainder, whose complement is the tile's CRC
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            crc_state <= '1;
        end else begin
            crc_state <= state_next;
        end
    end

endmodule
