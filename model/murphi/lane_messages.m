-- Lane buffers, clear handshakes and the deskew merge, two lanes, one step per core cycle

const
  LANES : 2;

  -- A lane delivers source slot k during core cycles 2k to 2k + SKEW_CYCLES, so the
  -- tolerated skew is one word and either lane may run late inside that window.
  SLOT_CYCLES : 2;
  SKEW_CYCLES : 2;

  -- Five words above the skew cover the pointer round trip through both synchronizers
  DEPTH : 6;
  POINTERS : 2 * DEPTH;

  -- The gap covers the wait timeout, the readout and the skew, as the 10 us gap does
  GAP_SLOTS : 10;
  FRAME_SLOTS : 5 + GAP_SLOTS;
  -- Four frame numbers, so that a marker two frames old is behind next_frame and
  -- not ahead of it. Shot numbers share the modulus, because the two shots of
  -- every frame must count on without a jump when the source pattern repeats.
  FRAMES : 4;
  SHOTS : FRAMES;
  CYCLE_SLOTS : FRAMES * FRAME_SLOTS;
  CYCLE_TIME : CYCLE_SLOTS * SLOT_CYCLES;
  PHOTONS_PER_FRAME : 2;

  -- Skew plus two words, as at full size
  MARKER_WAIT : SKEW_CYCLES + 2 * SLOT_CYCLES;
  STALL_WAIT : MARKER_WAIT;
  READOUT_CYCLES : 6;
  SWEEP_CYCLES : 3;

  -- Events after power-up, with at most RESET_BUDGET lane resets and STOP_BUDGET
  -- stopped lanes among them. Marker faults, core resets and readout stalls
  -- happen only where set to 1.
  EVENT_BUDGET : 1;
  RESET_BUDGET : 1;
  STOP_BUDGET : 1;
  MARKER_FAULTS : 1;
  CORE_RESETS : 1;
  READOUT_STALLS : 1;

  -- Checker bounds: frame markers that an eligible lane may miss (one more
  -- after a fault), source frames without a frame marker, stall length in cycles.
  -- A lane reset past next_frame and the marker after it sees only markers
  -- behind next_frame until next_frame comes round, so a restart can take
  -- close to FRAMES source frames.
  OUT_FRAMES_MAX : 2;
  QUIET_FRAMES_MAX : FRAMES;
  STALL_MAX : 48;

  -- Rule changes found with this model, 1 applies the change as the specification
  -- has it, 0 leaves the rule as it was before. The RTL of release 1.0 has every
  -- change but the stall timer. Without RULE_STALL_MARKER_AHEAD the stall timer
  -- starts on any discarded marker other than next_frame and last_frame.
  RULE_PHOTON_BEFORE_SHOT : 1;
  RULE_DROP_COUNT : 1;
  RULE_HELD_MARKER_TIMER : 1;
  RULE_STALL_TIMER : 1;
  RULE_STALL_MARKER_AHEAD : 1;

  -- Seeded faults: 1 no rejoin on last_frame, 2 rejoin on last_frame without
  -- rejoin_open, 3 wait timer one cycle shorter than the skew, 4 stall timer
  -- started by an empty merge alone
  SEEDED_BUG : 0;

type
  lane_t : 0..LANES-1;
  pointer_t : 0..POINTERS-1;
  entry_t : 0..DEPTH-1;
  slot_t : 0..CYCLE_SLOTS-1;
  time_t : 0..CYCLE_TIME-1;
  number_t : 0..FRAMES-1;
  kind_t : enum { IDLE, PHOTON, SHOT, FRAME };
  fault_t : enum { NO_FAULT, LOSE, CORRUPT_1, CORRUPT_2, CORRUPT_3 };
  phase_t : enum { START, RUN };
  sync_t : 0..2;
  timer_t : 0..MARKER_WAIT;
  count_t : 0..PHOTONS_PER_FRAME+1;
  out_count_t : 0..OUT_FRAMES_MAX+2;
  quiet_count_t : 0..QUIET_FRAMES_MAX+1;

  -- slot and faulted are checker fields: the source slot of the word, and
  -- whether it is a corrupted marker or the first word after a lost one
  word_t : record
    kind : kind_t;
    number : number_t;
    slot : slot_t;
    faulted : boolean;
  end;

  lane_side_t : record
    position : slot_t;
    recent_edge : boolean;
    stopped : boolean;
    reset_pin : boolean;
    reset_sync : sync_t;
    core_reset_sync : sync_t;
    clear_request : boolean;
    acknowledge_stage1 : boolean;
    acknowledge_stage2 : boolean;
    read_stage1 : pointer_t;
    read_stage2 : pointer_t;
    write_pointer : pointer_t;
    dropped : boolean;
    storage : array [entry_t] of word_t;
    marker_lost : boolean;
  end;

  core_side_t : record
    request_stage1 : boolean;
    request_stage2 : boolean;
    write_stage1 : pointer_t;
    write_stage2 : pointer_t;
    read_pointer : pointer_t;
    clear_acknowledge : boolean;
    request_seen : boolean;
    dropped_stage1 : boolean;
    dropped_stage2 : boolean;
    in_merge : boolean;
    frame_left : boolean;
    frame_overrun : boolean;
    drop_ahead : 0..DEPTH;
    head_valid_last : boolean;
    popped_last : boolean;
    member_last : boolean;
  end;

  -- frame is the source frame that the lane's next words belong to, as seen
  -- from the frame marker on which the lane entered the merge's current frame
  check_t : record
    frame : 0..FRAMES-1;
    photons : count_t;
    clean : boolean;
    alone_fault : boolean;
    last_out : slot_t;
    out_frames : out_count_t;
  end;

