// Self-checking top-level testbench of merbabu_pcc
`timescale 1ns/1ps

module merbabu_pcc_tb;
  import pcc_model::*;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_clock;
  logic [3:0]  lane_reset_n;
  logic [15:0] lane_data[4];
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  logic        m_axis_tready;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [12:0] scan_in;
  wire  [12:0] scan_out;

  merbabu_pcc dut (
    .lane_clk0(lane_clock[0]),
    .lane_clk1(lane_clock[1]),
    .lane_clk2(lane_clock[2]),
    .lane_clk3(lane_clock[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane_rst_n0(lane_reset_n[0]),
    .lane_rst_n1(lane_reset_n[1]),
    .lane_rst_n2(lane_reset_n[2]),
    .lane_rst_n3(lane_reset_n[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam logic [5:0] NODE_ID = 6'h2A;
  localparam int RING_LATENCY = 16;
  localparam int RING_SPACING = 16;
  localparam int FRAME_BEATS = 1028;
  localparam longint US = 1_000_000;
  localparam longint NS = 1_000;

  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_CONTROL = 8'h01;
  localparam int ADDRESS_STATUS = 8'h02;
  localparam int ADDRESS_FRAME = 8'h03;
  localparam int ADDRESS_CODE_INDEX = 8'h04;
  localparam int ADDRESS_CODE_DATA = 8'h05;
  localparam int ADDRESS_WEIGHT_INDEX = 8'h06;
  localparam int ADDRESS_WEIGHT_DATA = 8'h07;
  localparam int ADDRESS_CHANNEL = 8'h08;

  // Ring access rules and checks
  localparam int ACK_MUST = 0;
  localparam int ACK_NEVER = 1;
  localparam int ACK_MAY = 2;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EQUAL = 1;
  localparam int CHECK_ONE_OF = 2;
  localparam int CHECK_DEPENDS = 3;
  localparam int CHECK_STATUS = 4;
  localparam int CHECK_FRAME = 5;
  localparam int CHECK_CHANNEL = 6;

  typedef struct {
    int          cycle;
    logic [7:0]  header;
    logic [7:0]  address;
    logic [31:0] data;
    int          ack_rule;
    int          check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    logic [31:0] other_value;
    int          depends_on;
    string       label;
    bit          done;
    bit          acked;
    logic [31:0] result;
  } ring_op_t;

  typedef struct {
    longint time_ps;
    int     signal;
    bit     value;
  } reset_step_t;

  typedef struct {
    int frame;
    int beat;
    int cycles;
  } stall_t;

  typedef struct {
    longint      early_ps;
    longint      late_ps;
    event_kind_t kind;
    int          index;
    int unsigned value;
  } race_t;

  typedef struct {
    int          edge_index;
    logic [7:0]  header;
    logic [7:0]  address;
    logic [31:0] data;
    int          ack_rule;
    bit          check_data;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    string       label;
    bit          done;
  } scan_packet_t;

  // Run settings
  string  test_name;
  real    core_period_ns;
  longint core_period_ps;
  longint lane_period_ps[4];
  longint lane_phase_ps[4];
  longint lane_drive_ps[4];
  longint ring_period_ps;
  longint ring_phase_ps;
  longint end_ps;
  longint watchdog_ps;
  bit     clocks_running;
  longint functional_stop_ps;
  int     lane_depth;
  int unsigned seed;

  // Stimulus
  logic [15:0]  lane_words[4][$];
  logic [8:0]   ring_drive[int];
  ring_op_t     ring_ops[$];
  int           ring_next_edge;
  reset_step_t  reset_steps[$];
  setting_t     planned[$];
  race_t        races[$];
  stall_t       stalls[$];
  int           random_stall_frame;
  int           shadow_code_index;
  int           shadow_weight_index;
  longint       status_clear_ps[$];
  bit [7:0]     status_clear_bits[$];
  longint       core_reset_ps[$];
  bit           gap_check_off[int];

  // Test mode: every domain on scan_clk, words and ring bytes indexed by scan_clk edge
  localparam longint SCAN_PERIOD_PS = 50_000;
  bit           test_mode_planned;
  longint       test_mode_ps;
  longint       scan_phase_ps;
  logic [15:0]  scan_words[4][$];
  logic [8:0]   scan_ring_drive[int];
  scan_packet_t scan_packets[$];
  int           last_beat_edges[$];
  int           rejoin_last_beat = -1;

  // Positions of markers, for fault injection
  int           shot_edges[4][$];
  int           frame_edges[4][$];
  int           shot_serial_of_frame[$];
  int           next_shot;
  int           code_indices[$];
  int unsigned  code_values[256];

  // Ordered frames of ppm_skew: the photons each lane sends in each shot, and the weight they must get
  localparam int ORDER_FRAMES = 4;
  localparam int ORDER_SHOTS = 7;
  int           order_code_index[ORDER_SHOTS];
  int           order_photons[ORDER_FRAMES][4][ORDER_SHOTS];
  int           order_weight[ORDER_FRAMES][4];
  int           order_number[ORDER_FRAMES];
  int           weight_shadow[64];

  // Checking
  reference_model models[$];
  bit             alive[$];
  bit             alive_at_frame_start[$];
  int             errors;
  int             frame_index;
  int             beat_index;
  logic [63:0]    frame_beats[FRAME_BEATS];
  int             frames_checked;
  int             frame_mismatches[4];
  string          frame_first_mismatch[4];

  // Peak beat flags that a run states itself, by frame number: {first, left, overrun} per channel, under a mask
  bit [2:0]       stated_flags[int][4];
  bit [2:0]       stated_mask[int][4];
  bit             stated_seen[int];

  // Figure of the workload
  int     figure_frame;
  longint figure_span_ps[4];

  // The real is taken apart first: Verilator rounds $realtime to the time unit inside a wider expression
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic string us(longint time_ps);
    return $sformatf("%0.3f us", real'(time_ps) / 1.0e6);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR [%s] at %s: %s", test_name, us(now_ps()), text);
  endfunction

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // Clock and edge arithmetic
  function automatic longint lane_edge_ps(int lane, int cycle);
    return lane_phase_ps[lane] + longint'(cycle) * lane_period_ps[lane];
  endfunction

  function automatic int lane_edge_at(int lane, longint time_ps);
    if (time_ps <= lane_phase_ps[lane]) return 0;
    return int'((time_ps - lane_phase_ps[lane] + lane_period_ps[lane] - 1) / lane_period_ps[lane]);
  endfunction

  function automatic longint ring_edge_ps(int cycle);
    return ring_phase_ps + longint'(cycle) * ring_period_ps;
  endfunction

  function automatic int ring_edge_at(longint time_ps);
    if (time_ps <= ring_phase_ps) return 0;
    return int'((time_ps - ring_phase_ps + ring_period_ps - 1) / ring_period_ps);
  endfunction

  // Clocks
  // Functional clocks stop low at functional_stop_ps, before test mode
  initial begin
    core_clk = 0;
    wait (clocks_running);
    forever begin
      #(real'(core_period_ps) / 2000.0);
      if (!core_clk && now_ps() >= functional_stop_ps) break;
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 0;
    wait (clocks_running);
    #(real'(ring_phase_ps) / 1000.0);
    while (now_ps() < functional_stop_ps) begin
      ring_clk = 1;
      #(real'(ring_period_ps) / 2000.0);
      ring_clk = 0;
      #(real'(ring_period_ps) / 2000.0);
    end
  end

  initial begin
    scan_clk = 0;
    test_mode = 0;
    wait (test_mode_planned);
    #(real'(test_mode_ps - now_ps()) / 1000.0);
    test_mode = 1;
    #(real'(scan_phase_ps - now_ps()) / 1000.0);
    forever begin
      scan_clk = 1;
      #(real'(SCAN_PERIOD_PS) / 2000.0);
      scan_clk = 0;
      #(real'(SCAN_PERIOD_PS) / 2000.0);
    end
  end

  // The core domain's clock as the AXI4-Stream sink sees it
  wire core_domain_clk = test_mode ? scan_clk : core_clk;

  function automatic longint scan_edge_ps(int edge_index);
    return scan_phase_ps + longint'(edge_index) * SCAN_PERIOD_PS;
  endfunction

  function automatic int scan_edge_at(longint time_ps);
    if (time_ps <= scan_phase_ps) return 0;
    return int'((time_ps - scan_phase_ps + SCAN_PERIOD_PS - 1) / SCAN_PERIOD_PS);
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : lane_drivers
    int edge_count;

    initial begin
      lane_clock[lane] = 0;
      wait (clocks_running);
      #(real'(lane_phase_ps[lane]) / 1000.0);
      while (now_ps() < functional_stop_ps) begin
        lane_clock[lane] = 1;
        #(real'(lane_period_ps[lane]) / 2000.0);
        lane_clock[lane] = 0;
        #(real'(lane_period_ps[lane]) / 2000.0);
      end
    end

    // Word for edge n+1 driven after edge n, on scan_clk in test mode
    initial begin
      edge_count = 0;
      lane_data[lane] = 16'h0000;
      forever begin
        @(posedge lane_clock[lane] or posedge scan_clk);
        if (test_mode) begin
          int scan_edge;
          scan_edge = scan_edge_at(now_ps());
          #(real'(lane_drive_ps[lane]) / 1000.0);
          lane_data[lane] = (scan_edge + 1 < scan_words[lane].size()) ? scan_words[lane][scan_edge + 1] : 16'h0000;
          continue;
        end
        if (now_ps() != lane_edge_ps(lane, edge_count)) begin
          fail($sformatf("lane %0d edge %0d at %0d ps, planned %0d ps", lane, edge_count, now_ps(), lane_edge_ps(lane, edge_count)));
        end
        #(real'(lane_drive_ps[lane]) / 1000.0);
        lane_data[lane] = (edge_count + 1 < lane_words[lane].size()) ? lane_words[lane][edge_count + 1] : 16'h0000;
        edge_count++;
      end
    end
  end

  // Resets at planned times
  initial begin
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_reset_n = 0;
    wait (clocks_running);
    forever begin
      longint next;
      int chosen;
      chosen = -1;
      next = NEVER;
      foreach (reset_steps[index]) begin
        if (reset_steps[index].time_ps >= now_ps() && reset_steps[index].time_ps < next) begin
          next = reset_steps[index].time_ps;
          chosen = index;
        end
      end
      if (chosen < 0) begin
        #1000;
        continue;
      end
      if (next > now_ps()) #(real'(next - now_ps()) / 1000.0);
      foreach (reset_steps[index]) begin
        if (reset_steps[index].time_ps == next) begin
          case (reset_steps[index].signal)
            4: core_rst_n = reset_steps[index].value;
            5: ring_rst_n = reset_steps[index].value;
            default: lane_reset_n[reset_steps[index].signal] = reset_steps[index].value;
          endcase
          reset_steps[index].time_ps = -1;
        end
      end
    end
  end

  function automatic void plan_reset(longint time_ps, int signal, bit value);
    reset_step_t step;
    step.time_ps = time_ps;
    step.signal = signal;
    step.value = value;
    reset_steps.push_back(step);
  endfunction

  function automatic void plan_setting(longint time_ps, event_kind_t kind, int index, int unsigned value);
    setting_t setting;
    setting.time_ps = time_ps;
    setting.kind = kind;
    setting.index = index;
    setting.value = value;
    setting.race = 0;
    planned.push_back(setting);
  endfunction

  // A reset pulse, with its effect on the model
  function automatic void lane_reset_pulse(int lane, longint assert_ps, longint release_ps);
    plan_reset(assert_ps, lane, 0);
    plan_reset(release_ps, lane, 1);
    plan_setting(assert_ps, LANE_RESET, lane, 0);
    plan_setting(release_ps, LANE_RELEASE, lane, 0);
  endfunction

  function automatic void core_reset_pulse(longint assert_ps, longint release_ps);
    plan_reset(assert_ps, 4, 0);
    plan_reset(release_ps, 4, 1);
    plan_setting(assert_ps, CORE_RESET, 0, 0);
    plan_setting(release_ps, CORE_RELEASE, 0, 0);
    core_reset_ps.push_back(assert_ps);
    shadow_code_index = 0;
    shadow_weight_index = 0;
  endfunction

  // Ring packets
  function automatic int ring_packet(longint at_ps, logic [7:0] header, logic [7:0] address, logic [31:0] data,
                                     int ack_rule, int check, logic [31:0] expect_value, logic [31:0] expect_mask,
                                     string label, int spacing = RING_SPACING);
    ring_op_t op;
    int cycle;
    cycle = ring_edge_at(at_ps);
    if (cycle < ring_next_edge) cycle = ring_next_edge;
    op.cycle = cycle;
    op.header = header;
    op.address = address;
    op.data = data;
    op.ack_rule = ack_rule;
    op.check = check;
    op.expect_value = expect_value;
    op.expect_mask = expect_mask;
    op.other_value = 0;
    op.depends_on = -1;
    op.label = label;
    op.done = 0;
    op.acked = 0;
    op.result = 0;
    ring_drive[cycle] = {1'b1, header};
    ring_drive[cycle + 1] = {1'b1, address};
    for (int byte_index = 0; byte_index < 4; byte_index++) ring_drive[cycle + 2 + byte_index] = {1'b1, data[8 * byte_index +: 8]};
    ring_next_edge = cycle + spacing;
    ring_ops.push_back(op);
    return ring_ops.size() - 1;
  endfunction

  function automatic int ring_read(longint at_ps, int address, int check, logic [31:0] expect_value, logic [31:0] expect_mask,
                                   string label, int ack_rule = ACK_MUST, int spacing = RING_SPACING);
    return ring_packet(at_ps, {2'b00, NODE_ID}, address[7:0], 32'h0, ack_rule, check, expect_value, expect_mask, label, spacing);
  endfunction

  // When a write reaches the core: after the last byte, the request and its synchronizer
  function automatic longint ring_apply_ps(int op);
    return ring_edge_ps(ring_ops[op].cycle + 6) + 60 * NS;
  endfunction

  // A firmware write, with its effect on the model
  function automatic int ring_write(longint at_ps, int address, logic [31:0] data, string label,
                                    int ack_rule = ACK_MUST, int spacing = RING_SPACING, bit race = 0);
    int op;
    longint apply;
    op = ring_packet(at_ps, {2'b10, NODE_ID}, address[7:0], data, ack_rule, CHECK_NONE, 0, 0, label, spacing);
    apply = ring_apply_ps(op);
    if (race) return op;
    case (address)
      ADDRESS_CONTROL: begin
        plan_setting(apply, LANE_ENABLE, 0, data[3:0]);
        plan_setting(apply, SHIFT_WRITE, 0, data[11:8]);
      end
      ADDRESS_CODE_INDEX: shadow_code_index = data[7:0];
      ADDRESS_CODE_DATA: plan_setting(apply, CODE_WRITE, shadow_code_index, data);
      ADDRESS_WEIGHT_INDEX: shadow_weight_index = data[5:0];
      ADDRESS_WEIGHT_DATA: plan_setting(apply, WEIGHT_WRITE, shadow_weight_index, data[7:0]);
      ADDRESS_STATUS: begin
        status_clear_ps.push_back(apply);
        status_clear_bits.push_back(data[7:0]);
      end
      default: ;
    endcase
    return op;
  endfunction

  function automatic void write_code(longint at_ps, int index, logic [31:0] value);
    void'(ring_write(at_ps, ADDRESS_CODE_INDEX, index, $sformatf("CODE_INDEX %0d", index)));
    void'(ring_write(at_ps, ADDRESS_CODE_DATA, value, $sformatf("CODE_DATA %0d", index)));
    code_values[index] = value;
  endfunction

  function automatic void write_weight(longint at_ps, int index, int value);
    void'(ring_write(at_ps, ADDRESS_WEIGHT_INDEX, index, $sformatf("WEIGHT_INDEX %0d", index)));
    void'(ring_write(at_ps, ADDRESS_WEIGHT_DATA, value, $sformatf("WEIGHT_DATA %0d", index)));
    weight_shadow[index] = value;
  endfunction

  // A packet that must start at exactly this ring edge
  function automatic void ring_exact(longint at_ps, string label);
    if (ring_edge_at(at_ps) < ring_next_edge) begin
      $display("ERROR [%s] ring packet %s cannot start at %s, the ring is busy until %s", test_name, label, us(at_ps),
               us(ring_edge_ps(ring_next_edge)));
      errors++;
    end
  endfunction

  function automatic longint ring_time_next();
    return ring_edge_ps(ring_next_edge);
  endfunction

  // Lane stimulus
  function automatic void put_word(int lane, int cycle, logic [15:0] word);
    while (lane_words[lane].size() <= cycle) lane_words[lane].push_back(16'h0000);
    lane_words[lane][cycle] = word;
  endfunction

  function automatic logic [15:0] word_at(int lane, int cycle);
    return (cycle < lane_words[lane].size()) ? lane_words[lane][cycle] : 16'h0000;
  endfunction

  function automatic logic [15:0] shot_word(int number, int code_index);
    return {2'b10, number[5:0], code_index[7:0]};
  endfunction

  function automatic logic [15:0] frame_word(int number);
    return {2'b11, number[13:0]};
  endfunction

  function automatic logic [15:0] photon(int bin);
    return {2'b01, bin[13:0]};
  endfunction

  // A bin that no code can map to a lag in 0..1023
  function automatic logic [15:0] blind_photon();
    return photon(1200 + random_below(15000));
  endfunction

  function automatic logic [15:0] random_photon(int code, int echo);
    int choice;
    int k;
    int offset;
    int bin;
    choice = random_below(100);
    k = random_below(8);
    offset = (code >> (4 * k)) & 15;
    if (choice < 45) bin = echo + 8 * offset + k;
    else if (choice < 88) bin = random_below(1160);
    else if (choice < 94) bin = 8 * offset + k + ((random_below(2) == 0) ? 1023 : 0) + random_below(2);
    else bin = random_below(16384);
    if (bin < 0) bin = 0;
    if (bin > 16383) bin = 16383;
    return photon(bin);
  endfunction

  // One frame on every lane: shots with photons, then the frame marker. Dense frames have no idle word and
  // the same number of words a shot on every lane; sparse frames give every shot a slot of slot_words.
  // skew delays a lane by whole words. Returns the time of the last frame marker.
  function automatic longint build_frame(longint start_ps, int number, int shots, int slot_words, bit dense,
                                         int skew[4], int photons_low = 0, int photons_high = 0);
    int cycle[4];
    int code_index;
    int code;
    int count;
    int echo[4];
    longint last;
    longint slot_start;
    int shot_number;
    last = 0;
    if (photons_high <= photons_low) photons_high = slot_words - 1;
    shot_serial_of_frame.push_back(shot_edges[0].size());
    for (int lane = 0; lane < 4; lane++) begin
      cycle[lane] = lane_edge_at(lane, start_ps) + skew[lane];
      echo[lane] = random_below(900) + 20;
    end
    for (int shot = 0; shot < shots; shot++) begin
      code_index = code_indices[random_below(code_indices.size())];
      code = code_values[code_index];
      shot_number = next_shot;
      next_shot = (next_shot + 1) % 64;
      count = photons_low + random_below(photons_high - photons_low);
      slot_start = start_ps + longint'(shot) * slot_words * 32 * NS;
      for (int lane = 0; lane < 4; lane++) begin
        int lane_count;
        if (!dense) cycle[lane] = lane_edge_at(lane, slot_start) + skew[lane];
        put_word(lane, cycle[lane], shot_word(shot_number, code_index));
        shot_edges[lane].push_back(cycle[lane]);
        cycle[lane]++;
        lane_count = dense ? count : photons_low + random_below(photons_high - photons_low);
        for (int index = 0; index < lane_count; index++) begin
          put_word(lane, cycle[lane], random_photon(code, echo[lane]));
          cycle[lane]++;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!dense) cycle[lane] = lane_edge_at(lane, start_ps + longint'(shots) * slot_words * 32 * NS) + skew[lane];
      put_word(lane, cycle[lane], frame_word(number));
      frame_edges[lane].push_back(cycle[lane]);
      if (lane_edge_ps(lane, cycle[lane]) > last) last = lane_edge_ps(lane, cycle[lane]);
    end
    return last;
  endfunction

  // Frame marker alone on every lane, as the receiver sends before the first frame
  function automatic longint lone_frame_marker(longint at_ps, int number, int skew[4]);
    longint last;
    int cycle;
    last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      cycle = lane_edge_at(lane, at_ps) + skew[lane];
      put_word(lane, cycle, frame_word(number));
      frame_edges[lane].push_back(cycle);
      if (lane_edge_ps(lane, cycle) > last) last = lane_edge_ps(lane, cycle);
    end
    return last;
  endfunction

  // Ring driver: bytes change half a period before the edge that samples them
  initial begin
    int cycle;
    ring_in_valid = 0;
    ring_in_data = 0;
    wait (clocks_running);
    cycle = 0;
    #(real'(ring_phase_ps - ring_period_ps / 2 + ring_period_ps) / 1000.0);
    while (now_ps() < functional_stop_ps) begin
      cycle++;
      if (ring_drive.exists(cycle)) begin
        ring_in_valid = ring_drive[cycle][8];
        ring_in_data = ring_drive[cycle][7:0];
      end else begin
        ring_in_valid = 0;
        ring_in_data = 8'h00;
      end
      #(real'(ring_period_ps) / 1000.0);
    end
  end

  // Ring monitor: every byte leaves RING_LATENCY edges after it arrived
  bit         seen_valid[int];
  logic [7:0] seen_data[int];
  int         seen_position[int];
  bit         out_valid_at[int];
  logic [7:0] out_data_at[int];
  bit         ring_reset_at[int];
  int         ring_release_edge;
  int         ring_edge_now;

  initial begin
    ring_edge_now = -1;
    ring_release_edge = -100;
    wait (clocks_running);
    forever begin
      int cycle;
      int source;
      int position;
      logic [7:0] header;
      @(posedge ring_clk);
      ring_edge_now++;
      cycle = ring_edge_now;
      seen_valid[cycle] = ring_in_valid;
      seen_data[cycle] = ring_in_data;
      ring_reset_at[cycle] = !ring_rst_n;
      if (ring_rst_n && ring_reset_at.exists(cycle - 1) && ring_reset_at[cycle - 1]) ring_release_edge = cycle;
      if (!ring_in_valid) seen_position[cycle] = -1;
      else if (seen_valid.exists(cycle - 1) && seen_valid[cycle - 1]) seen_position[cycle] = (seen_position[cycle - 1] + 1) % 6;
      else seen_position[cycle] = 0;
      out_valid_at[cycle] = ring_out_valid;
      out_data_at[cycle] = ring_out_data;
      if (!ring_rst_n && ring_out_valid) fail($sformatf("ring_out_valid is 1 during ring reset at ring cycle %0d", cycle));

      // Byte that entered RING_LATENCY edges ago
      source = cycle - RING_LATENCY;
      if (source >= 0) check_ring_byte(cycle, source);

      // Finished packets
      foreach (ring_ops[index]) begin
        if (!ring_ops[index].done && ring_ops[index].cycle + RING_LATENCY + 5 == cycle) finish_ring_op(index);
      end
    end
  end

  function automatic bit ring_disturbed(int source, int cycle);
    for (int probe = source - 1; probe <= cycle; probe++) begin
      if (ring_reset_at.exists(probe) && ring_reset_at[probe]) return 1;
    end
    return source <= ring_release_edge + 3;
  endfunction

  function automatic void check_ring_byte(int cycle, int source);
    int position;
    logic [7:0] header;
    logic [7:0] expected;
    bit to_node;
    bit is_read;
    bit header_acked;
    if (!seen_valid[source]) begin
      if (out_valid_at[cycle]) fail($sformatf("ring byte %02h left at cycle %0d with no byte entering at cycle %0d", out_data_at[cycle], cycle, source));
      return;
    end
    if (!out_valid_at[cycle]) begin
      if (!ring_disturbed(source, cycle)) fail($sformatf("ring byte %02h that entered at cycle %0d did not leave %0d edges later", seen_data[source], source, RING_LATENCY));
      return;
    end
    position = seen_position[source];
    header = seen_data[source - position];
    to_node = header[5:0] == NODE_ID && !header[6];
    is_read = !header[7];
    expected = seen_data[source];
    if (position == 0) begin
      if (out_data_at[cycle] != expected && !(to_node && out_data_at[cycle] == (expected | 8'h40))) begin
        fail($sformatf("ring header %02h left as %02h", expected, out_data_at[cycle]));
      end
      return;
    end
    if (position >= 2 && to_node && is_read) begin
      header_acked = out_valid_at.exists(cycle - position) && out_valid_at[cycle - position] && out_data_at[cycle - position][6];
      if (header_acked) return;
    end
    if (out_data_at[cycle] != expected) begin
      fail($sformatf("ring byte %0d of packet %02h changed from %02h to %02h (entered at cycle %0d)", position, header, expected, out_data_at[cycle], source));
    end
  endfunction

  function automatic void finish_ring_op(int index);
    int first;
    bit acked;
    logic [31:0] value;
    logic [31:0] expected;
    string text;
    first = ring_ops[index].cycle + RING_LATENCY;
    acked = out_valid_at[first] && out_data_at[first][6] && (ring_ops[index].header[5:0] == NODE_ID) && !ring_ops[index].header[6];
    for (int byte_index = 0; byte_index < 4; byte_index++) value[8 * byte_index +: 8] = out_data_at[first + 2 + byte_index];
    ring_ops[index].done = 1;
    ring_ops[index].acked = acked;
    ring_ops[index].result = value;
    text = $sformatf("ring %s %s (address %02h, sent at ring edge %0d)", ring_ops[index].header[7] ? "write" : "read ",
                     ring_ops[index].label, ring_ops[index].address, ring_ops[index].cycle);
    if (ring_ops[index].ack_rule == ACK_MAY) $display("NOTE [%s] %s: %sacknowledged", test_name, text, acked ? "" : "not ");
    if (ring_ops[index].ack_rule == ACK_MUST && !acked) fail({text, ": not acknowledged"});
    if (ring_ops[index].ack_rule == ACK_NEVER && acked) fail({text, ": acknowledged, but the node was busy or not addressed"});
    if (!acked || ring_ops[index].header[7]) return;
    case (ring_ops[index].check)
      CHECK_EQUAL: begin
        if ((value & ring_ops[index].expect_mask) != (ring_ops[index].expect_value & ring_ops[index].expect_mask))
          fail($sformatf("%s: read %08h, expected %08h under mask %08h", text, value, ring_ops[index].expect_value, ring_ops[index].expect_mask));
      end
      CHECK_ONE_OF: begin
        if (ring_ops[index].depends_on >= 0 && ring_ops[ring_ops[index].depends_on].acked) begin
          if (value != ring_ops[index].expect_value)
            fail($sformatf("%s: read %08h, expected %08h since the earlier write was acknowledged", text, value, ring_ops[index].expect_value));
        end else if (value != ring_ops[index].expect_value && value != ring_ops[index].other_value) begin
          fail($sformatf("%s: read %08h, expected %08h or %08h", text, value, ring_ops[index].expect_value, ring_ops[index].other_value));
        end
      end
      CHECK_DEPENDS: begin
        expected = ring_ops[ring_ops[index].depends_on].acked ? ring_ops[index].expect_value : ring_ops[index].other_value;
        if ((value & ring_ops[index].expect_mask) != (expected & ring_ops[index].expect_mask))
          fail($sformatf("%s: read %08h, expected %08h since the earlier write was %sacknowledged", text, value, expected,
                         ring_ops[ring_ops[index].depends_on].acked ? "" : "not "));
      end
      default: ;
    endcase
  endfunction

  // Ring in test mode: bytes change after a scan_clk edge and leave RING_LATENCY edges after the one that took them
  bit         scan_out_valid[int];
  logic [7:0] scan_out_data[int];

  initial begin
    wait (test_mode_planned);
    wait (test_mode);
    forever begin
      int edge_index;
      @(posedge scan_clk);
      edge_index = scan_edge_at(now_ps());
      scan_out_valid[edge_index] = ring_out_valid;
      scan_out_data[edge_index] = ring_out_data;
      if (!ring_rst_n && ring_out_valid) fail($sformatf("ring_out_valid is 1 during ring reset at scan_clk edge %0d", edge_index));
      foreach (scan_packets[index]) begin
        if (!scan_packets[index].done && scan_packets[index].edge_index + RING_LATENCY + 5 == edge_index) finish_scan_packet(index);
      end
      #(real'(10 * NS) / 1000.0);
      ring_in_valid = scan_ring_drive.exists(edge_index + 1) ? scan_ring_drive[edge_index + 1][8] : 1'b0;
      ring_in_data = scan_ring_drive.exists(edge_index + 1) ? scan_ring_drive[edge_index + 1][7:0] : 8'h00;
    end
  end

  function automatic void scan_packet(int edge_index, logic [7:0] header, logic [7:0] address, logic [31:0] data, int ack_rule,
                                      bit check_data, logic [31:0] expect_value, string label,
                                      logic [31:0] expect_mask = 32'hFFFF_FFFF);
    scan_packet_t packet;
    packet.edge_index = edge_index;
    packet.header = header;
    packet.address = address;
    packet.data = data;
    packet.ack_rule = ack_rule;
    packet.check_data = check_data;
    packet.expect_value = expect_value;
    packet.expect_mask = expect_mask;
    packet.label = label;
    packet.done = 0;
    scan_ring_drive[edge_index] = {1'b1, header};
    scan_ring_drive[edge_index + 1] = {1'b1, address};
    for (int byte_index = 0; byte_index < 4; byte_index++) scan_ring_drive[edge_index + 2 + byte_index] = {1'b1, data[8 * byte_index +: 8]};
    scan_packets.push_back(packet);
  endfunction

  function automatic void finish_scan_packet(int index);
    int first;
    bit acked;
    bit to_node;
    logic [31:0] value;
    string text;
    first = scan_packets[index].edge_index + RING_LATENCY;
    scan_packets[index].done = 1;
    text = $sformatf("test mode ring packet %s (header %02h at scan_clk edge %0d)", scan_packets[index].label,
                     scan_packets[index].header, scan_packets[index].edge_index);
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      if (!scan_out_valid[first + byte_index]) begin
        fail($sformatf("%s: byte %0d did not leave %0d scan_clk edges later", text, byte_index, RING_LATENCY));
        return;
      end
    end
    to_node = scan_packets[index].header[5:0] == NODE_ID && !scan_packets[index].header[6];
    acked = to_node && scan_out_data[first] == (scan_packets[index].header | 8'h40);
    if (scan_out_data[first] != scan_packets[index].header && !acked)
      fail($sformatf("%s: header left as %02h", text, scan_out_data[first]));
    if (scan_out_data[first + 1] != scan_packets[index].address) fail($sformatf("%s: address byte changed", text));
    for (int byte_index = 0; byte_index < 4; byte_index++) value[8 * byte_index +: 8] = scan_out_data[first + 2 + byte_index];
    if (scan_packets[index].ack_rule == ACK_MUST && !acked) fail({text, ": not acknowledged"});
    if (scan_packets[index].ack_rule == ACK_NEVER && acked) fail({text, ": acknowledged"});
    if (acked && !scan_packets[index].header[7] && scan_packets[index].check_data
        && (value & scan_packets[index].expect_mask) != (scan_packets[index].expect_value & scan_packets[index].expect_mask))
      fail($sformatf("%s: read %08h, expected %08h under mask %08h", text, value, scan_packets[index].expect_value,
                     scan_packets[index].expect_mask));
    if ((!acked || scan_packets[index].header[7]) && value != scan_packets[index].data)
      fail($sformatf("%s: data bytes left as %08h, sent %08h", text, value, scan_packets[index].data));
  endfunction

  // AXI4-Stream sink
  int    stall_left;
  int    stall_cycles;
  int    stall_frame_beats;
  bit    beat_pending;
  logic [66:0] pending_beat;

  initial begin
    m_axis_tready = 1;
    stall_left = 0;
    stall_cycles = 0;
    wait (clocks_running);
    forever begin
      @(posedge core_domain_clk);
      #1;
      if (!m_axis_tready && m_axis_tvalid) stall_cycles++;
      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = (stall_left == 0);
        continue;
      end
      m_axis_tready = 1;
      foreach (stalls[index]) begin
        if (stalls[index].frame == frame_index && stalls[index].beat == beat_index && m_axis_tvalid && stalls[index].cycles > 0) begin
          stall_left = stalls[index].cycles - 1;
          stalls[index].cycles = 0;
          m_axis_tready = 0;
        end
      end
      if (random_stall_frame == frame_index && beat_index > 0 && random_below(8) == 0) m_axis_tready = 0;
    end
  end

  always @(posedge core_domain_clk) begin
    if (clocks_running) begin
      if (!core_rst_n && m_axis_tvalid) fail("m_axis_tvalid is 1 during core reset");

      // Stable beat while it waits
      if (beat_pending && core_rst_n) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != pending_beat) fail("beat changed while m_axis_tready was 0");
      end
      beat_pending = m_axis_tvalid && !m_axis_tready && core_rst_n;
      pending_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (m_axis_tvalid && m_axis_tready && core_rst_n) begin
        if (test_mode && m_axis_tlast) last_beat_edges.push_back(scan_edge_at(now_ps()));
        take_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end
    end
  end

  always @(negedge core_rst_n) begin
    if (clocks_running) begin
      #0.001;
      if (m_axis_tvalid) fail("m_axis_tvalid did not fall with core_rst_n");
      cut_frame();
    end
  end

  always @(negedge ring_rst_n) begin
    if (clocks_running) begin
      #0.001;
      if (ring_out_valid) fail("ring_out_valid did not fall with ring_rst_n");
    end
  end

  // A core reset ends a readout in progress; the beats so far were checked one by one
  function automatic void cut_frame();
    longint reset_ps;
    reset_ps = now_ps();
    if (beat_index > 0) begin
      $display("NOTE [%s] readout of frame %0d cut by core reset after %0d beats", test_name, frame_index, beat_index);
      frame_index++;
      beat_index = 0;
    end
    for (int index = 0; index < models.size(); index++) begin
      if (!alive[index]) continue;
      while (frame_index < models[index].frames.size() && models[index].frames[frame_index].pop_ps < reset_ps) begin
        if (models[index].frames[frame_index].done_ps < reset_ps - 2 * US)
          fail($sformatf("frame %0d was expected before the core reset but never came", models[index].frames[frame_index].number));
        frame_index++;
      end
      break;
    end
  endfunction

  function automatic bit beat_fits(frame_record record, int beat, logic [63:0] data, logic [1:0] user, bit last,
                                   output string why);
    int channel;
    int index;
    int lag;
    int best;
    int best_lag;
    logic [63:0] expected;
    channel = beat / 257;
    index = beat % 257;
    why = "";
    if (user != channel[1:0]) begin
      why = $sformatf("tuser %0d, expected channel %0d", user, channel);
      return 0;
    end
    if (last != (index == 256)) begin
      why = $sformatf("tlast %0d", last);
      return 0;
    end
    if (index < 256) begin
      for (int j = 0; j < 4; j++) begin
        lag = 4 * index + j;
        if (data[16*j +: 16] < record.low[channel][lag] || data[16*j +: 16] > record.high[channel][lag]) begin
          if (record.low[channel][lag] == record.high[channel][lag])
            why = $sformatf("lag %0d sum %0d, expected %0d", lag, data[16*j +: 16], record.low[channel][lag]);
          else
            why = $sformatf("lag %0d sum %0d, expected %0d to %0d", lag, data[16*j +: 16], record.low[channel][lag], record.high[channel][lag]);
          return 0;
        end
      end
      return 1;
    end

    // Peak beat
    expected = record.peak_beat(channel);
    if (data[31:26] != 0 || data[47:46] != 0 || data[63:51] != 0) begin
      why = $sformatf("peak beat %016h has reserved bits set", data);
      return 0;
    end
    if (data[45:32] != expected[45:32]) begin
      why = $sformatf("peak frame number %0d, expected %0d", data[45:32], expected[45:32]);
      return 0;
    end
    if (data[50] != expected[50]) begin
      why = $sformatf("peak first-frame flag %0d, expected %0d", data[50], expected[50]);
      return 0;
    end
    if (record.overrun_known[channel] && data[48] != expected[48]) begin
      why = $sformatf("peak overrun flag %0d, expected %0d", data[48], expected[48]);
      return 0;
    end
    if (record.left_known[channel] && data[49] != expected[49]) begin
      why = $sformatf("peak out-of-merge flag %0d, expected %0d", data[49], expected[49]);
      return 0;
    end
    if (record.exact(channel)) begin
      if (data[25:0] != expected[25:0]) begin
        why = $sformatf("peak %0d at lag %0d, expected %0d at lag %0d", data[15:0], data[25:16], expected[15:0], expected[25:16]);
        return 0;
      end
    end else begin
      best = 0;
      best_lag = 0;
      for (int slot = 0; slot < 256; slot++) begin
        for (int j = 0; j < 4; j++) begin
          if (frame_beats[257 * channel + slot][16*j +: 16] > best) begin
            best = frame_beats[257 * channel + slot][16*j +: 16];
            best_lag = 4 * slot + j;
          end
        end
      end
      if (data[15:0] != best || data[25:16] != best_lag) begin
        why = $sformatf("peak %0d at lag %0d, but the histogram's highest is %0d at lag %0d", data[15:0], data[25:16], best, best_lag);
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void take_beat(logic [63:0] data, logic [1:0] user, bit last);
    string why;
    string first_why;
    int survivors;
    int first_alive;
    frame_beats[beat_index] = data;
    if (beat_index == 0) alive_at_frame_start = alive;
    if (beat_index % 257 == 256) check_stated_flags(beat_index / 257, data);
    survivors = 0;
    first_alive = -1;
    first_why = "";
    for (int index = 0; index < models.size(); index++) begin
      if (!alive[index]) continue;
      if (first_alive < 0) first_alive = index;
      if (frame_index >= models[index].frames.size()) begin
        why = "a beat after the last expected frame";
        alive[index] = 0;
      end else if (!beat_fits(models[index].frames[frame_index], beat_index, data, user, last, why)) begin
        alive[index] = 0;
      end else begin
        survivors++;
      end
      if (!alive[index] && first_why == "") first_why = why;
    end
    if (survivors == 0) begin
      if (first_alive >= 0 && frame_index < models[first_alive].frames.size()) begin
        if (frame_mismatches[beat_index / 257] == 0)
          frame_first_mismatch[beat_index / 257] = $sformatf("beat %0d: %s", beat_index % 257, first_why);
        frame_mismatches[beat_index / 257]++;
        if (frame_mismatches[beat_index / 257] <= 2 || beat_index % 257 == 256)
          fail($sformatf("frame %0d (number %0d), channel %0d, beat %0d: %s; beat %016h", frame_index,
                         models[first_alive].frames[frame_index].number, beat_index / 257, beat_index % 257, first_why, data));
        else errors++;
      end else begin
        fail($sformatf("unexpected beat %016h (frame %0d, beat %0d): %s", data, frame_index, beat_index, first_why));
      end
      // Every model fails this frame; keep those that were right until it, so later frames are judged alone
      alive = alive_at_frame_start;
    end
    beat_index++;
    if (beat_index == FRAME_BEATS) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (frame_mismatches[channel] > 0) begin
          logic [63:0] expected_peak;
          expected_peak = 0;
          foreach (models[index]) begin
            if (frame_index < models[index].frames.size()) begin
              expected_peak = models[index].frames[frame_index].peak_beat(channel);
              break;
            end
          end
          $display("ERROR [%s] frame %0d channel %0d: %0d of 257 beats differ, first at %s; peak beat received %016h, expected %016h",
                   test_name, frame_index, channel, frame_mismatches[channel], frame_first_mismatch[channel],
                   frame_beats[257 * channel + 256], expected_peak);
        end
        frame_mismatches[channel] = 0;
      end
      check_gap(frame_index);
      if (test_name == "ppm_skew") check_ordered_frame(frame_index);
      frame_index++;
      frames_checked++;
      beat_index = 0;
    end
  endfunction

  // Peak flags stated by a run, checked apart from the models
  function automatic void state_flags(int number, int channel, bit first, bit left, bit overrun, bit [2:0] mask = 3'b111);
    stated_flags[number][channel] = {first, left, overrun};
    stated_mask[number][channel] = mask;
    stated_seen[number] = 0;
  endfunction

  function automatic void check_stated_flags(int channel, logic [63:0] data);
    int number;
    number = int'(data[45:32]);
    if (!stated_flags.exists(number) || stated_mask[number][channel] == 0) return;
    stated_seen[number] = 1;
    if ((data[50:48] ^ stated_flags[number][channel]) & stated_mask[number][channel]) begin
      $display("ERROR [%s] at %s: frame %0d channel %0d: peak flags first %0d, left %0d, overrun %0d; expected %0d, %0d, %0d under mask %03b",
               test_name, us(now_ps()), number, channel, data[50], data[49], data[48], stated_flags[number][channel][2],
               stated_flags[number][channel][1], stated_flags[number][channel][0], stated_mask[number][channel]);
      errors++;
    end
  endfunction

  // The readout must leave within the 10 us gap after the last lane's frame marker
  function automatic void check_gap(int frame);
    longint last_marker;
    longint finished;
    if (gap_check_off.exists(frame) || test_mode) return;
    foreach (models[index]) begin
      if (!alive[index] || frame >= models[index].frames.size()) continue;
      last_marker = models[index].frames[frame].marker_ps;
      finished = now_ps();
      if (finished - last_marker > 10 * US)
        fail($sformatf("readout of frame %0d ended %s after its frame marker, beyond the 10 us gap", models[index].frames[frame].number, us(finished - last_marker)));
      break;
    end
  endfunction

  // Ring reads whose expected value comes from the model
  function automatic void resolve_model_checks();
    foreach (ring_ops[index]) begin
      logic [31:0] value;
      logic [31:0] mask;
      logic [31:0] candidate_value;
      logic [31:0] candidate_mask;
      longint read_ps;
      if (ring_ops[index].check < CHECK_STATUS) continue;
      read_ps = ring_edge_ps(ring_ops[index].cycle + 2) + 60 * NS;
      for (int model = 0; model < models.size(); model++) begin
        case (ring_ops[index].check)
          CHECK_STATUS: status_expected(models[model], read_ps, candidate_value, candidate_mask);
          CHECK_FRAME: frame_expected(models[model], read_ps, candidate_value, candidate_mask);
          default: models[model].channel_at(ring_ops[index].address - ADDRESS_CHANNEL, read_ps, 300 * NS, candidate_value, candidate_mask);
        endcase
        if (model == 0) begin
          value = candidate_value;
          mask = candidate_mask;
        end else begin
          mask &= candidate_mask & ~(value ^ candidate_value);
        end
      end
      ring_ops[index].expect_value = value;
      ring_ops[index].expect_mask = mask & ring_ops[index].expect_mask;
      ring_ops[index].check = CHECK_EQUAL;
    end
  endfunction

  function automatic void status_expected(reference_model model, longint read_ps, output logic [31:0] value, output logic [31:0] mask);
    longint from;
    bit close_by;
    value = 0;
    mask = 32'hFFFF_FFFF;

    // Sticky flags: set since the last core reset and since the last W1C write of their bit
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      from = 0;
      foreach (core_reset_ps[index]) if (core_reset_ps[index] < read_ps) from = core_reset_ps[index];
      foreach (status_clear_ps[index]) begin
        if (status_clear_ps[index] < read_ps && status_clear_ps[index] > from && status_clear_bits[index][bit_index]) begin
          from = status_clear_ps[index];
          if (read_ps - from < 1 * US) mask[bit_index] = 0;
        end
      end
      foreach (model.sticky_sets[index]) begin
        if (bit_index != (model.sticky_sets[index].overrun ? 0 : 4) + model.sticky_sets[index].lane) continue;
        if (model.sticky_sets[index].time_ps > from && model.sticky_sets[index].time_ps <= read_ps) begin
          if (model.sticky_sets[index].unsure) mask[bit_index] = 0;
          else value[bit_index] = 1;
        end
        if (model.sticky_sets[index].time_ps > from - 1 * US && model.sticky_sets[index].time_ps < from + 1 * US) mask[bit_index] = 0;
        if (model.sticky_sets[index].time_ps > read_ps - 1 * US && model.sticky_sets[index].time_ps < read_ps + 1 * US) mask[bit_index] = 0;
      end
      if (value[bit_index]) mask[bit_index] = 1;
      if (value[bit_index] && read_ps - from < 1 * US) mask[bit_index] = 0;
    end

    // Merge state
    value[11:8] = model.in_merge_at(read_ps);
    value[12] = model.running_at(read_ps);
    close_by = 0;
    foreach (model.merge_history[index]) begin
      if (model.merge_history[index].time_ps > read_ps - 1 * US && model.merge_history[index].time_ps < read_ps + 1 * US) close_by = 1;
    end
    if (close_by) mask[12:8] = 0;

    // Readout and sweep
    value[13] = 0;
    foreach (model.frames[index]) begin
      if (read_ps > model.frames[index].pop_ps - 300 * NS && read_ps < model.frames[index].done_ps + 1 * US) begin
        if (read_ps > model.frames[index].pop_ps + 300 * NS && read_ps < model.frames[index].done_ps - 1 * US) value[13] = 1;
        else mask[13] = 0;
      end
    end
    value[14] = 0;
    foreach (model.start_times[index]) begin
      if (read_ps > model.start_times[index] - 300 * NS && read_ps < model.start_times[index] + model.sweep_ps + 500 * NS) begin
        if (read_ps > model.start_times[index] + 300 * NS && read_ps < model.start_times[index] + model.sweep_ps - 500 * NS) value[14] = 1;
        else mask[14] = 0;
      end
    end
  endfunction

  function automatic void frame_expected(reference_model model, longint read_ps, output logic [31:0] value, output logic [31:0] mask);
    longint from;
    int count;
    value = 0;
    mask = 32'hFFFF_FFFF;
    from = 0;
    foreach (core_reset_ps[index]) if (core_reset_ps[index] < read_ps) from = core_reset_ps[index];
    count = 0;
    foreach (model.frames[index]) begin
      if (model.frames[index].pop_ps < from) continue;
      if (model.frames[index].done_ps < read_ps) begin
        count++;
        value[13:0] = model.frames[index].number;
      end
      if (model.frames[index].done_ps > read_ps - 1 * US && model.frames[index].done_ps < read_ps + 1 * US) mask = 0;
    end
    value[31:16] = count;
  endfunction

  // Models: one for every combination of the races between a firmware write and a marker
  function automatic void build_models();
    int combinations;
    combinations = 1 << races.size();
    for (int choice = 0; choice < combinations; choice++) begin
      reference_model model;
      model = new(lane_depth, core_period_ps);
      for (int lane = 0; lane < 4; lane++) begin
        model.lane_period_ps[lane] = lane_period_ps[lane];
        for (int cycle = 0; cycle < lane_words[lane].size(); cycle++) begin
          if (lane_words[lane][cycle][15:14] != 2'b00) model.add_word(lane, lane_edge_ps(lane, cycle), lane_words[lane][cycle]);
        end
        for (int cycle = 0; cycle < scan_words[lane].size(); cycle++) begin
          if (scan_words[lane][cycle][15:14] != 2'b00) model.add_word(lane, scan_edge_ps(cycle), scan_words[lane][cycle]);
        end
      end
      foreach (planned[index]) model.settings.push_back(planned[index]);
      foreach (races[index]) begin
        model.add_setting(choice[index] ? races[index].late_ps : races[index].early_ps, races[index].kind, races[index].index,
                          races[index].value, 1);
      end
      foreach (stalls[index]) begin
        longint extra;
        extra = model.readout_extra_ps.exists(stalls[index].frame) ? model.readout_extra_ps[stalls[index].frame] : 0;
        model.readout_extra_ps[stalls[index].frame] = extra + longint'(stalls[index].cycles) * core_period_ps;
      end
      if (random_stall_frame >= 0) model.readout_extra_ps[random_stall_frame] = 300 * core_period_ps;
      model.run();
      foreach (model.problems[index]) fail(model.problems[index]);
      models.push_back(model);
      alive.push_back(1);
    end
    $display("NOTE [%s] %0d model(s), %0d frame(s) expected, lane depth %0d", test_name, models.size(), models[0].frames.size(), lane_depth);
    if ($test$plusargs("summary")) begin
      foreach (models[0].frames[index]) begin
        frame_record record;
        string line;
        record = models[0].frames[index];
        line = $sformatf("frame %0d number %0d%s popped %s:", index, record.number, record.first ? " (first)" : "", us(record.pop_ps));
        for (int lane = 0; lane < 4; lane++) begin
          line = {line, $sformatf(" lane%0d %0d words%s%s%s%s", lane, record.words[lane], record.exact(lane) ? "" : " ~",
                                  record.left_known[lane] ? (record.left[lane] ? " out" : "") : " out?",
                                  record.overrun_known[lane] ? (record.overrun[lane] ? " overrun" : "") : " overrun?",
                                  lane < 3 ? "," : "")};
        end
        $display("NOTE [%s] %s", test_name, line);
      end
    end
  endfunction

  // Start-up common to every run: resets, then the ID register gives LANE_DEPTH
  task automatic power_up();
    int op;
    for (int lane = 0; lane < 4; lane++) begin
      plan_reset(150 * NS + lane * 20 * NS, lane, 1);
      plan_setting(0, LANE_RESET, lane, 0);
      plan_setting(150 * NS + lane * 20 * NS, LANE_RELEASE, lane, 0);
    end
    plan_reset(250 * NS, 5, 1);
    plan_reset(300 * NS, 4, 1);
    plan_setting(0, CORE_RESET, 0, 0);
    plan_setting(300 * NS, CORE_RELEASE, 0, 0);
    core_reset_ps.push_back(0);
    clocks_running = 1;
    op = ring_read(500 * NS, ADDRESS_ID, CHECK_NONE, 0, 0, "ID");
    wait (ring_ops[op].done);
    lane_depth = ring_ops[op].result[7:0];
    if (ring_ops[op].result[31:8] != 24'h504300 || lane_depth < 16 || lane_depth > 48) begin
      fail($sformatf("ID register reads %08h", ring_ops[op].result));
      lane_depth = 32;
    end
  endtask

  // Code table and the start-up frame marker
  function automatic longint standard_setup(longint at_ps, int codes, int first_frame);
    int index;
    int zero_skew[4];
    for (int lane = 0; lane < 4; lane++) zero_skew[lane] = random_below(3);
    code_indices.delete();
    for (int count = 0; count < codes; count++) begin
      do index = random_below(256); while (index == 250 || index inside {code_indices});
      code_indices.push_back(index);
      write_code(at_ps, index, (count == 0) ? 32'h0 : random32());
    end
    return lone_frame_marker(ring_time_next() + 1 * US, first_frame, zero_skew) + 3 * US;
  endfunction

  // Frames start after the start-up marker and after the firmware writes before them
  function automatic longint frames_from(longint setup_done_ps);
    return (setup_done_ps > ring_time_next() + 1 * US) ? setup_done_ps : ring_time_next() + 1 * US;
  endfunction

  // Frames with the usual 10 us gap and small skews; returns the time after the last gap
  function automatic longint plain_frames(longint start_ps, ref int frame_number, input int count, int shots, int slot_words,
                                          bit dense, int max_skew = 3);
    int skew[4];
    longint last;
    last = start_ps;
    for (int frame = 0; frame < count; frame++) begin
      for (int lane = 0; lane < 4; lane++) skew[lane] = random_below(max_skew + 1);
      last = build_frame(last, frame_number, shots, slot_words, dense, skew);
      frame_number = (frame_number + 1) % 16384;
      last += 10 * US + 200 * NS;
    end
    return last;
  endfunction

  // Lane words in test mode, by scan_clk edge
  function automatic void put_scan_word(int lane, int edge_index, logic [15:0] word);
    while (scan_words[lane].size() <= edge_index) scan_words[lane].push_back(16'h0000);
    scan_words[lane][edge_index] = word;
  endfunction

  // One frame on every lane in test mode, a word every eight scan_clk edges on each lane, and lane 3's frame
  // marker lane3_late edges after lane 0's if that is given. Returns the edge of the last frame marker.
  function automatic int scan_frame(int first_edge, int number, int shots, int photons, int lane3_late = 0);
    int numbers[$];
    int indices[$];
    int edge_index;
    int echo;
    int last;
    for (int shot = 0; shot < shots; shot++) begin
      numbers.push_back(next_shot);
      next_shot = (next_shot + 1) % 64;
      indices.push_back(code_indices[random_below(code_indices.size())]);
    end
    last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      edge_index = first_edge + 2 * lane;
      echo = random_below(900) + 20;
      for (int shot = 0; shot < shots; shot++) begin
        put_scan_word(lane, edge_index, shot_word(numbers[shot], indices[shot]));
        for (int index = 1; index <= photons; index++)
          put_scan_word(lane, edge_index + 8 * index, random_photon(code_values[indices[shot]], echo));
        edge_index += 8 * (photons + 1);
      end
      if (lane == 3 && lane3_late > 0) edge_index = first_edge + 8 * shots * (photons + 1) + lane3_late;
      put_scan_word(lane, edge_index, frame_word(number));
      if (edge_index > last) last = edge_index;
    end
    return last;
  endfunction

  // Shift-mode clocking at the end of a run. test_mode puts all six domains on scan_clk and lets every reset pin
  // act directly, so the functional clocks are stopped and the reset pins change between scan_clk edges. Returns
  // the end of the stimulus.
  function automatic longint test_mode_phase(longint start_ps, ref int number);
    int release_edge;
    int last_edge;
    int cut_edge;
    longint release_ps;
    longint cut_ps;

    // Every reset asserted, then the clocks change over
    plan_reset(start_ps, 4, 0);
    plan_reset(start_ps, 5, 0);
    plan_setting(start_ps, CORE_RESET, 0, 0);
    core_reset_ps.push_back(start_ps);
    for (int lane = 0; lane < 4; lane++) begin
      plan_reset(start_ps + lane * 10 * NS, lane, 0);
      plan_setting(start_ps + lane * 10 * NS, LANE_RESET, lane, 0);
    end
    functional_stop_ps = start_ps + 200 * NS;
    test_mode_ps = start_ps + 400 * NS;
    scan_phase_ps = start_ps + 600 * NS;
    test_mode_planned = 1;
    plan_setting(functional_stop_ps, SCAN_CLOCK, 0, SCAN_PERIOD_PS);

    // Ring reset released just before edge 11: with no synchronizer the packet that starts there passes whole
    plan_reset(scan_edge_ps(10) + 20 * NS, 5, 1);
    scan_packet(11, 8'h95, ADDRESS_CONTROL, 32'h1234_5678, ACK_NEVER, 0, 0, "for node 15 right after the ring reset");
    scan_packet(20, {2'b00, NODE_ID}, ADDRESS_ID, 32'h0, ACK_NEVER, 0, 0, "ID during the core reset");

    // Core and lane resets released together; the ring's copy of the core reset follows the pin
    release_edge = 40;
    release_ps = scan_edge_ps(release_edge) + 20 * NS;
    plan_reset(release_ps, 4, 1);
    plan_setting(release_ps, CORE_RELEASE, 0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      plan_reset(release_ps, lane, 1);
      plan_setting(release_ps, LANE_RELEASE, lane, 0);
    end
    shadow_code_index = 0;
    shadow_weight_index = 0;
    scan_packet(release_edge + 1, {2'b00, NODE_ID}, ADDRESS_ID, 32'h0, ACK_MUST, 1, 32'h5043_0000 + lane_depth,
                "ID right after the core reset");
    scan_packet(release_edge + 20, {2'b00, NODE_ID}, ADDRESS_CONTROL, 32'h0, ACK_MUST, 1, 32'h0000_040F, "CONTROL");

    // The core leaves reset with the pin, so the sweep is busy up to edge 264 after the release. A read
    // returns its register as it stands after the fifth edge behind its header.
    scan_packet(release_edge + 230, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_4000,
                "STATUS at edge 235 of the sweep", 32'h0000_7FFF);
    scan_packet(release_edge + 260, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_0000,
                "STATUS on the edge after the sweep", 32'h0000_7FFF);

    // Start-up frame marker after the clear handshakes, then a frame once the sweep is done
    for (int lane = 0; lane < 4; lane++) put_scan_word(lane, release_edge + 40 + lane, frame_word(number));
    number = (number + 1) % 16384;
    last_edge = scan_frame(release_edge + 320, number, 2, 6);
    number = (number + 1) % 16384;

    // Lane 3's frame marker exactly MARKER_WAIT edges behind lane 0's. Every domain runs on scan_clk, so the wait
    // timer can be checked to the edge: lane 3 must stay, and an edge later it would leave.
    last_edge = scan_frame(last_edge + 1200, number, 2, 6, ((lane_depth - 6) * 128) / 30);
    number = (number + 1) % 16384;
    scan_packet(last_edge + 20, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_0000,
                "STATUS.left_merge after a marker wait of MARKER_WAIT edges", 32'h0000_00F0);

    // Lanes 2 and 3 rejoin on the edge on which a readout ends. Lanes 0 and 1 pop frame marker A alone after
    // the wait timeout and are reset during its readout, so no lane is in the merge until lanes 2 and 3 show A
    // on that edge. The shot wait that follows must start from 0. Lane 3's shot marker comes 148 edges after
    // lane 2's, where 150 is the last edge that keeps lane 3 in the merge and a timer that starts at 4 puts it
    // out from 147 on.
    begin
      int frame_edge;
      int join_edge;
      int shot_edge;
      frame_edge = scan_frame(last_edge + 1200, number, 2, 6);
      for (int lane = 2; lane < 4; lane++) put_scan_word(lane, frame_edge - 6 + 2 * lane, 16'h0000);
      // Marker A leaves the merge 145 edges after frame_edge, and its readout takes 1044 edges. The readout's
      // last beat, 8 edges after A is on the pins of lanes 2 and 3, is checked to the edge, so that a change in
      // the readout's length cannot move its end off the rejoin unseen.
      join_edge = frame_edge + 1189;
      rejoin_last_beat = join_edge + 8;
      put_scan_word(2, join_edge, frame_word(number));
      put_scan_word(3, join_edge, frame_word(number));
      number = (number + 1) % 16384;
      for (int lane = 0; lane < 2; lane++) begin
        plan_reset(scan_edge_ps(frame_edge + 400) + 20 * NS, lane, 0);
        plan_setting(scan_edge_ps(frame_edge + 400) + 20 * NS, LANE_RESET, lane, 0);
      end

      shot_edge = join_edge + 1;
      put_scan_word(2, shot_edge, shot_word(next_shot, code_indices[0]));
      put_scan_word(3, shot_edge + 148, shot_word(next_shot, code_indices[0]));
      next_shot = (next_shot + 1) % 64;
      for (int index = 1; index <= 6; index++) begin
        put_scan_word(2, shot_edge + 160 + 8 * index, random_photon(code_values[code_indices[0]], 300));
        put_scan_word(3, shot_edge + 161 + 8 * index, random_photon(code_values[code_indices[0]], 300));
      end
      scan_packet(shot_edge + 170, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_0C00,
                  "STATUS.in_merge after the shot wait that follows a rejoin at the end of a readout", 32'h0000_0F00);
      last_edge = shot_edge + 240;
      put_scan_word(2, last_edge, frame_word(number));
      put_scan_word(3, last_edge + 1, frame_word(number));
      number = (number + 1) % 16384;
      for (int lane = 0; lane < 2; lane++) begin
        plan_reset(scan_edge_ps(last_edge + 40) + 20 * NS, lane, 1);
        plan_setting(scan_edge_ps(last_edge + 40) + 20 * NS, LANE_RELEASE, lane, 0);
      end
      $display("NOTE [%s] frame marker %0d on lanes 2 and 3 at scan_clk edge %0d, the end of its readout", test_name,
               (number + 16382) % 16384, join_edge);
    end

    // A second frame, whose readout a core reset cuts while a ring reset cuts a passing packet
    last_edge = scan_frame(last_edge + 1200, number, 1, 4);
    number = (number + 1) % 16384;
    cut_edge = last_edge + 200;
    cut_ps = scan_edge_ps(cut_edge) + 20 * NS;
    plan_reset(cut_ps, 4, 0);
    plan_setting(cut_ps, CORE_RESET, 0, 0);
    core_reset_ps.push_back(cut_ps);
    plan_reset(cut_ps, 5, 0);
    for (int byte_index = 0; byte_index < 6; byte_index++)
      scan_ring_drive[cut_edge - RING_LATENCY - 2 + byte_index] = {1'b1, 8'h95 + 8'(byte_index)};
    return cut_ps + 5 * US;
  endfunction

  //==========================================================================================================
  // Runs
  //==========================================================================================================

  // Four lanes at +300 ppm, a long stretch with no idle word
  function automatic void scenario_workload();
    longint time_ps;
    int number;
    int skew[4];
    int first_edge[4];
    number = 9000;
    time_ps = standard_setup(3 * US, 8, number);
    number++;
    void'(ring_write(ring_time_next(), ADDRESS_CONTROL, 32'h0000_050F, "CONTROL bg_shift 5"));
    for (int index = 0; index < 64; index += 3) write_weight(ring_time_next(), index, 1 + random_below(255));
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 6, 24, 0);

    // Long dense frame, whose words give the figure
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = random_below(4);
      first_edge[lane] = lane_edge_at(lane, time_ps) + skew[lane];
    end
    figure_frame = 1;
    time_ps = build_frame(time_ps, number, 28, 60, 1, skew, 40);
    for (int lane = 0; lane < 4; lane++) figure_span_ps[lane] = longint'(frame_edges[lane][$] - first_edge[lane] + 1) * lane_period_ps[lane];
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);
    void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after the workload"));
    end_ps = time_ps;
  endfunction

  // Lag window of shot s in an ordered frame: its code has every offset at 2s + 2, and its photons fall on
  // lags 128s + 16 to 128s + 31. Under any other shot's code, or code 0, a photon moves by at least 16 lags and
  // leaves the window, so the window's total counts exactly that shot's photons on that lane.
  function automatic int order_window(int shot);
    return 128 * shot + 16;
  endfunction

  function automatic int order_shot_of_lag(int lag);
    if (lag < 16 || (lag - 16) % 128 >= 16 || (lag - 16) / 128 >= ORDER_SHOTS) return -1;
    return (lag - 16) / 128;
  endfunction

  // One dense frame of ORDER_SHOTS shots with the same number of photons on every lane. Returns the time of the
  // last frame marker.
  function automatic longint ordered_frame(longint start_ps, int frame, int number, int skew[4]);
    int cycle[4];
    int count;
    int top;
    longint last;
    shot_serial_of_frame.push_back(shot_edges[0].size());
    order_number[frame] = number;
    for (int lane = 0; lane < 4; lane++) cycle[lane] = lane_edge_at(lane, start_ps) + skew[lane];
    for (int shot = 0; shot < ORDER_SHOTS; shot++) begin
      count = 20 + random_below(15);
      for (int lane = 0; lane < 4; lane++) begin
        put_word(lane, cycle[lane], shot_word(next_shot, order_code_index[shot]));
        shot_edges[lane].push_back(cycle[lane]);
        cycle[lane]++;
        for (int index = 0; index < count; index++) begin
          top = order_window(shot) + 7 + random_below(9);
          put_word(lane, cycle[lane], photon(top + 8 * (2 * shot + 2)));
          cycle[lane]++;
        end
        order_photons[frame][lane][shot] = count;
      end
      next_shot = (next_shot + 1) % 64;
    end
    last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      put_word(lane, cycle[lane], frame_word(number));
      frame_edges[lane].push_back(cycle[lane]);
      if (lane_edge_ps(lane, cycle[lane]) > last) last = lane_edge_ps(lane, cycle[lane]);
    end
    return last;
  endfunction

  // Weights of every ordered frame: 1 in the first frame after the start-up, then the weight-table entry that
  // the lane's photon count of the frame before selects (bg_shift 4)
  function automatic void order_weights();
    int total;
    int index;
    for (int lane = 0; lane < 4; lane++) begin
      order_weight[0][lane] = 1;
      for (int frame = 1; frame < ORDER_FRAMES; frame++) begin
        total = 0;
        for (int shot = 0; shot < ORDER_SHOTS; shot++) total += order_photons[frame - 1][lane][shot];
        index = total >> 4;
        if (index > 63) index = 63;
        order_weight[frame][lane] = weight_shadow[index];
      end
    end
  endfunction

  // Every lane's photons counted shot by shot in its channel's histogram, and nothing outside the windows
  function automatic void check_ordered_frame(int frame);
    longint window_sum[ORDER_SHOTS];
    longint outside;
    longint expected;
    logic [63:0] peak;
    int lag;
    int shot;
    if (frame >= ORDER_FRAMES) begin
      fail($sformatf("readout %0d, but ppm_skew sends %0d frames", frame, ORDER_FRAMES));
      return;
    end
    for (int channel = 0; channel < 4; channel++) begin
      foreach (window_sum[index]) window_sum[index] = 0;
      outside = 0;
      for (int slot = 0; slot < 256; slot++) begin
        for (int j = 0; j < 4; j++) begin
          lag = 4 * slot + j;
          shot = order_shot_of_lag(lag);
          if (shot < 0) outside += frame_beats[257 * channel + slot][16 * j +: 16];
          else window_sum[shot] += frame_beats[257 * channel + slot][16 * j +: 16];
        end
      end
      for (shot = 0; shot < ORDER_SHOTS; shot++) begin
        expected = 8 * longint'(order_weight[frame][channel]) * order_photons[frame][channel][shot];
        if (window_sum[shot] != expected)
          fail($sformatf("frame %0d lane %0d shot %0d: lags %0d to %0d hold %0d, expected 8 x %0d photons x weight %0d",
                         order_number[frame], channel, shot, order_window(shot), order_window(shot) + 15, window_sum[shot],
                         order_photons[frame][channel][shot], order_weight[frame][channel]));
      end
      if (outside != 0) fail($sformatf("frame %0d lane %0d: %0d counted outside every shot's lags", order_number[frame], channel, outside));
      peak = frame_beats[257 * channel + 256];
      if (peak[45:32] != order_number[frame] || peak[48] || peak[49] || peak[50] != (frame == 0))
        fail($sformatf("frame %0d lane %0d: peak beat %016h, expected frame number %0d, no overrun or out-of-merge flag%s",
                       order_number[frame], channel, peak, order_number[frame], (frame == 0) ? ", first frame" : ""));
    end
  endfunction

  // Lanes 0 and 2 at +300 ppm and lanes 1 and 3 at -300 ppm, at the full tolerated skew. Every shot of a frame
  // has a code of its own, so the histograms show every photon in its own shot and frame.
  function automatic void scenario_ppm_skew();
    longint time_ps;
    int number;
    int skew[4];
    int tolerated;
    int index;
    int zero_skew[4];
    number = 16381;
    tolerated = lane_depth - 8;

    // Codes of the seven shots, and the start-up frame marker
    code_indices.delete();
    for (int shot = 0; shot < ORDER_SHOTS; shot++) begin
      do index = random_below(256); while (index inside {code_indices});
      code_indices.push_back(index);
      order_code_index[shot] = index;
      write_code(3 * US, index, (2 * shot + 2) * 32'h1111_1111);
    end
    zero_skew = '{0, 1, 2, 0};
    time_ps = lone_frame_marker(ring_time_next() + 1 * US, number, zero_skew) + 3 * US;
    number = (number + 1) % 16384;
    for (int entry = 0; entry < 64; entry += 4) write_weight(ring_time_next(), entry, 1 + random_below(255));
    time_ps = frames_from(time_ps);

    // Lane 0 leads lane 3 by the whole skew at the start of the first three frames, and trails it by the whole
    // skew in the last. Lanes 1 and 2 lie between them.
    for (int frame = 0; frame < ORDER_FRAMES; frame++) begin
      skew[0] = 0;
      skew[1] = tolerated / 3;
      skew[2] = (2 * tolerated) / 3;
      skew[3] = tolerated - 1 + ((frame % 2 == 0) ? 1 : 0);
      if (frame == ORDER_FRAMES - 1) begin
        skew[0] = tolerated;
        skew[3] = 0;
      end
      time_ps = ordered_frame(time_ps, frame, number, skew);
      number = (number + 1) % 16384;
      time_ps += 10 * US + 200 * NS;
    end
    order_weights();
    void'(ring_read(time_ps - 1500 * NS, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_7FFF, "STATUS after skewed frames"));
    end_ps = time_ps;
  endfunction

  // Photons of one lane back to back after a readout, hitting one word and one half at distances 1 to 4.
  // With code 0 a bin of 16q+7 updates lags 16q to 16q+7, the low halves of word q in all eight banks, and
  // 16q+15 the high halves of the same words.
  function automatic void forwarding_burst(int lane, int cycle, int word_base, int length);
    int same;
    int other_half;
    int far;
    int pattern[$];
    same = 16 * word_base + 7;
    other_half = same + 8;
    far = same + 16 * 9;
    pattern = '{same, same, other_half, same, far, same, other_half, far, same, same, far, far, same,
                other_half, far, far, same, same, far, far, far, same, other_half, far, far, far, other_half,
                same, same};
    for (int index = 0; index < length && index < pattern.size(); index++) put_word(lane, cycle + index, photon(pattern[index]));
  endfunction

  function automatic void scenario_forwarding();
    longint time_ps;
    longint frame_end;
    int number;
    int skew[4];
    int code_zero;
    int cycle;
    int burst_length;
    number = 200;
    time_ps = standard_setup(3 * US, 4, number);
    number++;
    code_zero = code_indices[0];

    // Weight 255 from the second frame on, whatever the counts
    void'(ring_write(ring_time_next(), ADDRESS_CONTROL, 32'h0000_0F0F, "CONTROL bg_shift 15"));
    write_weight(ring_time_next(), 0, 255);
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);

    // Three frames whose first shot arrives during the previous readout, so lane 0, 1 or 2 has a backlog
    burst_length = lane_depth - 8;
    if (burst_length > 24) burst_length = 24;
    for (int burst = 0; burst < 3; burst++) begin
      frame_end = time_ps - 10 * US - 200 * NS;
      for (int lane = 0; lane < 4; lane++) begin
        cycle = lane_edge_at(lane, frame_end + 2 * US);
        put_word(lane, cycle, shot_word(next_shot, code_zero));
        if (lane == burst) forwarding_burst(lane, cycle + 1, 3 + 11 * burst, burst_length);
      end
      next_shot = (next_shot + 1) % 64;
      for (int lane = 0; lane < 4; lane++) skew[lane] = random_below(3);
      time_ps = build_frame(time_ps, number, 4, 20, 0, skew);

      // Last photons of the frame hit word 0 right before the frame marker, while lane 3 holds their shot back
      for (int lane = 0; lane < 3; lane++) begin
        cycle = frame_edges[lane][$];
        put_word(lane, cycle - 6, shot_word(next_shot, code_zero));
        for (int index = 0; index < 5; index++) put_word(lane, cycle - 5 + index, photon(7 + 8 * (index % 2)));
      end
      cycle = frame_edges[3][$];
      for (int index = 2; index < 7; index++) put_word(3, cycle - index, 16'h0000);
      put_word(3, cycle - 1, shot_word(next_shot, code_zero));
      next_shot = (next_shot + 1) % 64;
      number++;
      time_ps += 10 * US + 200 * NS;
    end

    // Saturation: low halves of word 6+lane hit 256 to 259 times with weight 255, the high halves a few times
    begin
      int counts[4];
      longint start;
      counts = '{258, 257, 256, 259};
      start = time_ps;
      for (int lane = 0; lane < 4; lane++) begin
        cycle = lane_edge_at(lane, start) + random_below(3);
        put_word(lane, cycle, shot_word(next_shot, code_zero));
        cycle++;
        for (int index = 0; index < counts[lane]; index++) begin
          put_word(lane, cycle, photon(16 * (6 + lane) + 7));
          cycle++;
          if (index % 64 == 5) begin
            put_word(lane, cycle, photon(16 * (6 + lane) + 15));
            cycle++;
          end
        end
        frame_end = lane_edge_ps(lane, cycle + 4);
        put_word(lane, cycle + 4, frame_word(number));
        frame_edges[lane].push_back(cycle + 4);
        if (frame_end > time_ps) time_ps = frame_end;
      end
      next_shot = (next_shot + 1) % 64;
      number++;
    end
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);
    end_ps = time_ps;
  endfunction

  // Each lane reset alone in mid-traffic
  function automatic void scenario_resets_lane();
    longint time_ps;
    longint frame_start;
    int number;
    int skew[4];
    int cycle;
    number = 4000;
    time_ps = standard_setup(3 * US, 5, number);
    number++;
    for (int index = 0; index < 64; index += 5) write_weight(ring_time_next(), index, 1 + random_below(255));
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);

    // Frame A: lane 0 reset among photons, lane 1 reset later with a shot marker in the first word after it
    skew = '{0, 1, 2, 1};
    frame_start = time_ps;
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
    number++;
    begin
      longint assert_ps;
      longint release_ps;
      assert_ps = frame_start + 24 * 32 * NS + 12 * 32 * NS + 5 * NS;
      release_ps = assert_ps + 400 * NS + 3 * NS;
      lane_reset_pulse(0, assert_ps, release_ps);
      cycle = lane_edge_at(0, release_ps);
      put_word(0, cycle, photon(300));
      assert_ps = frame_start + 4 * 24 * 32 * NS + 12 * 32 * NS + 11 * NS;
      release_ps = assert_ps + 250 * NS;
      lane_reset_pulse(1, assert_ps, release_ps);
      cycle = lane_edge_at(1, release_ps);
      put_word(1, cycle, shot_word(next_shot, code_indices[0]));
    end
    time_ps += 10 * US + 200 * NS;

    // Frame B: lane 2's frame marker is the first word after its reset, lane 3 reset while the others wait for it
    skew = '{0, 0, 0, 12};
    frame_start = time_ps;
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
    number++;
    begin
      longint assert_ps;
      longint release_ps;
      cycle = frame_edges[2][$];
      release_ps = lane_edge_ps(2, cycle) - 10 * NS;
      assert_ps = release_ps - 300 * NS;
      lane_reset_pulse(2, assert_ps, release_ps);
      cycle = shot_edges[3][shot_edges[3].size() - 5];
      assert_ps = lane_edge_ps(3, cycle) - 6 * 32 * NS;
      release_ps = assert_ps + 300 * NS;
      lane_reset_pulse(3, assert_ps, release_ps);
      put_word(3, lane_edge_at(3, release_ps), photon(77));
    end
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 2, 5, 24, 0);
    void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after lane resets"));
    end_ps = time_ps;
  endfunction

  // Core and ring resets alone in mid-traffic
  function automatic void scenario_resets_core();
    longint time_ps;
    longint frame_start;
    longint assert_ps;
    longint release_ps;
    int number;
    int skew[4];
    int op;
    int old_op;
    number = 700;
    time_ps = standard_setup(3 * US, 5, number);
    number++;
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);

    // Core reset in the middle of a frame, with a code write crossing it and an access right after it
    skew = '{0, 2, 1, 3};
    frame_start = time_ps;
    void'(ring_write(frame_start, ADDRESS_CODE_INDEX, 250, "CODE_INDEX 250"));
    void'(ring_write(ring_time_next(), ADDRESS_CODE_DATA, 32'h1234_5678, "CODE_DATA 250 old"));
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 6);
    number++;
    op = ring_write(frame_start + 3 * US, ADDRESS_CODE_DATA, 32'hEDCB_A987, "CODE_DATA 250 across core reset", ACK_MAY);
    assert_ps = ring_edge_ps(ring_ops[op].cycle + 6) + 17 * NS;
    release_ps = assert_ps + 700 * NS;
    core_reset_pulse(assert_ps, release_ps);
    ring_exact(release_ps, "ID after core reset");
    void'(ring_read(ring_edge_ps(ring_edge_at(release_ps)), ADDRESS_ID, CHECK_EQUAL, 32'h5043_0000 + lane_depth, 32'hFFFF_FFFF,
                    "ID in the first ring cycle after core reset", ACK_MAY));
    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS during the sweep"));
    for (int lane = 0; lane < 4; lane++) put_word(lane, lane_edge_at(lane, release_ps), photon(40 + lane));
    void'(ring_write(ring_time_next(), ADDRESS_CODE_INDEX, 250, "CODE_INDEX 250 again"));
    old_op = ring_read(ring_time_next(), ADDRESS_CODE_DATA, CHECK_ONE_OF, 32'hEDCB_A987, 32'hFFFF_FFFF, "CODE_DATA 250 after core reset");
    ring_ops[old_op].other_value = 32'h1234_5678;
    ring_ops[old_op].depends_on = op;
    void'(ring_read(ring_time_next(), ADDRESS_CONTROL, CHECK_EQUAL, 32'h0000_040F, 32'hFFFF_FFFF, "CONTROL after core reset"));
    time_ps += 10 * US + 200 * NS;

    // First frame after the start-up, with a ring reset in the middle of a write
    frame_start = time_ps;
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 6);
    number++;
    void'(ring_write(frame_start + 1 * US, ADDRESS_CODE_INDEX, 250, "CODE_INDEX 250"));
    void'(ring_write(ring_time_next(), ADDRESS_CODE_DATA, 32'hEDCB_A987, "CODE_DATA 250 before ring reset"));
    op = ring_write(ring_time_next(), ADDRESS_CODE_DATA, 32'h0F1E_2D3C, "CODE_DATA 250 across ring reset", ACK_MAY);
    assert_ps = ring_edge_ps(ring_ops[op].cycle + 7) + 3 * NS;
    release_ps = assert_ps + 500 * NS;
    plan_reset(assert_ps, 5, 0);
    plan_reset(release_ps, 5, 1);
    ring_exact(release_ps, "ID after ring reset");
    begin
      int first;
      first = ring_packet(release_ps, {2'b00, NODE_ID}, ADDRESS_ID, 32'h5AA5_002A, ACK_MAY, CHECK_EQUAL,
                          32'h5043_0000 + lane_depth, 32'hFFFF_FFFF, "ID in the first ring cycle after ring reset");
    end
    void'(ring_read(ring_time_next() + 200 * NS, ADDRESS_ID, CHECK_EQUAL, 32'h5043_0000 + lane_depth, 32'hFFFF_FFFF, "ID after ring reset"));
    old_op = ring_read(ring_time_next(), ADDRESS_CODE_DATA, CHECK_ONE_OF, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "CODE_DATA 250 after ring reset");
    ring_ops[old_op].depends_on = op;
    ring_ops[old_op].other_value = 32'hEDCB_A987;
    time_ps += 10 * US + 200 * NS;

    // Core reset in the middle of a readout
    frame_start = time_ps;
    time_ps = build_frame(time_ps, number, 6, 24, 0, skew, 6);
    number++;
    assert_ps = time_ps + 4 * US + 3 * NS;
    release_ps = assert_ps + 500 * NS;
    core_reset_pulse(assert_ps, release_ps);
    void'(ring_read(release_ps + 1 * US, ADDRESS_FRAME, CHECK_FRAME, 0, 32'hFFFF_FFFF, "FRAME after core reset"));
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 3, 5, 24, 0);
    end_ps = test_mode_phase(time_ps, number);
  endfunction

  // tready stalls of every length 1 to 8 at every beat of a group, and one across the end of the gap
  function automatic void scenario_backpressure();
    longint time_ps;
    int number;
    stall_t stall;
    number = 12000;
    time_ps = standard_setup(3 * US, 4, number);
    number++;
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 20, 0);
    time_ps = plain_frames(time_ps, number, 1, 5, 20, 0);
    for (int index = 0; index < 32; index++) begin
      stall.frame = 1;
      stall.beat = 32 * index + 8 + index / 8;
      stall.cycles = 1 + index % 8;
      stalls.push_back(stall);
    end
    stall.frame = 1;
    stall.beat = 1027;
    stall.cycles = 3;
    stalls.push_back(stall);

    // Long stall: the readout of frame 2 ends after the next frame's words have started
    time_ps = plain_frames(time_ps, number, 1, 5, 20, 0);
    stall.frame = 2;
    stall.beat = 1000;
    stall.cycles = 370;
    stalls.push_back(stall);
    gap_check_off[2] = 1;
    gap_check_off[1] = 1;
    time_ps = plain_frames(time_ps, number, 1, 5, 20, 1);

    // Random stalls, with a longer gap
    random_stall_frame = 4;
    gap_check_off[4] = 1;
    time_ps = plain_frames(time_ps, number, 1, 5, 20, 0);
    time_ps += 8 * US;
    time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);

    // Stall across a short frame and into the next. Frame P's readout is held for about 16 us, so the short frame Q
    // (fewer words than LANE_DEPTH) is stored whole, and frame R fills the buffers and loses photons of its first
    // shot. The stall ends in R's idle stretch, after which R's last words fit. The drops reach the merge while Q
    // is in progress, so Q is flagged although it is complete, and R must be flagged through the count of words
    // that were queued ahead of the drop, since Q's marker pops while that count is not zero. The frame after R
    // is not flagged.
    begin
      int cycle;
      int code_index;
      longint frame_end;
      longint idle_end;
      stall.frame = number - 12001;  // readouts count from frame 12001
      stall.beat = 1000;
      stall.cycles = 2130;
      stalls.push_back(stall);
      for (int frame = stall.frame; frame < stall.frame + 3; frame++) gap_check_off[frame] = 1;
      time_ps = plain_frames(time_ps, number, 1, 5, 20, 0);
      time_ps = build_frame(time_ps, number, 2, 10, 1, '{0, 1, 0, 2}, 5, 6);
      number++;
      time_ps += 10 * US + 200 * NS;

      // R: one long shot, about 3 us of idle words, then a short shot and the frame marker
      shot_serial_of_frame.push_back(shot_edges[0].size());
      idle_end = time_ps + 4500 * NS;
      frame_end = 0;
      for (int shot = 0; shot < 2; shot++) begin
        code_index = code_indices[random_below(code_indices.size())];
        for (int lane = 0; lane < 4; lane++) begin
          int echo;
          echo = random_below(900) + 20;
          cycle = lane_edge_at(lane, (shot == 0) ? time_ps : idle_end) + lane % 2;
          put_word(lane, cycle, shot_word(next_shot, code_index));
          shot_edges[lane].push_back(cycle);
          for (int index = 1; index <= ((shot == 0) ? 40 : 5); index++) put_word(lane, cycle + index, random_photon(code_values[code_index], echo));
          if (shot == 1) begin
            put_word(lane, cycle + 6, frame_word(number));
            frame_edges[lane].push_back(cycle + 6);
            if (lane_edge_ps(lane, cycle + 6) > frame_end) frame_end = lane_edge_ps(lane, cycle + 6);
          end
        end
        next_shot = (next_shot + 1) % 64;
      end
      number++;

      // R's readout waits for Q's, so the next frame comes after a longer gap
      time_ps = frame_end + 20 * US;
      void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after the long stall"));
    end
    time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);
    end_ps = time_ps;
  endfunction

  // Lost, corrupted and missing markers
  function automatic void scenario_marker_faults();
    longint time_ps;
    int number;
    int skew[4];
    int serial;
    int cycle;
    number = 3100;
    time_ps = standard_setup(3 * US, 5, number);
    number++;
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);

    // Frame A: lane 1 loses a shot marker, lane 2 shows a corrupted shot number later
    skew = '{0, 1, 2, 0};
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
    serial = shot_serial_of_frame[$];
    put_word(1, shot_edges[1][serial + 2], 16'h0000);
    cycle = shot_edges[2][serial + 5];
    put_word(2, cycle, {2'b10, lane_words[2][cycle][13:8] ^ 6'h15, lane_words[2][cycle][7:0]});
    number++;
    time_ps += 10 * US + 200 * NS;

    // Frame B: lane 3 stops sending in the middle of the frame and comes back for the next one
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
    serial = shot_serial_of_frame[$];
    for (int index = shot_edges[3][serial + 3] - 3; index <= frame_edges[3][$]; index++) put_word(3, index, 16'h0000);
    number++;
    time_ps += 10 * US + 200 * NS;

    // Frame C: lane 0's frame marker is missing
    time_ps = build_frame(time_ps, number, 6, 24, 0, skew, 8);
    put_word(0, frame_edges[0][$], 16'h0000);
    number++;
    time_ps += 10 * US + 200 * NS;

    // Frame D: lane 2 loses the last shot marker, so it shows the frame marker while the others show that shot
    time_ps = build_frame(time_ps, number, 6, 24, 0, skew, 8);
    serial = shot_serial_of_frame[$];
    put_word(2, shot_edges[2][serial + 5], 16'h0000);
    number++;
    time_ps += 10 * US + 200 * NS;

    // Frame E: short shots at the full skew, so lane 0 waits at every marker with a long queue. Lane 3 stops, and
    // must leave on lane 0's full buffer before the timeout, or lane 0 drops words.
    skew = '{0, lane_depth - 8, lane_depth - 8, lane_depth - 8};
    time_ps = build_frame(time_ps, number, 40, 6, 1, skew, 5, 6);
    serial = shot_serial_of_frame[$];
    for (int index = shot_edges[3][serial + 20] - 2; index <= frame_edges[3][$]; index++) put_word(3, index, 16'h0000);
    number++;
    time_ps += 10 * US + 200 * NS;

    // Frame F: lanes 1 to 3 are reset in the frame, come back and hold its frame marker out of the merge, while
    // lane 0, the only lane left in the merge, stops two shots before the end. The held marker runs the wait timer,
    // so lane 0 leaves at the timeout and the deskew restarts on that marker: frame F gives no readout, and the next
    // frame is a first frame with lane 0 out. Without the held-marker timer the merge waits for lane 0 for good.
    skew = '{0, 1, 2, 1};
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
    serial = shot_serial_of_frame[$];
    for (int lane = 1; lane < 4; lane++) begin
      longint assert_ps;
      assert_ps = lane_edge_ps(lane, shot_edges[lane][serial + 2]) + 400 * NS + lane * 60 * NS;
      lane_reset_pulse(lane, assert_ps, assert_ps + 300 * NS);
    end
    for (int index = shot_edges[0][serial + 6] - 1; index <= frame_edges[0][$]; index++) put_word(0, index, 16'h0000);
    number++;
    time_ps += 10 * US + 200 * NS;

    time_ps = plain_frames(time_ps, number, 2, 5, 24, 0);
    void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after marker faults"));

    // Frame N ends with N on lanes 0 and 1 and a corrupted N+1 on lanes 2 and 3. Lanes 0 and 1 pop N, and lanes 2
    // and 3 leave and discard their marker, so they hold frame N+1's own marker and rejoin with it. Kept, their
    // marker would equal next_frame and run the wait timer until lanes 0 and 1 left and the deskew restarted.
    void'(ring_write(time_ps - 1 * US, ADDRESS_STATUS, 32'h0000_00FF, "STATUS clear before rule 2"));
    skew = '{0, 1, 0, 1};
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 8);
    for (int lane = 2; lane < 4; lane++) put_word(lane, frame_edges[lane][$], frame_word(number + 1));
    for (int channel = 0; channel < 4; channel++) begin
      state_flags(number, channel, 0, channel >= 2, 0);
      state_flags(number + 1, channel, 0, channel >= 2, 0);
      state_flags(number + 2, channel, 0, 0, 0);
    end
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 2, 5, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1FC0, 32'h0000_7FFF, "STATUS after N+1 on lanes 2 and 3"));

    // No lane shows next_frame: lanes 0 and 1 show M and lanes 2 and 3 show M+1. M is taken and lanes 2 and 3
    // discard M+1. They come three words late in the next frame and rejoin in its rejoin window.
    void'(ring_write(ring_time_next(), ADDRESS_STATUS, 32'h0000_00FF, "STATUS clear before rule 2, second form"));
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 8);
    for (int lane = 0; lane < 4; lane++) put_word(lane, frame_edges[lane][$], frame_word(number + 500 + lane / 2));
    for (int channel = 0; channel < 4; channel++) begin
      state_flags(number + 500, channel, 0, channel >= 2, 0);
      state_flags(number + 1, channel, 0, channel >= 2, 0);
      state_flags(number + 2, channel, 0, 0, 0);
    end
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = build_frame(time_ps, number, 5, 24, 0, '{0, 0, 3, 3}, 8);
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1FC0, 32'h0000_7FFF, "STATUS after M+1 on lanes 2 and 3"));
    end_ps = time_ps;
  endfunction

  // A lane beyond the tolerated skew leaves, and rejoins once it is back within it
  function automatic void scenario_skew_beyond();
    longint time_ps;
    int number;
    int skew[4];
    int op;
    number = 55;
    time_ps = standard_setup(3 * US, 5, number);
    number++;
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    for (int frame = 0; frame < 2; frame++) begin
      skew = '{0, 1, lane_depth - 8 + 6, 2};
      time_ps = build_frame(time_ps, number, 6, 30, 1, skew, 12);
      number++;
      time_ps += 10 * US + 200 * NS;
    end
    void'(ring_read(time_ps - 3 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS with lane 2 beyond the skew"));
    op = ring_write(ring_time_next(), ADDRESS_STATUS, 32'h0000_00F0, "STATUS clear left_merge");
    skew = '{0, 1, 4, 2};
    time_ps = build_frame(time_ps, number, 6, 30, 1, skew, 12);
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after lane 2 came back"));
    end_ps = time_ps;
  endfunction

  // Ring access to every register, and firmware writes that meet markers
  function automatic void scenario_registers();
    longint time_ps;
    longint frame_start;
    int number;
    int skew[4];
    int op;
    int first;
    int cycle;
    race_t race;
    number = 16000;
    void'(ring_read(2 * US, ADDRESS_CONTROL, CHECK_EQUAL, 32'h0000_040F, 32'hFFFF_FFFF, "CONTROL reset value"));
    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS at reset"));
    void'(ring_read(ring_time_next(), ADDRESS_FRAME, CHECK_EQUAL, 0, 32'hFFFF_FFFF, "FRAME reset value"));
    void'(ring_read(ring_time_next(), ADDRESS_CODE_INDEX, CHECK_EQUAL, 0, 32'hFFFF_FFFF, "CODE_INDEX reset value"));
    void'(ring_read(ring_time_next(), ADDRESS_WEIGHT_INDEX, CHECK_EQUAL, 0, 32'hFFFF_FFFF, "WEIGHT_INDEX reset value"));
    void'(ring_read(ring_time_next(), ADDRESS_WEIGHT_DATA, CHECK_EQUAL, 1, 32'hFFFF_FFFF, "WEIGHT_DATA reset value"));
    for (int channel = 0; channel < 4; channel++)
      void'(ring_read(ring_time_next(), ADDRESS_CHANNEL + channel, CHECK_EQUAL, 1, 32'hFFFF_FFFF, $sformatf("CHANNEL%0d reset value", channel)));

    // Field widths
    void'(ring_write(ring_time_next(), ADDRESS_CODE_INDEX, 32'hFFFF_FF55, "CODE_INDEX all ones"));
    void'(ring_read(ring_time_next(), ADDRESS_CODE_INDEX, CHECK_EQUAL, 32'h55, 32'hFFFF_FFFF, "CODE_INDEX width"));
    void'(ring_write(ring_time_next(), ADDRESS_WEIGHT_INDEX, 32'hFFFF_FFFF, "WEIGHT_INDEX all ones"));
    void'(ring_read(ring_time_next(), ADDRESS_WEIGHT_INDEX, CHECK_EQUAL, 32'h3F, 32'hFFFF_FFFF, "WEIGHT_INDEX width"));
    void'(ring_write(ring_time_next(), ADDRESS_WEIGHT_DATA, 32'hFFFF_FF9C, "WEIGHT_DATA 63"));
    void'(ring_read(ring_time_next(), ADDRESS_WEIGHT_DATA, CHECK_EQUAL, 32'h9C, 32'hFFFF_FFFF, "WEIGHT_DATA width"));
    void'(ring_write(ring_time_next(), ADDRESS_CONTROL, 32'hFFFF_F2FF, "CONTROL all ones"));
    void'(ring_read(ring_time_next(), ADDRESS_CONTROL, CHECK_EQUAL, 32'h0000_020F, 32'hFFFF_FFFF, "CONTROL width"));
    void'(ring_write(ring_time_next(), ADDRESS_CONTROL, 32'h0000_030F, "CONTROL bg_shift 3"));
    void'(ring_write(ring_time_next(), ADDRESS_ID, 32'h0000_0000, "ID write ignored"));
    void'(ring_write(ring_time_next(), ADDRESS_FRAME, 32'hFFFF_FFFF, "FRAME write ignored"));
    void'(ring_write(ring_time_next(), ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS write"));
    void'(ring_read(ring_time_next(), ADDRESS_ID, CHECK_EQUAL, 32'h5043_0000 + lane_depth, 32'hFFFF_FFFF, "ID after write"));
    for (int index = 0; index < 4; index++) begin
      int address;
      address = (index == 0) ? 8'h0C : (index == 1) ? 8'h10 : (index == 2) ? 8'h55 : 8'hFF;
      void'(ring_write(ring_time_next(), address, 32'hA5A5_5A5A, $sformatf("unmapped %02h write", address)));
      void'(ring_read(ring_time_next(), address, CHECK_EQUAL, 0, 32'hFFFF_FFFF, $sformatf("unmapped %02h", address)));
    end

    // Packets for other nodes pass unchanged
    void'(ring_packet(ring_time_next(), 8'h95, ADDRESS_CONTROL, 32'h0000_0000, ACK_NEVER, CHECK_NONE, 0, 0, "write for node 15"));
    void'(ring_packet(ring_time_next(), 8'h2B, ADDRESS_ID, 32'h1122_3344, ACK_NEVER, CHECK_NONE, 0, 0, "read for node 2B"));
    void'(ring_read(ring_time_next(), ADDRESS_CONTROL, CHECK_EQUAL, 32'h0000_030F, 32'hFFFF_FFFF, "CONTROL after foreign packets"));

    // Busy handshake: a read right behind a write is not acknowledged
    first = ring_write(ring_time_next(), ADDRESS_CODE_INDEX, 7, "CODE_INDEX 7", ACK_MUST, 6);
    void'(ring_read(ring_time_next(), ADDRESS_ID, CHECK_NONE, 0, 0, "ID while busy", ACK_NEVER, 6));
    op = ring_write(ring_time_next(), ADDRESS_CODE_INDEX, 9, "CODE_INDEX 9 after busy");
    shadow_code_index = 9;
    cycle = ring_read(ring_time_next(), ADDRESS_CODE_INDEX, CHECK_DEPENDS, 9, 32'hFFFF_FFFF, "CODE_INDEX after busy");
    ring_ops[cycle].depends_on = op;
    ring_ops[cycle].other_value = 7;

    // Code table and weights
    time_ps = standard_setup(ring_time_next(), 5, number);
    number++;
    for (int index = 0; index < 16; index++) write_weight(ring_time_next(), index, 16 * index + 7);
    void'(ring_write(ring_time_next(), ADDRESS_CODE_INDEX, code_indices[2], "CODE_INDEX readback"));
    void'(ring_read(ring_time_next(), ADDRESS_CODE_DATA, CHECK_EQUAL, code_values[code_indices[2]], 32'hFFFF_FFFF, "CODE_DATA readback"));
    void'(ring_write(ring_time_next(), ADDRESS_WEIGHT_INDEX, 5, "WEIGHT_INDEX readback"));
    void'(ring_read(ring_time_next(), ADDRESS_WEIGHT_DATA, CHECK_EQUAL, 16 * 5 + 7, 32'hFFFF_FFFF, "WEIGHT_DATA readback"));
    time_ps = frames_from(time_ps);
    void'(ring_read(time_ps + 3 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS running"));
    time_ps += 1 * US;
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    void'(ring_read(time_ps - 10 * US - 200 * NS + 3 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS readout busy"));
    for (int channel = 0; channel < 4; channel++)
      void'(ring_read(ring_time_next(), ADDRESS_CHANNEL + channel, CHECK_CHANNEL, 0, 32'hFFFF_FFFF, $sformatf("CHANNEL%0d in the gap", channel)));
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_FRAME, 0, 32'hFFFF_FFFF, "FRAME after one frame"));

    // Background count of a frame in progress, read while every lane is idle within a long slot
    frame_start = time_ps;
    skew = '{0, 1, 0, 2};
    time_ps = build_frame(time_ps, number, 3, 100, 0, skew, 4, 30);
    number++;
    for (int channel = 0; channel < 4; channel++) begin
      void'(ring_read(frame_start + 100 * 32 * NS + 45 * 32 * NS + channel * 640 * NS, ADDRESS_CHANNEL + channel, CHECK_CHANNEL, 0,
                      32'hFFFF_FFFF, $sformatf("CHANNEL%0d during a frame", channel)));
    end
    time_ps += 10 * US + 200 * NS;

    // Code writes against shot markers' reads, at four phases. Each racing shot has a code index of its own, the
    // marker reads either the old or the new word, and the write must not be lost either way.
    for (int attempt = 0; attempt < 4; attempt++) write_code(ring_time_next(), 246 + attempt, 32'h1111_1111 * (attempt + 2));
    frame_start = frames_from(time_ps);
    time_ps = build_frame(frame_start, number, 8, 48, 0, skew, 4, 30);
    number++;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int serial;
      int racing_index;
      longint marker_ps;
      serial = shot_serial_of_frame[$] + 2 * attempt + 1;
      racing_index = 246 + attempt;
      marker_ps = 0;
      for (int lane = 0; lane < 4; lane++) begin
        cycle = shot_edges[lane][serial];
        put_word(lane, cycle, shot_word(lane_words[lane][cycle][13:8], racing_index));
        if (lane_edge_ps(lane, cycle) > marker_ps) marker_ps = lane_edge_ps(lane, cycle);
      end
      marker_ps += 60 * NS + attempt * 30 * NS;
      void'(ring_write(marker_ps - 1 * US, ADDRESS_CODE_INDEX, racing_index, $sformatf("CODE_INDEX race %0d", attempt)));
      ring_exact(marker_ps - 6 * ring_period_ps - 60 * NS, "CODE_DATA race");
      op = ring_write(marker_ps - 6 * ring_period_ps - 60 * NS, ADDRESS_CODE_DATA, 32'h7777_7770 + attempt,
                      $sformatf("CODE_DATA against shot marker %0d", attempt), ACK_MUST, RING_SPACING, 1);
      race.early_ps = marker_ps - 300 * NS;
      race.late_ps = marker_ps + 300 * NS;
      race.kind = CODE_WRITE;
      race.index = racing_index;
      race.value = 32'h7777_7770 + attempt;
      races.push_back(race);
      code_values[racing_index] = race.value;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      void'(ring_write(ring_time_next(), ADDRESS_CODE_INDEX, 246 + attempt, "CODE_INDEX after race"));
      void'(ring_read(ring_time_next(), ADDRESS_CODE_DATA, CHECK_EQUAL, 32'h7777_7770 + attempt, 32'hFFFF_FFFF,
                      $sformatf("CODE_DATA after race %0d", attempt)));
    end
    time_ps += 10 * US + 200 * NS;

    // Weight write against a frame marker's lookup
    frame_start = time_ps;
    time_ps = build_frame(time_ps, number, 6, 24, 0, skew, 4);
    number++;
    begin
      void'(ring_write(frame_start + 2 * US, ADDRESS_CONTROL, 32'h0000_0F0F, "CONTROL bg_shift 15"));
      void'(ring_write(ring_time_next(), ADDRESS_WEIGHT_INDEX, 0, "WEIGHT_INDEX race"));
      ring_exact(time_ps - 6 * ring_period_ps + 90 * NS, "WEIGHT_DATA race");
      op = ring_write(time_ps - 6 * ring_period_ps + 90 * NS, ADDRESS_WEIGHT_DATA, 200, "WEIGHT_DATA against a frame marker",
                      ACK_MUST, RING_SPACING, 1);
      race.early_ps = time_ps - 300 * NS;
      race.late_ps = time_ps + 300 * NS;
      race.kind = WEIGHT_WRITE;
      race.index = 0;
      race.value = 200;
      races.push_back(race);
      void'(ring_read(ring_time_next(), ADDRESS_WEIGHT_DATA, CHECK_EQUAL, 200, 32'hFFFF_FFFF, "WEIGHT_DATA after race"));
    end
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 2, 4, 20, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_FRAME, 0, 32'hFFFF_FFFF, "FRAME at the end"));
    end_ps = time_ps;
  endfunction

  // Start-up cases: lanes on different frame markers, a late lane reset, a deskew restart
  function automatic void scenario_startup();
    longint time_ps;
    longint assert_ps;
    longint release_ps;
    int number;
    int skew[4];
    int tolerated;
    int cycle;
    number = 16383;
    tolerated = lane_depth - 8;
    time_ps = standard_setup(3 * US, 5, number);
    number = 0;
    for (int index = 0; index < 64; index += 6) write_weight(ring_time_next(), index, 2 + random_below(250));
    time_ps = frames_from(time_ps);
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);

    // Core reset ends between lane 0's frame marker and the others'
    skew = '{0, tolerated, tolerated - 3, tolerated - 1};
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 6);
    number++;
    release_ps = lane_edge_ps(0, frame_edges[0][$]) + 6 * 32 * NS + 5 * NS;
    assert_ps = release_ps - 1 * US;
    core_reset_pulse(assert_ps, release_ps);
    for (int index = 0; index < 64; index += 6) write_weight(release_ps + 500 * NS, index, 2 + random_below(250));
    time_ps += 10 * US + 200 * NS;
    skew = '{0, 2, 1, 3};
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 6);
    number++;
    time_ps += 10 * US + 200 * NS;

    // Lane 3 runs 10 words late, is reset in the frame and rejoins on the frame marker just popped
    skew = '{0, 1, 0, 10};
    time_ps = build_frame(time_ps, number, 6, 24, 0, skew, 6);
    number++;
    cycle = frame_edges[3][$];
    release_ps = lane_edge_ps(3, cycle) - 20 * 32 * NS + 7 * NS;
    assert_ps = release_ps - 500 * NS;
    lane_reset_pulse(3, assert_ps, release_ps);
    time_ps += 10 * US + 200 * NS;
    skew = '{0, 1, 0, 2};
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 6);
    number++;
    time_ps += 10 * US + 200 * NS;

    // Only lane 0 enabled; its reset empties the merge, and the restart must clear the banks
    void'(ring_write(time_ps - 8 * US, ADDRESS_CONTROL, 32'h0000_0401, "CONTROL lane 0 only"));
    time_ps = build_frame(time_ps, number, 6, 24, 0, skew, 10);
    number++;
    cycle = shot_edges[0][shot_edges[0].size() - 3];
    assert_ps = lane_edge_ps(0, cycle) - 8 * 32 * NS;
    release_ps = assert_ps + 300 * NS;
    lane_reset_pulse(0, assert_ps, release_ps);
    void'(ring_read(assert_ps + 1 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS in the restart"));
    next_shot = (next_shot + 17) % 64;
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    void'(ring_write(time_ps - 8 * US, ADDRESS_CONTROL, 32'h0000_040F, "CONTROL all lanes"));
    time_ps = plain_frames(time_ps, number, 2, 5, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS at the end"));

    // Lane 1 loses the first shot marker after a start-up. Its photon reaches the head before any shot marker has
    // left the merge in the frame, so lane 1 must leave, flagged, and discard, while the other lanes' first frame is
    // complete and unflagged. Without that rule the merge knows no shot number yet and takes lane 1's next shot.
    core_reset_pulse(time_ps, time_ps + 400 * NS);
    skew = '{0, 1, 0, 2};
    time_ps = lone_frame_marker(time_ps + 1500 * NS, number, skew);
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 6);
    put_word(1, shot_edges[1][shot_serial_of_frame[$]], 16'h0000);
    number++;
    time_ps += 10 * US + 200 * NS;
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after the lost first shot marker"));
    end_ps = time_ps;
  endfunction

  // Lane buffer overrun, in RUN and in START
  function automatic void scenario_overflow();
    longint time_ps;
    longint frame_end;
    int number;
    int skew[4];
    int cycle;
    number = 1234;

    // During the start-up hold every lane overflows. The drops set no STATUS flag, but the words dropped behind the
    // start-up marker belong to the first frame, which is flagged on every lane.
    code_indices.delete();
    code_indices.push_back(17);
    code_indices.push_back(99);
    write_code(3 * US, 17, 32'h0);
    write_code(ring_time_next(), 99, 32'h8A3F_06C1);
    time_ps = frames_from(0);
    core_reset_pulse(time_ps, time_ps + 400 * NS);

    // Lane 3's start-up marker has another number and comes three words after the others, so START ends only when
    // the wait timer reaches MARKER_WAIT after the sweep, and every buffer overflows well before that at any
    // LANE_DEPTH. Lanes 0 to 2 join, lane 3 stays out with left_merge set. The receiver sends a shot marker ahead
    // of the first photon of every frame.
    for (int lane = 0; lane < 4; lane++) begin
      cycle = lane_edge_at(lane, time_ps + 1 * US) + ((lane == 3) ? 3 : 0);
      put_word(lane, cycle, frame_word((lane == 3) ? number + 100 : number));
      frame_edges[lane].push_back(cycle);
      put_word(lane, cycle + 1, shot_word(next_shot, 17));
      for (int index = 2; index <= 80; index++) put_word(lane, cycle + index, blind_photon());
    end
    next_shot = (next_shot + 1) % 64;
    number++;
    for (int channel = 0; channel < 4; channel++) state_flags(number, channel, 1, channel == 3, 1, (channel == 3) ? 3'b110 : 3'b111);
    time_ps += 6 * US;
    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after start-up overflow"));
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);

    // Lane 1 keeps sending during the readout
    skew = '{0, 1, 2, 0};
    time_ps = build_frame(time_ps, number, 5, 24, 0, skew, 6);
    number++;
    cycle = frame_edges[1][$];
    for (int index = 30; index < 30 + 3 * lane_depth; index++) put_word(1, cycle + index, blind_photon());
    time_ps += 10 * US + 200 * NS;
    void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after overrun"));
    void'(ring_write(ring_time_next(), ADDRESS_STATUS, 32'h0000_0002, "STATUS clear overrun 1"));
    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after clear"));
    time_ps = plain_frames(time_ps, number, 2, 5, 24, 0);

    // A restart on a lane that holds its marker with a full buffer through START. Lane 1 misses frame marker A and
    // leaves at the timeout, and A's readout is held for about 25 us. Lane 1 holds B's marker out of the merge, and
    // lanes 0, 2 and 3 are disabled, so the deskew restarts when the readout ends. C fills lane 1's buffer behind
    // B's marker and its rest is dropped in RUN. D's first shot arrives during the sweep and is dropped in START.
    // Lane 1 then joins on B, so the readout numbered D holds C's first words and lacks D's first shot, and must
    // carry bit 48 on channel 1. The shots of C and D that may be cut are blind photons, and the join falls
    // in an idle stretch of D.
    begin
      stall_t stall;
      longint marker_ps;
      longint start_ps;
      longint restart_ps;
      int code_index;
      int echo;

      skew = '{0, 1, 2, 0};
      marker_ps = build_frame(time_ps, number, 5, 24, 0, skew, 6);
      put_word(1, frame_edges[1][$], 16'h0000);
      stall.frame = number - 1235;  // readouts count from frame 1235
      stall.beat = 1000;
      gap_check_off[stall.frame] = 1;
      number++;

      time_ps = build_frame(marker_ps + 10 * US + 200 * NS, number, 2, 5, 1, '{0, 0, 0, 0}, 4, 5);
      number++;
      void'(ring_write(time_ps + 1 * US, ADDRESS_CONTROL, 32'h0000_0402, "CONTROL lane 1 alone"));

      // C, on lane 1 alone: one shot of real photons, then three of blind ones
      cycle = lane_edge_at(1, time_ps + 10 * US + 200 * NS);
      code_index = 99;
      echo = 300;
      for (int shot = 0; shot < 4; shot++) begin
        put_word(1, cycle++, shot_word(next_shot, code_index));
        next_shot = (next_shot + 1) % 64;
        for (int index = 0; index < 27; index++) put_word(1, cycle++, (shot == 0) ? random_photon(code_values[code_index], echo) : blind_photon());
      end
      put_word(1, cycle, frame_word(number));
      number++;

      // D: a shot of blind photons in the sweep, an idle stretch for the join, then two shots
      start_ps = lane_edge_ps(1, cycle) + 10 * US + 200 * NS;
      cycle = lane_edge_at(1, start_ps);
      put_word(1, cycle++, shot_word(next_shot, code_index));
      next_shot = (next_shot + 1) % 64;
      for (int index = 0; index < 15; index++) put_word(1, cycle++, blind_photon());
      cycle = lane_edge_at(1, start_ps + 3200 * NS);
      for (int shot = 0; shot < 2; shot++) begin
        put_word(1, cycle++, shot_word(next_shot, code_index));
        next_shot = (next_shot + 1) % 64;
        for (int index = 0; index < 20; index++) put_word(1, cycle++, random_photon(code_values[code_index], echo));
      end
      put_word(1, cycle, frame_word(number));
      for (int channel = 0; channel < 4; channel++) state_flags(number, channel, 1, channel != 1, 1, (channel == 1) ? 3'b111 : 3'b110);
      number++;

      // A's readout ends, and START begins, 1 us before D: A pops one MARKER_WAIT after its marker
      restart_ps = start_ps - 1 * US;
      stall.cycles = int'((restart_ps - marker_ps) / core_period_ps) - ((lane_depth - 6) * 128) / 30 - 1060;
      stalls.push_back(stall);

      // Lanes 0, 2 and 3 come back during D's readout and rejoin on E
      time_ps = lane_edge_ps(1, cycle);
      void'(ring_write(time_ps + 2 * US, ADDRESS_CONTROL, 32'h0000_040F, "CONTROL every lane"));
      time_ps += 10 * US + 200 * NS;
    end
    time_ps = plain_frames(time_ps, number, 2, 5, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after the restart on a full lane"));
    end_ps = time_ps;
  endfunction

  // The hang that the lane model leaves open. Only lanes 0 and 1 are enabled. Lane 0 is reset in frame B and
  // released just after its frame marker B has gone by, and lane 1, then the only lane in the merge, stops before
  // its own marker B. No lane waits at a marker or holds next_frame, so the wait timer never starts: the merge
  // waits for lane 1 for good and lane 0 discards every later frame. Firmware sees FRAME stand still while STATUS
  // shows running and lane 1 alone in the merge, disables lane 1, and the block restarts on lane 0. Lane 1 comes
  // back in frame F and is enabled again.
  function automatic void scenario_lane_hang();
    longint time_ps;
    longint marker_ps;
    longint assert_ps;
    longint release_ps;
    int number;
    int last_read;
    int frames_read;
    int serial;
    int stop_edge;
    int skew[4];
    number = 5000;
    void'(ring_write(3 * US, ADDRESS_CONTROL, 32'h0000_0403, "CONTROL lanes 0 and 1"));
    time_ps = standard_setup(ring_time_next(), 5, number);
    number++;
    time_ps = frames_from(time_ps);

    // Frame A, read out as usual
    last_read = number;
    frames_read = 1;
    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF, "FRAME after frame A"));

    // Frame B: lane 0 in reset from shot 2 until just after its frame marker, lane 1 silent from shot 4 on. The
    // reset comes 260 ns after lane 0's shot marker 2, beyond the 250 ns in which a reset may still catch a word,
    // so that marker is surely taken with lane 1's.
    skew = '{0, 1, 0, 2};
    time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
    number++;
    serial = shot_serial_of_frame[$];
    marker_ps = time_ps;
    assert_ps = lane_edge_ps(0, shot_edges[0][serial + 2]) + 260 * NS;
    release_ps = lane_edge_ps(0, frame_edges[0][$]) + 100 * NS;
    lane_reset_pulse(0, assert_ps, release_ps);
    stop_edge = shot_edges[1][serial + 4] - 1;
    time_ps += 10 * US + 200 * NS;

    // One frame time with no readout: FRAME has not moved, STATUS shows running with lane 1 alone in the merge
    // and no flag
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF,
                    "FRAME one gap after frame B"));
    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1200, 32'h0000_7FFF, "STATUS with the merge stopped"));
    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF,
                    "FRAME one frame later"));
    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1200, 32'h0000_7FFF, "STATUS one frame later"));

    // Recovery: lane 1 disabled, the deskew restarts on lane 0, which joins on frame marker D
    void'(ring_write(ring_time_next(), ADDRESS_CONTROL, 32'h0000_0401, "CONTROL lane 1 disabled"));
    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
    void'(ring_read(time_ps + 3 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1100, 32'h0000_7FFF, "STATUS after the restart"));
    last_read = number;
    frames_read++;
    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF,
                    "FRAME after the restart"));

    // Lane 1 silent until frame F, enabled again in the middle of it
    for (int cycle = stop_edge; cycle <= frame_edges[1][$]; cycle++) put_word(1, cycle, 16'h0000);
    void'(ring_write(time_ps + 3 * US, ADDRESS_CONTROL, 32'h0000_0403, "CONTROL lane 1 enabled again"));
    time_ps = plain_frames(time_ps, number, 2, 8, 24, 0);
    last_read = number - 1;
    frames_read += 2;
    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF, "FRAME at the end"));
    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1300, 32'h0000_7FFF, "STATUS at the end"));
    $display("NOTE [%s] frame marker B at %s, lane 0 released at %s; the merge stops with lane 1 alone in it", test_name,
             us(marker_ps), us(release_ps));
    end_ps = time_ps + 2 * US;
  endfunction

  //==========================================================================================================

  task automatic finish_run();
    int expected;
    int best;
    foreach (ring_ops[index]) begin
      if (!ring_ops[index].done) fail($sformatf("ring access %s never completed", ring_ops[index].label));
    end
    foreach (scan_packets[index]) begin
      if (!scan_packets[index].done) fail($sformatf("test mode ring packet %s never left", scan_packets[index].label));
    end
    if (rejoin_last_beat >= 0) begin
      bit found;
      string edges;
      found = 0;
      edges = "";
      foreach (last_beat_edges[index]) begin
        found |= last_beat_edges[index] == rejoin_last_beat;
        edges = {edges, $sformatf(" %0d", last_beat_edges[index])};
      end
      if (!found) fail($sformatf("no readout in test mode ended with its last beat on scan_clk edge %0d, the rejoin's (last beats on%s)",
                                 rejoin_last_beat, edges));
    end
    best = -1;
    foreach (models[index]) if (alive[index] && best < 0) best = index;
    if (best < 0) begin
      fail("no model matches the readout");
    end else begin
      expected = models[best].frames.size();
      if (frame_index != expected) fail($sformatf("%0d frame(s) read out, %0d expected", frame_index, expected));
      if (test_name == "ppm_skew" && frames_checked != ORDER_FRAMES)
        fail($sformatf("%0d frame(s) read out, ppm_skew sends %0d", frames_checked, ORDER_FRAMES));
      if (beat_index != 0) fail($sformatf("%0d beat(s) of an incomplete frame", beat_index));
      foreach (stated_seen[number]) if (!stated_seen[number]) fail($sformatf("no readout numbered %0d", number));
      if (models.size() > 1) begin
        $display("NOTE [%s] model %0d of %0d matches", test_name, best, models.size());
        foreach (races[index]) begin
          int matching;
          string memory;
          string outcome;
          matching = 0;
          foreach (models[candidate]) if (alive[candidate]) matching |= 1 << candidate[index];
          if (races[index].kind == CODE_WRITE) memory = "code";
          else memory = "weight";
          if (matching == 1) outcome = "new entry";
          else if (matching == 2) outcome = "old entry";
          else outcome = "old or new entry, which no sum tells apart";
          $display("NOTE [%s] race %0d, %s entry %0d: the marker used the %s", test_name, index, memory, races[index].index, outcome);
        end
      end
    end

    // Throughput figure of the workload: words of the long frame that reached the histograms, per us of lane time
    if (test_name == "workload") begin
      real figure;
      int words;
      figure = 0.0;
      words = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (best >= 0 && errors == 0 && figure_frame < models[best].frames.size()) begin
          words += models[best].frames[figure_frame].words[lane];
          figure += real'(models[best].frames[figure_frame].words[lane]) / (real'(figure_span_ps[lane]) / 1.0e6);
        end
      end
      $display("NOTE [%s] %0d lane words reached the histograms in %s of lane time a lane", test_name, words, us(figure_span_ps[0]));
      $display("FIGURE words_per_us %0.2f", figure);
    end

    $display("NOTE [%s] %0d frame(s) checked, %0d ring access(es), %0d cycle(s) with m_axis_tready low, %0d error(s)", test_name,
             frames_checked, ring_ops.size(), stall_cycles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s)", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (clocks_running);
    forever begin
      #10000;
      if (now_ps() > watchdog_ps) begin
        $display("ERROR [%s] watchdog: the run did not finish by %s", test_name, us(watchdog_ps));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.5;
    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    seed = 32'h1F2E_3D4C;
    foreach (test_name[index]) seed = seed * 31 + test_name[index];
    if (seed == 0) seed = 1;
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    frame_index = 0;
    beat_index = 0;
    frames_checked = 0;
    random_stall_frame = -1;
    functional_stop_ps = NEVER;
    test_mode_planned = 0;
    scan_phase_ps = NEVER;
    ring_next_edge = 1;
    next_shot = random_below(64);
    figure_frame = -1;
    watchdog_ps = 400 * US;
    foreach (weight_shadow[index]) weight_shadow[index] = 1;

    // Clocks of the run
    ring_period_ps = 40_000;
    ring_phase_ps = 5_000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period_ps[lane] = (lane % 2 == 0) ? 31_990 : 32_010;
      lane_phase_ps[lane] = 1_000 + 7_300 * lane;
      lane_drive_ps[lane] = 2_000 + 3_100 * lane;
    end
    if (test_name == "workload") begin
      for (int lane = 0; lane < 4; lane++) lane_period_ps[lane] = 31_990;
    end

    power_up();
    case (test_name)
      "workload": scenario_workload();
      "ppm_skew": scenario_ppm_skew();
      "forwarding": scenario_forwarding();
      "resets_lane": scenario_resets_lane();
      "resets_core": scenario_resets_core();
      "backpressure": scenario_backpressure();
      "marker_faults": scenario_marker_faults();
      "skew_beyond": scenario_skew_beyond();
      "registers": scenario_registers();
      "startup": scenario_startup();
      "overflow": scenario_overflow();
      "lane_hang": scenario_lane_hang();
      default: begin
        fail($sformatf("no run named %s", test_name));
        end_ps = now_ps() + 1 * US;
      end
    endcase
    build_models();
    resolve_model_checks();
    watchdog_ps = end_ps + 50 * US;
    $display("NOTE [%s] stimulus until %s, %0d ring access(es)", test_name, us(end_ps), ring_ops.size());
    if (end_ps > now_ps()) #(real'(end_ps - now_ps()) / 1000.0);
    finish_run();
  end

endmodule
