// Lane scanout decoder

module psr_lane_decoder (
    input  logic                 clk,
    input  logic                 reset,

    input  logic                 request_valid,
    output logic                 request_take,
    input  logic [8:0]           request_tile,
    input  logic                 request_half,
    input  logic [1:0]           request_row,

    output logic [3:0]           read_request,
    output logic [7:0]           read_address,
    input  logic [3:0]           read_grant,
    input  logic [3:0][127:0]    read_data,

    output logic                 rd_data_valid,
    output logic [95:0]          rd_data,

    output logic                 busy
);

    // Issue at most one read every other cycle, the rate of the beat pairs
    logic       issued;
    logic [1:0] issued_bank;
    logic [1:0] issued_row;
    logic [1:0] request_bank;

    assign request_bank = {request_tile[0], request_half};
    assign read_address = request_tile[8:1];
    assign request_take = |read_grant;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_request[b] = request_valid && !issued && request_bank == 2'(b);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            issued <= 1'b0;
        end else begin
            issued <= request_take;
        end
    end

    always_ff @(posedge clk) begin
        issued_bank <= request_bank;
        issued_row <= request_row;
    end

    // Register the endpoints and the row of both blocks at the SRAM pins
    logic [127:0]     word;
    logic [1:0]       half_pending;
    logic [1:0][31:0] word_endpoints;
    logic [1:0][7:0]  word_indices;

    assign word = read_data[issued_bank];

    always_ff @(posedge clk) begin
        if (reset) begin
            half_pending <= 2'b00;
        end else begin
            half_pending <= {half_pending[0], issued};
        end
    end

    always_ff @(posedge clk) begin
        if (issued) begin
            for (int h = 0; h < 2; h++) begin
                word_endpoints[h] <= word[64 * h + 32 +: 32];
                word_indices[h] <= word[64 * h + 8 * issued_row +: 8];
            end
        end
    end

    // Form palette numerators, first block then second
    logic            numerator_valid;
    logic            second;
    logic [31:0]     block_endpoints;
    logic [15:0]     block_high;
    logic [15:0]     block_low;
    logic [23:0]     expanded_high;
    logic [23:0]     expanded_low;
    logic [2:0][7:0] sum_two;
    logic [2:0][7:0] sum_three;
    logic [2:0][1:0] residue_two;
    logic [2:0][1:0] residue_three;
    logic [23:0]     numerator_high;
    logic [23:0]     numerator_low;
    logic [2:0][7:0] numerator_two;
    logic [2:0][7:0] numerator_three;
    logic [2:0][1:0] numerator_residue_two;
    logic [2:0][1:0] numerator_residue_three;
    logic [7:0]      numerator_indices;

    assign second = half_pending[1];
    assign block_endpoints = word_endpoints[second];
    assign block_high = block_endpoints[31:16];
    assign block_low = block_endpoints[15:0];
    assign expanded_high = {block_high[15:11], block_high[15:13], block_high[10:5], block_high[10:9], block_high[4:0], block_high[4:2]};
    assign expanded_low = {block_low[15:11], block_low[15:13], block_low[10:5], block_low[10:9], block_low[4:0], block_low[4:2]};

    for (genvar c = 0; c < 3; c++) begin : g_sums
        psr_lane_sums u_sums (
            .high          (expanded_high[8 * c +: 8]),
            .low           (expanded_low[8 * c +: 8]),
            .sum_two       (sum_two[c]),
            .residue_two   (residue_two[c]),
            .sum_three     (sum_three[c]),
            .residue_three (residue_three[c])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            numerator_valid <= 1'b0;
        end else begin
            numerator_valid <= |half_pending;
        end
    end

    // Data registers past the pins run free, the valid bits qualify them
    always_ff @(posedge clk) begin
        numerator_high <= expanded_high;
        numerator_low <= expanded_low;
        numerator_indices <= word_indices[second];
        numerator_two <= sum_two;
        numerator_three <= sum_three;
        numerator_residue_two <= residue_two;
        numerator_residue_three <= residue_three;
    end

    // Divide by three
    logic             palette_valid;
    logic [2:0][7:0]  third_two;
    logic [2:0][7:0]  third_three;
    logic [3:0][23:0] palette;
    logic [7:0]       palette_indices;

    for (genvar c = 0; c < 3; c++) begin : g_channel
        psr_lane_third u_two (
            .numerator (numerator_two[c]),
            .residue   (numerator_residue_two[c]),
            .quotient  (third_two[c])
        );

        psr_lane_third u_three (
            .numerator (numerator_three[c]),
            .residue   (numerator_residue_three[c]),
            .quotient  (third_three[c])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            palette_valid <= 1'b0;
        end else begin
            palette_valid <= numerator_valid;
        end
    end

    always_ff @(posedge clk) begin
        palette[0] <= numerator_high;
        palette[1] <= numerator_low;
        palette[2] <= third_two;
        palette[3] <= third_three;
        palette_indices <= numerator_indices;
    end

    // Look up the four pixels of the row
    always_ff @(posedge clk) begin
        if (reset) begin
            rd_data_valid <= 1'b0;
        end else begin
            rd_data_valid <= palette_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            rd_data[24 * p +: 24] <= palette[palette_indices[2 * p +: 2]];
        end
    end

    assign busy = issued || (|half_pending) || numerator_valid || palette_valid || rd_data_valid;

endmodule
