// One render stream of the hash partition

module psr_hash_stream #(
    parameter logic [1:0] STREAM = 2'd0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [95:0] in_data,
    input  logic [10:0] in_tile,
    input  logic        in_last,
    input  logic        frame_close,
    input  logic        frame_forced,
    input  logic        compare_valid,
    input  logic [31:0] compare_slot,
    output logic        request_valid,
    output logic [8:0]  request_word,
    output logic        decision_valid,
    output logic        update_valid,
    output logic [8:0]  update_word,
    output logic [31:0] update_crc,
    output logic        frame_ended,
    output logic        dec_valid,
    output logic        dec_changed,
    output logic        dec_ok,
    output logic [8:0]  dec_tile,
    output logic [5:0]  dec_column,
    output logic [5:0]  dec_row
);

    logic        beat_valid;
    logic        beat_ready;
    logic [95:0] beat_data;
    logic [10:0] beat_tile;
    logic        beat_last;
    logic        beat_taken;
    logic        beat_first;
    logic [10:0] first_index;
    logic        well_formed;
    logic [8:0]  done_word;
    logic [31:0] crc_state;
    logic [31:0] crc;
    logic [5:0]  column;
    logic [5:0]  row;
    logic        changed;

    // Input register
    psr_hash_input u_input (
        .clk       (clk),
        .reset     (reset),
        .test_mode (test_mode),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_tile   (in_tile),
        .in_last   (in_last),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  (beat_data),
        .out_tile  (beat_tile),
        .out_last  (beat_last)
    );

    // Tile checks
    psr_hash_check #(
        .STREAM (STREAM)
    ) u_check (
        .clk           (clk),
        .reset         (reset),
        .frame_close   (frame_close),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_tile     (beat_tile),
        .beat_last     (beat_last),
        .beat_taken    (beat_taken),
        .beat_first    (beat_first),
        .request_valid (request_valid),
        .first_index   (first_index),
        .tile_done     (decision_valid),
        .well_formed   (well_formed),
        .done_word     (done_word),
        .frame_ended   (frame_ended)
    );

    assign request_word = beat_tile[10:2];

    // CRC register
    psr_hash_crc u_crc (
        .clk        (clk),
        .reset      (reset),
        .test_mode  (test_mode),
        .beat_taken (beat_taken),
        .beat_first (beat_first),
        .beat_data  (beat_data),
        .crc_state  (crc_state)
    );

    // Tile position for the dirty rectangle
    psr_hash_position u_position (
        .clk        (clk),
        .tile_index (first_index),
        .column     (column),
        .row        (row)
    );

    // Trust in the stored hashes since the core reset
    // A core reset can fall between a tile's hash update and its lane's
    // commit of the tile's codes, which the reset drops, so after a reset no
    // stored hash is trusted. The stream keeps the highest word up to which
    // its tiles, in order from its start tile, have been rewritten since the
    // reset. A tile above it is reported changed whatever its CRC, and a
    // rewritten tile one word above it raises it. A frame after the first
    // starts at the start tile and steps by one word, so its tiles raise the
    // mark in turn, and after a frame that ends at the final tile every hash
    // is trusted again.
    logic       trusted_any;
    logic [8:0] trusted_word;
    logic       untrusted;
    logic       raises;

    assign untrusted = ~trusted_any | (done_word > trusted_word);
    assign raises = trusted_any ? (done_word == trusted_word + 9'd1) : (done_word == 9'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            trusted_any <= 1'b0;
            trusted_word <= 9'd0;
        end else if (update_valid & raises) begin
            trusted_any <= 1'b1;
            trusted_word <= done_word;
        end
    end

    // Compare with the stored slot. A slot that has not arrived counts as changed.
    assign crc = ~crc_state;
    assign changed = frame_forced | untrusted | ~compare_valid | (crc != compare_slot);

    // Queue the update of a changed, well-formed tile
    assign update_valid = decision_valid & changed & well_formed;
    assign update_word = done_word;
    assign update_crc = crc;

    // Decision register
    always_ff @(posedge clk) begin
        if (reset) begin
            dec_valid <= 1'b0;
            dec_changed <= 1'b0;
            dec_ok <= 1'b0;
            dec_tile <= 9'd0;
        end else begin
            dec_valid <= decision_valid;
            dec_changed <= update_valid;
            dec_ok <= decision_valid & well_formed;
            if (decision_valid) begin
                dec_tile <= done_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decision_valid) begin
            dec_column <= column;
            dec_row <= row;
        end
    end

endmodule
