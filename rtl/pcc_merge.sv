// Deskew and merge of the four lanes (core clock)
//
// In START every eligible lane discards words up to its first frame marker and holds it while the bank
// clear sweep runs, and the lanes that agree on the frame number then join the merge. In RUN the photons
// of the lanes in the merge are popped round-robin, one a cycle, and a marker is popped only when every
// lane in the merge shows one and it matches the expected shot or frame. A lane that disagrees, shows a
// photon before the frame's first shot marker, or keeps the others waiting for MARKER_WAIT cycles or until
// a waiting lane's buffer is full, leaves the merge and rejoins at the frame marker that the merged stream
// expects next. Number compares are registered a cycle ahead and used only while the heads and the state
// they came from are unchanged (fresh and settled).
module pcc_merge #(
  parameter int LANE_DEPTH = 32
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][15:0] head_word,
  input  logic [3:0]       lane_held,
  input  logic [3:0]       word_dropped_sync,
  input  logic [3:0]       buffer_full,
  input  logic [3:0]       drop_pending,
  input  logic [3:0]       lane_enable,
  input  logic             readout_done,
  input  logic             sweep_done,
  output logic [3:0]       pop,
  output logic             merge_valid,
  output logic [1:0]       merge_kind,
  output logic [1:0]       merge_channel,
  output logic [13:0]      merge_payload,
  output logic [3:0]       frame_overrun,
  output logic [3:0]       frame_left,
  output logic             frame_first,
  output logic             sweep_request,
  output logic             counts_clear,
  output logic [3:0]       in_merge,
  output logic             running,
  output logic [3:0]       left_merge_set,
  output logic [3:0]       overrun_set,
  output logic [3:0]       drop_record
);

  // Slightly more than LANE_DEPTH - 8 words of 32 ns in 7.5 ns cycles
  localparam int MARKER_WAIT = ((LANE_DEPTH - 6) * 128) / 30;

  localparam int TIMER_WIDTH = 8;

  localparam logic [1:0] KIND_PHOTON = 2'b01;
  localparam logic [1:0] KIND_SHOT   = 2'b10;
  localparam logic [1:0] KIND_FRAME  = 2'b11;

  function automatic logic [3:0] lowest_lane(input logic [3:0] lanes);
    return lanes & (~lanes + 4'd1);
  endfunction

  function automatic logic [15:0] select_word(input logic [3:0] lane_select, input logic [3:0][15:0] words);
    logic [15:0] word;
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      word = word | (words[lane] & {16{lane_select[lane]}});
    end
    return word;
  endfunction

  function automatic logic [1:0] lane_number(input logic [3:0] lane_select);
    return {lane_select[3] | lane_select[2], lane_select[3] | lane_select[1]};
  endfunction

  // State
  logic                   start_pending;
  logic                   sweep_wait;
  logic                   readout_wait;
  logic                   shot_known;
  logic [5:0]             last_shot;
  logic [13:0]            next_frame;
  logic [13:0]            last_frame;
  logic                   rejoin_open;
  logic [TIMER_WIDTH-1:0] timer;
  logic [3:0]             first_holder;
  logic [1:0]             round_robin;
  logic [3:0]             overrun_frame;
  logic [3:0]             left_frame;
  logic                   first_frame;

  // Flag stage
  logic [3:0]             shot_match;
  logic [3:0]             shot_expected;
  logic [3:0]             frame_match;
  logic [3:0]             frame_next_match;
  logic [3:0]             frame_last_match;
  logic [5:0]             shot_reference;
  logic [13:0]            frame_reference;
  logic [13:0]            frame_reference_next;
  logic [3:0]             head_valid_q;
  logic [3:0]             pop_q;
  logic [3:0]             member_q;
  logic                   context_q;

  // Lane view
  logic [3:0]             eligible;
  logic [3:0]             is_photon;
  logic [3:0]             is_shot;
  logic [3:0]             is_frame;
  logic [3:0]             is_marker;
  logic [3:0]             member;
  logic [3:0]             fresh;
  logic                   settled;

  logic [1:0]             head_kind [4];
  logic [5:0]             head_shot [4];
  logic [13:0]            head_frame [4];

  for (genvar lane = 0; lane < 4; lane++) begin : lane_view
    assign head_kind[lane]  = head_word[lane][15:14];
    assign head_shot[lane]  = head_word[lane][13:8];
    assign head_frame[lane] = head_word[lane][13:0];
    assign eligible[lane]   = lane_enable[lane] && !lane_held[lane];
    assign is_photon[lane]  = head_valid[lane] && (head_kind[lane] == KIND_PHOTON);
    assign is_shot[lane]    = head_valid[lane] && (head_kind[lane] == KIND_SHOT);
    assign is_frame[lane]   = head_valid[lane] && (head_kind[lane] == KIND_FRAME);
  end

  assign is_marker = is_shot | is_frame;
  assign member    = running ? (in_merge & eligible) : eligible;
  assign fresh     = head_valid & head_valid_q & ~pop_q;
  assign settled   = !context_q && (member == member_q);

  // Number compares, used in the next cycle
  logic [3:0]  shot_reference_lane;
  logic [3:0]  frame_reference_lane;
  logic [15:0] shot_reference_word;
  logic [15:0] frame_reference_word;
  logic [5:0]  expected_shot;

  assign shot_reference_lane  = lowest_lane(member & is_shot);
  assign frame_reference_lane = (!running && (first_holder != '0)) ? first_holder : lowest_lane(member & is_frame);
  assign shot_reference_word  = select_word(shot_reference_lane, head_word);
  assign frame_reference_word = select_word(frame_reference_lane, head_word);
  assign expected_shot        = last_shot + 6'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shot_match           <= '0;
      shot_expected        <= '0;
      frame_match          <= '0;
      frame_next_match     <= '0;
      frame_last_match     <= '0;
      shot_reference       <= '0;
      frame_reference      <= '0;
      frame_reference_next <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        shot_match[lane]       <= is_shot[lane] && (head_shot[lane] == shot_reference_word[13:8]);
        shot_expected[lane]    <= is_shot[lane] && shot_known && (head_shot[lane] == expected_shot);
        frame_match[lane]      <= is_frame[lane] && (head_frame[lane] == frame_reference_word[13:0]);
        frame_next_match[lane] <= is_frame[lane] && (head_frame[lane] == next_frame);
        frame_last_match[lane] <= is_frame[lane] && (head_frame[lane] == last_frame);
      end
      shot_reference       <= shot_reference_word[13:8];
      frame_reference      <= frame_reference_word[13:0];
      frame_reference_next <= frame_reference_word[13:0] + 14'd1;
    end
  end

  // Decision
  logic                   enter_start;
  logic                   start_join;
  logic                   frame_capture;
  logic                   context_change;
  logic                   emit;
  logic [3:0]             word_select;
  logic [3:0]             leave;
  logic [3:0]             late_join;
  logic [3:0]             in_merge_next;
  logic                   running_next;
  logic                   readout_wait_next;
  logic                   shot_known_next;
  logic [5:0]             last_shot_next;
  logic [13:0]            next_frame_next;
  logic [13:0]            last_frame_next;
  logic                   rejoin_open_next;
  logic [TIMER_WIDTH-1:0] timer_next;
  logic [3:0]             first_holder_next;
  logic [1:0]             round_robin_next;
  logic [3:0]             holders;
  logic [3:0]             choice;
  logic [3:0]             joiners;
  logic [3:0]             photon_ready;
  logic [3:0]             photon_pick;
  logic [3:0]             outside;
  logic [3:0]             held;
  logic                   waiting;
  logic                   timer_done;
  logic                   wait_full;

  assign timer_done = timer == TIMER_WIDTH'(MARKER_WAIT);
  // A lane that shows no marker but still has words queued is catching up on an earlier wait, so only lanes
  // with an empty head count as keeping a full lane waiting.
  assign wait_full  = ((member & is_marker & buffer_full) != '0) && ((member & ~is_marker & head_valid) == '0);

  // A lane out of the merge that holds next_frame runs the wait timer like a lane in the merge at a marker,
  // so a merge whose last lanes have stopped cannot keep it waiting for ever.
  assign held    = eligible & ~in_merge & is_frame & fresh & frame_next_match & {4{settled}};
  assign waiting = ((member & is_marker) != '0) || (held != '0);

  always_comb begin
    pop               = head_valid & ~eligible;
    enter_start       = start_pending;
    start_join        = 1'b0;
    frame_capture     = 1'b0;
    context_change    = 1'b0;
    emit              = 1'b0;
    word_select       = '0;
    leave             = '0;
    late_join         = '0;
    in_merge_next     = in_merge & eligible;
    running_next      = running;
    readout_wait_next = readout_wait && !readout_done;
    shot_known_next   = shot_known;
    last_shot_next    = last_shot;
    next_frame_next   = next_frame;
    last_frame_next   = last_frame;
    rejoin_open_next  = rejoin_open;
    timer_next        = timer;
    first_holder_next = first_holder;
    round_robin_next  = round_robin;
    holders           = eligible & is_frame;
    choice            = '0;
    joiners           = '0;
    photon_ready      = member & is_photon;
    photon_pick       = '0;
    outside           = '0;

    if (!running) begin
      // START: discard up to the first frame marker and hold it
      pop = pop | (eligible & head_valid & ~is_frame);

      if (!sweep_wait && (eligible != '0)) begin
        if (((eligible & ~holders) == '0) && settled && ((eligible & ~fresh) == '0) &&
            ((eligible & ~frame_match) == '0)) begin
          choice = eligible;
        end else if (first_holder == '0) begin
          if (holders != '0) begin
            first_holder_next = lowest_lane(holders);
            timer_next        = '0;
            context_change    = 1'b1;
          end
        end else if ((first_holder & ~holders) != '0) begin
          // The first holder was reset or disabled: pick again
          first_holder_next = '0;
          timer_next        = '0;
          context_change    = 1'b1;
        end else if (!timer_done) begin
          timer_next = timer + 1'b1;
        end else if (settled && ((holders & ~fresh) == '0)) begin
          choice = holders & frame_match;
        end
      end

      if (choice != '0) begin
        start_join        = 1'b1;
        pop               = pop | choice;
        leave             = eligible & ~choice;
        in_merge_next     = choice;
        running_next      = 1'b1;
        last_frame_next   = frame_reference;
        next_frame_next   = frame_reference_next;
        rejoin_open_next  = 1'b1;
        shot_known_next   = 1'b0;
        timer_next        = '0;
        first_holder_next = '0;
        context_change    = 1'b1;
      end
    end else if (member == '0) begin
      // RUN with no lane left: restart once the readout is done
      if (!readout_wait) begin
        enter_start = 1'b1;
      end
    end else if (readout_wait) begin
      timer_next = '0;
    end else if (rejoin_open && ((member & is_photon) != '0)) begin
      // A photon ahead of the frame's first shot marker: that lane lost the marker and leaves. No photon
      // leaves the merge while rejoin_open is set, so the window lasts until the first shot marker leaves.
      pop            = pop | (member & is_photon);
      leave          = member & is_photon;
      in_merge_next  = member & ~is_photon;
      context_change = 1'b1;
      if (!waiting) begin
        timer_next = '0;
      end else if (!timer_done) begin
        timer_next = timer + 1'b1;
      end
    end else if ((member & ~is_marker) == '0) begin
      // Every lane in the merge shows a marker
      if (settled && ((member & ~fresh) == '0)) begin
        if ((member & is_shot) != '0) begin
          if ((member & shot_expected) != '0) begin
            choice         = member & shot_expected;
            last_shot_next = expected_shot;
          end else begin
            choice         = member & shot_match;
            last_shot_next = shot_reference;
          end
          shot_known_next  = 1'b1;
          rejoin_open_next = 1'b0;
        end else begin
          if ((member & frame_next_match) != '0) begin
            choice          = member & frame_next_match;
            joiners         = eligible & ~in_merge & frame_next_match & fresh;
            last_frame_next = next_frame;
            next_frame_next = next_frame + 14'd1;
          end else begin
            choice          = member & frame_match;
            last_frame_next = frame_reference;
            next_frame_next = frame_reference_next;
          end
          // The lanes with another number discard their marker now, since it may equal the new next_frame
          pop               = pop | member;
          rejoin_open_next  = 1'b1;
          readout_wait_next = 1'b1;
          frame_capture     = 1'b1;
        end
        pop            = pop | choice | joiners;
        leave          = member & ~choice;
        in_merge_next  = (member & choice) | joiners;
        emit           = 1'b1;
        word_select    = lowest_lane(choice);
        timer_next     = '0;
        context_change = 1'b1;
      end else if (!timer_done) begin
        timer_next = timer + 1'b1;
      end
    end else if (timer_done || wait_full) begin
      // Wait timeout, or a waiting lane's buffer is full: lanes without a marker leave
      leave          = member & ~is_marker;
      in_merge_next  = member & is_marker;
      context_change = 1'b1;
    end else begin
      // Photons, round-robin
      for (int step = 0; step < 4; step++) begin
        if ((photon_pick == '0) && photon_ready[2'(round_robin + step)]) begin
          photon_pick[2'(round_robin + step)] = 1'b1;
        end
      end
      if (photon_pick != '0) begin
        pop              = pop | photon_pick;
        emit             = 1'b1;
        word_select      = photon_pick;
        round_robin_next = lane_number(photon_pick) + 2'd1;
        rejoin_open_next = 1'b0;
      end
      if (!waiting) begin
        timer_next = '0;
      end else if (!timer_done) begin
        timer_next = timer + 1'b1;
      end
    end

    // Lanes outside the merge: discard up to the expected frame marker
    if (running) begin
      outside = eligible & ~in_merge & head_valid & ~joiners;
      for (int lane = 0; lane < 4; lane++) begin
        if (outside[lane]) begin
          if (!is_frame[lane]) begin
            pop[lane] = 1'b1;
          end else if (fresh[lane] && settled && !frame_next_match[lane]) begin
            pop[lane] = 1'b1;
            if (rejoin_open && frame_last_match[lane]) begin
              late_join[lane] = 1'b1;
            end
          end
        end
      end
      if (late_join != '0) begin
        in_merge_next  = in_merge_next | late_join;
        context_change = 1'b1;
      end
    end

    if (enter_start) begin
      running_next      = 1'b0;
      in_merge_next     = '0;
      shot_known_next   = 1'b0;
      rejoin_open_next  = 1'b0;
      timer_next        = '0;
      first_holder_next = '0;
      context_change    = 1'b1;
    end
  end

  // Registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_pending <= 1'b1;
      running       <= 1'b0;
      sweep_wait    <= 1'b1;
      readout_wait  <= 1'b0;
      in_merge      <= '0;
      shot_known    <= 1'b0;
      last_shot     <= '0;
      next_frame    <= '0;
      last_frame    <= '0;
      rejoin_open   <= 1'b0;
      timer         <= '0;
      first_holder  <= '0;
      round_robin   <= '0;
      head_valid_q  <= '0;
      pop_q         <= '0;
      member_q      <= '0;
      context_q     <= 1'b1;
    end else begin
      start_pending <= 1'b0;
      running       <= running_next;
      sweep_wait    <= enter_start || (sweep_wait && !sweep_done);
      readout_wait  <= readout_wait_next;
      in_merge      <= in_merge_next;
      shot_known    <= shot_known_next;
      last_shot     <= last_shot_next;
      next_frame    <= next_frame_next;
      last_frame    <= last_frame_next;
      rejoin_open   <= rejoin_open_next;
      timer         <= timer_next;
      first_holder  <= first_holder_next;
      round_robin   <= round_robin_next;
      head_valid_q  <= head_valid;
      pop_q         <= pop;
      member_q      <= member;
      context_q     <= context_change;
    end
  end

  // Merged word
  logic [15:0] selected_word;

  assign selected_word = select_word(word_select, head_word);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid   <= 1'b0;
      merge_kind    <= '0;
      merge_channel <= '0;
      merge_payload <= '0;
    end else begin
      merge_valid <= emit;
      if (emit) begin
        merge_kind    <= selected_word[15:14];
        merge_channel <= lane_number(word_select);
        merge_payload <= selected_word[13:0];
      end
    end
  end

  // Frame flags
  // A lane that joins while rejoin_open is set has lost no word of the new frame, so its bit is cleared.
  // A drop seen before a frame marker may belong to the frame behind it: the lane counts the words queued
  // ahead of the drop (drop_pending), and a frame that starts before they have gone is flagged too.
  // Drops in START are counted the same way, because a lane holds its start-up marker with the words behind
  // it, and the START join takes the count for the first frame. Only drops in RUN set STATUS.overrun.
  logic [3:0] drop_now;
  logic [3:0] overrun_now;

  assign drop_now    = word_dropped_sync & lane_enable;
  assign overrun_now = drop_now & {4{running}};
  assign drop_record = drop_now;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overrun_frame <= '0;
      left_frame    <= '0;
      first_frame   <= 1'b0;
      frame_overrun <= '0;
      frame_left    <= '0;
      frame_first   <= 1'b0;
    end else if (start_join) begin
      overrun_frame <= drop_now | drop_pending;
      left_frame    <= ~in_merge_next;
      first_frame   <= 1'b1;
    end else if (frame_capture) begin
      frame_overrun <= overrun_frame | overrun_now;
      frame_left    <= left_frame | ~member | leave;
      frame_first   <= first_frame;
      overrun_frame <= overrun_now | drop_pending;
      left_frame    <= ~in_merge_next;
      first_frame   <= 1'b0;
    end else if (running) begin
      overrun_frame <= overrun_frame | overrun_now;
      left_frame    <= (left_frame | ~member) & ~late_join;
    end
  end

  // Status pulses
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_request  <= 1'b0;
      counts_clear   <= 1'b0;
      left_merge_set <= '0;
      overrun_set    <= '0;
    end else begin
      sweep_request  <= enter_start;
      counts_clear   <= enter_start;
      left_merge_set <= leave;
      overrun_set    <= overrun_now;
    end
  end

endmodule
