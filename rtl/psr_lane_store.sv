// Lane tile store

module psr_lane_store (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write,
    input  logic [3:0]  write_row,
    input  logic [95:0] write_data,
    input  logic [3:0]  read_row,
    output logic [95:0] read_data
);

    logic [15:0][95:0] rows;

    // Gate each row on its own write, in place of an enable on every flop
    for (genvar r = 0; r < 16; r++) begin : g_row
        logic        row_enable;
        logic        row_clk;
        logic [95:0] row;

        assign row_enable = write && write_row == 4'(r);

        psr_clock_gate u_gate (
            .clk     (clk),
            .enable  (row_enable),
            .test_en (test_mode),
            .gclk    (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row <= write_data;
        end

        assign rows[r] = row;
    end

    assign read_data = rows[read_row];

endmodule
