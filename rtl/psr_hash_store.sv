// Hash store with compare reads and update queue

module psr_hash_store (
    input  logic             clk,
    input  logic             reset,
    input  logic [3:0]       request_valid,
    input  logic [3:0][8:0]  request_word,
    input  logic [3:0]       update_valid,
    input  logic [3:0][8:0]  update_word,
    input  logic [3:0][31:0] update_crc,
    output logic [3:0]       compare_valid,
    output logic [3:0][31:0] compare_slot,
    input  logic             test_mode
);

    logic [3:0]           compare_fresh;
    logic [3:0]           compare_waiting;
    logic [3:0]           compare_granted;
    logic [3:0][8:0]      compare_word;
    logic [3:0]           compare_held;
    logic [3:0][3:0]      compare_same;
    logic [1:0][3:0]      compare_request;
    logic [1:0][3:0]      compare_grant;
    logic [1:0][3:0]      compare_capture;
    logic [1:0][127:0]    read_data;
    logic [3:0]           pending_valid;
    logic [3:0][8:0]      pending_word;
    logic [3:0][31:0]     pending_crc;
    logic [1:0][3:0]      merge_clear;

    // Route compare reads to banks. A stream waits while its own update of the same word is queued.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 4; j++) begin
                compare_same[k][j] = (compare_word[k] == compare_word[j]);
            end
            for (int b = 0; b < 2; b++) begin
                compare_request[b][k] = compare_waiting[k] & ~compare_held[k] & (compare_word[k][0] == 1'(b));
            end
        end
    end

    // Banks
    for (genvar b = 0; b < 2; b++) begin : gen_bank
        psr_hash_bank #(
            .BANK (1'(b))
        ) u_bank (
            .clk             (clk),
            .reset           (reset),
            .pending_valid   (pending_valid),
            .pending_word    (pending_word),
            .pending_crc     (pending_crc),
            .compare_request (compare_request[b]),
            .compare_word    (compare_word),
            .compare_same    (compare_same),
            .compare_grant   (compare_grant[b]),
            .compare_capture (compare_capture[b]),
            .read_data       (read_data[b]),
            .merge_clear     (merge_clear[b]),
            .test_mode       (test_mode)
        );
    end

    for (genvar k = 0; k < 4; k++) begin : gen_stream

        // Compare read of the tile's stored slot
        always_ff @(posedge clk) begin
            if (reset | request_valid[k]) begin
                compare_waiting[k] <= 1'b0;
                compare_granted[k] <= 1'b0;
                compare_valid[k] <= 1'b0;
            end else begin
                if (compare_fresh[k]) begin
                    compare_waiting[k] <= 1'b1;
                end else if (compare_grant[0][k] | compare_grant[1][k]) begin
                    compare_waiting[k] <= 1'b0;
                end
                if (compare_grant[0][k] | compare_grant[1][k]) begin
                    compare_granted[k] <= 1'b1;
                end else if (compare_capture[0][k] | compare_capture[1][k]) begin
                    compare_granted[k] <= 1'b0;
                end
                if (compare_granted[k] & (compare_capture[0][k] | compare_capture[1][k])) begin
                    compare_valid[k] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                compare_fresh[k] <= 1'b0;
            end else begin
                compare_fresh[k] <= request_valid[k];
            end
        end

        // Register the hold. The fresh cycle lets it see an update queued by the previous decision.
        always_ff @(posedge clk) begin
            compare_held[k] <= pending_valid[k] & (pending_word[k] == compare_word[k]);
        end

        always_ff @(posedge clk) begin
            if (request_valid[k]) begin
                compare_word[k] <= request_word[k];
            end
        end

        logic slot_enable;
        logic slot_clk;

        assign slot_enable = compare_capture[0][k] | compare_capture[1][k];

        psr_clock_gate u_slot_gate (
            .clk     (clk),
            .enable  (slot_enable),
            .test_en (test_mode),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            compare_slot[k] <= compare_capture[0][k] ? read_data[0][32*k +: 32] : read_data[1][32*k +: 32];
        end

        // Update queue, one entry per stream
        always_ff @(posedge clk) begin
            if (reset) begin
                pending_valid[k] <= 1'b0;
            end else if (update_valid[k]) begin
                pending_valid[k] <= 1'b1;
            end else if (merge_clear[0][k] | merge_clear[1][k]) begin
                pending_valid[k] <= 1'b0;
            end
        end

        logic pending_clk;

        psr_clock_gate u_pending_gate (
            .clk     (clk),
            .enable  (update_valid[k]),
            .test_en (test_mode),
            .gclk    (pending_clk)
        );

        always_ff @(posedge pending_clk) begin
            pending_word[k] <= update_word[k];
            pending_crc[k] <= update_crc[k];
        end

        // Arm the check once reset has acted
        // The flag starts at zero, so a start state from before reset is not
        // judged. It is read by the check alone, so synthesis removes it.
        logic check_armed = 1'b0;

        always_ff @(posedge clk) begin
            if (reset) begin
                check_armed <= 1'b1;
            end
        end

        // Check that a stream never queues a second update before its first is merged
        always_ff @(posedge clk) begin
            if (check_armed && !reset && update_valid[k]) begin
                assert (!pending_valid[k] || merge_clear[0][k] || merge_clear[1][k]);
            end
        end

    end

endmodule
