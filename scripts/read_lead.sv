// Scanout read lead monitors

// Lead of each scanout read over its first beat
// A read's lead is the number of cycles from its issue to the pop of its
// first beat. The first read of a line whose walk waited at the line start
// (a cycle without line_start while the walk was idle) is exempt, since the
// line's first beat then follows it.
module read_lead_monitor (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] issue,
    input  logic [5:0] column,
    input  logic       line_active,
    input  logic       line_start,
    input  logic [3:0] answer_pop,
    input  logic       emit_second
);

    longint cycle;
    longint issued [4][$];
    bit     exempt [4][$];
    bit     waited;
    longint shortest;
    longint reads;

    initial begin
        shortest = 1000;
        reads = 0;
        waited = 1'b1;
    end

    // Pair each first beat with the oldest read of its lane
    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                issued[lane].delete();
                exempt[lane].delete();
            end
            waited = 1'b1;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (answer_pop[lane] && !emit_second) begin
                    longint lead;
                    lead = cycle - issued[lane].pop_front();
                    if (!exempt[lane].pop_front()) begin
                        reads++;
                        if (lead < shortest) begin
                            shortest = lead;
                        end
                    end
                end
                if (issue[lane]) begin
                    issued[lane].push_back(cycle);
                    exempt[lane].push_back(column == 6'd0 && waited);
                    if (column == 6'd0) begin
                        waited = 1'b0;
                    end
                end
            end
            if (!line_active && !line_start) begin
                waited = 1'b1;
            end
        end
    end

    final begin
        $display("READ LEAD reads %0d shortest %0d", reads, shortest);
    end

endmodule

// Landing time and fill of one lane's answer queue
module read_queue_monitor #(
    parameter int ENTRIES = 4
) (
    input  logic clk,
    input  logic rst_n,
    input  logic issue,
    input  logic rd_data_valid,
    input  logic answer_pop
);

    longint cycle;
    longint issued [$];
    logic   second;
    int     held;
    int     most;
    longint quickest;

    initial begin
        quickest = 1000;
        most = 0;
    end

    // Count beats held, and time each first beat from its issue
    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            issued.delete();
            second <= 1'b0;
            held = 0;
        end else begin
            if (rd_data_valid) begin
                if (!second) begin
                    longint landing;
                    landing = cycle - issued.pop_front();
                    if (landing < quickest) begin
                        quickest = landing;
                    end
                end
                second <= !second;
            end
            held = held + int'(rd_data_valid) - int'(answer_pop);
            if (held > most) begin
                most = held;
            end
            if (issue) begin
                issued.push_back(cycle);
            end
        end
    end

    final begin
        $display("READ QUEUE %m entries %0d most %0d quickest %0d", ENTRIES, most, quickest);
    end

endmodule

bind psr_top_composer read_lead_monitor u_read_lead (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue       (issue),
    .column      (column),
    .line_active (line_active),
    .line_start  (line_start),
    .answer_pop  (answer_pop),
    .emit_second (emit_second)
);

bind psr_top_read_port read_queue_monitor #(
    .ENTRIES (ENTRIES)
) u_read_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue         (issue),
    .rd_data_valid (rd_data_valid),
    .answer_pop    (answer_pop)
);
