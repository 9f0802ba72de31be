// Lane partition

module psr_lane #(
    parameter int CANDIDATES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [3:0]  spare_in,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [95:0] in_data,
    input  logic        in_last,

    input  logic        dec_valid,
    input  logic        dec_changed,
    input  logic        dec_ok,
    input  logic [8:0]  dec_tile,

    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [8:0]  rd_tile,
    input  logic        rd_half,
    input  logic [1:0]  rd_row,
    output logic        rd_data_valid,
    output logic [95:0] rd_data
);

    // Register the reset at the pin
    // The register holds the asserted level, so a start state of all ones
    // keeps the lane in reset until the pin's level arrives.
    logic reset;

    always_ff @(posedge clk) begin
        reset <= !rst_n;
    end

    // Tie off scan outputs, the chains are stitched after placement
    assign scan_out = 4'b0000;

    // Leave spare inputs unread in this revision
    logic unused_inputs;

    assign unused_inputs = ^{scan_en, scan_in, spare_in};

    // Buffer render beats at the pins
    logic        beat_valid;
    logic        beat_take;
    logic [95:0] beat_data;
    logic        beat_last;

    psr_lane_fifo #(
        .WIDTH        (97),
        .POINTER_BITS (1)
    ) u_beat_buffer (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   ({in_last, in_data}),
        .out_valid (beat_valid),
        .out_ready (beat_take),
        .out_data  ({beat_last, beat_data})
    );

    // Register decisions at the pins
    logic       decision_valid;
    logic       decision_changed;
    logic       decision_ok;
    logic [8:0] decision_tile;

    always_ff @(posedge clk) begin
        if (reset) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= dec_valid;
        end
    end

    always_ff @(posedge clk) begin
        decision_changed <= dec_changed;
        decision_ok <= dec_ok;
        decision_tile <= dec_tile;
    end

    // Queue scanout requests at the pins
    logic       request_valid;
    logic       request_take;
    logic [8:0] request_tile;
    logic       request_half;
    logic [1:0] request_row;

    psr_lane_fifo #(
        .WIDTH        (12),
        .POINTER_BITS (2)
    ) u_request_queue (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (rd_valid),
        .in_ready  (rd_ready),
        .in_data   ({rd_tile, rd_half, rd_row}),
        .out_valid (request_valid),
        .out_ready (request_take),
        .out_data  ({request_tile, request_half, request_row})
    );

    // Gate unit clocks, open through reset
    logic input_busy;
    logic candidates_busy;
    logic index_busy;
    logic commit_busy;
    logic decoder_busy;
    logic input_enable;
    logic index_enable;
    logic commit_enable;
    logic decoder_enable;
    logic input_clk;
    logic index_clk;
    logic commit_clk;
    logic decoder_clk;

    logic                 entry_ready;
    logic [1:0]           entry_free;
    logic                 entry_open;
    logic                 entry_close;
    logic [1:0]           entry_closed;
    logic [2:0]           entry_blocks;
    logic                 range_final;
    logic                 block_final;
    logic                 code_valid;
    logic [3:0]           read_grant;

    assign input_enable = reset || beat_valid || input_busy;
    assign index_enable = reset || range_final || block_final || candidates_busy || index_busy;
    assign commit_enable = reset || entry_open || entry_close || code_valid || decision_valid || commit_busy;
    assign decoder_enable = reset || (|read_grant) || decoder_busy;

    psr_clock_gate u_input_gate (
        .clk     (clk),
        .enable  (input_enable),
        .test_en (test_mode),
        .gclk    (input_clk)
    );

    psr_clock_gate u_index_gate (
        .clk     (clk),
        .enable  (index_enable),
        .test_en (test_mode),
        .gclk    (index_clk)
    );

    psr_clock_gate u_commit_gate (
        .clk     (clk),
        .enable  (commit_enable),
        .test_en (test_mode),
        .gclk    (commit_clk)
    );

    psr_clock_gate u_decoder_gate (
        .clk     (clk),
        .enable  (decoder_enable),
        .test_en (test_mode),
        .gclk    (decoder_clk)
    );

    // Collect beats and block statistics
    logic                 store_write;
    logic [3:0]           store_write_row;
    logic [3:0]           store_read_row;
    logic [95:0]          store_data;
    logic                 range_bank;
    logic [1:0]           block_number;
    logic [1:0]           block_entry;
    logic [1:0][2:0][7:0] channel_min;
    logic [1:0][2:0][7:0] channel_max;
    logic [1:0][23:0]     luma_min_pixel;
    logic [1:0][23:0]     luma_max_pixel;

    psr_lane_input u_input (
        .clk            (input_clk),
        .reset          (reset),
        .beat_valid     (beat_valid),
        .beat_take      (beat_take),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .entry_ready    (entry_ready),
        .entry_free     (entry_free),
        .entry_open     (entry_open),
        .entry_close    (entry_close),
        .entry_closed   (entry_closed),
        .entry_blocks   (entry_blocks),
        .store_write    (store_write),
        .store_row      (store_write_row),
        .range_final    (range_final),
        .range_bank     (range_bank),
        .block_final    (block_final),
        .block_number   (block_number),
        .block_entry    (block_entry),
        .channel_min    (channel_min),
        .channel_max    (channel_max),
        .luma_min_pixel (luma_min_pixel),
        .luma_max_pixel (luma_max_pixel),
        .busy           (input_busy)
    );

    // Row r of a block is read at most 9 + r cycles after the beat that
    // completes the block, and the next tile writes that row again 10 + 2r
    // cycles after that beat at the earliest. Any added latency ahead of the
    // index stage needs a second tile store.
    psr_lane_store u_store (
        .clk        (clk),
        .test_mode  (test_mode),
        .write      (store_write),
        .write_row  (store_write_row),
        .write_data (beat_data),
        .read_row   (store_read_row),
        .read_data  (store_data)
    );

    // Encode blocks
    logic                        palette_valid;
    logic [1:0]                  palette_block;
    logic [1:0]                  palette_entry;
    logic [CANDIDATES-1:0][15:0] endpoint_high;
    logic [CANDIDATES-1:0][15:0] endpoint_low;
    logic [CANDIDATES-1:0][23:0] color_two;
    logic [CANDIDATES-1:0][23:0] color_three;
    logic [1:0]                  code_block;
    logic [1:0]                  code_entry;
    logic [63:0]                 code;

    psr_lane_candidates #(
        .CANDIDATES (CANDIDATES)
    ) u_candidates (
        .clk            (index_clk),
        .reset          (reset),
        .range_bank     (range_bank),
        .block_final    (block_final),
        .block_number   (block_number),
        .block_entry    (block_entry),
        .channel_min    (channel_min),
        .channel_max    (channel_max),
        .luma_min_pixel (luma_min_pixel),
        .luma_max_pixel (luma_max_pixel),
        .palette_valid  (palette_valid),
        .palette_block  (palette_block),
        .palette_entry  (palette_entry),
        .endpoint_high  (endpoint_high),
        .endpoint_low   (endpoint_low),
        .color_two      (color_two),
        .color_three    (color_three),
        .busy           (candidates_busy)
    );

    psr_lane_index #(
        .CANDIDATES (CANDIDATES)
    ) u_index (
        .clk           (index_clk),
        .reset         (reset),
        .palette_valid (palette_valid),
        .palette_block (palette_block),
        .palette_entry (palette_entry),
        .endpoint_high (endpoint_high),
        .endpoint_low  (endpoint_low),
        .color_two     (color_two),
        .color_three   (color_three),
        .store_row     (store_read_row),
        .store_data    (store_data),
        .code_valid    (code_valid),
        .code_block    (code_block),
        .code_entry    (code_entry),
        .code          (code),
        .busy          (index_busy)
    );

    // Hold codes until their decision
    logic [3:0]           commit_request;
    logic [7:0]           commit_address;
    logic [1:0]           commit_entry;
    logic [1:0][127:0]    commit_word;
    logic [3:0]           commit_grant;

    psr_lane_commit u_commit (
        .clk             (commit_clk),
        .reset           (reset),
        .entry_ready     (entry_ready),
        .entry_free      (entry_free),
        .entry_open      (entry_open),
        .entry_close     (entry_close),
        .entry_closed    (entry_closed),
        .entry_blocks    (entry_blocks),
        .code_valid      (code_valid),
        .code_entry      (code_entry),
        .decision_valid  (decision_valid),
        .decision_commit (decision_changed && decision_ok),
        .decision_tile   (decision_tile),
        .commit_request  (commit_request),
        .commit_address  (commit_address),
        .commit_entry    (commit_entry),
        .commit_grant    (commit_grant),
        .busy            (commit_busy)
    );

    psr_lane_codes u_codes (
        .clk         (clk),
        .test_mode   (test_mode),
        .write       (code_valid),
        .write_entry (code_entry),
        .write_block (code_block),
        .write_code  (code),
        .read_entry  (commit_entry),
        .read_word   (commit_word)
    );

    // Arbitrate and access the banks
    logic [3:0]           read_request;
    logic [7:0]           read_address;
    logic [3:0][127:0]    read_data;

    psr_lane_banks u_banks (
        .clk            (clk),
        .reset          (reset),
        .commit_request (commit_request),
        .commit_address (commit_address),
        .commit_word    (commit_word),
        .commit_grant   (commit_grant),
        .read_request   (read_request),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .read_data      (read_data),
        .test_mode      (test_mode)
    );

    // Decode scanout reads
    psr_lane_decoder u_decoder (
        .clk           (decoder_clk),
        .reset         (reset),
        .request_valid (request_valid),
        .request_take  (request_take),
        .request_tile  (request_tile),
        .request_half  (request_half),
        .request_row   (request_row),
        .read_request  (read_request),
        .read_address  (read_address),
        .read_grant    (read_grant),
        .read_data     (read_data),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .busy          (decoder_busy)
    );

endmodule
