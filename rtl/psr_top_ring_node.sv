// Register ring node

module psr_top_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        ring_rx_valid,
    input  logic [15:0] ring_rx_data,
    output logic        ring_tx_valid,
    output logic [15:0] ring_tx_data,

    output logic        display_on,
    output logic [3:0]  depth,

    output logic        copy_request,
    input  logic        copy_acknowledge,
    input  logic [15:0] hold_frames,
    input  logic        hold_forced,
    input  logic [5:0]  hold_x_min,
    input  logic [5:0]  hold_x_max,
    input  logic [5:0]  hold_y_min,
    input  logic [5:0]  hold_y_max,
    input  logic [11:0] hold_changed,
    input  logic [7:0]  hold_errors
);

    logic        packet_valid;
    logic [15:0] packet;
    logic        expect_data;
    logic [2:0]  write_index;
    logic        write_mapped;
    logic        command_ok;
    logic [2:0]  access_index;
    logic        access_mapped;
    logic        write_now;
    logic        read_now;
    logic        display_on_next;
    logic [3:0]  depth_next;
    logic [15:0] access_value;

    logic        acknowledge_seen;
    logic        copy;
    logic [15:0] frames;
    logic        forced;
    logic [5:0]  x_min;
    logic [5:0]  x_max;
    logic [5:0]  y_min;
    logic [5:0]  y_max;
    logic [11:0] changed;
    logic [7:0]  errors;

    // Register the ring pins
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            packet_valid <= 1'b0;
            packet <= '0;
        end else begin
            packet_valid <= ring_rx_valid;
            packet <= ring_rx_data;
        end
    end

    // Decode command and data packets
    assign command_ok = packet[14:8] == 7'd0;
    assign write_now = packet_valid && expect_data;
    assign read_now = packet_valid && !expect_data && command_ok && !packet[15];

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            expect_data <= 1'b0;
            write_index <= '0;
            write_mapped <= 1'b0;
        end else if (packet_valid) begin
            if (expect_data) begin
                expect_data <= 1'b0;
            end else if (command_ok && packet[15]) begin
                expect_data <= 1'b1;
                write_index <= packet[2:0];
                write_mapped <= packet[7:3] == 5'd0;
            end
        end
    end

    // Write the control registers
    assign display_on_next = (write_now && write_mapped && (write_index == 3'd1)) ? packet[0] : display_on;
    assign depth_next = (write_now && write_mapped && (write_index == 3'd2)) ? packet[3:0] : depth;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            display_on <= 1'b0;
            depth <= 4'd4;
        end else begin
            display_on <= display_on_next;
            depth <= depth_next;
        end
    end

    // Select the answer, after the write for a data packet
    assign access_index = expect_data ? write_index : packet[2:0];
    assign access_mapped = expect_data ? write_mapped : (packet[7:3] == 5'd0);

    always_comb begin
        access_value = '0;
        if (access_mapped) begin
            case (access_index)
                3'd0: access_value = 16'h5053;
                3'd1: access_value = {15'd0, display_on_next};
                3'd2: access_value = {12'd0, depth_next};
                3'd3: access_value = frames;
                3'd4: access_value = {2'd0, x_max, 2'd0, x_min};
                3'd5: access_value = {2'd0, y_max, 2'd0, y_min};
                3'd6: access_value = {4'd0, changed};
                default: access_value = {forced, 7'd0, errors};
            endcase
        end
    end

    // Answer two cycles after the last packet
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_tx_valid <= 1'b0;
            ring_tx_data <= '0;
        end else begin
            ring_tx_valid <= write_now || read_now;
            if (write_now || read_now) begin
                ring_tx_data <= access_value;
            end
        end
    end

    psr_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (ring_clk),
        .d   (copy_acknowledge),
        .q   (acknowledge_seen)
    );

    // Request a copy whenever the acknowledge is low
    assign copy = copy_request && acknowledge_seen;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            copy_request <= 1'b0;
        end else if (!copy_request && !acknowledge_seen) begin
            copy_request <= 1'b1;
        end else if (copy) begin
            copy_request <= 1'b0;
        end
    end

    // Copy all status registers in one cycle
    // The hold registers stay still while the request is high, so they are
    // taken here without a synchronizer of their own.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            frames <= '0;
            forced <= 1'b0;
            x_min <= '0;
            x_max <= '0;
            y_min <= '0;
            y_max <= '0;
            changed <= '0;
            errors <= '0;
        end else if (copy) begin
            frames <= hold_frames;
            forced <= hold_forced;
            x_min <= hold_x_min;
            x_max <= hold_x_max;
            y_min <= hold_y_min;
            y_max <= hold_y_max;
            changed <= hold_changed;
            errors <= hold_errors;
        end
    end

endmodule
