// Ring node: every byte leaves through a 16-stage delay line exactly 16 ring cycles after it arrived. A packet
// for NODE_ID that finds the handshake idle and the core out of reset starts a core access over the 4-phase
// request/acknowledge handshake, a read at its address byte and a write after its last data byte. If the
// access completes before the header leaves, the header leaves with the acknowledge bit set and a read's four
// data bytes leave replaced by the read data.
module pcc_ring_node #(
    parameter logic [5:0] NODE_ID = 6'h2A
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic        request,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    localparam int RING_LATENCY = 16;
    localparam int LAST = RING_LATENCY - 1;

    logic [LAST:0]      line_valid;
    logic [LAST:0][7:0] line_data;
    logic [LAST-1:2]    line_accepted;
    logic [LAST-1:2]    line_tag;
    logic [2:0]         input_position;
    logic [2:0]         output_position;

    logic               handshake_rst_n;
    logic               acknowledge_sync;
    logic               aligned;
    logic               header_in;
    logic               accept;
    logic               packet_open;
    logic               packet_write;
    logic               packet_tag;
    logic               next_tag;
    logic               access_point;
    logic               raise;
    logic               complete;
    logic [2:0]         payload_position;

    logic [1:0]         slot_done;
    logic [1:0][31:0]   slot_data;

    logic               header_out;
    logic               output_tag;
    logic               complete_now;
    logic               acknowledged;
    logic               read_header_left;
    logic               insert_read;
    logic [31:0]        insert_data;
    logic [7:0]         out_byte;

    // Handshake reset
    // The request side also clears on a core reset, so a core reset can never leave it waiting for an
    // acknowledge that will not come.
    assign handshake_rst_n = rst_n & core_rst_n;

    pcc_sync #(
        .WIDTH (1)
    ) acknowledge_synchronizer (
        .clock    (clk),
        .reset_n  (core_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // Delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= '0;
        end else begin
            line_valid <= {line_valid[LAST-1:0], ring_in_valid};
        end
    end

    always_ff @(posedge clk) begin
        line_data[0] <= ring_in_data;
        for (int stage = 1; stage < LAST; stage++) begin
            line_data[stage] <= line_data[stage - 1];
        end
        line_data[LAST] <= out_byte;
    end

    // Byte positions at both ends
    // The output count follows the same rule as the input count on the delayed valid pattern, so it gives
    // every outgoing byte the position it had on arrival.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_position <= 3'd0;
            output_position <= 3'd0;
        end else begin
            if (ring_in_valid & line_valid[0] & (input_position != 3'd5)) begin
                input_position <= input_position + 3'd1;
            end else begin
                input_position <= 3'd0;
            end

            if (line_valid[LAST-2] & line_valid[LAST-1] & (output_position != 3'd5)) begin
                output_position <= output_position + 3'd1;
            end else begin
                output_position <= 3'd0;
            end
        end
    end

    // Packet alignment
    // A ring reset can end in the middle of a packet, so the node takes no header until it has seen a cycle
    // without a byte. Bytes before that cycle only pass through.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
        end else if (!ring_in_valid) begin
            aligned <= 1'b1;
        end
    end

    // Header decode
    assign header_in = line_valid[0] & aligned & (input_position == 3'd0);
    assign accept = header_in & (line_data[0][5:0] == NODE_ID) & core_rst_n & ~request & ~acknowledge_sync;

    // Request
    assign access_point = line_valid[0] & (input_position == (packet_write ? 3'd5 : 3'd1));
    assign raise = packet_open & access_point & ~acknowledge_sync;
    assign complete = request & acknowledge_sync;

    // Header marks
    // A header is marked, with its completion slot, only once its request is raised, as it moves into stage 2
    // (read) or stage 6 (write). Raised requests are at least seven cycles apart, so two slots are enough.
    // A core reset clears the marks, because the accesses they stand for are lost.
    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            line_accepted <= '0;
        end else begin
            line_accepted <= {line_accepted[LAST-2:2], 1'b0};
            line_accepted[2] <= raise & ~packet_write;
            line_accepted[6] <= line_accepted[5] | (raise & packet_write);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_tag <= '0;
        end else begin
            line_tag <= {line_tag[LAST-2:2], next_tag};
            if (raise & packet_write) begin
                line_tag[6] <= next_tag;
            end
        end
    end

    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            packet_open <= 1'b0;
            request <= 1'b0;
        end else begin
            if (accept) begin
                packet_open <= 1'b1;
            end else if (access_point | ~line_valid[0] | header_in) begin
                packet_open <= 1'b0;
            end

            if (complete) begin
                request <= 1'b0;
            end else if (raise) begin
                request <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_write <= 1'b0;
        end else if (accept) begin
            packet_write <= line_data[0][7];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_tag <= 1'b0;
            next_tag <= 1'b0;
        end else if (raise) begin
            packet_tag <= next_tag;
            next_tag <= ~next_tag;
        end
    end

    // Payload
    // Loaded only for an accepted packet, which needs request and acknowledge low, so it never moves while
    // the core may sample it. A read loads no data bytes. The byte to load is chosen a cycle ahead, in
    // registers without reset, so a reset asserted at the edge that raises the request cannot split the load:
    // a request that the core still catches carries the whole payload.
    always_ff @(posedge clk) begin
        if (ring_in_valid & accept) begin
            payload_position <= 3'd1;
        end else if (ring_in_valid & line_valid[0] & packet_open & packet_write
                     & (input_position != 3'd0) & (input_position != 3'd5)) begin
            payload_position <= input_position + 3'd1;
        end else begin
            payload_position <= 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        case (payload_position)
            3'd1: begin
                request_write <= line_data[1][7];
                request_address <= line_data[0];
            end
            3'd2: request_data[7:0] <= line_data[0];
            3'd3: request_data[15:8] <= line_data[0];
            3'd4: request_data[23:16] <= line_data[0];
            3'd5: request_data[31:24] <= line_data[0];
            default: ;
        endcase
    end

    // Completion slots
    // A completion waits in the slot of its request's tag until that header leaves, because the next request
    // can complete first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_done <= 2'b00;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (raise & (next_tag == 1'(slot))) begin
                    slot_done[slot] <= 1'b0;
                end else if (complete & (packet_tag == 1'(slot))) begin
                    slot_done[slot] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (complete & (packet_tag == 1'(slot))) begin
                slot_data[slot] <= read_data;
            end
        end
    end

    // Output insertion
    // A core reset can clear the acknowledged decision at any moment, so the header's bit 6 is the only
    // register that samples it. A read's insertion follows that bit one cycle later, and the inserted value is
    // chosen by the slot state, which the core reset does not clear (a completion in this cycle still has its
    // slot clear). A header that arrives with bit 6 set keeps it anyway, so only its insertion samples the
    // decision.
    assign header_out = line_valid[LAST-1] & (output_position == 3'd0);
    assign output_tag = line_tag[LAST-1];
    assign complete_now = complete & (packet_tag == output_tag);
    assign acknowledged = header_out & line_accepted[LAST-1] & (slot_done[output_tag] | complete_now);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_header_left <= 1'b0;
            insert_read <= 1'b0;
        end else begin
            read_header_left <= header_out & ~line_data[LAST-1][7] & (acknowledged | ~line_data[LAST-1][6]);

            if (read_header_left & line_valid[LAST-1]) begin
                insert_read <= line_data[LAST][6];
            end else if (~line_valid[LAST-1] | (output_position == 3'd5)) begin
                insert_read <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (header_out) begin
            insert_data <= slot_done[output_tag] ? slot_data[output_tag] : read_data;
        end
    end

    always_comb begin
        out_byte = line_data[LAST-1];
        if (acknowledged) begin
            out_byte[6] = 1'b1;
        end
        if (insert_read & line_valid[LAST-1]) begin
            case (output_position)
                3'd2: out_byte = insert_data[7:0];
                3'd3: out_byte = insert_data[15:8];
                3'd4: out_byte = insert_data[23:16];
                3'd5: out_byte = insert_data[31:24];
                default: ;
            endcase
        end
    end

    assign ring_out_valid = line_valid[LAST];
    assign ring_out_data = line_data[LAST];

endmodule