var
  source_time : time_t;
  lanes : array [lane_t] of lane_side_t;

  core_reset_pin : boolean;
  core_reset_sync : sync_t;
  core : array [lane_t] of core_side_t;

  phase : phase_t;
  sweep_left : 0..SWEEP_CYCLES;
  timer : timer_t;
  first_holder : lane_t;
  shot_known : boolean;
  last_shot : number_t;
  next_frame : number_t;
  last_frame : number_t;
  rejoin_open : boolean;
  stall_timer : 1..STALL_WAIT;
  merge_recovered : boolean;
  round_robin : lane_t;
  context_last : boolean;
  readout_left : 0..READOUT_CYCLES;

  -- Checker state, not hardware
  events : 0..EVENT_BUDGET;
  lane_resets : 0..RESET_BUDGET;
  fault_seen : boolean;
  lane_fault_seen : boolean;
  stalling : boolean;
  stall_cycles : 1..STALL_MAX;
  current_shot : slot_t;
  check : array [lane_t] of check_t;
  progress : boolean;
  quiet_frames : quiet_count_t;
  powered : boolean;


-- Source pattern

function slot_word(slot : slot_t) : word_t;
var
  word : word_t;
  frame : 0..FRAMES-1;
  offset : 0..FRAME_SLOTS-1;
begin
  frame := slot / FRAME_SLOTS;
  offset := slot % FRAME_SLOTS;
  word.slot := slot;
  word.faulted := false;
  if offset = 0 then
    word.kind := SHOT;
    word.number := (2 * frame) % SHOTS;
  elsif offset = 2 then
    word.kind := SHOT;
    word.number := (2 * frame + 1) % SHOTS;
  elsif offset = 1 | offset = 3 then
    word.kind := PHOTON;
    undefine word.number;
  elsif offset = 4 then
    word.kind := FRAME;
    word.number := frame % FRAMES;
  else
    word.kind := IDLE;
    undefine word.number;
    undefine word.slot;
  end;
  return word;
end;

function frame_of(slot : slot_t) : 0..FRAMES-1;
begin
  return slot / FRAME_SLOTS;
end;

function marker_wait() : timer_t;
begin
  return (SEEDED_BUG = 3 ? SKEW_CYCLES - 1 : MARKER_WAIT);
end;

function lag(i : lane_t) : time_t;
begin
  return (source_time + CYCLE_TIME - lanes[i].position * SLOT_CYCLES) % CYCLE_TIME;
end;

-- A lane clock edge at most every SLOT_CYCLES, so a late lane never catches up in a burst
function due(i : lane_t) : boolean;
begin
  return lag(i) <= SKEW_CYCLES & !lanes[i].recent_edge;
end;

function marker_next(i : lane_t) : boolean;
var
  word : word_t;
begin
  word := slot_word(lanes[i].position);
  return word.kind = SHOT | word.kind = FRAME;
end;

function stopped_lanes() : 0..LANES;
var
  count : 0..LANES;
begin
  count := 0;
  for i : lane_t do
    if lanes[i].stopped then
      count := count + 1;
    end;
  end;
  return count;
end;

function lane_in_reset(i : lane_t) : boolean;
begin
  return lanes[i].reset_sync > 0 | lanes[i].core_reset_sync > 0;
end;


-- Checker helpers

-- Ages count back from the lane's next source slot, so a newer word has a smaller age
procedure check_order(i : lane_t; slot : slot_t);
var
  age : 0..CYCLE_SLOTS-1;
  last_age : 0..CYCLE_SLOTS-1;
begin
  if !isundefined(check[i].last_out) then
    age := (lanes[i].position + CYCLE_SLOTS - 1 - slot) % CYCLE_SLOTS;
    last_age := (lanes[i].position + CYCLE_SLOTS - 1 - check[i].last_out) % CYCLE_SLOTS;
    if age >= last_age then
      error "merge emits a lane's words out of order";
    end;
  end;
  check[i].last_out := slot;
end;

procedure check_reset(i : lane_t);
begin
  undefine check[i].frame;
  check[i].photons := 0;
  check[i].clean := true;
  check[i].alone_fault := false;
  undefine check[i].last_out;
end;

procedure checker_clear();
begin
  undefine current_shot;
  for i : lane_t do
    check_reset(i);
    check[i].out_frames := 0;
  end;
end;


-- Resets

procedure enter_start();
begin
  phase := START;
  sweep_left := SWEEP_CYCLES;
  undefine timer;
  undefine first_holder;
  shot_known := false;
  undefine last_shot;
  undefine next_frame;
  undefine last_frame;
  rejoin_open := false;
  undefine stall_timer;
  for i : lane_t do
    core[i].in_merge := false;
    core[i].frame_left := false;
    core[i].frame_overrun := false;
    core[i].drop_ahead := 0;
    undefine check[i].last_out;
  end;
  undefine current_shot;
end;

