// Lane endpoint candidates

module psr_lane_candidates #(
    parameter int CANDIDATES = 2
) (
    input  logic                             clk,
    input  logic                             reset,

    input  logic                             range_bank,
    input  logic                             block_final,
    input  logic [1:0]                       block_number,
    input  logic [1:0]                       block_entry,
    input  logic [1:0][2:0][7:0]             channel_min,
    input  logic [1:0][2:0][7:0]             channel_max,
    input  logic [1:0][23:0]                 luma_min_pixel,
    input  logic [1:0][23:0]                 luma_max_pixel,

    output logic                             palette_valid,
    output logic [1:0]                       palette_block,
    output logic [1:0]                       palette_entry,
    output logic [CANDIDATES-1:0][15:0]      endpoint_high,
    output logic [CANDIDATES-1:0][15:0]      endpoint_low,
    output logic [CANDIDATES-1:0][23:0]      color_two,
    output logic [CANDIDATES-1:0][23:0]      color_three,

    output logic                             busy
);

    // Form the inset box a cycle ahead of the other pairs
    logic [2:0][7:0] inset_high;
    logic [2:0][7:0] inset_low;

    if (CANDIDATES > 2) begin : g_inset
        logic [2:0][7:0] range_min;
        logic [2:0][7:0] range_max;
        logic [2:0][7:0] spread;
        logic [2:0][3:0] step;

        assign range_min = channel_min[range_bank];
        assign range_max = channel_max[range_bank];

        for (genvar c = 0; c < 3; c++) begin : g_channel
            assign spread[c] = range_max[c] - range_min[c];
            assign step[c] = spread[c][7:4];
        end

        // Only the value taken in the cycle of range_final is ever used
        always_ff @(posedge clk) begin
            for (int c = 0; c < 3; c++) begin
                inset_high[c] <= range_max[c] - 8'(step[c]);
                inset_low[c] <= range_min[c] + 8'(step[c]);
            end
        end
    end else begin : g_no_inset
        logic unused_range;

        assign unused_range = range_bank;
        assign inset_high = '0;
        assign inset_low = '0;
    end

    if (CANDIDATES < 2) begin : g_no_luma
        logic unused_luma;

        assign unused_luma = ^{luma_min_pixel, luma_max_pixel};
    end

    // Select the endpoint pairs
    logic                        bank;
    logic [CANDIDATES-1:0][23:0] high;
    logic [CANDIDATES-1:0][23:0] low;

    assign bank = block_number[0];

    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            case (k)
                0: begin
                    high[k] = channel_max[bank];
                    low[k] = channel_min[bank];
                end
                1: begin
                    high[k] = luma_max_pixel[bank];
                    low[k] = luma_min_pixel[bank];
                end
                default: begin
                    high[k] = inset_high;
                    low[k] = inset_low;
                end
            endcase
        end
    end

    // Quantize to RGB565 and expand back
    logic [CANDIDATES-1:0][15:0]     quantized_high;
    logic [CANDIDATES-1:0][15:0]     quantized_low;
    logic [CANDIDATES-1:0][23:0]     expanded_high;
    logic [CANDIDATES-1:0][23:0]     expanded_low;
    logic [CANDIDATES-1:0][2:0][7:0] sum_two;
    logic [CANDIDATES-1:0][2:0][7:0] sum_three;
    logic [CANDIDATES-1:0][2:0][1:0] residue_two;
    logic [CANDIDATES-1:0][2:0][1:0] residue_three;

    for (genvar k = 0; k < CANDIDATES; k++) begin : g_sums
        assign quantized_high[k] = {high[k][23:19], high[k][15:10], high[k][7:3]};
        assign quantized_low[k] = {low[k][23:19], low[k][15:10], low[k][7:3]};
        assign expanded_high[k] = {quantized_high[k][15:11], quantized_high[k][15:13], quantized_high[k][10:5], quantized_high[k][10:9], quantized_high[k][4:0], quantized_high[k][4:2]};
        assign expanded_low[k] = {quantized_low[k][15:11], quantized_low[k][15:13], quantized_low[k][10:5], quantized_low[k][10:9], quantized_low[k][4:0], quantized_low[k][4:2]};

        for (genvar c = 0; c < 3; c++) begin : g_channel
            psr_lane_sums u_sums (
                .high          (expanded_high[k][8 * c +: 8]),
                .low           (expanded_low[k][8 * c +: 8]),
                .sum_two       (sum_two[k][c]),
                .residue_two   (residue_two[k][c]),
                .sum_three     (sum_three[k][c]),
                .residue_three (residue_three[k][c])
            );
        end
    end

    // Register endpoints and palette numerators
    logic                            numerator_valid;
    logic [1:0]                      numerator_block;
    logic [1:0]                      numerator_entry;
    logic [CANDIDATES-1:0][15:0]     numerator_high;
    logic [CANDIDATES-1:0][15:0]     numerator_low;
    logic [CANDIDATES-1:0][2:0][7:0] numerator_two;
    logic [CANDIDATES-1:0][2:0][7:0] numerator_three;
    logic [CANDIDATES-1:0][2:0][1:0] numerator_residue_two;
    logic [CANDIDATES-1:0][2:0][1:0] numerator_residue_three;

    always_ff @(posedge clk) begin
        if (reset) begin
            numerator_valid <= 1'b0;
        end else begin
            numerator_valid <= block_final;
        end
    end

    // Data registers run free, the valid bits qualify them
    always_ff @(posedge clk) begin
        numerator_block <= block_number;
        numerator_entry <= block_entry;
        numerator_high <= quantized_high;
        numerator_low <= quantized_low;
        numerator_two <= sum_two;
        numerator_three <= sum_three;
        numerator_residue_two <= residue_two;
        numerator_residue_three <= residue_three;
    end

    // Divide by three
    logic [CANDIDATES-1:0][2:0][7:0] third_two;
    logic [CANDIDATES-1:0][2:0][7:0] third_three;

    for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
        for (genvar c = 0; c < 3; c++) begin : g_channel
            psr_lane_third u_two (
                .numerator (numerator_two[k][c]),
                .residue   (numerator_residue_two[k][c]),
                .quotient  (third_two[k][c])
            );

            psr_lane_third u_three (
                .numerator (numerator_three[k][c]),
                .residue   (numerator_residue_three[k][c]),
                .quotient  (third_three[k][c])
            );
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            palette_valid <= 1'b0;
        end else begin
            palette_valid <= numerator_valid;
        end
    end

    always_ff @(posedge clk) begin
        palette_block <= numerator_block;
        palette_entry <= numerator_entry;
        endpoint_high <= numerator_high;
        endpoint_low <= numerator_low;
        color_two <= third_two;
        color_three <= third_three;
    end

    assign busy = numerator_valid || palette_valid;

endmodule
