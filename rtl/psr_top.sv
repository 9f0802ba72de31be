// Caruaru-PSR top level

module psr_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [21:0] scan_in,
    output logic [21:0] scan_out,

    input  logic        render0_valid,
    output logic        render0_ready,
    input  logic [95:0] render0_data,
    input  logic [10:0] render0_tile,
    input  logic        render0_last,

    input  logic        render1_valid,
    output logic        render1_ready,
    input  logic [95:0] render1_data,
    input  logic [10:0] render1_tile,
    input  logic        render1_last,

    input  logic        render2_valid,
    output logic        render2_ready,
    input  logic [95:0] render2_data,
    input  logic [10:0] render2_tile,
    input  logic        render2_last,

    input  logic        render3_valid,
    output logic        render3_ready,
    input  logic [95:0] render3_data,
    input  logic [10:0] render3_tile,
    input  logic        render3_last,

    output logic        dsi_valid,
    output logic [95:0] dsi_data,
    output logic        dsi_sol,
    output logic        dsi_sof,
    input  logic        dsi_credit,

    output logic        status_done,
    output logic        status_forced,
    output logic [5:0]  status_x_min,
    output logic [5:0]  status_x_max,
    output logic [5:0]  status_y_min,
    output logic [5:0]  status_y_max,
    output logic [11:0] status_changed,
    output logic [7:0]  status_errors,

    input  logic        ring_rx_valid,
    input  logic [15:0] ring_rx_data,
    output logic        ring_tx_valid,
    output logic [15:0] ring_tx_data
);

    logic              core_rst_n;
    logic              ready_rst_n;
    logic              ring_sync_rst_n;

    logic [3:0]        render_valid;
    logic [3:0]        render_ready;
    logic [3:0][95:0]  render_data;
    logic [3:0][10:0]  render_tile;
    logic [3:0]        render_last;

    logic [3:0]        lane_valid;
    logic [3:0]        lane_ready;
    logic [3:0][95:0]  lane_data;
    logic [3:0]        lane_last;

    logic [3:0]        hash_valid;
    logic [3:0]        hash_ready;
    logic [3:0][95:0]  hash_data;
    logic [3:0][10:0]  hash_tile;
    logic [3:0]        hash_last;

    logic [3:0]        dec_valid;
    logic [3:0]        dec_changed;
    logic [3:0]        dec_ok;
    logic [3:0][8:0]   dec_tile;

    logic [3:0]        rd_valid;
    logic [3:0]        rd_ready;
    logic [3:0][8:0]   rd_tile;
    logic [3:0]        rd_half;
    logic [3:0][1:0]   rd_row;
    logic [3:0]        rd_data_valid;
    logic [3:0][95:0]  rd_data;

    logic              st_done;
    logic              st_forced;
    logic [5:0]        st_x_min;
    logic [5:0]        st_x_max;
    logic [5:0]        st_y_min;
    logic [5:0]        st_y_max;
    logic [11:0]       st_changed;
    logic [7:0]        st_errors;

    logic              ring_display_on;
    logic [3:0]        ring_depth;
    logic              display_on;
    logic [3:0]        depth;

    logic              copy_request;
    logic              copy_acknowledge;
    logic [15:0]       hold_frames;
    logic              hold_forced;
    logic [5:0]        hold_x_min;
    logic [5:0]        hold_x_max;
    logic [5:0]        hold_y_min;
    logic [5:0]        hold_y_max;
    logic [11:0]       hold_changed;
    logic [7:0]        hold_errors;

    // Synchronize both resets
    psr_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    // Synchronize the core reset again for the render ready outputs
    // The copy stands by the render pins, away from the core reset's
    // synchronizer in the middle of the die, and drives nothing else.
    psr_reset_sync u_ready_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ready_rst_n)
    );

    psr_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_sync_rst_n)
    );

    // Gather the render streams
    assign render_valid = {render3_valid, render2_valid, render1_valid, render0_valid};
    assign render_data = {render3_data, render2_data, render1_data, render0_data};
    assign render_tile = {render3_tile, render2_tile, render1_tile, render0_tile};
    assign render_last = {render3_last, render2_last, render1_last, render0_last};

    assign render0_ready = render_ready[0];
    assign render1_ready = render_ready[1];
    assign render2_ready = render_ready[2];
    assign render3_ready = render_ready[3];

    // Fork each stream to its lane and the hash partition
    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
        psr_top_pin_stage u_pin (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .ready_rst_n  (ready_rst_n),
            .render_valid (render_valid[stream]),
            .render_ready (render_ready[stream]),
            .render_data  (render_data[stream]),
            .render_tile  (render_tile[stream]),
            .render_last  (render_last[stream]),
            .lane_valid   (lane_valid[stream]),
            .lane_ready   (lane_ready[stream]),
            .lane_data    (lane_data[stream]),
            .lane_last    (lane_last[stream]),
            .hash_valid   (hash_valid[stream]),
            .hash_ready   (hash_ready[stream]),
            .hash_data    (hash_data[stream]),
            .hash_tile    (hash_tile[stream]),
            .hash_last    (hash_last[stream])
        );
    end

    // Connect the lane partitions
    psr_lane u_lane0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0]),
        .spare_in      (4'b0000),
        .in_valid      (lane_valid[0]),
        .in_ready      (lane_ready[0]),
        .in_data       (lane_data[0]),
        .in_last       (lane_last[0]),
        .dec_valid     (dec_valid[0]),
        .dec_changed   (dec_changed[0]),
        .dec_ok        (dec_ok[0]),
        .dec_tile      (dec_tile[0]),
        .rd_valid      (rd_valid[0]),
        .rd_ready      (rd_ready[0]),
        .rd_tile       (rd_tile[0]),
        .rd_half       (rd_half[0]),
        .rd_row        (rd_row[0]),
        .rd_data_valid (rd_data_valid[0]),
        .rd_data       (rd_data[0])
    );

    psr_lane u_lane1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .spare_in      (4'b0000),
        .in_valid      (lane_valid[1]),
        .in_ready      (lane_ready[1]),
        .in_data       (lane_data[1]),
        .in_last       (lane_last[1]),
        .dec_valid     (dec_valid[1]),
        .dec_changed   (dec_changed[1]),
        .dec_ok        (dec_ok[1]),
        .dec_tile      (dec_tile[1]),
        .rd_valid      (rd_valid[1]),
        .rd_ready      (rd_ready[1]),
        .rd_tile       (rd_tile[1]),
        .rd_half       (rd_half[1]),
        .rd_row        (rd_row[1]),
        .rd_data_valid (rd_data_valid[1]),
        .rd_data       (rd_data[1])
    );

    psr_lane u_lane2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12]),
        .spare_in      (4'b0000),
        .in_valid      (lane_valid[2]),
        .in_ready      (lane_ready[2]),
        .in_data       (lane_data[2]),
        .in_last       (lane_last[2]),
        .dec_valid     (dec_valid[2]),
        .dec_changed   (dec_changed[2]),
        .dec_ok        (dec_ok[2]),
        .dec_tile      (dec_tile[2]),
        .rd_valid      (rd_valid[2]),
        .rd_ready      (rd_ready[2]),
        .rd_tile       (rd_tile[2]),
        .rd_half       (rd_half[2]),
        .rd_row        (rd_row[2]),
        .rd_data_valid (rd_data_valid[2]),
        .rd_data       (rd_data[2])
    );

    psr_lane u_lane3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:16]),
        .scan_out      (scan_out[19:16]),
        .spare_in      (4'b0000),
        .in_valid      (lane_valid[3]),
        .in_ready      (lane_ready[3]),
        .in_data       (lane_data[3]),
        .in_last       (lane_last[3]),
        .dec_valid     (dec_valid[3]),
        .dec_changed   (dec_changed[3]),
        .dec_ok        (dec_ok[3]),
        .dec_tile      (dec_tile[3]),
        .rd_valid      (rd_valid[3]),
        .rd_ready      (rd_ready[3]),
        .rd_tile       (rd_tile[3]),
        .rd_half       (rd_half[3]),
        .rd_row        (rd_row[3]),
        .rd_data_valid (rd_data_valid[3]),
        .rd_data       (rd_data[3])
    );

    // Connect the hash partition
    psr_hash u_hash (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .spare_in    (4'b0000),
        .s0_valid    (hash_valid[0]),
        .s0_ready    (hash_ready[0]),
        .s0_data     (hash_data[0]),
        .s0_tile     (hash_tile[0]),
        .s0_last     (hash_last[0]),
        .s1_valid    (hash_valid[1]),
        .s1_ready    (hash_ready[1]),
        .s1_data     (hash_data[1]),
        .s1_tile     (hash_tile[1]),
        .s1_last     (hash_last[1]),
        .s2_valid    (hash_valid[2]),
        .s2_ready    (hash_ready[2]),
        .s2_data     (hash_data[2]),
        .s2_tile     (hash_tile[2]),
        .s2_last     (hash_last[2]),
        .s3_valid    (hash_valid[3]),
        .s3_ready    (hash_ready[3]),
        .s3_data     (hash_data[3]),
        .s3_tile     (hash_tile[3]),
        .s3_last     (hash_last[3]),
        .dec0_valid   (dec_valid[0]),
        .dec0_changed (dec_changed[0]),
        .dec0_ok      (dec_ok[0]),
        .dec0_tile    (dec_tile[0]),
        .dec1_valid   (dec_valid[1]),
        .dec1_changed (dec_changed[1]),
        .dec1_ok      (dec_ok[1]),
        .dec1_tile    (dec_tile[1]),
        .dec2_valid   (dec_valid[2]),
        .dec2_changed (dec_changed[2]),
        .dec2_ok      (dec_ok[2]),
        .dec2_tile    (dec_tile[2]),
        .dec3_valid   (dec_valid[3]),
        .dec3_changed (dec_changed[3]),
        .dec3_ok      (dec_ok[3]),
        .dec3_tile    (dec_tile[3]),
        .st_done     (st_done),
        .st_forced   (st_forced),
        .st_x_min    (st_x_min),
        .st_x_max    (st_x_max),
        .st_y_min    (st_y_min),
        .st_y_max    (st_y_max),
        .st_changed  (st_changed),
        .st_errors   (st_errors)
    );

    // Leave the top chains to scan stitching
    logic [1:0] scan_in_unused;

    assign scan_in_unused = scan_in[21:20];
    assign scan_out[21:20] = 2'b00;

    // Bring the control levels into the core
    // DSI_DEPTH crosses as a bus because it changes only while display_on is 0.
    psr_sync #(
        .WIDTH (5)
    ) u_control_sync (
        .clk (clk),
        .d   ({ring_depth, ring_display_on}),
        .q   ({depth, display_on})
    );

    // Hold the display off until the ring domain has left reset
    // The ring registers are reset only at a ring_clk edge, so a core reset
    // that ends first would let the composer start a line from their
    // power-up state.
    logic        ring_ready;
    logic        display_enable;

    psr_sync u_ring_ready_sync (
        .clk (clk),
        .d   (ring_sync_rst_n),
        .q   (ring_ready)
    );

    assign display_enable = display_on && ring_ready;

    // Register the core reset again for the composer
    // The composer fills the south channel far from the reset synchronizer,
    // so its reset gets a register of its own near its loads.
    logic        composer_rst_n;

    always_ff @(posedge clk) begin
        composer_rst_n <= core_rst_n;
    end

    // Register the scanout port again at the pins
    // The composer sits in the south channel and the DSI pins at the east end
    // of the north edge, about 300 um of channel wire away, so both
    // directions get a register at each end.
    logic        composer_valid;
    logic [95:0] composer_data;
    logic        composer_sol;
    logic        composer_sof;
    logic        credit_pin;

    always_ff @(posedge clk) begin
        if (!composer_rst_n) begin
            dsi_valid <= 1'b0;
            dsi_sol <= 1'b0;
            dsi_sof <= 1'b0;
            credit_pin <= 1'b0;
        end else begin
            dsi_valid <= composer_valid;
            dsi_sol <= composer_sol;
            dsi_sof <= composer_sof;
            credit_pin <= dsi_credit;
        end
    end

    always_ff @(posedge clk) begin
        dsi_data <= composer_data;
    end

    psr_top_composer u_composer (
        .clk           (clk),
        .rst_n         (composer_rst_n),
        .test_mode     (test_mode),
        .display_on    (display_enable),
        .depth         (depth),
        .dsi_valid     (composer_valid),
        .dsi_data      (composer_data),
        .dsi_sol       (composer_sol),
        .dsi_sof       (composer_sof),
        .dsi_credit    (credit_pin),
        .rd_valid      (rd_valid),
        .rd_ready      (rd_ready),
        .rd_tile       (rd_tile),
        .rd_half       (rd_half),
        .rd_row        (rd_row),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data)
    );

    psr_top_status u_status (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .st_done          (st_done),
        .st_forced        (st_forced),
        .st_x_min         (st_x_min),
        .st_x_max         (st_x_max),
        .st_y_min         (st_y_min),
        .st_y_max         (st_y_max),
        .st_changed       (st_changed),
        .st_errors        (st_errors),
        .status_done      (status_done),
        .status_forced    (status_forced),
        .status_x_min     (status_x_min),
        .status_x_max     (status_x_max),
        .status_y_min     (status_y_min),
        .status_y_max     (status_y_max),
        .status_changed   (status_changed),
        .status_errors    (status_errors),
        .copy_request     (copy_request),
        .copy_acknowledge (copy_acknowledge),
        .hold_frames      (hold_frames),
        .hold_forced      (hold_forced),
        .hold_x_min       (hold_x_min),
        .hold_x_max       (hold_x_max),
        .hold_y_min       (hold_y_min),
        .hold_y_max       (hold_y_max),
        .hold_changed     (hold_changed),
        .hold_errors      (hold_errors)
    );

    psr_top_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_sync_rst_n),
        .ring_rx_valid    (ring_rx_valid),
        .ring_rx_data     (ring_rx_data),
        .ring_tx_valid    (ring_tx_valid),
        .ring_tx_data     (ring_tx_data),
        .display_on       (ring_display_on),
        .depth            (ring_depth),
        .copy_request     (copy_request),
        .copy_acknowledge (copy_acknowledge),
        .hold_frames      (hold_frames),
        .hold_forced      (hold_forced),
        .hold_x_min       (hold_x_min),
        .hold_x_max       (hold_x_max),
        .hold_y_min       (hold_y_min),
        .hold_y_max       (hold_y_max),
        .hold_changed     (hold_changed),
        .hold_errors      (hold_errors)
    );

    // Check the decision bound on every tile
    // A tile's decision must sit in its lane's input register within eight
    // cycles of the last beat at the pins, so it must leave the hash partition
    // within seven. Cycles in which the hash partition holds the stream (the
    // frame barrier) are contention and do not count. Decisions come in tile
    // order on each stream. The raw reset pin also disables the check, since
    // the synchronized reset is unknown until the first clock edge.
    for (genvar stream = 0; stream < 4; stream++) begin : g_bound
        logic       tile_end;
        logic       held;
        logic [3:0] live_time;
        logic [3:0] stamp [8];
        logic [2:0] write_index;
        logic [2:0] read_index;
        logic [3:0] pending;
        logic [3:0] head_age;

        assign tile_end = render_valid[stream] && render_ready[stream] && render_last[stream];
        assign held = hash_valid[stream] && !hash_ready[stream];
        assign head_age = live_time - stamp[read_index];

        always_ff @(posedge clk) begin
            if (tile_end) begin
                stamp[write_index] <= live_time;
            end
        end

        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                live_time <= '0;
                write_index <= '0;
                read_index <= '0;
                pending <= '0;
            end else begin
                if (!held) begin
                    live_time <= live_time + 4'd1;
                end
                if (tile_end) begin
                    write_index <= write_index + 3'd1;
                end
                if (dec_valid[stream]) begin
                    read_index <= read_index + 3'd1;
                end
                pending <= pending + {3'd0, tile_end} - {3'd0, dec_valid[stream]};
            end
        end

        decision_bound : assert property (
            @(posedge clk) disable iff (!core_rst_n || !rst_n)
            (pending == 4'd0) || (head_age <= 4'd7)
        );

        decision_order : assert property (
            @(posedge clk) disable iff (!core_rst_n || !rst_n)
            !dec_valid[stream] || (pending != 4'd0)
        );
    end

endmodule
