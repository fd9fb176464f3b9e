// Ring node and register file under a lone core or ring reset asserted in a capture window
`timescale 1ns/1ps

module ring_resets_tb;

  localparam real RING_PERIOD = 40.0;
  localparam real CORE_PERIOD = 7.5;
  localparam real WINDOW = 0.001;
  localparam int LANE_DEPTH = 41;

  localparam logic [5:0] NODE_ID = 6'h2A;
  localparam logic [7:0] READ_HEADER = {2'b00, NODE_ID};
  localparam logic [7:0] WRITE_HEADER = {2'b10, NODE_ID};
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_CODE_DATA = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h5043_0000 + 32'(LANE_DEPTH);
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_040F;
  localparam logic [31:0] FILLER = 32'h4433_2211;
  localparam logic [31:0] CODE_OLD = 32'hA5C3_0F1E;
  localparam logic [31:0] CODE_NEW = 32'h5A3C_F0E1;
  localparam logic [31:0] CODE_READ = 32'h9E37_79B9;

  // Cases: the reset, the packet and the ring edge whose capture window the assertion falls in
  typedef enum int {
    CORE_READ_SLOT,
    CORE_READ_NOW,
    RING_READ_OUT,
    CORE_WRITE_LAST,
    RING_WRITE_LAST,
    RING_READ_REQUEST
  } case_type;

  // Registers that sample a value the reset changes at that edge and that the reset does not clear
  typedef struct packed {
    logic        bit6;
    logic        insert_read;
    logic [31:0] insert_data;
    logic [7:0]  top_byte;
    logic        write_flag;
    logic [7:0]  address;
    logic        caught;
  } capture_type;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_reset_n = 1'b0;
  logic        ring_core_reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  wire         request;
  wire         request_write;
  wire  [7:0]  request_address;
  wire  [31:0] request_data;
  wire         acknowledge;
  wire  [31:0] read_data;
  wire  [3:0]  lane_enable;
  wire  [3:0]  bg_shift;
  wire         code_request;
  wire         code_write;
  wire  [7:0]  code_index;
  wire  [31:0] code_write_data;
  logic        code_done = 1'b0;
  logic [31:0] code_read_data = 32'd0;
  wire         weight_write;
  wire  [5:0]  weight_index;
  wire  [7:0]  weight_write_data;

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  pcc_ring_node ring_node (
    .clk             (ring_clk),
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
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .lane_enable       (lane_enable),
    .bg_shift          (bg_shift),
    .overrun_set       (4'd0),
    .left_merge_set    (4'd0),
    .in_merge          (4'd0),
    .running           (1'b0),
    .readout_busy      (1'b0),
    .sweep_busy        (1'b0),
    .readout_done      (1'b0),
    .frame_number_at_d (14'd0),
    .code_request      (code_request),
    .code_write        (code_write),
    .code_index        (code_index),
    .code_write_data   (code_write_data),
    .code_done         (code_done),
    .code_read_data    (code_read_data),
    .weight_write      (weight_write),
    .weight_index      (weight_index),
    .weight_write_data (weight_write_data),
    .weight_read_data  (8'h01),
    .channel_weight    (32'd0),
    .channel_count     (80'd0)
  );

  // Code table
  // The table answers in the core cycle after the request, unless code_hold keeps it until code_go.
  logic [31:0] code_table [256];
  bit          code_hold = 1'b0;
  bit          code_go = 1'b0;

  always @(posedge core_clk) begin
    code_done <= 1'b0;
    if (code_request & ~code_done & (~code_hold | code_go)) begin
      code_done <= 1'b1;
      code_read_data <= code_table[code_index];
      if (code_write) code_table[code_index] <= code_write_data;
    end
  end

  // Writes the core makes
  logic [7:0]  write_address [$];
  logic [31:0] write_value [$];

  always @(posedge core_clk) begin
    if (registers.register_write) begin
      write_address.push_back(registers.access_address);
      write_value.push_back(registers.access_data);
    end
  end

  // Ring cycles
  // Cycle 0 holds the header on ring_in_data, so edge_of(c) returns at the ring edge that ends cycle c.
  realtime packet_start = 0.0;

  task automatic edge_of(input int cycle);
    realtime wait_time;
    wait_time = packet_start + RING_PERIOD / 2 + cycle * RING_PERIOD - $realtime;
    if (wait_time < 0.0) $fatal(1, "edge of cycle %0d already passed", cycle);
    #(wait_time);
  endtask

  logic [7:0] sent [6];
  logic       out_valid [22];
  logic [7:0] out_byte [22];

  // Sends one packet from the next cycle on, and records what leaves in cycles 16 to 21
  event send_start;

  task automatic send(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    packet_start = $realtime;
    sent[0] = header;
    sent[1] = address;
    for (int index = 0; index < 4; index++) sent[index + 2] = data[8 * index +: 8];
    -> send_start;
  endtask

  always begin
    @(send_start);
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = sent[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  always begin
    @(send_start);
    for (int cycle = 16; cycle < 22; cycle++) begin
      #(packet_start + cycle * RING_PERIOD - $realtime);
      out_valid[cycle] = ring_out_valid;
      out_byte[cycle] = ring_out_data;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Reset release follows each domain's synchronizer: on that domain's clock
  task automatic power_up;
    ring_reset_n = 1'b0;
    ring_core_reset_n = 1'b0;
    core_reset_n = 1'b0;
    ring_in_valid = 1'b0;
    code_hold = 1'b0;
    code_go = 1'b0;
    idle(4);
    release_resets;
    idle(4);
  endtask

  task automatic release_resets;
    @(negedge core_clk);
    core_reset_n = 1'b1;
    @(negedge ring_clk);
    ring_reset_n = 1'b1;
    ring_core_reset_n = 1'b1;
  endtask

  task automatic assert_reset(input bit ring);
    if (ring) begin
      ring_reset_n = 1'b0;
    end else begin
      ring_core_reset_n = 1'b0;
      core_reset_n = 1'b0;
    end
  endtask

  // Packet timing of each case
  function automatic int capture_cycle(input case_type which);
    case (which)
      CORE_READ_SLOT, CORE_READ_NOW, RING_READ_OUT: return 15;
      CORE_WRITE_LAST, RING_WRITE_LAST: return 6;
      default: return 2;
    endcase
  endfunction

  function automatic bit is_ring(input case_type which);
    return which == RING_READ_OUT || which == RING_WRITE_LAST || which == RING_READ_REQUEST;
  endfunction

  function automatic string case_name(input case_type which);
    case (which)
      CORE_READ_SLOT: return "core reset, read header leaving, access completed earlier";
      CORE_READ_NOW: return "core reset, read header leaving, access completing in that cycle";
      RING_READ_OUT: return "ring reset, read header leaving";
      CORE_WRITE_LAST: return "core reset, write's last data byte";
      RING_WRITE_LAST: return "ring reset, write's last data byte";
      default: return "ring reset, read's address byte";
    endcase
  endfunction

  function automatic capture_type snapshot;
    capture_type value;
    value.bit6 = ring_node.line_data[15][6];
    value.insert_read = ring_node.insert_read;
    value.insert_data = ring_node.insert_data;
    value.top_byte = ring_node.request_data[31:24];
    value.write_flag = ring_node.request_write;
    value.address = ring_node.request_address;
    value.caught = registers.request_synchronizer.sync_stage1;
    return value;
  endfunction

  task automatic deposit(input case_type which, input capture_type value);
    case (which)
      CORE_READ_SLOT, CORE_READ_NOW: begin
        ring_node.line_data[15][6] = value.bit6;
        ring_node.insert_read = value.insert_read;
        ring_node.insert_data = value.insert_data;
      end
      RING_READ_OUT: begin
        ring_node.line_data[15][6] = value.bit6;
        ring_node.insert_data = value.insert_data;
      end
      CORE_WRITE_LAST: ring_node.request_data[31:24] = value.top_byte;
      RING_WRITE_LAST: begin
        ring_node.request_data[31:24] = value.top_byte;
        registers.request_synchronizer.sync_stage1 = value.caught;
      end
      default: begin
        ring_node.request_write = value.write_flag;
        ring_node.request_address = value.address;
        registers.request_synchronizer.sync_stage1 = value.caught;
      end
    endcase
  endtask

  // Outcome checks
  int failures = 0;
  int runs = 0;
  int failed_runs = 0;

  task automatic fail(input string text);
    failures++;
    $display("RING-RESETS FAIL: %s", text);
  endtask

  function automatic logic [31:0] data_out;
    return {out_byte[21], out_byte[20], out_byte[19], out_byte[18]};
  endfunction

  task automatic check_read(input string label, input logic [31:0] value);
    if (!out_valid[16] || out_byte[16][7] || out_byte[16][5:0] != NODE_ID) begin
      fail($sformatf("%s: the header did not leave in cycle 16 (%b, %h)", label, out_valid[16], out_byte[16]));
    end else if (out_byte[16][6]) begin
      if (data_out() !== value)
        fail($sformatf("%s: header left with bit 6 but the data bytes read %h, register value %h",
                       label, data_out(), value));
    end else if (data_out() !== FILLER) begin
      fail($sformatf("%s: header left without bit 6 but the data bytes read %h, filler %h",
                     label, data_out(), FILLER));
    end
  endtask

  task automatic check_writes(input string label, input bit allowed, input logic [7:0] address,
                              input logic [31:0] value);
    foreach (write_address[index]) begin
      if (!allowed)
        fail($sformatf("%s: the core applied a write of %h to %h, but the packet was a read", label,
                       write_value[index], write_address[index]));
      else if (write_address[index] !== address || write_value[index] !== value)
        fail($sformatf("%s: the core applied a write of %h to %h, the packet carried %h to %h", label,
                       write_value[index], write_address[index], value, address));
    end
  endtask

  // Prepares the state that the case's registers hold before the packet
  task automatic prepare(input case_type which);
    code_table[0] = CODE_OLD;
    code_table[1] = CODE_READ;
    case (which)
      CORE_READ_SLOT, CORE_READ_NOW, RING_READ_OUT: begin
        // Both completion slots and the insertion register hold CONTROL, so that no stale value is unknown
        repeat (2) begin
          send(READ_HEADER, ADDRESS_CONTROL, FILLER);
          idle(24);
          check_read("preparing read", CONTROL_VALUE);
        end
        if (which == CORE_READ_NOW) begin
          send(WRITE_HEADER, 8'h04, 32'd1);
          idle(24);
        end
      end
      default: begin
        send(WRITE_HEADER, ADDRESS_CODE_DATA, CODE_OLD);
        idle(24);
      end
    endcase
    write_address.delete();
    write_value.delete();
  endtask

  // One run: AHEAD asserts the reset just before the edge, BEHIND just after it. A combination asserts it
  // after the edge and first gives the case's registers the values that a reset ahead of the edge leaves.
  typedef enum int {AHEAD, BEHIND, COMBINED} mode_type;

  task automatic run(input case_type which, input mode_type mode, input capture_type value,
                     output capture_type captured, input string label);
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  header;
    int cycle;
    int failed = failures;

    runs++;
    cycle = capture_cycle(which);
    power_up;
    prepare(which);

    case (which)
      CORE_READ_SLOT, RING_READ_OUT: begin header = READ_HEADER; address = ADDRESS_ID; data = FILLER; end
      CORE_READ_NOW: begin header = READ_HEADER; address = ADDRESS_CODE_DATA; data = FILLER; end
      RING_READ_REQUEST: begin header = READ_HEADER; address = ADDRESS_ID; data = FILLER; end
      default: begin header = WRITE_HEADER; address = ADDRESS_CODE_DATA; data = CODE_NEW; end
    endcase

    // The completion of CORE_READ_NOW is timed into the header's last cycle in the node
    code_hold = (which == CORE_READ_NOW);
    send(header, address, data);

    if (which == CORE_READ_NOW) begin
      edge_of(12);
      #(WINDOW);
      code_go = 1'b1;
    end

    if (mode == AHEAD) begin
      edge_of(cycle - 1);
      #(RING_PERIOD - WINDOW);
      assert_reset(is_ring(which));
      edge_of(cycle);
      #(WINDOW);
    end else begin
      edge_of(cycle - 1);
      #(RING_PERIOD - WINDOW);
      if (which == CORE_READ_NOW && ring_node.complete_now !== 1'b1)
        fail({label, ": the completion did not land in the header's last cycle"});
      #(2 * WINDOW);
      if (mode == COMBINED) deposit(which, value);
      assert_reset(is_ring(which));
    end
    #(WINDOW);
    captured = snapshot();

    idle(8);
    release_resets;
    idle(16);

    case (which)
      CORE_READ_SLOT: check_read(label, ID_VALUE);
      CORE_READ_NOW: check_read(label, CODE_READ);
      RING_READ_OUT: begin
        for (int index = cycle + 1; index < 22; index++)
          if (out_valid[index] !== 1'b0)
            fail($sformatf("%s: a byte left in cycle %0d after the ring reset", label, index));
      end
      CORE_WRITE_LAST: begin
        check_writes(label, 1'b1, ADDRESS_CODE_DATA, CODE_NEW);
        if (out_valid[16] && out_byte[16][6])
          fail({label, ": the write's header left with bit 6 although the core was reset before the access"});
      end
      RING_WRITE_LAST: check_writes(label, 1'b1, ADDRESS_CODE_DATA, CODE_NEW);
      default: check_writes(label, 1'b0, 8'h00, 32'd0);
    endcase
    if (is_write(which) && code_table[0] !== CODE_OLD && code_table[0] !== CODE_NEW)
      fail($sformatf("%s: CODE_DATA holds %h, neither the old %h nor the written %h", label, code_table[0],
                     CODE_OLD, CODE_NEW));

    // The node serves the next packet normally
    code_hold = 1'b0;
    write_address.delete();
    write_value.delete();
    send(READ_HEADER, ADDRESS_ID, FILLER);
    idle(24);
    if (!out_byte[16][6]) fail({label, ": the next read after the reset was not acknowledged"});
    check_read({label, ", next read"}, ID_VALUE);
    check_writes({label, ", next read"}, 1'b0, 8'h00, 32'd0);
    if (failures != failed) failed_runs++;
  endtask

  // Values a register can take: the one from behind the edge, the one from ahead of it, and two bitwise mixes
  localparam int GROUPS = 7;
  localparam int BIT6 = 0, INSERT_READ = 1, INSERT_DATA = 2, TOP_BYTE = 3, WRITE_FLAG = 4, ADDRESS = 5, CAUGHT = 6;

  logic [31:0] options [GROUPS][4];
  int          option_count [GROUPS];

  task automatic keep(input int group, input logic [31:0] value);
    options[group][0] = value;
    option_count[group] = 1;
  endtask

  task automatic choices(input int group, input logic [31:0] behind, input logic [31:0] ahead, input int width);
    logic [31:0] mask;
    logic [31:0] candidate;
    bit          known;
    mask = 32'h5555_5555 & 32'((64'd1 << width) - 1);
    keep(group, behind);
    for (int kind = 1; kind < 4; kind++) begin
      case (kind)
        1: candidate = ahead;
        2: candidate = (ahead & mask) | (behind & ~mask);
        default: candidate = (behind & mask) | (ahead & ~mask);
      endcase
      known = 1'b0;
      for (int index = 0; index < option_count[group]; index++)
        if (options[group][index] === candidate) known = 1'b1;
      if (!known) begin
        options[group][option_count[group]] = candidate;
        option_count[group]++;
      end
    end
  endtask

  function automatic bit is_read_out(input case_type which);
    return which == CORE_READ_SLOT || which == CORE_READ_NOW;
  endfunction

  function automatic bit is_write(input case_type which);
    return which == CORE_WRITE_LAST || which == RING_WRITE_LAST;
  endfunction

  task automatic run_case(input case_type which);
    capture_type behind;
    capture_type ahead;
    capture_type value;
    capture_type unused;
    int pick [GROUPS];
    int total;
    int combinations = 0;
    int failed = failures;

    run(which, AHEAD, '0, ahead, {case_name(which), ", asserted ahead of the edge"});
    run(which, BEHIND, '0, behind, {case_name(which), ", asserted behind the edge"});

    // Registers that the case's reset clears, or that the case's outcome does not read, keep one value
    if (is_read_out(which) || which == RING_READ_OUT) begin
      choices(BIT6, behind.bit6, ahead.bit6, 1);
      choices(INSERT_DATA, behind.insert_data, ahead.insert_data, 32);
    end else begin
      keep(BIT6, behind.bit6);
      keep(INSERT_DATA, behind.insert_data);
    end
    if (is_read_out(which)) choices(INSERT_READ, behind.insert_read, ahead.insert_read, 1);
    else keep(INSERT_READ, behind.insert_read);
    if (is_write(which)) choices(TOP_BYTE, behind.top_byte, ahead.top_byte, 8);
    else keep(TOP_BYTE, behind.top_byte);
    if (which == RING_READ_REQUEST) begin
      choices(WRITE_FLAG, behind.write_flag, ahead.write_flag, 1);
      choices(ADDRESS, behind.address, ahead.address, 8);
    end else begin
      keep(WRITE_FLAG, behind.write_flag);
      keep(ADDRESS, behind.address);
    end

    // A runt request can be missed or caught by the core's first synchronizer stage
    keep(CAUGHT, 32'd0);
    if (which == RING_WRITE_LAST || which == RING_READ_REQUEST) begin
      options[CAUGHT][1] = 32'd1;
      option_count[CAUGHT] = 2;
    end

    total = 1;
    for (int group = 0; group < GROUPS; group++) total *= option_count[group];
    for (int number = 0; number < total; number++) begin
      int rest;
      rest = number;
      for (int group = 0; group < GROUPS; group++) begin
        pick[group] = rest % option_count[group];
        rest = rest / option_count[group];
      end
      value = behind;
      value.bit6 = options[BIT6][pick[BIT6]][0];
      value.insert_read = options[INSERT_READ][pick[INSERT_READ]][0];
      value.insert_data = options[INSERT_DATA][pick[INSERT_DATA]];
      value.top_byte = options[TOP_BYTE][pick[TOP_BYTE]][7:0];
      value.write_flag = options[WRITE_FLAG][pick[WRITE_FLAG]][0];
      value.address = options[ADDRESS][pick[ADDRESS]][7:0];
      value.caught = options[CAUGHT][pick[CAUGHT]][0];
      if (number == 0) continue;
      combinations++;
      run(which, COMBINED, value, unused,
          $sformatf("%s, bit6 %b insert_read %b insert_data %h top byte %h request_write %b address %h caught %b",
                    case_name(which), value.bit6, value.insert_read, value.insert_data, value.top_byte,
                    value.write_flag, value.address, value.caught));
    end

    $display("%s: %0d combinations beside the two plain edges, %0d failures", case_name(which), combinations,
             failures - failed);
  endtask

  initial begin
    run_case(CORE_READ_SLOT);
    run_case(CORE_READ_NOW);
    run_case(RING_READ_OUT);
    run_case(CORE_WRITE_LAST);
    run_case(RING_WRITE_LAST);
    run_case(RING_READ_REQUEST);

    if (failures != 0) begin
      $display("RING-RESETS FAIL: %0d of %0d runs failed", failed_runs, runs);
      $fatal(1, "ring reset check failed");
    end
    $display("RING-RESETS PASS: %0d runs", runs);
    $finish;
  end

  initial begin
    #5ms;
    $display("RING-RESETS FAIL: time-out at %0.3f ns", $realtime);
    $fatal(1, "ring reset check timed out");
  end

endmodule
