// Lane bank arbiter

module psr_lane_arbiter (
    input  logic clk,
    input  logic reset,
    input  logic commit_request,
    input  logic read_request,
    output logic commit_grant,
    output logic read_grant
);

    logic [1:0] lost;
    logic       scanout_first;

    // Keep the read priority in one net so that it can be widened late
    assign scanout_first = lost == 2'd2;

    assign read_grant = read_request && (!commit_request || scanout_first);
    assign commit_grant = commit_request && !read_grant;

    // Count reads lost in a row
    always_ff @(posedge clk) begin
        if (reset || read_grant) begin
            lost <= 2'd0;
        end else if (read_request && !scanout_first) begin
            lost <= lost + 2'd1;
        end
    end

endmodule
