// Hash partition

module psr_hash (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [3:0]  spare_in,

    input  logic        s0_valid,
    output logic        s0_ready,
    input  logic [95:0] s0_data,
    input  logic [10:0] s0_tile,
    input  logic        s0_last,
    input  logic        s1_valid,
    output logic        s1_ready,
    input  logic [95:0] s1_data,
    input  logic [10:0] s1_tile,
    input  logic        s1_last,
    input  logic        s2_valid,
    output logic        s2_ready,
    input  logic [95:0] s2_data,
    input  logic [10:0] s2_tile,
    input  logic        s2_last,
    input  logic        s3_valid,
    output logic        s3_ready,
    input  logic [95:0] s3_data,
    input  logic [10:0] s3_tile,
    input  logic        s3_last,

    output logic        dec0_valid,
    output logic        dec0_changed,
    output logic        dec0_ok,
    output logic [8:0]  dec0_tile,
    output logic        dec1_valid,
    output logic        dec1_changed,
    output logic        dec1_ok,
    output logic [8:0]  dec1_tile,
    output logic        dec2_valid,
    output logic        dec2_changed,
    output logic        dec2_ok,
    output logic [8:0]  dec2_tile,
    output logic        dec3_valid,
    output logic        dec3_changed,
    output logic        dec3_ok,
    output logic [8:0]  dec3_tile,

    output logic        st_done,
    output logic        st_forced,
    output logic [5:0]  st_x_min,
    output logic [5:0]  st_x_max,
    output logic [5:0]  st_y_min,
    output logic [5:0]  st_y_max,
    output logic [11:0] st_changed,
    output logic [7:0]  st_errors
);

    logic             reset;
    logic             test_unused;
    logic [3:0]       in_valid;
    logic [3:0]       in_ready;
    logic [3:0][95:0] in_data;
    logic [3:0][10:0] in_tile;
    logic [3:0]       in_last;
    logic [3:0]       request_valid;
    logic [3:0][8:0]  request_word;
    logic [3:0]       decision_valid;
    logic [3:0]       update_valid;
    logic [3:0][8:0]  update_word;
    logic [3:0][31:0] update_crc;
    logic [3:0]       compare_valid;
    logic [3:0][31:0] compare_slot;
    logic [3:0]       frame_ended;
    logic             frame_close;
    logic             frame_forced;
    logic [3:0]       dec_valid;
    logic [3:0]       dec_changed;
    logic [3:0]       dec_ok;
    logic [3:0][8:0]  dec_tile;
    logic [3:0][5:0]  dec_column;
    logic [3:0][5:0]  dec_row;

    // Register the synchronized reset at its pin
    always_ff @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Tie off scan until the chains are stitched after placement
    assign scan_out = 4'd0;
    assign test_unused = scan_en ^ (^scan_in) ^ (^spare_in);

    // Stream ports
    assign in_valid = {s3_valid, s2_valid, s1_valid, s0_valid};
    assign in_data = {s3_data, s2_data, s1_data, s0_data};
    assign in_tile = {s3_tile, s2_tile, s1_tile, s0_tile};
    assign in_last = {s3_last, s2_last, s1_last, s0_last};
    assign {s3_ready, s2_ready, s1_ready, s0_ready} = in_ready;

    // Streams
    for (genvar k = 0; k < 4; k++) begin : gen_stream
        psr_hash_stream #(
            .STREAM (2'(k))
        ) u_stream (
            .clk            (clk),
            .reset          (reset),
            .test_mode      (test_mode),
            .in_valid       (in_valid[k]),
            .in_ready       (in_ready[k]),
            .in_data        (in_data[k]),
            .in_tile        (in_tile[k]),
            .in_last        (in_last[k]),
            .frame_close    (frame_close),
            .frame_forced   (frame_forced),
            .compare_valid  (compare_valid[k]),
            .compare_slot   (compare_slot[k]),
            .request_valid  (request_valid[k]),
            .request_word   (request_word[k]),
            .decision_valid (decision_valid[k]),
            .update_valid   (update_valid[k]),
            .update_word    (update_word[k]),
            .update_crc     (update_crc[k]),
            .frame_ended    (frame_ended[k]),
            .dec_valid      (dec_valid[k]),
            .dec_changed    (dec_changed[k]),
            .dec_ok         (dec_ok[k]),
            .dec_tile       (dec_tile[k]),
            .dec_column     (dec_column[k]),
            .dec_row        (dec_row[k])
        );
    end

    // Hash store
    psr_hash_store u_store (
        .clk           (clk),
        .reset         (reset),
        .request_valid (request_valid),
        .request_word  (request_word),
        .update_valid  (update_valid),
        .update_word   (update_word),
        .update_crc    (update_crc),
        .compare_valid (compare_valid),
        .compare_slot  (compare_slot),
        .test_mode     (test_mode)
    );

    // Frame accumulators and status
    psr_hash_frame u_frame (
        .clk            (clk),
        .reset          (reset),
        .decision_valid (decision_valid),
        .frame_ended    (frame_ended),
        .dec_valid      (dec_valid),
        .dec_changed    (dec_changed),
        .dec_ok         (dec_ok),
        .dec_column     (dec_column),
        .dec_row        (dec_row),
        .frame_close    (frame_close),
        .frame_forced   (frame_forced),
        .st_done        (st_done),
        .st_forced      (st_forced),
        .st_x_min       (st_x_min),
        .st_x_max       (st_x_max),
        .st_y_min       (st_y_min),
        .st_y_max       (st_y_max),
        .st_changed     (st_changed),
        .st_errors      (st_errors)
    );

    // Decision ports
    assign {dec3_valid, dec2_valid, dec1_valid, dec0_valid} = dec_valid;
    assign {dec3_changed, dec2_changed, dec1_changed, dec0_changed} = dec_changed;
    assign {dec3_ok, dec2_ok, dec1_ok, dec0_ok} = dec_ok;
    assign {dec3_tile, dec2_tile, dec1_tile, dec0_tile} = dec_tile;

endmodule
