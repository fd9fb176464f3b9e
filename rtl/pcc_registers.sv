// Core end of the ring handshake and the register file. When the synchronized request rises, the payload is
// captured and the access is made, in one cycle for a register or in the next free code-table cycle for
// CODE_DATA. Acknowledge then rises with the read data, and both are held until the synchronized request falls.
module pcc_registers #(
    parameter int LANE_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_data,
    output logic        acknowledge,
    output logic [31:0] read_data,

    output logic [3:0]  lane_enable,
    output logic [3:0]  bg_shift,

    input  logic [3:0]  overrun_set,
    input  logic [3:0]  left_merge_set,
    input  logic [3:0]  in_merge,
    input  logic        running,
    input  logic        readout_busy,
    input  logic        sweep_busy,
    input  logic        readout_done,
    input  logic [13:0] frame_number_at_d,

    output logic        code_request,
    output logic        code_write,
    output logic [7:0]  code_index,
    output logic [31:0] code_write_data,
    input  logic        code_done,
    input  logic [31:0] code_read_data,

    output logic        weight_write,
    output logic [5:0]  weight_index,
    output logic [7:0]  weight_write_data,
    input  logic [7:0]  weight_read_data,
    input  logic [31:0] channel_weight,
    input  logic [79:0] channel_count
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_FRAME = 8'h03;
    localparam logic [7:0] ADDRESS_CODE_INDEX = 8'h04;
    localparam logic [7:0] ADDRESS_CODE_DATA = 8'h05;
    localparam logic [7:0] ADDRESS_WEIGHT_INDEX = 8'h06;
    localparam logic [7:0] ADDRESS_WEIGHT_DATA = 8'h07;

    localparam logic [31:0] ID_VALUE = 32'h5043_0000 + 32'(LANE_DEPTH);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_ACCESS,
        STATE_CODE_WAIT,
        STATE_DONE
    } state_type;

    state_type   state;
    logic        request_synced;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_data;
    logic        register_write;
    logic [31:0] register_value;

    logic [3:0]  overrun;
    logic [3:0]  left_merge;
    logic [13:0] last_frame;
    logic [15:0] frames_read;

    pcc_sync #(
        .WIDTH (1)
    ) request_synchronizer (
        .clock    (clk),
        .reset_n  (rst_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Handshake
    // The payload is stable while the request is high, and the request was seen through two synchronizer
    // stages, so it is captured here directly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            access_write <= 1'b0;
            access_address <= 8'd0;
            access_data <= 32'd0;
            acknowledge <= 1'b0;
            code_request <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_synced) begin
                        access_write <= request_write;
                        access_address <= request_address;
                        access_data <= request_data;
                        state <= STATE_ACCESS;
                    end
                end
                STATE_ACCESS: begin
                    if (access_address == ADDRESS_CODE_DATA) begin
                        code_request <= 1'b1;
                        state <= STATE_CODE_WAIT;
                    end else begin
                        acknowledge <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                STATE_CODE_WAIT: begin
                    if (code_done) begin
                        code_request <= 1'b0;
                        acknowledge <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                STATE_DONE: begin
                    if (!request_synced) begin
                        acknowledge <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
                default: state <= STATE_IDLE;
            endcase
        end
    end

    // Read data
    // Not cleared by the core reset: the ring node can take it at the ring edge where that reset is asserted,
    // and a clear in that window would mix the value that an acknowledged read carries.
    always_ff @(posedge clk) begin
        if ((state == STATE_ACCESS) & (access_address != ADDRESS_CODE_DATA)) begin
            read_data <= register_value;
        end else if ((state == STATE_CODE_WAIT) & code_done) begin
            read_data <= code_read_data;
        end
    end

    assign register_write = (state == STATE_ACCESS) & access_write;

    // Control and indices
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable <= 4'hF;
            bg_shift <= 4'd4;
            code_index <= 8'd0;
            weight_index <= 6'd0;
        end else if (register_write) begin
            case (access_address)
                ADDRESS_CONTROL: begin
                    lane_enable <= access_data[3:0];
                    bg_shift <= access_data[11:8];
                end
                ADDRESS_CODE_INDEX: code_index <= access_data[7:0];
                ADDRESS_WEIGHT_INDEX: weight_index <= access_data[5:0];
                default: ;
            endcase
        end
    end

    // Sticky status, write one to clear
    // A flag raised in the cycle of its clear stays set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 4'd0;
            left_merge <= 4'd0;
        end else if (register_write & (access_address == ADDRESS_STATUS)) begin
            overrun <= (overrun & ~access_data[3:0]) | overrun_set;
            left_merge <= (left_merge & ~access_data[7:4]) | left_merge_set;
        end else begin
            overrun <= overrun | overrun_set;
            left_merge <= left_merge | left_merge_set;
        end
    end

    // Frame record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_frame <= 14'd0;
            frames_read <= 16'd0;
        end else if (readout_done) begin
            last_frame <= frame_number_at_d;
            frames_read <= frames_read + 16'd1;
        end
    end

    // Table access
    assign code_write = access_write;
    assign code_write_data = access_data;
    assign weight_write = register_write & (access_address == ADDRESS_WEIGHT_DATA);
    assign weight_write_data = access_data[7:0];

    // Read mux
    always_comb begin
        case (access_address)
            ADDRESS_ID: register_value = ID_VALUE;
            ADDRESS_CONTROL: register_value = {20'd0, bg_shift, 4'd0, lane_enable};
            ADDRESS_STATUS: register_value = {17'd0, sweep_busy, readout_busy, running, in_merge, left_merge, overrun};
            ADDRESS_FRAME: register_value = {frames_read, 2'd0, last_frame};
            ADDRESS_CODE_INDEX: register_value = {24'd0, code_index};
            ADDRESS_WEIGHT_INDEX: register_value = {26'd0, weight_index};
            ADDRESS_WEIGHT_DATA: register_value = {24'd0, weight_read_data};
            8'h08: register_value = {4'd0, channel_count[19:0], channel_weight[7:0]};
            8'h09: register_value = {4'd0, channel_count[39:20], channel_weight[15:8]};
            8'h0A: register_value = {4'd0, channel_count[59:40], channel_weight[23:16]};
            8'h0B: register_value = {4'd0, channel_count[79:60], channel_weight[31:24]};
            default: register_value = 32'd0;
        endcase
    end

endmodule
