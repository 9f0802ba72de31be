// Lane index stage

module psr_lane_index #(
    parameter int CANDIDATES = 2
) (
    input  logic                        clk,
    input  logic                        reset,

    input  logic                        palette_valid,
    input  logic [1:0]                  palette_block,
    input  logic [1:0]                  palette_entry,
    input  logic [CANDIDATES-1:0][15:0] endpoint_high,
    input  logic [CANDIDATES-1:0][15:0] endpoint_low,
    input  logic [CANDIDATES-1:0][23:0] color_two,
    input  logic [CANDIDATES-1:0][23:0] color_three,

    output logic [3:0]                  store_row,
    input  logic [95:0]                 store_data,

    output logic                        code_valid,
    output logic [1:0]                  code_block,
    output logic [1:0]                  code_entry,
    output logic [63:0]                 code,

    output logic                        busy
);

    // Schedule blocks
    logic                        active;
    logic [1:0]                  next_row;
    logic [1:0]                  active_block;
    logic [1:0]                  active_entry;
    logic                        pending_valid;
    logic [1:0]                  pending_block;
    logic [1:0]                  pending_entry;
    logic [CANDIDATES-1:0][15:0] pending_high;
    logic [CANDIDATES-1:0][15:0] pending_low;
    logic [CANDIDATES-1:0][23:0] pending_two;
    logic [CANDIDATES-1:0][23:0] pending_three;
    logic                        start_pending;
    logic                        start_new;
    logic                        start;
    logic                        issue;
    logic [1:0]                  issue_row;
    logic [1:0]                  issue_block;
    logic [1:0]                  issue_entry;

    // A block arriving one cycle behind its neighbour waits in the pending slot
    assign start_pending = !active && pending_valid;
    assign start_new = !active && !pending_valid && palette_valid;
    assign start = start_pending || start_new;
    assign issue = start || active;
    assign issue_row = start ? 2'd0 : next_row;

    always_comb begin
        if (start_pending) begin
            issue_block = pending_block;
            issue_entry = pending_entry;
        end else if (start_new) begin
            issue_block = palette_block;
            issue_entry = palette_entry;
        end else begin
            issue_block = active_block;
            issue_entry = active_entry;
        end
    end

    // Row r of block k came in beat 8 k[1] + 2 r + k[0]
    assign store_row = {issue_block[1], issue_row, issue_block[0]};

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            pending_valid <= 1'b0;
            next_row <= 2'd0;
        end else begin
            if (start) begin
                active <= 1'b1;
                next_row <= 2'd1;
            end else if (active) begin
                active <= next_row != 2'd3;
                next_row <= next_row + 2'd1;
            end
            if (palette_valid && !start_new) begin
                pending_valid <= 1'b1;
            end else if (start_pending) begin
                pending_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            active_block <= issue_block;
            active_entry <= issue_entry;
        end
        if (palette_valid && !start_new) begin
            pending_block <= palette_block;
            pending_entry <= palette_entry;
            pending_high <= endpoint_high;
            pending_low <= endpoint_low;
            pending_two <= color_two;
            pending_three <= color_three;
        end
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

    // Check the pending slot is free, as blocks come in pairs at least seven cycles apart
    always_ff @(posedge clk) begin
        if (check_armed && !reset && palette_valid && pending_valid) begin
            assert (start_pending);
        end
    end

    // Load the palette with row 0 of a block
    logic [CANDIDATES-1:0][15:0] current_high;
    logic [CANDIDATES-1:0][15:0] current_low;
    logic [CANDIDATES-1:0][23:0] current_two;
    logic [CANDIDATES-1:0][23:0] current_three;

    always_ff @(posedge clk) begin
        if (start_pending) begin
            current_high <= pending_high;
            current_low <= pending_low;
            current_two <= pending_two;
            current_three <= pending_three;
        end else if (start_new) begin
            current_high <= endpoint_high;
            current_low <= endpoint_low;
            current_two <= color_two;
            current_three <= color_three;
        end
    end

    // Read one block row from the tile store
    logic             stage0_valid;
    logic [1:0]       stage0_row;
    logic [1:0]       stage0_block;
    logic [1:0]       stage0_entry;
    logic [3:0][23:0] stage0_pixel;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage0_valid <= 1'b0;
        end else begin
            stage0_valid <= issue;
        end
    end

    // Data registers of the pipeline run free, their valid bits qualify them
    always_ff @(posedge clk) begin
        stage0_row <= issue_row;
        stage0_block <= issue_block;
        stage0_entry <= issue_entry;
        stage0_pixel <= store_data;
    end

    // Pipe the row control along
    logic [5:1]      stage_valid;
    logic [5:1][1:0] stage_row;
    logic [5:1][1:0] stage_block;
    logic [5:1][1:0] stage_entry;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], stage0_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_row <= {stage_row[4:1], stage0_row};
        stage_block <= {stage_block[4:1], stage0_block};
        stage_entry <= {stage_entry[4:1], stage0_entry};
    end

    // Score every candidate
    logic [CANDIDATES-1:0][13:0] block_error;
    logic [CANDIDATES-1:0][31:0] block_index;

    for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
        logic [3:0][23:0]          color;
        logic [3:0][3:0][2:0][8:0] difference;
        logic [3:0][3:0][2:0][7:0] magnitude;
        logic [3:0][3:0][2:0]      negative;
        logic [3:0][3:0][9:0]      distance;
        logic [3:0][9:0]           nearest_low;
        logic [3:0][9:0]           nearest_high;
        logic [3:0]                pick_one;
        logic [3:0]                pick_three;
        logic [3:0]                pick_high;
        logic [3:0][9:0]           nearest;
        logic [3:0][1:0]           index;
        logic [3:0][3:0][2:0][7:0] stage1_magnitude;
        logic [3:0][3:0][2:0]      stage1_negative;
        logic [3:0][3:0][9:0]      stage2_distance;
        logic [3:0][9:0]           stage3_distance;
        logic [3:0][1:0]           stage3_index;
        logic [11:0]               stage4_error;
        logic [7:0]                stage4_index;
        logic [13:0]               stage5_error;
        logic [31:0]               stage5_index;

        // Expand the palette
        assign color[0] = {current_high[k][15:11], current_high[k][15:13], current_high[k][10:5], current_high[k][10:9], current_high[k][4:0], current_high[k][4:2]};
        assign color[1] = {current_low[k][15:11], current_low[k][15:13], current_low[k][10:5], current_low[k][10:9], current_low[k][4:0], current_low[k][4:2]};
        assign color[2] = current_two[k];
        assign color[3] = current_three[k];

        // Take channel differences as one's complement and sign
        for (genvar p = 0; p < 4; p++) begin : g_pixel
            for (genvar i = 0; i < 4; i++) begin : g_color
                for (genvar c = 0; c < 3; c++) begin : g_channel
                    assign difference[p][i][c] = {1'b0, stage0_pixel[p][8 * c +: 8]} - {1'b0, color[i][8 * c +: 8]};
                    assign magnitude[p][i][c] = difference[p][i][c][7:0] ^ {8{difference[p][i][c][8]}};
                    assign negative[p][i][c] = difference[p][i][c][8];
                end
            end
        end

        always_ff @(posedge clk) begin
            stage1_magnitude <= magnitude;
            stage1_negative <= negative;
        end

        // Add the signs back to complete each distance
        for (genvar p = 0; p < 4; p++) begin : g_distance_pixel
            for (genvar i = 0; i < 4; i++) begin : g_distance_color
                assign distance[p][i] = 10'(stage1_magnitude[p][i][0]) + 10'(stage1_magnitude[p][i][1]) + 10'(stage1_magnitude[p][i][2]) + 10'(stage1_negative[p][i][0]) + 10'(stage1_negative[p][i][1]) + 10'(stage1_negative[p][i][2]);
            end
        end

        always_ff @(posedge clk) begin
            stage2_distance <= distance;
        end

        // Find the nearest color, lowest index on a tie
        for (genvar p = 0; p < 4; p++) begin : g_nearest
            assign pick_one[p] = stage2_distance[p][1] < stage2_distance[p][0];
            assign pick_three[p] = stage2_distance[p][3] < stage2_distance[p][2];
            assign nearest_low[p] = pick_one[p] ? stage2_distance[p][1] : stage2_distance[p][0];
            assign nearest_high[p] = pick_three[p] ? stage2_distance[p][3] : stage2_distance[p][2];
            assign pick_high[p] = nearest_high[p] < nearest_low[p];
            assign nearest[p] = pick_high[p] ? nearest_high[p] : nearest_low[p];
            assign index[p] = pick_high[p] ? {1'b1, pick_three[p]} : {1'b0, pick_one[p]};
        end

        always_ff @(posedge clk) begin
            stage3_distance <= nearest;
            stage3_index <= index;
        end

        // Sum the row error
        always_ff @(posedge clk) begin
            stage4_error <= 12'(stage3_distance[0]) + 12'(stage3_distance[1]) + 12'(stage3_distance[2]) + 12'(stage3_distance[3]);
            stage4_index <= stage3_index;
        end

        // Accumulate block error and indices over four consecutive rows
        always_ff @(posedge clk) begin
            if (stage_row[4] == 2'd0) begin
                stage5_error <= 14'(stage4_error);
            end else begin
                stage5_error <= stage5_error + 14'(stage4_error);
            end
            case (stage_row[4])
                2'd0: stage5_index[7:0] <= stage4_index;
                2'd1: stage5_index[15:8] <= stage4_index;
                2'd2: stage5_index[23:16] <= stage4_index;
                default: stage5_index[31:24] <= stage4_index;
            endcase
        end

        assign block_error[k] = stage5_error;
        assign block_index[k] = stage5_index;
    end

    // Carry the endpoints of a block until its last row leaves stage 5
    logic [CANDIDATES-1:0][15:0] held_high;
    logic [CANDIDATES-1:0][15:0] held_low;
    logic [CANDIDATES-1:0][15:0] final_high;
    logic [CANDIDATES-1:0][15:0] final_low;

    always_ff @(posedge clk) begin
        if (stage0_valid && stage0_row == 2'd3) begin
            held_high <= current_high;
            held_low <= current_low;
        end
        if (stage_valid[3] && stage_row[3] == 2'd3) begin
            final_high <= held_high;
            final_low <= held_low;
        end
    end

    // Pick the candidate of least error, the lowest one on a tie
    logic [CANDIDATES-1:0] winner;

    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            winner[k] = 1'b1;
            for (int j = 0; j < CANDIDATES; j++) begin
                if (j < k) begin
                    winner[k] = winner[k] && block_error[k] < block_error[j];
                end else if (j > k) begin
                    winner[k] = winner[k] && block_error[k] <= block_error[j];
                end
            end
        end
    end

    logic [63:0] selected;

    always_comb begin
        selected = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
            selected = selected | ({64{winner[k]}} & {final_high[k], final_low[k], block_index[k]});
        end
    end

    // Register the code ahead of its fanout into the code store
    always_ff @(posedge clk) begin
        if (reset) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= stage_valid[5] && stage_row[5] == 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        code_block <= stage_block[5];
        code_entry <= stage_entry[5];
        code <= selected;
    end

    assign busy = active || pending_valid || stage0_valid || (|stage_valid) || code_valid;

endmodule