procedure core_reset_assert();
begin
  core_reset_pin := true;
  core_reset_sync := 2;
  for i : lane_t do
    core[i].request_stage1 := false;
    core[i].request_stage2 := false;
    core[i].request_seen := false;
    core[i].head_valid_last := false;
    core[i].popped_last := false;
    core[i].member_last := false;
    core[i].write_stage1 := 0;
    core[i].write_stage2 := 0;
    core[i].read_pointer := 0;
    core[i].clear_acknowledge := true;
    core[i].dropped_stage1 := false;
    core[i].dropped_stage2 := false;
    lanes[i].core_reset_sync := 2;
    lanes[i].clear_request := true;
    lanes[i].acknowledge_stage1 := false;
    lanes[i].acknowledge_stage2 := false;
    lanes[i].read_stage1 := 0;
    lanes[i].read_stage2 := 0;
  end;
  round_robin := 0;
  context_last := true;
  readout_left := 0;
  merge_recovered := false;
  quiet_frames := 0;
  stalling := false;
  undefine stall_cycles;
  enter_start();
  checker_clear();
end;

procedure lane_reset_assert(i : lane_t);
begin
  lanes[i].reset_pin := true;
  lanes[i].reset_sync := 2;
  lanes[i].clear_request := true;
  lanes[i].acknowledge_stage1 := false;
  lanes[i].acknowledge_stage2 := false;
  lanes[i].read_stage1 := 0;
  lanes[i].read_stage2 := 0;
  lanes[i].dropped := false;
end;


-- Lane clock edge

procedure lane_edge(i : lane_t; fault : fault_t);
var
  word : word_t;
  was_acknowledged : boolean;
  used : 0..POINTERS;
begin
  word := slot_word(lanes[i].position);
  if lanes[i].stopped then
    word.kind := IDLE;
    undefine word.number;
    undefine word.slot;
  end;
  if fault = LOSE then
    word.kind := IDLE;
    undefine word.number;
    undefine word.slot;
    lanes[i].marker_lost := true;
  elsif fault != NO_FAULT then
    word.faulted := true;
    switch fault
      case CORRUPT_1: word.number := (word.number + 1) % FRAMES;
      case CORRUPT_2: word.number := (word.number + 2) % FRAMES;
      case CORRUPT_3: word.number := (word.number + 3) % FRAMES;
    end;
  end;
  lanes[i].position := (lanes[i].position + 1) % CYCLE_SLOTS;

  -- Handshake and write use the flop values before this edge. The request
  -- drops on an edge after the one that cleared the pointer.
  was_acknowledged := lanes[i].acknowledge_stage2;
  if lanes[i].clear_request then
    if was_acknowledged then
      if !lane_in_reset(i) & !isundefined(lanes[i].write_pointer) then
        if lanes[i].write_pointer = 0 then
          lanes[i].clear_request := false;
        end;
      end;
      lanes[i].write_pointer := 0;
      -- Storage has no reset. Entries left from before the clear are made
      -- undefined so that any later read of one is reported.
      undefine lanes[i].storage;
    end;
    lanes[i].dropped := false;
  elsif !was_acknowledged then
    lanes[i].dropped := false;
    if word.kind != IDLE then
      used := (lanes[i].write_pointer + POINTERS - lanes[i].read_stage2) % POINTERS;
      if used > DEPTH then
        error "lane sees more than DEPTH words in its buffer";
      elsif used = DEPTH then
        lanes[i].dropped := true;
      else
        if !isundefined(lanes[i].storage[lanes[i].write_pointer % DEPTH].kind) then
          error "lane overwrites a word the core has not read";
        end;
        if lanes[i].marker_lost then
          word.faulted := true;
          lanes[i].marker_lost := false;
        end;
        lanes[i].storage[lanes[i].write_pointer % DEPTH] := word;
        lanes[i].write_pointer := (lanes[i].write_pointer + 1) % POINTERS;
      end;
    end;
  else
    lanes[i].dropped := false;
  end;

  -- Synchronizers, held by either reset, and reset synchronizers
  if lane_in_reset(i) then
    lanes[i].acknowledge_stage1 := false;
    lanes[i].acknowledge_stage2 := false;
    lanes[i].read_stage1 := 0;
    lanes[i].read_stage2 := 0;
  else
    lanes[i].acknowledge_stage2 := lanes[i].acknowledge_stage1;
    lanes[i].acknowledge_stage1 := core[i].clear_acknowledge;
    lanes[i].read_stage2 := lanes[i].read_stage1;
    lanes[i].read_stage1 := core[i].read_pointer;
  end;
  if lanes[i].acknowledge_stage2 & !was_acknowledged & !lanes[i].clear_request then
    error "lane sees clear_acknowledge without its clear_request";
  end;
  if !lanes[i].reset_pin & lanes[i].reset_sync > 0 then
    lanes[i].reset_sync := lanes[i].reset_sync - 1;
  end;
  if !core_reset_pin & lanes[i].core_reset_sync > 0 then
    lanes[i].core_reset_sync := lanes[i].core_reset_sync - 1;
  end;
  if lane_in_reset(i) then
    lanes[i].clear_request := true;
  end;
end;


-- Pointer rotation
--
-- Between clears only pointer differences matter, so every lane's pointers and
-- storage are turned to put the read pointer at zero. This keeps one state for
-- each buffer content instead of one per pointer offset. A lane inside its clear
-- handshake is left alone because the clear itself works with absolute zeros.

