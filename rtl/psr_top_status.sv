// Status registers and hold side of the status copy

module psr_top_status (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        st_done,
    input  logic        st_forced,
    input  logic [5:0]  st_x_min,
    input  logic [5:0]  st_x_max,
    input  logic [5:0]  st_y_min,
    input  logic [5:0]  st_y_max,
    input  logic [11:0] st_changed,
    input  logic [7:0]  st_errors,

    output logic        status_done,
    output logic        status_forced,
    output logic [5:0]  status_x_min,
    output logic [5:0]  status_x_max,
    output logic [5:0]  status_y_min,
    output logic [5:0]  status_y_max,
    output logic [11:0] status_changed,
    output logic [7:0]  status_errors,

    input  logic        copy_request,
    output logic        copy_acknowledge,
    output logic [15:0] hold_frames,
    output logic        hold_forced,
    output logic [5:0]  hold_x_min,
    output logic [5:0]  hold_x_max,
    output logic [5:0]  hold_y_min,
    output logic [5:0]  hold_y_max,
    output logic [11:0] hold_changed,
    output logic [7:0]  hold_errors
);

    logic [15:0] frames;
    logic        request_seen;
    logic        armed;
    logic        capture;

    // Register the status ports
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_done <= 1'b0;
            status_forced <= 1'b0;
            status_x_min <= '0;
            status_x_max <= '0;
            status_y_min <= '0;
            status_y_max <= '0;
            status_changed <= '0;
            status_errors <= '0;
        end else begin
            status_done <= st_done;
            status_forced <= st_forced;
            status_x_min <= st_x_min;
            status_x_max <= st_x_max;
            status_y_min <= st_y_min;
            status_y_max <= st_y_max;
            status_changed <= st_changed;
            status_errors <= st_errors;
        end
    end

    // Count closed frames
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frames <= '0;
        end else if (st_done) begin
            frames <= frames + 16'd1;
        end
    end

    psr_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (copy_request),
        .q   (request_seen)
    );

    // Acknowledge every request, with a new snapshot once armed
    // A request may still be high from before a core reset, and the ring can
    // copy on an acknowledge it saw just before. The first request after reset
    // is therefore acknowledged on the old snapshot, and a new one is taken
    // only after the request has been seen low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_acknowledge <= 1'b0;
            armed <= 1'b0;
        end else if (!request_seen) begin
            copy_acknowledge <= 1'b0;
            armed <= 1'b1;
        end else begin
            copy_acknowledge <= 1'b1;
        end
    end

    assign capture = rst_n && armed && request_seen && !copy_acknowledge;

    // Clear the hold registers in reset only while no request is seen
    always_ff @(posedge clk) begin
        if (!rst_n && !request_seen) begin
            hold_frames <= '0;
            hold_forced <= 1'b0;
            hold_x_min <= '0;
            hold_x_max <= '0;
            hold_y_min <= '0;
            hold_y_max <= '0;
            hold_changed <= '0;
            hold_errors <= '0;
        end else if (capture) begin
            hold_frames <= frames;
            hold_forced <= status_forced;
            hold_x_min <= status_x_min;
            hold_x_max <= status_x_max;
            hold_y_min <= status_y_min;
            hold_y_max <= status_y_max;
            hold_changed <= status_changed;
            hold_errors <= status_errors;
        end
    end

endmodule
