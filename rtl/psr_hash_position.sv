// Tile column and row of an index

module psr_hash_position (
    input  logic        clk,
    input  logic [10:0] tile_index,
    output logic [5:0]  column,
    output logic [5:0]  row
);

    // Row and remainder of 64 a for the upper index bits a
    function automatic logic [31:0][11:0] block_table();
        logic [31:0][11:0] entries;
        for (int a = 0; a < 32; a++) begin
            entries[a] = {6'((64 * a) / 45), 6'((64 * a) % 45)};
        end
        return entries;
    endfunction

    localparam logic [31:0][11:0] BLOCK_TABLE = block_table();

    logic [5:0] block_row;
    logic [5:0] block_remainder;
    logic [6:0] remainder;
    logic       above_45;
    logic       above_90;

    // The tile index holds for the whole tile, so each step reads it directly
    always_ff @(posedge clk) begin
        {block_row, block_remainder} <= BLOCK_TABLE[tile_index[10:6]];
    end

    always_ff @(posedge clk) begin
        remainder <= {1'b0, block_remainder} + {1'b0, tile_index[5:0]};
    end

    // Fold the remainder, at most 107, below 45
    assign above_90 = (remainder >= 7'd90);
    assign above_45 = (remainder >= 7'd45);

    always_ff @(posedge clk) begin
        if (above_90) begin
            row <= block_row + 6'd2;
            column <= 6'(remainder - 7'd90);
        end else if (above_45) begin
            row <= block_row + 6'd1;
            column <= 6'(remainder - 7'd45);
        end else begin
            row <= block_row;
            column <= remainder[5:0];
        end
    end

endmodule