procedure rotate(i : lane_t);
var
  shift : pointer_t;
  saved : array [entry_t] of word_t;
begin
  shift := core[i].read_pointer;
  if shift != 0 & !core[i].clear_acknowledge & !core[i].request_stage1 & !core[i].request_stage2
     & !lanes[i].clear_request & !lanes[i].acknowledge_stage1 & !lanes[i].acknowledge_stage2
     & !isundefined(core[i].write_stage1) & !isundefined(core[i].write_stage2) then
    for e : entry_t do
      saved[e] := lanes[i].storage[e];
    end;
    for e : entry_t do
      lanes[i].storage[e] := saved[(e + shift) % DEPTH];
    end;
    core[i].read_pointer := 0;
    core[i].write_stage1 := (core[i].write_stage1 + POINTERS - shift) % POINTERS;
    core[i].write_stage2 := (core[i].write_stage2 + POINTERS - shift) % POINTERS;
    lanes[i].write_pointer := (lanes[i].write_pointer + POINTERS - shift) % POINTERS;
    lanes[i].read_stage1 := (lanes[i].read_stage1 + POINTERS - shift) % POINTERS;
    lanes[i].read_stage2 := (lanes[i].read_stage2 + POINTERS - shift) % POINTERS;
  end;
end;


-- Core clock edge

procedure core_edge(stall : boolean);
var
  eligible : array [lane_t] of boolean;
  member : array [lane_t] of boolean;
  has_head : array [lane_t] of boolean;
  fresh : array [lane_t] of boolean;
  head : array [lane_t] of word_t;
  pop : array [lane_t] of boolean;
  join : array [lane_t] of boolean;
  leave : array [lane_t] of boolean;
  emitted : array [lane_t] of boolean;
  overrun_now : array [lane_t] of boolean;
  occupancy : array [lane_t] of 0..POINTERS-1;
  record_drop : array [lane_t] of boolean;
  members : 0..LANES;
  any_member : boolean;
  merge_word : boolean;
  marker_passed : boolean;
  recovery : boolean;
  settled : boolean;
  context : boolean;
  waiting : boolean;
  all_marker : boolean;
  all_fresh : boolean;
  holders : boolean;
  all_hold : boolean;
  found : boolean;
  chosen : number_t;
  candidate : lane_t;
  emit_lane : lane_t;
  frame_pop : boolean;
  start_pop : boolean;
  left_flag : boolean;
  overrun_flag : boolean;
  clearing : boolean;
  old_next_frame : number_t;
  old_last_frame : number_t;
  old_rejoin_open : boolean;
  distance : number_t;
  was_running : boolean;
