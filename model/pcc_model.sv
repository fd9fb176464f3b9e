// Reference model of the correlator: lane words and firmware settings in, expected readout records out
package pcc_model;

  localparam int CHANNELS = 4;
  localparam int LAGS = 1024;
  localparam int SUM_LIMIT = 65535;
  localparam int COUNT_LIMIT = 20'hFFFFF;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam int KIND_IDLE = 0;
  localparam int KIND_PHOTON = 1;
  localparam int KIND_SHOT = 2;
  localparam int KIND_FRAME = 3;

  typedef enum int {
    LANE_RESET,
    LANE_RELEASE,
    CORE_RESET,
    CORE_RELEASE,
    LANE_ENABLE,
    SHIFT_WRITE,
    CODE_WRITE,
    WEIGHT_WRITE,
    SCAN_CLOCK
  } event_kind_t;

  // Times are picoseconds of simulation time
  typedef struct {
    longint      time_ps;
    event_kind_t kind;
    int          index;
    int unsigned value;
    bit          race;
  } setting_t;

  typedef struct {
    longint      time_ps;
    logic [15:0] word;
  } arrival_t;

  typedef struct {
    longint      time_ps;
    logic [15:0] word;
    bit          unsure;
  } entry_t;

  typedef struct {
    longint time_ps;
    int     lane;
    bit     overrun;
    bit     unsure;
  } sticky_t;

  typedef struct {
    longint   time_ps;
    bit [3:0] in_merge;
    bit       running;
  } merge_state_t;

  function automatic int kind_of(logic [15:0] word);
    return int'(word[15:14]);
  endfunction

  function automatic int saturate(longint value, int limit);
    return (value > limit) ? limit : int'(value);
  endfunction

  // One frame's expected readout. low and high bound every sum; they are equal where the model is sure.
  class frame_record;
    int          number;
    bit          first;
    longint      pop_ps;
    longint      marker_ps;
    longint      done_ps;
    int unsigned low[CHANNELS][LAGS];
    int unsigned high[CHANNELS][LAGS];
    bit          overrun[CHANNELS];
    bit          overrun_known[CHANNELS];
    bit          left[CHANNELS];
    bit          left_known[CHANNELS];
    int          words[CHANNELS];

    function new();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int lag = 0; lag < LAGS; lag++) begin
          low[channel][lag] = 0;
          high[channel][lag] = 0;
        end
        overrun[channel] = 0;
        overrun_known[channel] = 1;
        left[channel] = 0;
        left_known[channel] = 1;
        words[channel] = 0;
      end
    endfunction

    function bit exact(int channel);
      for (int lag = 0; lag < LAGS; lag++) begin
        if (low[channel][lag] != high[channel][lag]) return 0;
      end
      return 1;
    endfunction

    function logic [63:0] peak_beat(int channel);
      logic [63:0] data;
      int best;
      int best_lag;
      best = 0;
      best_lag = 0;
      for (int lag = 0; lag < LAGS; lag++) begin
        if (low[channel][lag] > best) begin
          best = low[channel][lag];
          best_lag = lag;
        end
      end
      data = '0;
      data[15:0] = best[15:0];
      data[25:16] = best_lag[9:0];
      data[45:32] = number[13:0];
      data[48] = overrun[channel];
      data[49] = left[channel];
      data[50] = first;
      return data;
    endfunction
  endclass

  class reference_model;

    // Settings that follow the design and the clocks
    int     lane_depth = 32;
    longint core_ps = 7500;
    longint lane_period_ps[CHANNELS];
    longint marker_wait_ps;
    longint sweep_ps;
    longint readout_ps;
    longint readout_extra_ps[int];
    longint race_window_ps = 600_000;
    longint reset_reach_ps = 250_000;
    int     release_drop_words = 1;
    int     release_unsure_words = 12;
    int     full_unsure_words = 0;
    int     full_extra_words = 3;
    int     full_level_words = 3;
    longint quiet_ps = 128_000;

    // Stimulus
    arrival_t arrivals[CHANNELS][$];
    setting_t settings[$];

    // Results
    frame_record  frames[$];
    sticky_t      sticky_sets[$];
    merge_state_t merge_history[$];
    string        problems[$];
    longint       start_times[$];
    longint       count_clears[$];
    longint       photon_times[CHANNELS][$];
    bit           photon_unsure[CHANNELS][$];
    longint       weight_times[$];
    int unsigned  weight_values[$];
    bit [3:0]     weight_unsure[$];

    // Lane and reset state
    entry_t   queue[CHANNELS][$];
    int       next_arrival[CHANNELS];
    longint   last_arrival_ps[CHANNELS];
    bit       lane_in_reset[CHANNELS];
    longint   lane_release_ps[CHANNELS];
    bit       core_in_reset;
    longint   core_release_ps;
    bit [3:0] lane_enable;

    // Firmware state
    int unsigned code_table[256];
    bit          code_written[256];
    longint      code_written_ps[256];
    bit          code_race[256];
    int unsigned weight_table[64];
    longint      weight_written_ps[64];
    bit          weight_race[64];
    int unsigned bg_shift;
    longint      shift_written_ps;

    // Merge state
    bit       running;
    bit       sweeping;
    longint   sweep_done_ps;
    longint   start_timer_ps;
    longint   hold_ps[CHANNELS];
    bit       in_merge[CHANNELS];
    bit       shot_known;
    int       last_shot;
    int       next_frame;
    int       last_frame;
    bit       rejoin_open;
    bit       frame_has_shot;
    longint   wait_start_ps;
    longint   readout_until_ps;
    bit       restart_pending;
    int       current_code;
    int       next_setting;

    // Weighting and frame in progress
    int unsigned weight_low[CHANNELS];
    int unsigned weight_high[CHANNELS];
    int unsigned count_low[CHANNELS];
    int unsigned count_high[CHANNELS];
    frame_record current;
    bit          frame_out[CHANNELS];
    bit          frame_out_unsure[CHANNELS];
    bit          frame_overrun[CHANNELS];
    bit          frame_overrun_unsure[CHANNELS];
    longint      drop_mark_ps[CHANNELS];
    longint      drop_mark_unsure_ps[CHANNELS];
    bit          frame_first;
    bit          frame_opening;

    function new(int depth, longint core_period_ps);
      lane_depth = depth;
      core_ps = core_period_ps;
      marker_wait_ps = longint'(((depth - 6) * 128) / 30) * core_ps;
      sweep_ps = 270 * core_ps;
      readout_ps = 1060 * core_ps;
      for (int lane = 0; lane < CHANNELS; lane++) lane_period_ps[lane] = 31990;
      for (int index = 0; index < 256; index++) begin
        code_table[index] = 0;
        code_written[index] = 0;
        code_written_ps[index] = -NEVER;
        code_race[index] = 0;
      end
      for (int index = 0; index < 64; index++) begin
        weight_written_ps[index] = -NEVER;
        weight_race[index] = 0;
      end
      shift_written_ps = -NEVER;
    endfunction

    // Stimulus entry
    function void add_word(int lane, longint time_ps, logic [15:0] word);
      arrival_t arrival;
      if (word[15:14] == 2'b00) return;
      arrival.time_ps = time_ps;
      arrival.word = word;
      arrivals[lane].push_back(arrival);
    endfunction

    function void add_setting(longint time_ps, event_kind_t kind, int index, int unsigned value, bit race = 0);
      setting_t setting;
      setting.time_ps = time_ps;
      setting.kind = kind;
      setting.index = index;
      setting.value = value;
      setting.race = race;
      settings.push_back(setting);
    endfunction

    function void problem(longint time_ps, string text);
      problems.push_back($sformatf("model at %0.3f us: %s", real'(time_ps) / 1.0e6, text));
    endfunction

    // Core reset state
    function void reset_core(longint time_ps);
      for (int lane = 0; lane < CHANNELS; lane++) begin
        queue[lane].delete();
        in_merge[lane] = 0;
        hold_ps[lane] = NEVER;
        weight_low[lane] = 1;
        weight_high[lane] = 1;
        count_low[lane] = 0;
        count_high[lane] = 0;
        frame_out[lane] = 1;
        frame_out_unsure[lane] = 0;
        frame_overrun[lane] = 0;
        frame_overrun_unsure[lane] = 0;
        drop_mark_ps[lane] = -NEVER;
        drop_mark_unsure_ps[lane] = -NEVER;
      end
      for (int index = 0; index < 64; index++) weight_table[index] = 1;
      lane_enable = 4'hF;
      bg_shift = 4;
      running = 0;
      sweeping = 0;
      start_timer_ps = NEVER;
      shot_known = 0;
      last_shot = 0;
      next_frame = 0;
      last_frame = 0;
      rejoin_open = 0;
      frame_has_shot = 0;
      wait_start_ps = NEVER;
      readout_until_ps = -NEVER;
      restart_pending = 0;
      current_code = 0;
      frame_first = 0;
      frame_opening = 0;
      current = new();
      record_merge(time_ps);
    endfunction

    function void record_merge(longint time_ps);
      merge_state_t state;
      state.time_ps = time_ps;
      for (int lane = 0; lane < CHANNELS; lane++) state.in_merge[lane] = in_merge[lane];
      state.running = running;
      if (merge_history.size() > 0) begin
        if (merge_history[$].in_merge == state.in_merge && merge_history[$].running == state.running) return;
      end
      merge_history.push_back(state);
    endfunction

    function bit eligible(int lane, longint time_ps);
      if (core_in_reset || lane_in_reset[lane]) return 0;
      if (!lane_enable[lane]) return 0;
      if (time_ps < lane_release_ps[lane] + release_unsure_words * lane_period_ps[lane]) return 0;
      if (time_ps < core_release_ps + release_unsure_words * lane_period_ps[lane]) return 0;
      return 1;
    endfunction

    function void set_out(int lane, longint time_ps, bit flagged, bit at_frame_pop = 0);
      sticky_t sticky;
      if (in_merge[lane]) begin
        in_merge[lane] = 0;
        if (at_frame_pop) frame_out_unsure[lane] = 1;
        else frame_out[lane] = 1;
      end
      if (flagged) begin
        sticky.time_ps = time_ps;
        sticky.lane = lane;
        sticky.overrun = 0;
        sticky.unsure = 0;
        sticky_sets.push_back(sticky);
      end
    endfunction

    function void enter_start(longint time_ps);
      running = 0;
      sweeping = 1;
      sweep_done_ps = time_ps + sweep_ps;
      start_timer_ps = NEVER;
      restart_pending = 0;
      shot_known = 0;
      rejoin_open = 0;
      frame_has_shot = 0;
      wait_start_ps = NEVER;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        in_merge[lane] = 0;
        hold_ps[lane] = NEVER;
        count_low[lane] = 0;
        count_high[lane] = 0;
      end
      current = new();
      start_times.push_back(time_ps);
      count_clears.push_back(time_ps);
      record_merge(time_ps);
    endfunction

    function void note_weights(longint time_ps);
      int unsigned packed_weights;
      bit [3:0] unsure;
      packed_weights = 0;
      unsure = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        packed_weights |= (weight_low[lane] & 255) << (8 * lane);
        unsure[lane] = weight_low[lane] != weight_high[lane];
      end
      weight_times.push_back(time_ps);
      weight_values.push_back(packed_weights);
      weight_unsure.push_back(unsure);
    endfunction

    // A word sampled at a lane's input register
    function void arrive(int lane, arrival_t arrival);
      entry_t entry;
      longint since_release;
      longint release_ps;
      int occupancy;
      sticky_t sticky;
      entry.time_ps = arrival.time_ps;
      entry.word = arrival.word;
      entry.unsure = 0;
      last_arrival_ps[lane] = arrival.time_ps;
      if (core_in_reset || lane_in_reset[lane]) return;

      // Clear handshake after a release
      release_ps = (lane_release_ps[lane] > core_release_ps) ? lane_release_ps[lane] : core_release_ps;
      since_release = arrival.time_ps - release_ps;
      if (since_release < release_drop_words * lane_period_ps[lane]) return;
      if (since_release < release_unsure_words * lane_period_ps[lane]) entry.unsure = 1;

      // Words that a lane reset soon after may catch in the buffer
      foreach (settings[index]) begin
        if (settings[index].kind == LANE_RESET && settings[index].index == lane
            && settings[index].time_ps > arrival.time_ps
            && settings[index].time_ps - arrival.time_ps < reset_reach_ps) entry.unsure = 1;
      end

      if (!lane_enable[lane]) return;

      // Full buffer. A drop in START sets no sticky flag but is counted for the first frame.
      occupancy = queue[lane].size();
      if (occupancy >= lane_depth + full_extra_words) begin
        drop_mark_ps[lane] = arrival.time_ps;
        if (running) begin
          frame_overrun[lane] = 1;
          sticky.time_ps = arrival.time_ps;
          sticky.lane = lane;
          sticky.overrun = 1;
          sticky.unsure = 0;
          sticky_sets.push_back(sticky);
        end
        return;
      end
      if (occupancy >= lane_depth - full_unsure_words) begin
        entry.unsure = 1;
        drop_mark_unsure_ps[lane] = arrival.time_ps;
        if (running) begin
          frame_overrun_unsure[lane] = 1;
          sticky.time_ps = arrival.time_ps;
          sticky.lane = lane;
          sticky.overrun = 1;
          sticky.unsure = 1;
          sticky_sets.push_back(sticky);
        end
      end
      queue[lane].push_back(entry);
    endfunction

    // Photon leaving the merge
    function void commit_photon(int lane, entry_t entry, longint pop_time);
      int t;
      int lag;
      int offset;
      t = int'(entry.word[13:0]);
      photon_times[lane].push_back(pop_time);
      photon_unsure[lane].push_back(entry.unsure);
      if (entry.unsure) begin
        count_high[lane] = saturate(longint'(count_high[lane]) + 1, COUNT_LIMIT);
      end else begin
        count_low[lane] = saturate(longint'(count_low[lane]) + 1, COUNT_LIMIT);
        count_high[lane] = saturate(longint'(count_high[lane]) + 1, COUNT_LIMIT);
        current.words[lane]++;
      end
      for (int k = 0; k < 8; k++) begin
        offset = (current_code >> (4 * k)) & 15;
        lag = t - 8 * offset - k;
        if (lag >= 0 && lag < LAGS) begin
          if (!entry.unsure) begin
            current.low[lane][lag] = saturate(longint'(current.low[lane][lag]) + weight_low[lane], SUM_LIMIT);
          end
          current.high[lane][lag] = saturate(longint'(current.high[lane][lag]) + weight_high[lane], SUM_LIMIT);
        end
      end
    endfunction

    function bit shows_marker(int lane);
      if (queue[lane].size() == 0) return 0;
      return kind_of(queue[lane][0].word) >= KIND_SHOT;
    endfunction

    function void check_sure(int lane, longint time_ps, string what);
      if (queue[lane].size() > 0 && queue[lane][0].unsure) begin
        problem(time_ps, $sformatf("%s on lane %0d depends on a word that may be lost (%04h)", what, lane, queue[lane][0].word));
      end
    endfunction

    // Marker choice among the lanes in the merge, every one showing a marker. A lane that leaves in the
    // cycle of a frame marker's pop may or may not count as out of the merge in that frame's flags.
    function void decide(longint time_ps, bit [3:0] timed_out);
      int shot;
      int number;
      int shown;
      bit any_shot;
      bit found;
      int code_index;
      longint marker_ps;
      bit [3:0] taking;
      bit [3:0] carry;
      bit [3:0] carry_unsure;
      entry_t head;

      taking = 0;
      for (int lane = 0; lane < CHANNELS; lane++) taking[lane] = in_merge[lane] && !timed_out[lane];

      // Timeout run by a lane that holds next_frame outside the merge, with no lane in the merge at a marker
      if (taking == 0) begin
        for (int lane = 0; lane < CHANNELS; lane++) if (timed_out[lane]) set_out(lane, time_ps, 1);
        return;
      end
      open_frame();
      any_shot = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (taking[lane]) begin
          check_sure(lane, time_ps, "a marker decision");
          if (kind_of(queue[lane][0].word) == KIND_SHOT) any_shot = 1;
        end
      end

      // Rule 1: a shot
      if (any_shot) begin
        for (int lane = 0; lane < CHANNELS; lane++) begin
          if (timed_out[lane]) set_out(lane, time_ps, 1);
        end
        found = 0;
        shot = -1;
        for (int lane = CHANNELS - 1; lane >= 0; lane--) begin
          if (!taking[lane] || kind_of(queue[lane][0].word) != KIND_SHOT) continue;
          shown = int'(queue[lane][0].word[13:8]);
          shot = shown;
          if (shot_known && shown == (last_shot + 1) % 64) found = 1;
        end
        if (found) shot = (last_shot + 1) % 64;
        code_index = -1;
        for (int lane = 0; lane < CHANNELS; lane++) begin
          if (!taking[lane]) continue;
          head = queue[lane][0];
          if (kind_of(head.word) == KIND_SHOT && int'(head.word[13:8]) == shot) begin
            if (code_index < 0) code_index = int'(head.word[7:0]);
            void'(queue[lane].pop_front());
            current.words[lane]++;
          end else if (kind_of(head.word) == KIND_FRAME && int'(head.word[13:0]) == next_frame) begin
            set_out(lane, time_ps, 1);
          end else begin
            void'(queue[lane].pop_front());
            set_out(lane, time_ps, 1);
          end
        end
        if (!code_written[code_index]) problem(time_ps, $sformatf("shot %0d uses code index %0d, never written", shot, code_index));
        if (time_ps - code_written_ps[code_index] < race_window_ps && !code_race[code_index]) begin
          problem(time_ps, $sformatf("code index %0d written close to its shot marker", code_index));
        end
        current_code = code_table[code_index];
        shot_known = 1;
        frame_has_shot = 1;
        last_shot = shot;
        return;
      end

      // Rule 2: a frame
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (timed_out[lane]) set_out(lane, time_ps, 1, 1);
      end
      found = 0;
      number = -1;
      for (int lane = CHANNELS - 1; lane >= 0; lane--) begin
        if (!taking[lane]) continue;
        shown = int'(queue[lane][0].word[13:0]);
        number = shown;
        if (shown == next_frame) found = 1;
      end
      if (found) number = next_frame;

      // A lane still holding words that were ahead of its last drop flags the frame that starts here
      for (int lane = 0; lane < CHANNELS; lane++) begin
        carry[lane] = queue[lane].size() > 0 && queue[lane][0].time_ps < drop_mark_ps[lane];
        carry_unsure[lane] = queue[lane].size() > 0 && queue[lane][0].time_ps < drop_mark_unsure_ps[lane];
      end
      marker_ps = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!taking[lane]) continue;
        shown = int'(queue[lane][0].word[13:0]);
        if (shown == number && queue[lane][0].time_ps > marker_ps) marker_ps = queue[lane][0].time_ps;
        void'(queue[lane].pop_front());
        if (shown != number) set_out(lane, time_ps, 1, 1);
        else current.words[lane]++;
      end
      close_frame(time_ps, number, marker_ps, carry, carry_unsure);
    endfunction

    function void close_frame(longint time_ps, int number, longint marker_ps, bit [3:0] carry, bit [3:0] carry_unsure);
      frame_record record;
      int index;
      longint extra;

      // Lanes holding next_frame out of the merge join with it
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!in_merge[lane] && eligible(lane, time_ps) && queue[lane].size() > 0
            && kind_of(queue[lane][0].word) == KIND_FRAME && int'(queue[lane][0].word[13:0]) == number
            && number == next_frame) begin
          check_sure(lane, time_ps, "a rejoin");
          void'(queue[lane].pop_front());
          in_merge[lane] = 1;
          hold_ps[lane] = NEVER;
        end
      end

      // Record of the frame that ends here
      record = current;
      record.number = number;
      record.first = frame_first;
      record.pop_ps = time_ps;
      record.marker_ps = marker_ps;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        record.overrun[lane] = frame_overrun[lane];
        record.overrun_known[lane] = frame_overrun[lane] || !frame_overrun_unsure[lane];
        record.left[lane] = frame_out[lane];
        record.left_known[lane] = frame_out[lane] || !frame_out_unsure[lane];
      end
      index = frames.size();
      extra = readout_extra_ps.exists(index) ? readout_extra_ps[index] : 0;
      record.done_ps = time_ps + readout_ps + extra;
      frames.push_back(record);

      // Weights for the next frame
      for (int lane = 0; lane < CHANNELS; lane++) begin
        int first_index;
        int last_index;
        int low;
        int high;
        first_index = (count_low[lane] >> bg_shift) > 63 ? 63 : int'(count_low[lane] >> bg_shift);
        last_index = (count_high[lane] >> bg_shift) > 63 ? 63 : int'(count_high[lane] >> bg_shift);
        low = 255;
        high = 0;
        for (int entry = first_index; entry <= last_index; entry++) begin
          if (weight_table[entry] < low) low = weight_table[entry];
          if (weight_table[entry] > high) high = weight_table[entry];
          if (time_ps - weight_written_ps[entry] < race_window_ps && !weight_race[entry]) begin
            problem(time_ps, $sformatf("weight entry %0d written close to frame marker %0d", entry, number));
          end
        end
        if (time_ps - shift_written_ps < race_window_ps) begin
          problem(time_ps, $sformatf("bg_shift written close to frame marker %0d", number));
        end
        weight_low[lane] = low;
        weight_high[lane] = high;
        count_low[lane] = 0;
        count_high[lane] = 0;
      end
      note_weights(time_ps);
      count_clears.push_back(time_ps);

      // Next frame. It begins with its first word, after the gap, so lanes that rejoin during the readout
      // count as in the merge; open_frame() takes the lanes that are out by then.
      current = new();
      for (int lane = 0; lane < CHANNELS; lane++) begin
        frame_out[lane] = 0;
        frame_out_unsure[lane] = 0;
        frame_overrun[lane] = carry[lane];
        frame_overrun_unsure[lane] = carry_unsure[lane];
      end
      frame_opening = 1;
      frame_first = 0;
      next_frame = (number + 1) % 16384;
      last_frame = number;
      rejoin_open = 1;
      frame_has_shot = 0;
      readout_until_ps = record.done_ps;
      wait_start_ps = NEVER;
    endfunction

    // First word of a frame leaving the merge: the rejoin window closes
    function void open_frame();
      if (frame_opening) begin
        for (int lane = 0; lane < CHANNELS; lane++) if (!in_merge[lane]) frame_out[lane] = 1;
      end
      frame_opening = 0;
      rejoin_open = 0;
    endfunction

    // Lanes out of the merge discard, hold next_frame, or rejoin on last_frame
    function bit rejoin_rule(int lane, longint time_ps);
      bit changed;
      entry_t head;
      changed = 0;
      while (queue[lane].size() > 0) begin
        head = queue[lane][0];
        if (kind_of(head.word) == KIND_FRAME) begin
          if (int'(head.word[13:0]) == next_frame) begin
            check_sure(lane, time_ps, "a held frame marker");
            return changed;
          end
          if (rejoin_open && int'(head.word[13:0]) == last_frame) begin
            check_sure(lane, time_ps, "a rejoin");
            void'(queue[lane].pop_front());
            in_merge[lane] = 1;
            return 1;
          end
          check_sure(lane, time_ps, "a discarded frame marker");
        end
        void'(queue[lane].pop_front());
        changed = 1;
      end
      return changed;
    endfunction

    // START: discard to the first frame marker and hold it; join after the sweep
    function bit start_step(longint time_ps);
      bit changed;
      bit [3:0] eligible_lanes;
      bit [3:0] holding;
      int first_lane;
      longint first_hold;
      int number;
      bit same;
      bit [3:0] carry;
      bit [3:0] carry_unsure;
      changed = 0;
      eligible_lanes = 0;
      holding = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!eligible(lane, time_ps)) begin
          hold_ps[lane] = NEVER;
          continue;
        end
        eligible_lanes[lane] = 1;
        while (queue[lane].size() > 0 && kind_of(queue[lane][0].word) != KIND_FRAME) begin
          void'(queue[lane].pop_front());
          changed = 1;
        end
        if (queue[lane].size() > 0) begin
          check_sure(lane, time_ps, "a start-up frame marker");
          holding[lane] = 1;
          if (hold_ps[lane] == NEVER) hold_ps[lane] = time_ps;
        end
      end
      if (sweeping && time_ps >= sweep_done_ps) begin
        sweeping = 0;
        changed = 1;
      end
      if (sweeping || holding == 0) return changed;

      // Every eligible lane on one number
      same = (holding == eligible_lanes);
      number = -1;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!holding[lane]) continue;
        if (number < 0) number = int'(queue[lane][0].word[13:0]);
        else if (int'(queue[lane][0].word[13:0]) != number) same = 0;
      end
      if (!same) begin
        if (start_timer_ps == NEVER) start_timer_ps = time_ps + marker_wait_ps;
        if (time_ps < start_timer_ps) return changed;
        first_hold = NEVER;
        first_lane = -1;
        for (int lane = 0; lane < CHANNELS; lane++) begin
          if (holding[lane] && hold_ps[lane] < first_hold) begin
            first_hold = hold_ps[lane];
            first_lane = lane;
          end
        end
        number = int'(queue[first_lane][0].word[13:0]);
      end

      // Join. Words that were ahead of a drop and are still queued flag the first frame, as at a frame marker.
      for (int lane = 0; lane < CHANNELS; lane++) begin
        carry[lane] = queue[lane].size() > 0 && queue[lane][0].time_ps < drop_mark_ps[lane];
        carry_unsure[lane] = queue[lane].size() > 0 && queue[lane][0].time_ps < drop_mark_unsure_ps[lane];
      end
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (holding[lane] && int'(queue[lane][0].word[13:0]) == number) begin
          void'(queue[lane].pop_front());
          in_merge[lane] = 1;
        end else if (eligible_lanes[lane]) begin
          set_out(lane, time_ps, 1);
        end
        hold_ps[lane] = NEVER;
      end
      running = 1;
      start_timer_ps = NEVER;
      next_frame = (number + 1) % 16384;
      last_frame = number;
      shot_known = 0;
      rejoin_open = 0;
      frame_has_shot = 0;
      frame_first = 1;
      frame_opening = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        frame_out[lane] = !in_merge[lane];
        frame_out_unsure[lane] = 0;
        frame_overrun[lane] = carry[lane];
        frame_overrun_unsure[lane] = carry_unsure[lane];
      end
      record_merge(time_ps);
      return 1;
    endfunction

    // A lane waiting at a marker holds LANE_DEPTH - 3 words: the lanes without a marker leave if their heads are
    // empty. Here photons leave at once, so an empty head is told by a lane that has sent nothing for a while.
    function bit full_buffer_leave(longint time_ps);
      bit full;
      full = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (in_merge[lane] && shows_marker(lane) && queue[lane].size() >= lane_depth - full_level_words) full = 1;
      end
      if (!full) return 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!in_merge[lane] || shows_marker(lane)) continue;
        if (queue[lane].size() > 0) return 0;
        if (time_ps - last_arrival_ps[lane] < quiet_ps) begin
          problem(time_ps, $sformatf("lane %0d may or may not leave for a full buffer, it sent a word %0d ns ago", lane,
                                     (time_ps - last_arrival_ps[lane]) / 1000));
        end
      end
      return 1;
    endfunction

    // RUN: pop photons, wait for markers, decide
    function bit run_step(longint time_ps);
      bit changed;
      bit any_waiting;
      bit all_showing;
      bit any_in;
      bit [3:0] timed_out;
      changed = 0;

      // Lanes that may not take part
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!eligible(lane, time_ps) && in_merge[lane]) begin
          set_out(lane, time_ps, 0);
          changed = 1;
        end
      end

      // Rejoin rule
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!in_merge[lane] && eligible(lane, time_ps)) changed |= rejoin_rule(lane, time_ps);
      end

      any_in = 0;
      for (int lane = 0; lane < CHANNELS; lane++) any_in |= in_merge[lane];
      // A lane that rejoins while the readout runs cancels the restart
      if (!any_in) begin
        restart_pending = 1;
        return changed;
      end
      restart_pending = 0;
      if (time_ps < readout_until_ps) return changed;

      // Photons. One ahead of the frame's first shot marker shows that the lane lost that marker: the lane
      // leaves, flagged, and discards.
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!in_merge[lane]) continue;
        while (queue[lane].size() > 0 && kind_of(queue[lane][0].word) == KIND_PHOTON) begin
          if (!frame_has_shot) begin
            check_sure(lane, time_ps, "a photon before the frame's first shot marker");
            void'(queue[lane].pop_front());
            set_out(lane, time_ps, 1);
            changed = 1;
            break;
          end
          open_frame();
          commit_photon(lane, queue[lane].pop_front(), time_ps);
          changed = 1;
        end
      end

      // Markers. A lane out of the merge that holds next_frame runs the wait timer as well.
      any_waiting = 0;
      all_showing = 1;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (!in_merge[lane]) begin
          if (eligible(lane, time_ps) && queue[lane].size() > 0 && kind_of(queue[lane][0].word) == KIND_FRAME
              && int'(queue[lane][0].word[13:0]) == next_frame) any_waiting = 1;
          continue;
        end
        if (shows_marker(lane)) any_waiting = 1;
        else all_showing = 0;
      end
      if (!any_waiting) begin
        wait_start_ps = NEVER;
        return changed;
      end
      if (wait_start_ps == NEVER) wait_start_ps = time_ps;
      timed_out = 0;
      if (!all_showing) begin
        if (time_ps < wait_start_ps + marker_wait_ps && !full_buffer_leave(time_ps)) return changed;
        for (int lane = 0; lane < CHANNELS; lane++) begin
          if (in_merge[lane] && !shows_marker(lane)) timed_out[lane] = 1;
        end
      end
      decide(time_ps, timed_out);
      wait_start_ps = NEVER;
      return 1;
    endfunction

    function void settle(longint time_ps);
      bit changed;
      int guard;
      guard = 0;
      do begin
        changed = 0;
        if (core_in_reset) return;
        if (!running) begin
          changed = start_step(time_ps);
        end else begin
          changed = run_step(time_ps);
          if (restart_pending && time_ps >= readout_until_ps) begin
            enter_start(time_ps);
            changed = 1;
          end
        end
        record_merge(time_ps);
        guard++;
      end while (changed && guard < 1000);
    endfunction

    function void apply_setting(setting_t setting);
      case (setting.kind)
        LANE_RESET: begin
          lane_in_reset[setting.index] = 1;
          queue[setting.index].delete();
          drop_mark_ps[setting.index] = -NEVER;
          drop_mark_unsure_ps[setting.index] = -NEVER;
          if (running) set_out(setting.index, setting.time_ps, 0);
          hold_ps[setting.index] = NEVER;
        end
        LANE_RELEASE: begin
          lane_in_reset[setting.index] = 0;
          lane_release_ps[setting.index] = setting.time_ps;
        end
        CORE_RESET: begin
          core_in_reset = 1;
          reset_core(setting.time_ps);
          note_weights(setting.time_ps);
          count_clears.push_back(setting.time_ps);
        end
        CORE_RELEASE: begin
          core_in_reset = 0;
          core_release_ps = setting.time_ps;
          enter_start(setting.time_ps);
        end
        LANE_ENABLE: begin
          lane_enable = setting.value[3:0];
          for (int lane = 0; lane < CHANNELS; lane++) begin
            if (!lane_enable[lane]) begin
              queue[lane].delete();
              if (running) set_out(lane, setting.time_ps, 0);
            end
          end
        end
        SHIFT_WRITE: begin
          bg_shift = setting.value;
          shift_written_ps = setting.time_ps;
        end
        CODE_WRITE: begin
          code_table[setting.index] = setting.value;
          code_written[setting.index] = 1;
          code_written_ps[setting.index] = setting.time_ps;
          code_race[setting.index] = setting.race;
        end
        WEIGHT_WRITE: begin
          if (!core_in_reset) begin
            weight_table[setting.index] = setting.value;
            weight_written_ps[setting.index] = setting.time_ps;
            weight_race[setting.index] = setting.race;
          end
        end
        SCAN_CLOCK: begin
          core_ps = setting.value;
          for (int lane = 0; lane < CHANNELS; lane++) lane_period_ps[lane] = setting.value;
          marker_wait_ps = longint'(((lane_depth - 6) * 128) / 30) * core_ps;
          sweep_ps = 270 * core_ps;
          readout_ps = 1060 * core_ps;
        end
        default: ;
      endcase
    endfunction

    function longint next_timer(longint time_ps);
      longint next;
      next = NEVER;
      if (core_in_reset) return next;
      if (!running) begin
        if (sweeping && sweep_done_ps > time_ps && sweep_done_ps < next) next = sweep_done_ps;
        if (start_timer_ps != NEVER && start_timer_ps > time_ps && start_timer_ps < next) next = start_timer_ps;
      end else begin
        if (readout_until_ps > time_ps && readout_until_ps < next) next = readout_until_ps;
        if (wait_start_ps != NEVER && wait_start_ps + marker_wait_ps > time_ps && wait_start_ps + marker_wait_ps < next)
          next = wait_start_ps + marker_wait_ps;
      end

      // Lanes that become eligible after a release
      for (int lane = 0; lane < CHANNELS; lane++) begin
        longint ready;
        ready = lane_release_ps[lane] + release_unsure_words * lane_period_ps[lane];
        if (ready > time_ps && ready < next) next = ready;
        ready = core_release_ps + release_unsure_words * lane_period_ps[lane];
        if (ready > time_ps && ready < next) next = ready;
      end
      return next;
    endfunction

    // Event loop over the whole stimulus
    function void run();
      longint time_ps;
      longint next;
      setting_t ordered[$];

      ordered = settings;
      ordered.sort(item) with (item.time_ps);
      settings = ordered;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        next_arrival[lane] = 0;
        last_arrival_ps[lane] = -NEVER;
        lane_in_reset[lane] = 1;
        lane_release_ps[lane] = -NEVER;
      end
      core_in_reset = 1;
      core_release_ps = -NEVER;
      reset_core(0);
      next_setting = 0;
      time_ps = 0;

      forever begin
        next = NEVER;
        if (next_setting < settings.size()) next = settings[next_setting].time_ps;
        for (int lane = 0; lane < CHANNELS; lane++) begin
          if (next_arrival[lane] < arrivals[lane].size() && arrivals[lane][next_arrival[lane]].time_ps < next)
            next = arrivals[lane][next_arrival[lane]].time_ps;
        end
        begin
          longint timer;
          timer = next_timer(time_ps);
          if (timer < next) next = timer;
        end
        if (next == NEVER) break;
        time_ps = next;

        while (next_setting < settings.size() && settings[next_setting].time_ps == time_ps) begin
          apply_setting(settings[next_setting]);
          next_setting++;
          settle(time_ps);
        end
        for (int lane = 0; lane < CHANNELS; lane++) begin
          while (next_arrival[lane] < arrivals[lane].size() && arrivals[lane][next_arrival[lane]].time_ps == time_ps) begin
            arrive(lane, arrivals[lane][next_arrival[lane]]);
            next_arrival[lane]++;
          end
        end
        settle(time_ps);
      end
    endfunction

    // Register views at a time
    function bit [3:0] in_merge_at(longint time_ps);
      bit [3:0] value;
      value = 0;
      foreach (merge_history[index]) begin
        if (merge_history[index].time_ps <= time_ps) value = merge_history[index].in_merge;
      end
      return value;
    endfunction

    function bit running_at(longint time_ps);
      bit value;
      value = 0;
      foreach (merge_history[index]) begin
        if (merge_history[index].time_ps <= time_ps) value = merge_history[index].running;
      end
      return value;
    endfunction

    // CHANNELn register at a time: weight [7:0] and background count [27:8]; mask has the bits that are sure
    function void channel_at(int lane, longint time_ps, longint margin_ps, output logic [31:0] value, output logic [31:0] mask);
      longint cleared;
      int count;
      bit close_by;
      int unsigned weights;
      bit [3:0] unsure;
      bit weight_sure;
      cleared = -NEVER;
      foreach (count_clears[index]) if (count_clears[index] <= time_ps) cleared = count_clears[index];
      close_by = 0;
      foreach (count_clears[index]) begin
        if (count_clears[index] > time_ps - margin_ps && count_clears[index] < time_ps + margin_ps) close_by = 1;
      end
      count = 0;
      foreach (photon_times[lane][index]) begin
        if (photon_times[lane][index] > cleared && photon_times[lane][index] <= time_ps) begin
          count++;
          if (photon_unsure[lane][index]) close_by = 1;
        end
        if (photon_times[lane][index] > time_ps - margin_ps && photon_times[lane][index] < time_ps + margin_ps) close_by = 1;
      end
      weights = 32'h01010101;
      unsure = 0;
      weight_sure = 1;
      foreach (weight_times[index]) begin
        if (weight_times[index] <= time_ps) begin
          weights = weight_values[index];
          unsure = weight_unsure[index];
        end
        if (weight_times[index] > time_ps - margin_ps && weight_times[index] < time_ps + margin_ps) weight_sure = 0;
      end
      if (unsure[lane]) weight_sure = 0;
      value = 0;
      value[7:0] = weights[8 * lane +: 8];
      value[27:8] = count;
      mask = 0;
      if (weight_sure) mask[7:0] = 8'hFF;
      if (!close_by) mask[27:8] = 20'hFFFFF;
      mask[31:28] = 4'hF;
    endfunction

  endclass

endpackage
