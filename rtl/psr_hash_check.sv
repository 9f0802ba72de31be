// Tile checks and frame end of one stream

module psr_hash_check #(
    parameter logic [1:0] STREAM = 2'd0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        frame_close,
    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [10:0] beat_tile,
    input  logic        beat_last,
    output logic        beat_taken,
    output logic        beat_first,
    output logic        request_valid,
    output logic [10:0] first_index,
    output logic        tile_done,
    output logic        well_formed,
    output logic [8:0]  done_word,
    output logic        frame_ended
);

    localparam logic [10:0] START_INDEX = {9'd0, STREAM};
    localparam logic [10:0] FINAL_INDEX = (STREAM == 2'd0) ? 11'd2024 : 11'd2020 + START_INDEX;
    localparam logic [10:0] TILE_COUNT = 11'd2025;

    logic        has_previous;
    logic        sent;
    logic [10:0] expected_index;
    logic        index_ok;
    logic        mismatch;
    logic [4:0]  beat_count;
    logic        hold;
    logic        first_taken;
    logic        last_taken;
    logic        index_ok_now;
    logic [10:0] tile_index;

    // Hold the first tile of the next frame until the frame closes
    assign hold = beat_valid & beat_first & (frame_ended | ((beat_tile == START_INDEX) & sent));
    assign beat_ready = ~hold;
    assign beat_taken = beat_valid & ~hold;
    assign first_taken = beat_taken & beat_first;
    assign last_taken = beat_taken & beat_last;
    assign tile_index = beat_first ? beat_tile : first_index;

    // Check the index at the first beat. A malformed index still sets the next expected one.
    assign index_ok_now = (beat_tile[1:0] == STREAM) & (beat_tile < TILE_COUNT) & (~has_previous | (beat_tile == START_INDEX) | (beat_tile == expected_index));
    assign request_valid = first_taken & index_ok_now;

    // Track the tile
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_first <= 1'b1;
            has_previous <= 1'b0;
            tile_done <= 1'b0;
        end else begin
            if (beat_taken) begin
                beat_first <= beat_last;
            end
            if (first_taken) begin
                has_previous <= 1'b1;
            end
            tile_done <= last_taken;
        end
    end

    // Count beats and compare indices
    always_ff @(posedge clk) begin
        if (first_taken) begin
            first_index <= beat_tile;
            expected_index <= beat_tile + 11'd4;
            index_ok <= index_ok_now;
            mismatch <= 1'b0;
            beat_count <= 5'd1;
        end else if (beat_taken) begin
            mismatch <= mismatch | (beat_tile != first_index);
            beat_count <= beat_count + {4'd0, ~beat_count[4]};
        end
    end

    // Judge the tile at its last beat
    always_ff @(posedge clk) begin
        if (last_taken) begin
            well_formed <= ~beat_first & index_ok & ~mismatch & (beat_tile == first_index) & (beat_count == 5'd15);
            done_word <= tile_index[10:2];
        end
    end

    // End the frame after the final index or before a restart at the start index
    always_ff @(posedge clk) begin
        if (reset | frame_close) begin
            sent <= 1'b0;
            frame_ended <= 1'b0;
        end else begin
            if (first_taken) begin
                sent <= 1'b1;
            end
            if (hold | (last_taken & (tile_index == FINAL_INDEX))) begin
                frame_ended <= 1'b1;
            end
        end
    end

endmodule