begin
  -- Registered state as it was before this edge
  if isundefined(next_frame) then undefine old_next_frame; else old_next_frame := next_frame; end;
  if isundefined(last_frame) then undefine old_last_frame; else old_last_frame := last_frame; end;
  old_rejoin_open := rejoin_open;
  was_running := phase = RUN;

  -- Lane view
  any_member := false;
  merge_word := false;
  settled := !context_last;
  for i : lane_t do
    eligible[i] := !core[i].clear_acknowledge;
    if phase = RUN then
      member[i] := core[i].in_merge & eligible[i];
    else
      member[i] := eligible[i];
    end;
    any_member := any_member | member[i];
    settled := settled & member[i] = core[i].member_last;
    has_head[i] := false;
    undefine head[i];
    pop[i] := false;
    join[i] := false;
    leave[i] := false;
    emitted[i] := false;
    overrun_now[i] := core[i].dropped_stage2;
    record_drop[i] := false;
    undefine occupancy[i];
    if eligible[i] then
      if isundefined(core[i].write_stage2) then
        error "core uses a write pointer sampled before the lane cleared it";
      end;
      occupancy[i] := (core[i].write_stage2 + POINTERS - core[i].read_pointer) % POINTERS;
      if occupancy[i] > DEPTH then
        error "core sees more than DEPTH words in a lane buffer";
      end;
      if occupancy[i] > 0 then
        if isundefined(lanes[i].storage[core[i].read_pointer % DEPTH].kind) then
          error "core reads a buffer entry that holds no word";
        end;
        has_head[i] := true;
        head[i] := lanes[i].storage[core[i].read_pointer % DEPTH];
      end;
    end;
    fresh[i] := has_head[i] & core[i].head_valid_last & !core[i].popped_last;
    merge_word := merge_word | member[i] & has_head[i];
  end;
  context := false;
  frame_pop := false;
  start_pop := false;
  marker_passed := false;
  recovery := false;

  if phase = START then
    -- Discard up to the first frame marker and hold it
    holders := false;
    all_hold := true;
    all_fresh := true;
    for i : lane_t do
      if eligible[i] then
        if has_head[i] & head[i].kind = FRAME then
          holders := true;
        else
          all_hold := false;
          pop[i] := has_head[i];
        end;
        all_fresh := all_fresh & (!(has_head[i] & head[i].kind = FRAME) | fresh[i]);
      end;
    end;

    if sweep_left > 0 then
      sweep_left := sweep_left - 1;
    elsif any_member then
      found := false;
      if all_hold & settled & all_fresh then
        undefine candidate;
        for i : lane_t do
          if isundefined(candidate) & eligible[i] then
            candidate := i;
          end;
        end;
        if !isundefined(first_holder) then
          candidate := first_holder;
        end;
        found := true;
        for i : lane_t do
          if eligible[i] & head[i].number != head[candidate].number then
            found := false;
          end;
        end;
      end;
      if found then
        start_pop := true;
      elsif isundefined(first_holder) then
        if holders then
          for i : lane_t do
            if isundefined(first_holder) & eligible[i] & has_head[i] & head[i].kind = FRAME then
              first_holder := i;
            end;
          end;
          timer := 0;
          context := true;
        end;
      elsif !(eligible[first_holder] & has_head[first_holder] & head[first_holder].kind = FRAME) then
        -- The first holder was reset: the choice starts again
        undefine first_holder;
        undefine timer;
        context := true;
      elsif timer < marker_wait() then
        timer := timer + 1;
      elsif settled & all_fresh then
        candidate := first_holder;
        start_pop := true;
      end;
      if start_pop then
        chosen := head[candidate].number;
        emit_lane := candidate;
        for i : lane_t do
          if eligible[i] & has_head[i] & head[i].kind = FRAME & head[i].number = chosen then
            pop[i] := true;
            join[i] := true;
          end;
        end;
        context := true;
      end;
    end;

  elsif !any_member then
    -- No lane left in the merge: restart after the readout
    if readout_left = 0 then
      enter_start();
      context := true;
    end;

  elsif readout_left > 0 then
    undefine timer;

  elsif !isundefined(stall_timer) & stall_timer = STALL_WAIT & !merge_word then
    -- Stall timeout: every lane in the merge leaves without a pop
    for i : lane_t do
      if member[i] then
        leave[i] := true;
      end;
    end;
    recovery := true;
    merge_recovered := true;
    undefine timer;
    context := true;

  else
    waiting := false;
    all_marker := true;
    all_fresh := true;
    found := false;
    for i : lane_t do
      if member[i] then
        if has_head[i] & head[i].kind != PHOTON then
          waiting := true;
          all_fresh := all_fresh & fresh[i];
        else
          all_marker := false;
        end;
        found := found | has_head[i] & head[i].kind = PHOTON;
      end;
    end;
    -- A lane out of the merge that holds next_frame runs the timer too. Its
    -- number compare is registered, so it counts only while fresh and settled.
    if RULE_HELD_MARKER_TIMER = 1 then
      for i : lane_t do
        if eligible[i] & !member[i] & fresh[i] & settled & head[i].kind = FRAME & head[i].number = next_frame then
          waiting := true;
        end;
      end;
    end;

    if RULE_PHOTON_BEFORE_SHOT = 1 & rejoin_open & found then
      -- A photon ahead of the frame's first shot marker means a lost shot marker.
      -- No photon leaves while rejoin_open is set, so rejoin_open marks exactly
      -- the part of the frame before its first shot marker.
      for i : lane_t do
        if member[i] & has_head[i] & head[i].kind = PHOTON then
          leave[i] := true;
          pop[i] := true;
        end;
      end;
      context := true;
      if !waiting then
        undefine timer;
      elsif isundefined(timer) then
        timer := 1;
      elsif timer < marker_wait() then
        timer := timer + 1;
      end;

    elsif all_marker & settled & all_fresh then
      found := false;
      for i : lane_t do
        if member[i] & head[i].kind = SHOT then
          found := true;
        end;
      end;

      if found then
        -- Rule 1: a shot marker is next
        found := false;
        if shot_known then
          for i : lane_t do
            if member[i] & head[i].kind = SHOT & head[i].number = (last_shot + 1) % SHOTS then
              found := true;
            end;
          end;
        end;
        if found then
          chosen := (last_shot + 1) % SHOTS;
        else
          undefine candidate;
          for i : lane_t do
            if isundefined(candidate) & member[i] & head[i].kind = SHOT then
              candidate := i;
            end;
          end;
          chosen := head[candidate].number;
        end;
        undefine emit_lane;
        for i : lane_t do
          if member[i] then
            if head[i].kind = SHOT & head[i].number = chosen then
              pop[i] := true;
              emitted[i] := true;
              if isundefined(emit_lane) then
                emit_lane := i;
              end;
            elsif head[i].kind = FRAME & head[i].number = next_frame then
              leave[i] := true;
            else
              leave[i] := true;
              pop[i] := true;
            end;
          end;
        end;
        shot_known := true;
        last_shot := chosen;
        rejoin_open := false;
        current_shot := head[emit_lane].slot;
        for i : lane_t do
          if emitted[i] then
            check_order(i, head[i].slot);
            if head[i].slot != current_shot then
              check[i].clean := false;
            end;
          end;
        end;

      else
        -- Rule 2: every lane in the merge shows a frame marker
        found := false;
        for i : lane_t do
          if member[i] & head[i].number = next_frame then
            found := true;
          end;
        end;
        if found then
          chosen := next_frame;
        else
          undefine candidate;
          for i : lane_t do
            if isundefined(candidate) & member[i] then
              candidate := i;
            end;
          end;
          chosen := head[candidate].number;
        end;
        undefine emit_lane;
        for i : lane_t do
          if member[i] then
            pop[i] := true;
            if head[i].number = chosen then
              emitted[i] := true;
              if isundefined(emit_lane) then
                emit_lane := i;
              end;
            else
              leave[i] := true;
            end;
          end;
        end;
        -- Lanes out of the merge that hold next_frame join on the same pop
        if chosen = next_frame then
          for i : lane_t do
            if eligible[i] & !member[i] & !leave[i] & fresh[i] & head[i].kind = FRAME & head[i].number = next_frame then
              pop[i] := true;
              join[i] := true;
            end;
          end;
        end;
        next_frame := (chosen + 1) % FRAMES;
        last_frame := chosen;
        rejoin_open := true;
        readout_left := READOUT_CYCLES;
        frame_pop := true;
      end;
      undefine timer;
      context := true;

    elsif all_marker then
      if isundefined(timer) then
        timer := 1;
      elsif timer < marker_wait() then
        timer := timer + 1;
      end;

    elsif !isundefined(timer) & timer = marker_wait() then
      -- Wait timeout: lanes in the merge without a marker leave
      for i : lane_t do
        if member[i] & !(has_head[i] & head[i].kind != PHOTON) then
          leave[i] := true;
        end;
      end;
      context := true;

    else
      -- Photons, round-robin among the lanes in the merge
      undefine candidate;
      for step : lane_t do
        if isundefined(candidate) then
          if member[(round_robin + step) % LANES] & has_head[(round_robin + step) % LANES]
             & head[(round_robin + step) % LANES].kind = PHOTON then
            candidate := (round_robin + step) % LANES;
          end;
        end;
      end;
      if !isundefined(candidate) then
        pop[candidate] := true;
        round_robin := (candidate + 1) % LANES;
        rejoin_open := false;
        check_order(candidate, head[candidate].slot);
        if isundefined(current_shot) then
          check[candidate].clean := false;
        elsif head[candidate].slot - 1 != current_shot | isundefined(check[candidate].frame) then
          check[candidate].clean := false;
        elsif frame_of(head[candidate].slot) != check[candidate].frame then
          check[candidate].clean := false;
        end;
        if check[candidate].photons <= PHOTONS_PER_FRAME then
          check[candidate].photons := check[candidate].photons + 1;
        end;
      end;
      if !waiting then
        undefine timer;
      elsif isundefined(timer) then
        timer := 1;
      elsif timer < marker_wait() then
        timer := timer + 1;
      end;
    end;
  end;

  -- Lanes out of the merge: discard up to next_frame, or rejoin on last_frame while the window is open
  if phase = RUN then
    for i : lane_t do
      if eligible[i] & !core[i].in_merge & has_head[i] & !join[i] & !leave[i] then
        if head[i].kind != FRAME then
          pop[i] := true;
        elsif fresh[i] & settled & head[i].number != old_next_frame then
          pop[i] := true;
          if (old_rejoin_open | SEEDED_BUG = 2) & SEEDED_BUG != 1 & !isundefined(old_last_frame)
             & head[i].number = old_last_frame then
            join[i] := true;
            core[i].frame_left := false;
            check[i].frame := (frame_of(head[i].slot) + 1) % FRAMES;
            context := true;
          end;
          distance := (head[i].number + FRAMES - old_next_frame) % FRAMES;
          if RULE_STALL_MARKER_AHEAD = 1 then
            if distance >= 1 & distance <= FRAMES / 2 - 1 then
              marker_passed := true;
            end;
          elsif !isundefined(old_last_frame) & head[i].number != old_last_frame then
            marker_passed := true;
          end;
        end;
      end;
    end;
  end;

  -- Stall timer, started only by a frame marker that passes an empty merge
  if RULE_STALL_TIMER = 0 | !was_running | !any_member | readout_left > 0 | merge_word | recovery then
    undefine stall_timer;
  elsif !isundefined(stall_timer) then
    if stall_timer < STALL_WAIT then
      stall_timer := stall_timer + 1;
    end;
  elsif marker_passed | SEEDED_BUG = 4 then
    stall_timer := 1;
  end;

  -- A marker fault on the only lane in the merge cannot be seen by the merge
  members := 0;
  for i : lane_t do
    if phase = RUN & member[i] then
      members := members + 1;
    end;
  end;
  for i : lane_t do
    if phase = RUN & member[i] & pop[i] & !leave[i] & head[i].faulted & members = 1 & !frame_pop then
      check[i].alone_fault := true;
    end;
  end;

  -- Lanes that leave, and lanes masked by their clear handshake
  for i : lane_t do
    if leave[i] then
      if !fault_seen & !recovery then
        error "a lane leaves the merge in a run without marker faults or stalls";
      end;
      core[i].in_merge := false;
      core[i].frame_left := true;
      undefine check[i].last_out;
    end;
    if core[i].in_merge & !eligible[i] then
      core[i].in_merge := false;
      core[i].frame_left := true;
      undefine check[i].last_out;
    end;
    if overrun_now[i] & phase = RUN & !fault_seen then
      error "overrun in a run without marker faults or stalls";
    end;
  end;

  -- Frame marker at the end of a frame: flags and checks
  if frame_pop then
    undefine candidate;
    for i : lane_t do
      left_flag := core[i].frame_left | leave[i] | !eligible[i];
      overrun_flag := core[i].frame_overrun | overrun_now[i];
      if !left_flag & !overrun_flag & !check[i].alone_fault then
        if !check[i].clean then
          error "unflagged frame holds words of another shot or frame";
        end;
        if !emitted[i] then
          error "unflagged lane did not end the frame with the merge";
        elsif isundefined(check[i].frame) then
          error "unflagged frame ends on another frame's marker";
        elsif frame_of(head[i].slot) != check[i].frame then
          error "unflagged frame ends on another frame's marker";
        elsif check[i].photons != PHOTONS_PER_FRAME then
          error "unflagged frame lost or repeated photons";
        end;
        if isundefined(candidate) then
          candidate := i;
        elsif frame_of(head[i].slot) != frame_of(head[candidate].slot) then
          error "unflagged frame holds two lanes' different frames";
        end;
      end;
      if emitted[i] then
        check_order(i, head[i].slot);
      end;
    end;
    progress := true;
  end;

  -- START ends on the agreed frame marker
  if start_pop then
    progress := true;
    phase := RUN;
    next_frame := (chosen + 1) % FRAMES;
    last_frame := chosen;
    rejoin_open := true;
    shot_known := false;
    undefine last_shot;
    undefine timer;
    undefine first_holder;
    undefine current_shot;
  end;

  if frame_pop | start_pop then
    for i : lane_t do
      check[i].photons := 0;
      check[i].clean := true;
      check[i].alone_fault := false;
      if emitted[i] | join[i] then
        check[i].frame := (frame_of(head[i].slot) + 1) % FRAMES;
      else
        undefine check[i].frame;
      end;
    end;
  end;

  -- Membership and per-frame flags
  for i : lane_t do
    if join[i] then
      core[i].in_merge := true;
      check[i].out_frames := 0;
      if !isundefined(check[i].last_out) then
        error "joining lane still has an order history";
      end;
      check_order(i, head[i].slot);
    end;
    -- A frame that starts while words queued ahead of a drop are still
    -- waiting may hold the dropped word
    if frame_pop | start_pop then
      core[i].frame_left := !core[i].in_merge;
      core[i].frame_overrun := frame_pop & core[i].drop_ahead > 0;
    end;
    if overrun_now[i] & was_running then
      core[i].frame_overrun := true;
      record_drop[i] := RULE_DROP_COUNT = 1;
    end;

    -- Words ahead of the last drop: the write pointer that arrives with the
    -- drop pulse is where the dropped word would have gone. Pops are counted
    -- a cycle late, from the registered pop.
    if core[i].clear_acknowledge | core[i].request_stage2 | !was_running then
      core[i].drop_ahead := 0;
    elsif record_drop[i] then
      core[i].drop_ahead := occupancy[i];
    elsif core[i].popped_last & core[i].drop_ahead > 0 then
      core[i].drop_ahead := core[i].drop_ahead - 1;
    end;
  end;

  -- Lanes kept out of the merge too long
  for i : lane_t do
    if !eligible[i] then
      check[i].out_frames := 0;
    end;
  end;
  if frame_pop then
    for i : lane_t do
      if core[i].in_merge | !eligible[i] then
        check[i].out_frames := 0;
      elsif !lanes[i].stopped & check[i].out_frames <= OUT_FRAMES_MAX + 1 then
        check[i].out_frames := check[i].out_frames + 1;
        if check[i].out_frames > OUT_FRAMES_MAX + (fault_seen ? 1 : 0) then
          error "an eligible lane stays out of the merge";
        end;
      end;
    end;
  end;

  -- Readout hold, with back-pressure on its last cycle
  if readout_left > 0 & !frame_pop then
    if readout_left = 1 & stall then
      if stalling then
        stall_cycles := stall_cycles + 1;
      else
        stall_cycles := 1;
      end;
      stalling := true;
    else
      readout_left := readout_left - 1;
      stalling := false;
      undefine stall_cycles;
    end;
  end;

  -- Registered view for the next cycle's number compares
  context_last := context;
  for i : lane_t do
    core[i].head_valid_last := has_head[i];
    core[i].popped_last := pop[i];
    if phase = RUN then
      core[i].member_last := core[i].in_merge & !core[i].clear_acknowledge;
    else
      core[i].member_last := !core[i].clear_acknowledge;
    end;
  end;

  -- Pops, clear handshake and synchronizers
  for i : lane_t do
    clearing := core[i].clear_acknowledge | core[i].request_stage2;
    if clearing then
      core[i].read_pointer := 0;
    elsif pop[i] then
      undefine lanes[i].storage[core[i].read_pointer % DEPTH];
      core[i].read_pointer := (core[i].read_pointer + 1) % POINTERS;
    end;
    if !core[i].clear_acknowledge then
      core[i].clear_acknowledge := core[i].request_stage2;
      core[i].request_seen := core[i].request_stage2;
    elsif core[i].request_stage2 then
      core[i].request_seen := true;
    elsif core[i].request_seen then
      core[i].clear_acknowledge := false;
      core[i].request_seen := false;
    end;
    if clearing then
      core[i].write_stage1 := 0;
      core[i].write_stage2 := 0;
    else
      if isundefined(core[i].write_stage1) then
        undefine core[i].write_stage2;
      else
        core[i].write_stage2 := core[i].write_stage1;
      end;
      if isundefined(lanes[i].write_pointer) then
        undefine core[i].write_stage1;
      else
        core[i].write_stage1 := lanes[i].write_pointer;
      end;
    end;
    core[i].request_stage2 := core[i].request_stage1;
    core[i].request_stage1 := lanes[i].clear_request;
    core[i].dropped_stage2 := core[i].dropped_stage1;
    core[i].dropped_stage1 := lanes[i].dropped;
  end;
