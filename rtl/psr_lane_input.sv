// Lane input stage

module psr_lane_input (
    input  logic                 clk,
    input  logic                 reset,

    input  logic                 beat_valid,
    output logic                 beat_take,
    input  logic [95:0]          beat_data,
    input  logic                 beat_last,

    input  logic                 entry_ready,
    input  logic [1:0]           entry_free,
    output logic                 entry_open,
    output logic                 entry_close,
    output logic [1:0]           entry_closed,
    output logic [2:0]           entry_blocks,

    output logic                 store_write,
    output logic [3:0]           store_row,

    output logic                 range_final,
    output logic                 range_bank,
    output logic                 block_final,
    output logic [1:0]           block_number,
    output logic [1:0]           block_entry,
    output logic [1:0][2:0][7:0] channel_min,
    output logic [1:0][2:0][7:0] channel_max,
    output logic [1:0][23:0]     luma_min_pixel,
    output logic [1:0][23:0]     luma_max_pixel,

    output logic                 busy
);

    // Track the beat position
    logic [4:0] beat_count;
    logic [1:0] tile_entry;
    logic [2:0] launched;
    logic       first_beat;
    logic       in_tile;
    logic [3:0] beat_number;
    logic [1:0] beat_entry;
    logic       launch;

    assign first_beat = beat_count == 5'd0;
    assign in_tile = !beat_count[4];
    assign beat_number = beat_count[3:0];
    assign beat_entry = first_beat ? entry_free : tile_entry;

    // Open a queue entry at the first beat of a tile
    assign beat_take = beat_valid && (!first_beat || entry_ready);
    assign launch = beat_take && in_tile && beat_number[2:1] == 2'b11;

    assign entry_open = beat_take && first_beat;
    assign entry_close = beat_take && beat_last;
    assign entry_closed = beat_entry;
    assign entry_blocks = launched + 3'(launch);

    assign store_write = beat_take && in_tile;
    assign store_row = beat_number;

    // Count beats, ignoring those past the sixteenth
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_count <= '0;
            launched <= '0;
            tile_entry <= '0;
        end else if (beat_take) begin
            tile_entry <= beat_entry;
            if (beat_last) begin
                beat_count <= '0;
                launched <= '0;
            end else begin
                beat_count <= beat_count + 5'(in_tile);
                launched <= entry_blocks;
            end
        end
    end

    // Split the beat
    logic [3:0][23:0] pixel;
    logic [3:0][9:0]  luma;

    assign pixel = beat_data;

    for (genvar p = 0; p < 4; p++) begin : g_luma
        assign luma[p] = 10'(pixel[p][23:16]) + {1'b0, pixel[p][15:8], 1'b0} + 10'(pixel[p][7:0]);
    end

    // Find pair extremes and luma
    logic                 stage1_valid;
    logic                 stage1_first;
    logic                 stage1_final;
    logic [1:0]           stage1_block;
    logic [1:0]           stage1_entry;
    logic [1:0][2:0][7:0] stage1_min;
    logic [1:0][2:0][7:0] stage1_max;
    logic [3:0][9:0]      stage1_luma;
    logic [3:0][23:0]     stage1_pixel;

    logic [1:0][2:0][7:0] pair_min;
    logic [1:0][2:0][7:0] pair_max;

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        for (genvar c = 0; c < 3; c++) begin : g_channel
            logic swap;

            assign swap = pixel[2 * pair + 1][8 * c +: 8] < pixel[2 * pair][8 * c +: 8];
            assign pair_min[pair][c] = swap ? pixel[2 * pair + 1][8 * c +: 8] : pixel[2 * pair][8 * c +: 8];
            assign pair_max[pair][c] = swap ? pixel[2 * pair][8 * c +: 8] : pixel[2 * pair + 1][8 * c +: 8];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= store_write;
        end
    end

    // Data registers of the pipeline run free, their valid bits qualify them
    always_ff @(posedge clk) begin
        stage1_first <= beat_number[2:1] == 2'b00;
        stage1_final <= beat_number[2:1] == 2'b11;
        stage1_block <= {beat_number[3], beat_number[0]};
        stage1_entry <= beat_entry;
        stage1_luma <= luma;
        stage1_pixel <= pixel;
        stage1_min <= pair_min;
        stage1_max <= pair_max;
    end

    // Find beat extremes and luma pairs
    logic             stage2_valid;
    logic             stage2_first;
    logic             stage2_final;
    logic [1:0]       stage2_block;
    logic [1:0]       stage2_entry;
    logic [2:0][7:0]  stage2_min;
    logic [2:0][7:0]  stage2_max;
    logic [1:0][9:0]  stage2_low_luma;
    logic [1:0][9:0]  stage2_high_luma;
    logic [1:0][23:0] stage2_low_pixel;
    logic [1:0][23:0] stage2_high_pixel;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    // The earlier pixel wins every luma tie
    always_ff @(posedge clk) begin
        stage2_first <= stage1_first;
        stage2_final <= stage1_final;
        stage2_block <= stage1_block;
        stage2_entry <= stage1_entry;
        for (int c = 0; c < 3; c++) begin
            stage2_min[c] <= stage1_min[1][c] < stage1_min[0][c] ? stage1_min[1][c] : stage1_min[0][c];
            stage2_max[c] <= stage1_max[1][c] > stage1_max[0][c] ? stage1_max[1][c] : stage1_max[0][c];
        end
        for (int pair = 0; pair < 2; pair++) begin
            if (stage1_luma[2 * pair + 1] < stage1_luma[2 * pair]) begin
                stage2_low_luma[pair] <= stage1_luma[2 * pair + 1];
                stage2_low_pixel[pair] <= stage1_pixel[2 * pair + 1];
            end else begin
                stage2_low_luma[pair] <= stage1_luma[2 * pair];
                stage2_low_pixel[pair] <= stage1_pixel[2 * pair];
            end
            if (stage1_luma[2 * pair + 1] > stage1_luma[2 * pair]) begin
                stage2_high_luma[pair] <= stage1_luma[2 * pair + 1];
                stage2_high_pixel[pair] <= stage1_pixel[2 * pair + 1];
            end else begin
                stage2_high_luma[pair] <= stage1_luma[2 * pair];
                stage2_high_pixel[pair] <= stage1_pixel[2 * pair];
            end
        end
    end

    // Find beat luma extremes
    logic        stage3_valid;
    logic        stage3_first;
    logic        stage3_final;
    logic [1:0]  stage3_block;
    logic [1:0]  stage3_entry;
    logic [9:0]  stage3_low_luma;
    logic [9:0]  stage3_high_luma;
    logic [23:0] stage3_low_pixel;
    logic [23:0] stage3_high_pixel;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_first <= stage2_first;
        stage3_final <= stage2_final;
        stage3_block <= stage2_block;
        stage3_entry <= stage2_entry;
        if (stage2_low_luma[1] < stage2_low_luma[0]) begin
            stage3_low_luma <= stage2_low_luma[1];
            stage3_low_pixel <= stage2_low_pixel[1];
        end else begin
            stage3_low_luma <= stage2_low_luma[0];
            stage3_low_pixel <= stage2_low_pixel[0];
        end
        if (stage2_high_luma[1] > stage2_high_luma[0]) begin
            stage3_high_luma <= stage2_high_luma[1];
            stage3_high_pixel <= stage2_high_pixel[1];
        end else begin
            stage3_high_luma <= stage2_high_luma[0];
            stage3_high_pixel <= stage2_high_pixel[0];
        end
    end

    // Blocks 0 and 2 share one set of accumulators, blocks 1 and 3 the other.
    // Compare against both sets so that the bank select stays off the compare path.
    for (genvar b = 0; b < 2; b++) begin : g_range
        logic            write;
        logic [2:0]      lower;
        logic [2:0]      higher;

        assign write = stage2_valid && stage2_block[0] == 1'(b);

        for (genvar c = 0; c < 3; c++) begin : g_channel
            assign lower[c] = stage2_first || stage2_min[c] < channel_min[b][c];
            assign higher[c] = stage2_first || stage2_max[c] > channel_max[b][c];
        end

        always_ff @(posedge clk) begin
            for (int c = 0; c < 3; c++) begin
                if (write && lower[c]) begin
                    channel_min[b][c] <= stage2_min[c];
                end
                if (write && higher[c]) begin
                    channel_max[b][c] <= stage2_max[c];
                end
            end
        end
    end

    // Accumulate block luma extremes
    logic            stage4_valid;
    logic            stage4_final;
    logic [1:0]      stage4_block;
    logic [1:0]      stage4_entry;
    logic [1:0][9:0] low_luma;
    logic [1:0][9:0] high_luma;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage4_final <= stage3_final;
        stage4_block <= stage3_block;
        stage4_entry <= stage3_entry;
    end

    for (genvar b = 0; b < 2; b++) begin : g_luma_bank
        logic write;
        logic lower;
        logic higher;

        assign write = stage3_valid && stage3_block[0] == 1'(b);
        assign lower = stage3_first || stage3_low_luma < low_luma[b];
        assign higher = stage3_first || stage3_high_luma > high_luma[b];

        always_ff @(posedge clk) begin
            if (write && lower) begin
                low_luma[b] <= stage3_low_luma;
                luma_min_pixel[b] <= stage3_low_pixel;
            end
            if (write && higher) begin
                high_luma[b] <= stage3_high_luma;
                luma_max_pixel[b] <= stage3_high_pixel;
            end
        end
    end

    // Flag completed blocks
    assign range_final = stage3_valid && stage3_final;
    assign range_bank = stage3_block[0];
    assign block_final = stage4_valid && stage4_final;
    assign block_number = stage4_block;
    assign block_entry = stage4_entry;

    assign busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid;

endmodule
