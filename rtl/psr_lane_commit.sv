// Lane commit queue

module psr_lane_commit (
    input  logic                  clk,
    input  logic                  reset,

    output logic                  entry_ready,
    output logic [1:0]            entry_free,
    input  logic                  entry_open,
    input  logic                  entry_close,
    input  logic [1:0]            entry_closed,
    input  logic [2:0]            entry_blocks,

    input  logic                  code_valid,
    input  logic [1:0]            code_entry,

    input  logic                  decision_valid,
    input  logic                  decision_commit,
    input  logic [8:0]            decision_tile,

    output logic [3:0]            commit_request,
    output logic [7:0]            commit_address,
    output logic [1:0]            commit_entry,
    input  logic [3:0]            commit_grant,

    output logic                  busy
);

    localparam int ENTRIES = 3;

    // Track queue entries
    logic [1:0]                   head;
    logic [1:0]                   tail;
    logic [1:0]                   count;
    logic [ENTRIES-1:0]           closed;
    logic [ENTRIES-1:0][2:0]      expected;
    logic [ENTRIES-1:0][2:0]      written;
    logic                         head_ready;
    logic                         pop;

    assign entry_ready = count != 2'(ENTRIES);
    assign entry_free = tail;

    // A tile is ready once it has closed and every block it started is written
    assign head_ready = count != 2'd0 && closed[head] && written[head] == expected[head];

    always_ff @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 2'd0;
        end else begin
            if (entry_open) begin
                tail <= tail == 2'(ENTRIES - 1) ? 2'd0 : tail + 2'd1;
            end
            if (pop) begin
                head <= head == 2'(ENTRIES - 1) ? 2'd0 : head + 2'd1;
            end
            count <= count + 2'(entry_open) - 2'(pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (reset) begin
                closed[e] <= 1'b0;
            end else if (entry_close && entry_closed == 2'(e)) begin
                closed[e] <= 1'b1;
            end else if (entry_open && tail == 2'(e)) begin
                closed[e] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_close && entry_closed == 2'(e)) begin
                expected[e] <= entry_blocks;
            end
            if (entry_open && tail == 2'(e)) begin
                written[e] <= 3'd0;
            end else if (code_valid && code_entry == 2'(e)) begin
                written[e] <= written[e] + 3'd1;
            end
        end
    end

    // Queue decisions, which have no back-pressure
    logic [7:0][9:0]              decisions;
    logic [2:0]                   decision_write;
    logic [2:0]                   decision_read;
    logic [3:0]                   decision_count;
    logic                         decision_ready;
    logic [9:0]                   head_decision;
    logic                         head_commit;
    logic [8:0]                   head_tile;

    assign decision_ready = decision_count != 4'd0;
    assign head_decision = decisions[decision_read];
    assign head_commit = head_decision[9];
    assign head_tile = head_decision[8:0];

    always_ff @(posedge clk) begin
        if (decision_valid) begin
            decisions[decision_write] <= {decision_commit, decision_tile};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            decision_write <= 3'd0;
            decision_read <= 3'd0;
            decision_count <= 4'd0;
        end else begin
            decision_write <= decision_write + 3'(decision_valid);
            decision_read <= decision_read + 3'(pop);
            decision_count <= decision_count + 4'(decision_valid) - 4'(pop);
        end
    end

    // Commit both words of the head tile, each to its own bank
    logic                         act;
    logic                         writing;
    logic [1:0]                   word_done;
    logic [1:0]                   word_granted;
    logic [1:0]                   word_finished;

    assign act = head_ready && decision_ready;
    assign writing = act && head_commit;
    assign commit_address = head_tile[8:1];
    assign commit_entry = head;

    // Tile parity picks the bank pair, the word picks the bank within it
    assign commit_request[1:0] = {2{writing && !head_tile[0]}} & ~word_done;
    assign commit_request[3:2] = {2{writing && head_tile[0]}} & ~word_done;
    assign word_granted = head_tile[0] ? commit_grant[3:2] : commit_grant[1:0];
    assign word_finished = word_done | word_granted;

    assign pop = act && (!head_commit || word_finished == 2'b11);

    always_ff @(posedge clk) begin
        if (reset || pop) begin
            word_done <= 2'b00;
        end else if (writing) begin
            word_done <= word_finished;
        end
    end

    assign busy = count != 2'd0 || decision_ready;

    // Arm the check once reset has acted
    // The flag starts at zero, so a start state from before reset is not
    // judged. It is read by the check alone, so synthesis removes it.
    logic check_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_armed <= 1'b1;
        end
    end

    // Check for decision queue overrun
    always_ff @(posedge clk) begin
        if (check_armed && !reset && decision_valid && !pop) begin
            assert (decision_count != 4'd8);
        end
    end

endmodule