end;


-- One core cycle: the core edge, then any lane edges inside the cycle

ruleset edge0 : boolean; edge1 : boolean; fault_lane : lane_t; fault : fault_t; stall : boolean do
  rule "cycle"
    (edge0 -> due(0)) & (edge1 -> due(1))
    & (lag(0) = SKEW_CYCLES -> edge0) & (lag(1) = SKEW_CYCLES -> edge1)
    & (fault = NO_FAULT -> fault_lane = 0)
    & (fault != NO_FAULT ->
         MARKER_FAULTS = 1 & events < EVENT_BUDGET
         & (fault_lane = 0 -> edge0) & (fault_lane = 1 -> edge1)
         & !lanes[fault_lane].stopped & !lanes[fault_lane].clear_request
         & marker_next(fault_lane))
    & (stall -> core_reset_sync = 0 & readout_left = 1
                & (stalling & stall_cycles < STALL_MAX | !stalling & READOUT_STALLS = 1 & events < EVENT_BUDGET))
    & (!powered -> source_time < FRAME_SLOTS * SLOT_CYCLES - 1)
  ==>
  begin
    progress := false;
    if fault != NO_FAULT | stall & !stalling then
      events := events + 1;
      fault_seen := true;
    end;
    if fault != NO_FAULT then
      lane_fault_seen := true;
    end;

    if core_reset_sync = 0 then
      core_edge(stall);
    elsif !core_reset_pin then
      core_reset_sync := core_reset_sync - 1;
    end;

    lanes[0].recent_edge := edge0;
    lanes[1].recent_edge := edge1;
    if edge0 then
      if fault_lane = 0 then lane_edge(0, fault); else lane_edge(0, NO_FAULT); end;
    end;
    if edge1 then
      if fault_lane = 1 then lane_edge(1, fault); else lane_edge(1, NO_FAULT); end;
    end;

    -- No start or frame marker for too long, counted while some running lane
    -- is out of its clear handshake and the readout is not stalled
    if progress | core_reset_sync > 0 | stalling
       | forall i : lane_t do core[i].clear_acknowledge | lanes[i].stopped end then
      quiet_frames := 0;
    elsif source_time % (FRAME_SLOTS * SLOT_CYCLES) = 0 then
      quiet_frames := quiet_frames + 1;
      if quiet_frames > QUIET_FRAMES_MAX then
        error "no frame marker leaves the merge";
      end;
    end;

    for i : lane_t do
      rotate(i);
    end;
    source_time := (source_time + 1) % CYCLE_TIME;
  end;
