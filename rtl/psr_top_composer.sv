// Scanout composer

module psr_top_composer #(
    // Answer beats queued for each lane, two for each column read
    parameter int ANSWER_ENTRIES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             display_on,
    input  logic [3:0]       depth,

    output logic             dsi_valid,
    output logic [95:0]      dsi_data,
    output logic             dsi_sol,
    output logic             dsi_sof,
    input  logic             dsi_credit,

    output logic [3:0]       rd_valid,
    input  logic [3:0]       rd_ready,
    output logic [3:0][8:0]  rd_tile,
    output logic [3:0]       rd_half,
    output logic [3:0][1:0]  rd_row,
    input  logic [3:0]       rd_data_valid,
    input  logic [3:0][95:0] rd_data
);

    logic              credit_return;
    logic              display_last;
    logic              display_rise;
    logic              restart;
    logic [3:0]        credits;
    logic              spend;

    logic              line_active;
    logic [10:0]       band_base;
    logic [2:0]        band_line;
    logic [10:0]       tile;
    logic [5:0]        column;
    logic              line_zero;
    logic              line_start;
    logic              last_column;
    logic [3:0]        issue;
    logic [3:0]        issue_ready;
    logic [3:0]        column_leaving;
    logic              line_moving;

    logic [3:0]        answer_valid;
    logic [3:0][95:0]  answer_data;
    logic [3:0]        answer_pop;
    logic [5:0]        emit_column;
    logic              emit_second;
    logic [1:0]        emit_lane;
    logic              emit_first;
    logic [1:0]        current_lane;
    logic              emit;

    // Register the credit pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= dsi_credit;
        end
    end

    // Detect display_on rising
    // The last value resets high, so a display already on after reset
    // keeps the credits loaded in reset.
    assign display_rise = display_on && !display_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            display_last <= 1'b1;
        end else begin
            display_last <= display_on;
        end
    end

    // Count line credits
    always_ff @(posedge clk) begin
        if (!rst_n || display_rise) begin
            credits <= depth;
        end else if (credit_return && !spend && (credits != 4'd15)) begin
            credits <= credits + 4'd1;
        end else if (spend && !credit_return && (credits != 4'd0)) begin
            credits <= credits - 4'd1;
        end
    end

    // Walk lines and tile columns
    assign line_zero = (band_base == 11'd0) && (band_line == 3'd0);
    assign last_column = column == 6'd44;
    assign line_start = !line_active && display_on && !display_rise && !restart && (credits != 4'd0);

    for (genvar lane = 0; lane < 4; lane++) begin : g_issue
        assign issue[lane] = line_active && (tile[1:0] == 2'(lane)) && issue_ready[lane];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_active <= 1'b0;
            restart <= 1'b0;
            band_base <= '0;
            band_line <= '0;
            tile <= '0;
            column <= '0;
        end else if (!line_active) begin
            if (!display_on || restart) begin
                restart <= 1'b0;
                band_base <= '0;
                band_line <= '0;
                tile <= '0;
            end
            if (line_start) begin
                line_active <= 1'b1;
            end
        end else begin
            if (display_rise) begin
                restart <= 1'b1;
            end
            if (issue != 4'b0000) begin
                if (!last_column) begin
                    tile <= tile + 11'd1;
                    column <= column + 6'd1;
                end else if (band_line != 3'd7) begin
                    line_active <= 1'b0;
                    band_line <= band_line + 3'd1;
                    tile <= band_base;
                    column <= '0;
                end else if (band_base != 11'd1980) begin
                    line_active <= 1'b0;
                    band_line <= '0;
                    band_base <= band_base + 11'd45;
                    tile <= band_base + 11'd45;
                    column <= '0;
                end else begin
                    line_active <= 1'b0;
                    band_line <= '0;
                    band_base <= '0;
                    tile <= '0;
                    column <= '0;
                end
            end
        end
    end

    // Mark the lanes whose next column leaves within a read latency
    // From a line's first beat on, one beat leaves every cycle, so the next
    // whole column of each lane leaves within the next nine beats unless the
    // line ends first. Its two entries can then take the lane's next read.
    // Without that, the lane of column 44 could issue column 4 of the next
    // line only after column 44 had left, too late for a read that loses a
    // grant.
    assign line_moving = !emit_first || emit;

    for (genvar lane = 0; lane < 4; lane++) begin : g_leaving
        logic [1:0] ahead;

        assign ahead = 2'(lane) - current_lane - 2'(emit_second);
        assign column_leaving[lane] = line_moving &&
                                      ((7'(emit_column) + 7'(emit_second) + 7'(ahead)) <= 7'd44);
    end

    // Serve each lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        psr_top_read_port #(
            .ENTRIES (ANSWER_ENTRIES)
        ) u_port (
            .clk           (clk),
            .rst_n         (rst_n),
            .test_mode     (test_mode),
            .issue         (issue[lane]),
            .issue_tile    (tile[10:2]),
            .issue_half    (band_line[2]),
            .issue_row     (band_line[1:0]),
            .column_leaving (column_leaving[lane]),
            .issue_ready   (issue_ready[lane]),
            .rd_valid      (rd_valid[lane]),
            .rd_ready      (rd_ready[lane]),
            .rd_tile       (rd_tile[lane]),
            .rd_half       (rd_half[lane]),
            .rd_row        (rd_row[lane]),
            .rd_data_valid (rd_data_valid[lane]),
            .rd_data       (rd_data[lane]),
            .answer_valid  (answer_valid[lane]),
            .answer_data   (answer_data[lane]),
            .answer_pop    (answer_pop[lane])
        );
    end

    // Take the first lane of a line from the walk
    // The walk runs at most 12 columns ahead (three a lane), so when the
    // first answer of a line is queued the walk is still in that line and its
    // band gives the lane.
    assign current_lane = emit_first ? band_base[1:0] : emit_lane;
    assign emit = answer_valid[current_lane];
    assign spend = emit && emit_first;

    for (genvar lane = 0; lane < 4; lane++) begin : g_pop
        assign answer_pop[lane] = emit && (current_lane == 2'(lane));
    end

    // Emit beats in column order
    // emit_first marks the first beat of a line. It is kept as a register so
    // that the lane select comes straight from flops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            emit_column <= '0;
            emit_second <= 1'b0;
            emit_first <= 1'b1;
            emit_lane <= '0;
        end else if (emit) begin
            if (!emit_second) begin
                emit_second <= 1'b1;
                emit_first <= 1'b0;
                emit_lane <= current_lane;
            end else begin
                emit_second <= 1'b0;
                emit_lane <= current_lane + 2'd1;
                if (emit_column == 6'd44) begin
                    emit_column <= '0;
                    emit_first <= 1'b1;
                end else begin
                    emit_column <= emit_column + 6'd1;
                end
            end
        end
    end

    // Register the scanout beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dsi_valid <= 1'b0;
            dsi_sol <= 1'b0;
            dsi_sof <= 1'b0;
        end else begin
            dsi_valid <= emit;
            dsi_sol <= spend;
            dsi_sof <= spend && line_zero;
        end
    end

    // Data follows the selected answer, and dsi_valid qualifies it
    always_ff @(posedge clk) begin
        dsi_data <= answer_data[current_lane];
    end

endmodule
