// Hash store bank with read-modify-write

module psr_hash_bank #(
    parameter logic BANK = 1'b0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [3:0]       pending_valid,
    input  logic [3:0][8:0]  pending_word,
    input  logic [3:0][31:0] pending_crc,
    input  logic [3:0]       compare_request,
    input  logic [3:0][8:0]  compare_word,
    input  logic [3:0][3:0]  compare_same,
    output logic [3:0]       compare_grant,
    output logic [3:0]       compare_capture,
    output logic [127:0]     read_data,
    output logic [3:0]       merge_clear,
    input  logic             test_mode
);

    logic         read_issued;
    logic         update_read;
    logic [8:0]   update_read_word;
    logic [3:0]   compare_read;
    logic         merge_valid;
    logic [8:0]   merge_word;
    logic [1:0]   turn;
    logic [3:0]   update_candidate;
    logic         update_any;
    logic [1:0]   update_pick;
    logic         choice_any;
    logic [1:0]   choice_pick;
    logic [1:0]   chosen_stream;
    logic [3:0]   chosen;
    logic [7:0]   chosen_address;
    logic [3:0]   compare_live;
    logic         read_update;
    logic         read_compare;
    logic [3:0]   merge_hit;
    logic [127:0] merged;
    logic         ce;
    logic [7:0]   address;
    logic [127:0] sram_data;
    logic         read_clk;

    // Hold an update while the same word waits for its merge, so that merge never needs a bypass
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            update_candidate[k] = pending_valid[k] & (pending_word[k][0] == BANK) & ~(update_read & (pending_word[k] == update_read_word));
        end
    end

    // Pick the lowest pending update
    always_comb begin
        update_any = 1'b0;
        update_pick = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (update_candidate[k]) begin
                update_any = 1'b1;
                update_pick = 2'(k);
            end
        end
    end

    // Choose the next compare read in turn, one cycle ahead of its port slot
    always_comb begin
        logic [1:0] stream;
        choice_any = 1'b0;
        choice_pick = 2'd0;
        for (int offset = 3; offset >= 0; offset--) begin
            stream = turn + 2'(offset);
            if (compare_request[stream]) begin
                choice_any = 1'b1;
                choice_pick = stream;
            end
        end
    end

    always_ff @(posedge clk) begin
        chosen <= compare_request & compare_same[choice_pick] & {4{choice_any}};
        chosen_stream <= choice_pick;
        chosen_address <= compare_word[choice_pick][8:1];
    end

    // Serve every chosen stream that still waits with one read
    assign compare_live = chosen & compare_request;

    // Order the port: merge write, then update read, then compare read
    assign read_update = ~merge_valid & update_any;
    assign read_compare = ~merge_valid & ~update_any & (|compare_live);
    assign compare_grant = compare_live & {4{read_compare}};

    // Merge every pending update of the word, including those that arrived after its read
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            merge_hit[k] = pending_valid[k] & (pending_word[k] == merge_word);
            merge_clear[k] = merge_valid & merge_hit[k];
            merged[32*k +: 32] = merge_hit[k] ? pending_crc[k] : read_data[32*k +: 32];
        end
    end

    // Port
    assign ce = merge_valid | update_any | (|compare_live);

    always_comb begin
        if (merge_valid) begin
            address = merge_word[8:1];
        end else if (update_any) begin
            address = pending_word[update_pick][8:1];
        end else begin
            address = chosen_address;
        end
    end

    psr_sram u_sram (
        .clk     (clk),
        .test_en (test_mode),
        .ce      (ce),
        .we      (merge_valid),
        .addr    (address),
        .wdata   (merged),
        .rdata   (sram_data)
    );

    // Access pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            read_issued <= 1'b0;
            update_read <= 1'b0;
            compare_read <= 4'd0;
            merge_valid <= 1'b0;
            compare_capture <= 4'd0;
            turn <= 2'd0;
        end else begin
            read_issued <= read_update | read_compare;
            update_read <= read_update;
            compare_read <= compare_grant;
            merge_valid <= update_read;
            compare_capture <= compare_read;
            if (read_compare) begin
                turn <= chosen_stream + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        update_read_word <= pending_word[update_pick];
        merge_word <= update_read_word;
    end

    // Register the read data at the macro pins
    psr_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_issued),
        .test_en (test_mode),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= sram_data;
    end

endmodule
