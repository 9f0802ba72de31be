// Lane FIFO

module psr_lane_fifo #(
    parameter int WIDTH = 8,
    parameter int POINTER_BITS = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    localparam int DEPTH = 1 << POINTER_BITS;

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS:0]   count_next;
    logic                    ready;
    logic                    write;
    logic                    read;

    // Decode handshakes
    assign write = in_valid && in_ready;
    assign read = out_valid && out_ready;
    assign count_next = count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);

    // Ready is held low in the cycles of reset as well as when full
    assign in_ready = ready && !reset;
    assign out_valid = count != '0;
    assign out_data = storage[read_pointer];

    // Store entries
    always_ff @(posedge clk) begin
        if (write) begin
            storage[write_pointer] <= in_data;
        end
    end

    // Update pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(write);
            read_pointer <= read_pointer + POINTER_BITS'(read);
            count <= count_next;
            ready <= count_next != (POINTER_BITS + 1)'(DEPTH);
        end
    end

endmodule
