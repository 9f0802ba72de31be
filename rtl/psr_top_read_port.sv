// Scanout read port of one lane

module psr_top_read_port #(
    parameter int ENTRIES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        issue,
    input  logic [8:0]  issue_tile,
    input  logic        issue_half,
    input  logic [1:0]  issue_row,
    input  logic        column_leaving,
    output logic        issue_ready,

    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [8:0]  rd_tile,
    output logic        rd_half,
    output logic [1:0]  rd_row,
    input  logic        rd_data_valid,
    input  logic [95:0] rd_data,

    output logic        answer_valid,
    output logic [95:0] answer_data,
    input  logic        answer_pop
);

    logic        offered;
    logic        ready_seen;
    logic        request_free;
    localparam int INDEX = $clog2(ENTRIES);

    // A pointer is an entry number and a wrap bit, so ENTRIES need not be a
    // power of two.
    function automatic logic [INDEX:0] next_pointer(input logic [INDEX:0] pointer);
        if (pointer[INDEX-1:0] == INDEX'(ENTRIES - 1)) begin
            return {~pointer[INDEX], INDEX'(0)};
        end
        return {pointer[INDEX], pointer[INDEX-1:0] + INDEX'(1)};
    endfunction

    logic [INDEX:0]     reserved;
    logic [INDEX:0]     write_pointer;
    logic [INDEX:0]     read_pointer;
    logic [ENTRIES-1:0] entry_enable;
    logic [ENTRIES-1:0] entry_clk;
    logic [95:0]        entry_data [ENTRIES];

    // Offer each request for one cycle and retry until taken
    // The lane's ready comes back a cycle late across the channel, so the
    // request drops for a cycle after every offer to avoid a second transfer.
    assign request_free = !rd_valid && (!offered || ready_seen);

    // Reserve both answer beats before asking
    // The two beats of the lane's next column also count as free while it
    // leaves. A beat lands at least seven cycles after its read is issued,
    // and column_leaving holds only while each of those beats leaves no later
    // than a new beat could land in its entry.
    assign issue_ready = request_free && ((reserved <= (INDEX + 1)'(ENTRIES - 2)) ||
                                          (column_leaving && (reserved <= (INDEX + 1)'(ENTRIES))));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            offered <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            rd_valid <= issue || (offered && !ready_seen);
            offered <= rd_valid;
            ready_seen <= rd_ready;
        end
    end

    // Hold the request until it is taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_tile <= '0;
            rd_half <= 1'b0;
            rd_row <= '0;
        end else if (issue) begin
            rd_tile <= issue_tile;
            rd_half <= issue_half;
            rd_row <= issue_row;
        end
    end

    // Count beats reserved in the answer queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= '0;
        end else if (issue && !answer_pop) begin
            reserved <= reserved + (INDEX + 1)'(2);
        end else if (issue && answer_pop) begin
            reserved <= reserved + (INDEX + 1)'(1);
        end else if (answer_pop) begin
            reserved <= reserved - (INDEX + 1)'(1);
        end
    end

    // Advance the queue pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (rd_data_valid) begin
                write_pointer <= next_pointer(write_pointer);
            end
            if (answer_pop) begin
                read_pointer <= next_pointer(read_pointer);
            end
        end
    end

    // Land answers straight in the queue, each entry gated by its own write
    // The gates stay open in reset, so every entry loads the lane's cleared
    // answer register there instead of having a reset term on each bit.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        assign entry_enable[entry] = !rst_n || (rd_data_valid && (write_pointer[INDEX-1:0] == INDEX'(entry)));

        psr_clock_gate u_gate (
            .clk     (clk),
            .enable  (entry_enable[entry]),
            .test_en (test_mode),
            .gclk    (entry_clk[entry])
        );

        logic [95:0] stored;

        always_ff @(posedge entry_clk[entry]) begin
            stored <= rd_data;
        end

        assign entry_data[entry] = stored;
    end

    assign answer_valid = write_pointer != read_pointer;
    assign answer_data = entry_data[read_pointer[INDEX-1:0]];

endmodule