end;


-- Resets and faults between cycles

rule "core reset asserted"
  powered & !core_reset_pin & CORE_RESETS = 1 & events < EVENT_BUDGET
==>
begin
  events := events + 1;
  progress := false;
  core_reset_assert();
end;

rule "core reset released"
  core_reset_pin & powered
==>
begin
  progress := false;
  core_reset_pin := false;
end;

ruleset i : lane_t do
  rule "lane reset asserted"
    powered & !lanes[i].reset_pin & events < EVENT_BUDGET & lane_resets < RESET_BUDGET
  ==>
  begin
    events := events + 1;
    -- Counted only where RESET_BUDGET is below EVENT_BUDGET, because the count
    -- would otherwise split states that differ in nothing else
    if RESET_BUDGET < EVENT_BUDGET then
      lane_resets := lane_resets + 1;
    end;
    progress := false;
    lane_reset_assert(i);
  end;

  rule "lane reset released"
    lanes[i].reset_pin & powered
  ==>
  begin
    progress := false;
    lanes[i].reset_pin := false;
  end;

  rule "lane stops"
    powered & !lanes[i].stopped & events < EVENT_BUDGET & stopped_lanes() < STOP_BUDGET
  ==>
  begin
    events := events + 1;
    fault_seen := true;
    lane_fault_seen := true;
    progress := false;
    lanes[i].stopped := true;
  end;
end;


-- Power-up: every reset asserted, lane clocks running, all released together
-- at some cycle of the first frame

rule "power-up resets released"
  !powered
==>
begin
  powered := true;
  core_reset_pin := false;
  for i : lane_t do
    lanes[i].reset_pin := false;
  end;
end;

startstate
begin
  source_time := 0;
  for i : lane_t do
    lanes[i].position := 0;
    lanes[i].marker_lost := false;
    lanes[i].recent_edge := false;
    lanes[i].stopped := false;
    undefine lanes[i].write_pointer;
    undefine lanes[i].storage;
    lanes[i].core_reset_sync := 2;
    lane_reset_assert(i);
    core[i].in_merge := false;
  end;
  events := 0;
  lane_resets := 0;
  fault_seen := false;
  lane_fault_seen := false;
  progress := false;
  powered := false;
  core_reset_assert();
  events := 0;
end;


-- Pauses between frames and readout holds, however long, must never let the
-- stall timer expire while every lane sends its markers
invariant "stall timer expires in a run without a marker fault or stopped lane"
  merge_recovered -> lane_fault_seen;
