// Frame barrier, force and status

module psr_hash_frame (
    input  logic            clk,
    input  logic            reset,
    input  logic [3:0]      decision_valid,
    input  logic [3:0]      frame_ended,
    input  logic [3:0]      dec_valid,
    input  logic [3:0]      dec_changed,
    input  logic [3:0]      dec_ok,
    input  logic [3:0][5:0] dec_column,
    input  logic [3:0][5:0] dec_row,
    output logic            frame_close,
    output logic            frame_forced,
    output logic            st_done,
    output logic            st_forced,
    output logic [5:0]      st_x_min,
    output logic [5:0]      st_x_max,
    output logic [5:0]      st_y_min,
    output logic [5:0]      st_y_max,
    output logic [11:0]     st_changed,
    output logic [7:0]      st_errors
);

    // Rectangle fields: x_min, x_max, y_min, y_max
    function automatic logic [23:0] union_of(input logic first_valid, input logic [23:0] first, input logic [23:0] second);
        logic [23:0] result;
        result[23:18] = (first_valid & (first[23:18] < second[23:18])) ? first[23:18] : second[23:18];
        result[17:12] = (first_valid & (first[17:12] > second[17:12])) ? first[17:12] : second[17:12];
        result[11:6] = (first_valid & (first[11:6] < second[11:6])) ? first[11:6] : second[11:6];
        result[5:0] = (first_valid & (first[5:0] > second[5:0])) ? first[5:0] : second[5:0];
        return result;
    endfunction

    logic            force_request;
    logic            started;
    logic            taken_forced;
    logic [3:0][23:0] tile_rectangle;
    logic [1:0]      pair_valid;
    logic [1:0][23:0] pair_rectangle;
    logic            quad_valid;
    logic [23:0]     quad_rectangle;
    logic            frame_any;
    logic [23:0]     frame_rectangle;
    logic [11:0]     changed_count;
    logic [7:0]      error_count;
    logic [2:0]      changed_now;
    logic [3:0]      malformed;
    logic [2:0]      errors_now;
    logic [8:0]      error_sum;

    // Close once every stream ended and its last decision reached the accumulators
    assign frame_close = (&frame_ended) & ~(|decision_valid) & ~(|dec_valid) & ~(|pair_valid) & ~quad_valid;

    // Take the force request at the frame's first decision
    assign frame_forced = started ? taken_forced : force_request;

    always_ff @(posedge clk) begin
        if (reset) begin
            force_request <= 1'b1;
            started <= 1'b0;
            taken_forced <= 1'b0;
        end else if (frame_close) begin
            started <= 1'b0;
            taken_forced <= 1'b0;
        end else if ((|decision_valid) & ~started) begin
            started <= 1'b1;
            taken_forced <= force_request;
            force_request <= 1'b0;
        end
    end

    // Count changed and malformed tiles
    assign changed_now = 3'(dec_changed[0]) + 3'(dec_changed[1]) + 3'(dec_changed[2]) + 3'(dec_changed[3]);
    assign malformed = dec_valid & ~dec_ok;
    assign errors_now = 3'(malformed[0]) + 3'(malformed[1]) + 3'(malformed[2]) + 3'(malformed[3]);
    assign error_sum = {1'b0, error_count} + {6'd0, errors_now};

    always_ff @(posedge clk) begin
        if (reset | frame_close) begin
            changed_count <= 12'd0;
            error_count <= 8'd0;
        end else begin
            changed_count <= changed_count + {9'd0, changed_now};
            error_count <= error_sum[8] ? 8'd255 : error_sum[7:0];
        end
    end

    // Merge changed tile positions in pairs, then in fours, then into the frame
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            tile_rectangle[k] = {dec_column[k], dec_column[k], dec_row[k], dec_row[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= 2'd0;
            quad_valid <= 1'b0;
        end else begin
            pair_valid[0] <= dec_changed[0] | dec_changed[1];
            pair_valid[1] <= dec_changed[2] | dec_changed[3];
            quad_valid <= |pair_valid;
        end
    end

    always_ff @(posedge clk) begin
        pair_rectangle[0] <= union_of(dec_changed[0], tile_rectangle[0], dec_changed[1] ? tile_rectangle[1] : tile_rectangle[0]);
        pair_rectangle[1] <= union_of(dec_changed[2], tile_rectangle[2], dec_changed[3] ? tile_rectangle[3] : tile_rectangle[2]);
        quad_rectangle <= union_of(pair_valid[0], pair_rectangle[0], pair_valid[1] ? pair_rectangle[1] : pair_rectangle[0]);
    end

    always_ff @(posedge clk) begin
        if (reset | frame_close) begin
            frame_any <= 1'b0;
        end else if (quad_valid) begin
            frame_any <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (quad_valid) begin
            frame_rectangle <= union_of(frame_any, frame_rectangle, quad_rectangle);
        end
    end

    // Status of the closed frame
    always_ff @(posedge clk) begin
        if (reset) begin
            st_done <= 1'b0;
            st_forced <= 1'b0;
            st_x_min <= 6'd0;
            st_x_max <= 6'd0;
            st_y_min <= 6'd0;
            st_y_max <= 6'd0;
            st_changed <= 12'd0;
            st_errors <= 8'd0;
        end else begin
            st_done <= frame_close;
            if (frame_close) begin
                st_forced <= taken_forced;
                st_x_min <= frame_any ? frame_rectangle[23:18] : 6'd0;
                st_x_max <= frame_any ? frame_rectangle[17:12] : 6'd0;
                st_y_min <= frame_any ? frame_rectangle[11:6] : 6'd0;
                st_y_max <= frame_any ? frame_rectangle[5:0] : 6'd0;
                st_changed <= changed_count;
                st_errors <= error_count;
            end
        end
    end

endmodule
