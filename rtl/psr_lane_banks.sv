// Lane banks

module psr_lane_banks (
    input  logic                 clk,
    input  logic                 reset,

    input  logic [3:0]           commit_request,
    input  logic [7:0]           commit_address,
    input  logic [1:0][127:0]    commit_word,
    output logic [3:0]           commit_grant,

    input  logic [3:0]           read_request,
    input  logic [7:0]           read_address,
    output logic [3:0]           read_grant,
    output logic [3:0][127:0]    read_data,

    input  logic                 test_mode
);

    // Build one arbiter and SRAM per bank
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic       enable;
        logic [7:0] address;

        psr_lane_arbiter u_arbiter (
            .clk            (clk),
            .reset          (reset),
            .commit_request (commit_request[b]),
            .read_request   (read_request[b]),
            .commit_grant   (commit_grant[b]),
            .read_grant     (read_grant[b])
        );

        // Enable from the requests, since the arbiter grants one whenever either asks
        assign enable = commit_request[b] || read_request[b];
        assign address = commit_grant[b] ? commit_address : read_address;

        psr_sram u_sram (
            .clk     (clk),
            .test_en (test_mode),
            .ce      (enable),
            .we      (commit_grant[b]),
            .addr    (address),
            .wdata   (commit_word[b % 2]),
            .rdata   (read_data[b])
        );
    end

endmodule
