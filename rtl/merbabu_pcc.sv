// Merbabu-PCC photon-count code correlator, top level
module merbabu_pcc
  import pcc_gray_pkg::*;
#(
    parameter int LANE_DEPTH = 41
) (
    input  logic        lane_clk0,
    input  logic        lane_clk1,
    input  logic        lane_clk2,
    input  logic        lane_clk3,
    input  logic [15:0] lane0_data,
    input  logic [15:0] lane1_data,
    input  logic [15:0] lane2_data,
    input  logic [15:0] lane3_data,
    input  logic        lane_rst_n0,
    input  logic        lane_rst_n1,
    input  logic        lane_rst_n2,
    input  logic        lane_rst_n3,

    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tuser,
    input  logic        m_axis_tready,

    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [12:0] scan_in,
    output logic [12:0] scan_out
);

    localparam int POINTER_WIDTH = pointer_width(LANE_DEPTH);

    // Clock roots
    logic       core_clock;
    logic       ring_clock;
    logic [3:0] lane_clock;
    logic [3:0] lane_clock_pin;
    logic [3:0] lane_reset_pin_n;

    assign lane_clock_pin = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
    assign lane_reset_pin_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

    pcc_clock_mux core_clock_mux (
        .functional_clock (core_clk),
        .scan_clock       (scan_clk),
        .test_mode        (test_mode),
        .clock_out        (core_clock)
    );

    pcc_clock_mux ring_clock_mux (
        .functional_clock (ring_clk),
        .scan_clock       (scan_clk),
        .test_mode        (test_mode),
        .clock_out        (ring_clock)
    );

    // Resets
    logic       core_reset_n;
    logic       ring_reset_n;
    logic       ring_core_reset_n;

    pcc_reset_sync core_reset_sync (
        .clock       (core_clock),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    pcc_reset_sync ring_reset_sync (
        .clock       (ring_clock),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    pcc_reset_sync ring_core_reset_sync (
        .clock       (ring_clock),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_core_reset_n)
    );

    // Lanes
    logic [3:0][15:0]           lane_data;
    logic [3:0]                 pop;
    logic [3:0]                 head_valid;
    logic [3:0][15:0]           head_word;
    logic [3:0]                 buffer_full;
    logic [3:0]                 lane_held;
    logic [3:0]                 word_dropped_sync;
    logic [3:0]                 drop_record;
    logic [3:0]                 drop_pending;
    logic                       running;

    assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};

    for (genvar lane = 0; lane < 4; lane++) begin : lane_unit
        logic                       lane_reset_n;
        logic                       lane_core_reset_n;
        logic [POINTER_WIDTH-1:0]   write_gray;
        logic [POINTER_WIDTH-1:0]   read_gray;
        logic [LANE_DEPTH*16-1:0]   storage;
        logic                       word_dropped;
        logic                       clear_request;
        logic                       clear_acknowledge;

        pcc_clock_mux lane_clock_mux (
            .functional_clock (lane_clock_pin[lane]),
            .scan_clock       (scan_clk),
            .test_mode        (test_mode),
            .clock_out        (lane_clock[lane])
        );

        pcc_reset_sync lane_reset_sync (
            .clock       (lane_clock[lane]),
            .reset_in_n  (lane_reset_pin_n[lane]),
            .test_mode   (test_mode),
            .reset_out_n (lane_reset_n)
        );

        pcc_reset_sync lane_core_reset_sync (
            .clock       (lane_clock[lane]),
            .reset_in_n  (core_rst_n),
            .test_mode   (test_mode),
            .reset_out_n (lane_core_reset_n)
        );

        pcc_lane_rx #(
            .LANE_DEPTH (LANE_DEPTH)
        ) receive (
            .clock             (lane_clock[lane]),
            .reset_n           (lane_reset_n),
            .core_reset_n      (lane_core_reset_n),
            .scan_en           (scan_en),
            .lane_data         (lane_data[lane]),
            .read_gray         (read_gray),
            .clear_acknowledge (clear_acknowledge),
            .write_gray        (write_gray),
            .storage           (storage),
            .word_dropped      (word_dropped),
            .clear_request     (clear_request)
        );

        pcc_lane_read #(
            .LANE_DEPTH (LANE_DEPTH)
        ) read (
            .clock             (core_clock),
            .reset_n           (core_reset_n),
            .write_gray        (write_gray),
            .storage           (storage),
            .word_dropped      (word_dropped),
            .clear_request     (clear_request),
            .read_gray         (read_gray),
            .clear_acknowledge (clear_acknowledge),
            .pop               (pop[lane]),
            .drop_record       (drop_record[lane]),
            .head_valid        (head_valid[lane]),
            .head_word         (head_word[lane]),
            .buffer_full       (buffer_full[lane]),
            .lane_held         (lane_held[lane]),
            .word_dropped_sync (word_dropped_sync[lane]),
            .drop_pending      (drop_pending[lane])
        );
    end

    // Deskew and merge
    logic [3:0]  lane_enable;
    logic        readout_done;
    logic        sweep_done;
    logic        merge_valid;
    logic [1:0]  merge_kind;
    logic [1:0]  merge_channel;
    logic [13:0] merge_payload;
    logic [3:0]  frame_overrun;
    logic [3:0]  frame_left;
    logic        frame_first;
    logic        sweep_request;
    logic        counts_clear;
    logic [3:0]  in_merge;
    logic [3:0]  left_merge_set;
    logic [3:0]  overrun_set;

    pcc_merge #(
        .LANE_DEPTH (LANE_DEPTH)
    ) merge (
        .clock             (core_clock),
        .reset_n           (core_reset_n),
        .head_valid        (head_valid),
        .head_word         (head_word),
        .lane_held         (lane_held),
        .word_dropped_sync (word_dropped_sync),
        .buffer_full       (buffer_full),
        .drop_pending      (drop_pending),
        .lane_enable       (lane_enable),
        .readout_done      (readout_done),
        .sweep_done        (sweep_done),
        .pop               (pop),
        .merge_valid       (merge_valid),
        .merge_kind        (merge_kind),
        .merge_channel     (merge_channel),
        .merge_payload     (merge_payload),
        .frame_overrun     (frame_overrun),
        .frame_left        (frame_left),
        .frame_first       (frame_first),
        .sweep_request     (sweep_request),
        .counts_clear      (counts_clear),
        .in_merge          (in_merge),
        .running           (running),
        .left_merge_set    (left_merge_set),
        .overrun_set       (overrun_set),
        .drop_record       (drop_record)
    );

    // Code expansion and weighting
    logic            code_request;
    logic            code_write;
    logic [7:0]      code_index;
    logic [31:0]     code_write_data;
    logic            code_done;
    logic [31:0]     code_read_data;
    logic [31:0]     channel_weight;
    logic [79:0]     channel_count;
    logic            photon_seen;
    logic [1:0]      photon_channel;
    logic            frame_update;
    logic            clear_valid;
    logic [7:0]      clear_address;
    logic [7:0]      bank_op_valid;
    logic [7:0]      bank_op_clear;
    logic [7:0][7:0] bank_op_address;
    logic [7:0]      bank_op_half;
    logic [7:0][7:0] bank_op_weight;
    logic            frame_at_d;
    logic [13:0]     frame_number_at_d;
    logic [3:0]      bg_shift;
    logic            weight_write;
    logic [5:0]      weight_index;
    logic [7:0]      weight_write_data;
    logic [7:0]      weight_read_data;

    pcc_expand expand (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .merge_valid       (merge_valid),
        .merge_kind        (merge_kind),
        .merge_channel     (merge_channel),
        .merge_payload     (merge_payload),
        .sweep_request     (sweep_request),
        .code_request      (code_request),
        .code_write        (code_write),
        .code_index        (code_index),
        .code_write_data   (code_write_data),
        .code_done         (code_done),
        .code_read_data    (code_read_data),
        .channel_weight    (channel_weight),
        .photon_seen       (photon_seen),
        .photon_channel    (photon_channel),
        .frame_update      (frame_update),
        .clear_valid       (clear_valid),
        .clear_address     (clear_address),
        .bank_op_valid     (bank_op_valid),
        .bank_op_clear     (bank_op_clear),
        .bank_op_address   (bank_op_address),
        .bank_op_half      (bank_op_half),
        .bank_op_weight    (bank_op_weight),
        .frame_at_d        (frame_at_d),
        .frame_number_at_d (frame_number_at_d)
    );

    pcc_weight weight (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .photon_seen       (photon_seen),
        .photon_channel    (photon_channel),
        .frame_update      (frame_update),
        .counts_clear      (counts_clear),
        .bg_shift          (bg_shift),
        .weight_write      (weight_write),
        .weight_index      (weight_index),
        .weight_write_data (weight_write_data),
        .weight_read_data  (weight_read_data),
        .channel_weight    (channel_weight),
        .channel_count     (channel_count)
    );

    // Accumulator banks
    logic [7:0]       result_valid;
    logic [255:0]     result_word;

    for (genvar bank = 0; bank < 8; bank++) begin : bank_unit
        pcc_bank accumulator (
            .clk             (core_clock),
            .rst_n           (core_reset_n),
            .scan_en         (scan_en),
            .bank_op_valid   (bank_op_valid[bank]),
            .bank_op_clear   (bank_op_clear[bank]),
            .bank_op_address (bank_op_address[bank]),
            .bank_op_half    (bank_op_half[bank]),
            .bank_op_weight  (bank_op_weight[bank]),
            .result_valid    (result_valid[bank]),
            .result_word     (result_word[32 * bank +: 32])
        );
    end

    // Readout
    logic readout_busy;
    logic sweep_busy;

    pcc_readout readout (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .frame_at_d        (frame_at_d),
        .frame_number_at_d (frame_number_at_d),
        .frame_overrun     (frame_overrun),
        .frame_left        (frame_left),
        .frame_first       (frame_first),
        .sweep_request     (sweep_request),
        .result_valid      (result_valid),
        .result_word       (result_word),
        .clear_valid       (clear_valid),
        .clear_address     (clear_address),
        .readout_done      (readout_done),
        .readout_busy      (readout_busy),
        .sweep_busy        (sweep_busy),
        .sweep_done        (sweep_done),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tuser      (m_axis_tuser),
        .m_axis_tready     (m_axis_tready)
    );

    // Ring node and registers
    logic        request;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;
    logic        acknowledge;
    logic [31:0] read_data;

    pcc_ring_node ring_node (
        .clk             (ring_clock),
        .rst_n           (ring_reset_n),
        .core_rst_n      (ring_core_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    pcc_registers #(
        .LANE_DEPTH (LANE_DEPTH)
    ) registers (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .lane_enable       (lane_enable),
        .bg_shift          (bg_shift),
        .overrun_set       (overrun_set),
        .left_merge_set    (left_merge_set),
        .in_merge          (in_merge),
        .running           (running),
        .readout_busy      (readout_busy),
        .sweep_busy        (sweep_busy),
        .readout_done      (readout_done),
        .frame_number_at_d (frame_number_at_d),
        .code_request      (code_request),
        .code_write        (code_write),
        .code_index        (code_index),
        .code_write_data   (code_write_data),
        .code_done         (code_done),
        .code_read_data    (code_read_data),
        .weight_write      (weight_write),
        .weight_index      (weight_index),
        .weight_write_data (weight_write_data),
        .weight_read_data  (weight_read_data),
        .channel_weight    (channel_weight),
        .channel_count     (channel_count)
    );

    // Scan chains are stitched after placement
    assign scan_out = 13'd0;

endmodule
