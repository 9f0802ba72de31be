// Render pin stage

module psr_top_pin_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready_rst_n,

    input  logic        render_valid,
    output logic        render_ready,
    input  logic [95:0] render_data,
    input  logic [10:0] render_tile,
    input  logic        render_last,

    output logic        lane_valid,
    input  logic        lane_ready,
    output logic [95:0] lane_data,
    output logic        lane_last,

    output logic        hash_valid,
    input  logic        hash_ready,
    output logic [95:0] hash_data,
    output logic [10:0] hash_tile,
    output logic        hash_last
);

    logic        ready_register;
    logic        accept;
    logic        main_free;
    logic        skid_valid;
    logic        skid_valid_next;
    logic [95:0] skid_data;
    logic [10:0] skid_tile;
    logic        skid_last;
    logic [95:0] main_data;
    logic [10:0] main_tile;
    logic        main_last;
    logic        lane_pending;
    logic        hash_pending;
    logic        beat_next;

    // Drop ready as soon as the reset starts
    // A reset may start between two clk edges, and the ready register clears
    // only at the next edge, where a beat would be taken. ready_rst_n comes
    // from a synchronizer of its own, which clears at once.
    assign render_ready = ready_register && ready_rst_n;
    assign accept = render_valid && render_ready;

    // Free the main entry once both branches hold the beat
    assign main_free = (!lane_pending || lane_ready) && (!hash_pending || hash_ready);

    assign beat_next = skid_valid || accept;

    assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

    // Track each branch of the fork
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_pending <= 1'b0;
            hash_pending <= 1'b0;
            skid_valid <= 1'b0;
            ready_register <= 1'b0;
        end else begin
            if (main_free) begin
                lane_pending <= beat_next;
                hash_pending <= beat_next;
            end else begin
                lane_pending <= lane_pending && !lane_ready;
                hash_pending <= hash_pending && !hash_ready;
            end
            skid_valid <= skid_valid_next;
            ready_register <= !skid_valid_next;
        end
    end

    // Load the main entry from the skid entry first
    // Both entries are read only while their beat is pending, so they need
    // no reset.
    always_ff @(posedge clk) begin
        if (main_free) begin
            if (skid_valid) begin
                main_data <= skid_data;
                main_tile <= skid_tile;
                main_last <= skid_last;
            end else begin
                main_data <= render_data;
                main_tile <= render_tile;
                main_last <= render_last;
            end
        end
    end

    // Follow the pins while the skid entry is empty
    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= render_data;
            skid_tile <= render_tile;
            skid_last <= render_last;
        end
    end

    assign lane_valid = lane_pending;
    assign lane_data = main_data;
    assign lane_last = main_last;

    assign hash_valid = hash_pending;
    assign hash_data = main_data;
    assign hash_tile = main_tile;
    assign hash_last = main_last;

endmodule
