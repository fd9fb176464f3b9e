// Lane buffer, read side (core clock)
//
// The lane's Gray write pointer is synchronized and decoded into a register, and a word is fetched from
// the lane's storage only when that pointer shows it written. Fetched words go into a two-entry queue
// (head and second), so the merge decides from flops and can pop the lane on every cycle. The core end
// of the clear handshake empties the queue and holds both pointers at zero while clear_acknowledge is
// high; clear_acknowledge is set by the core reset. For the frame flags a counted drop records how many
// words are queued ahead of it, and drop_pending stays high until the merge has popped them.
module pcc_lane_read
  import pcc_gray_pkg::*;
#(
  parameter  int LANE_DEPTH    = 32,
  localparam int POINTER_WIDTH = pointer_width(LANE_DEPTH)
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic [POINTER_WIDTH-1:0]   write_gray,
  input  logic [LANE_DEPTH*16-1:0]   storage,
  input  logic                       word_dropped,
  input  logic                       clear_request,
  output logic [POINTER_WIDTH-1:0]   read_gray,
  output logic                       clear_acknowledge,
  input  logic                       pop,
  input  logic                       drop_record,
  output logic                       head_valid,
  output logic [15:0]                head_word,
  output logic                       buffer_full,
  output logic                       lane_held,
  output logic                       word_dropped_sync,
  output logic                       drop_pending
);


  localparam logic [POINTER_WIDTH-1:0] ZERO_CODE = POINTER_WIDTH'(pointer_encode('0, LANE_DEPTH));

  // Five words below the LANE_DEPTH + 2 that the buffer and head queue hold. Up to four more words arrive
  // before the merge's pop frees an entry at the lane side, and one is kept in hand. A lane within the
  // tolerated skew holds at most LANE_DEPTH - 5.
  localparam int FULL_LEVEL = LANE_DEPTH - 3;

  logic [POINTER_WIDTH-1:0]   write_gray_sync;
  logic [POINTER_WIDTH-1:0]   write_count;
  logic                       request_sync;
  logic                       request_seen;
  logic                       clearing;
  logic                       dropped_sync;
  logic                       dropped_previous;
  logic [POINTER_WIDTH-1:0]   read_count;
  logic [LANE_DEPTH-1:0]      read_select;
  logic [POINTER_WIDTH-1:0]   read_count_next;
  logic [POINTER_WIDTH-1:0]   read_gray_next;
  logic [15:0]                storage_word;
  logic                       available;
  logic                       pop_head;
  logic                       fetch;
  logic                       second_valid;
  logic [15:0]                second_word;
  logic [POINTER_WIDTH-1:0]   stored_words;
  logic [POINTER_WIDTH-1:0]   held_words;
  logic [POINTER_WIDTH-1:0]   drop_ahead;
  logic                       popped;

  // Crossings from the lane
  pcc_sync #(
    .WIDTH(POINTER_WIDTH)
  ) write_pointer_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (write_gray),
    .data_out(write_gray_sync)
  );

  pcc_sync #(
    .WIDTH(1)
  ) request_sync_stages (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (clear_request),
    .data_out(request_sync)
  );

  pcc_sync #(
    .WIDTH(1)
  ) dropped_sync_stages (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (word_dropped),
    .data_out(dropped_sync)
  );

  // Clear handshake, core end
  // After a core reset the request synchronizer reads 0 until the lane's request has crossed, so the
  // acknowledge may only fall after the request has been seen high.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_acknowledge <= 1'b1;
      request_seen      <= 1'b0;
    end else if (!clear_acknowledge) begin
      clear_acknowledge <= request_sync;
      request_seen      <= request_sync;
    end else if (request_sync) begin
      request_seen <= 1'b1;
    end else if (request_seen) begin
      clear_acknowledge <= 1'b0;
      request_seen      <= 1'b0;
    end
  end

  assign clearing  = clear_acknowledge || request_sync;
  assign lane_held = clear_acknowledge;

  // Decoded write pointer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_count <= '0;
    end else if (clearing) begin
      write_count <= '0;
    end else begin
      write_count <= POINTER_WIDTH'(pointer_decode(pointer_t'(write_gray_sync), LANE_DEPTH));
    end
  end

  // Fetch from storage
  // The read entry is a one-hot select, so each select flop drives only its entry's 16 gates of the
  // AND-OR read tree instead of a binary address fanning out to every entry.
  always_comb begin
    storage_word = '0;
    for (int entry = 0; entry < LANE_DEPTH; entry++) begin
      storage_word = storage_word | (storage[entry*16+:16] & {16{read_select[entry]}});
    end
  end

  assign available    = !pointer_empty(pointer_t'(write_count), pointer_t'(read_count));
  assign pop_head     = pop && head_valid;
  assign fetch        = available && (pop_head || !second_valid);

  assign read_count_next   = POINTER_WIDTH'(pointer_increment(pointer_t'(read_count), LANE_DEPTH));
  assign read_gray_next    = POINTER_WIDTH'(pointer_encode(pointer_t'(read_count_next), LANE_DEPTH));

  // Read pointer
  // No reset: these are cleared on the clock while the acknowledge is high, so a core reset never
  // makes the Gray code jump in several bits toward the lane's live synchronizer.
  always_ff @(posedge clock) begin
    if (clearing) begin
      read_count   <= '0;
      read_select  <= LANE_DEPTH'(1);
      read_gray    <= ZERO_CODE;
    end else if (fetch) begin
      read_count   <= read_count_next;
      read_select  <= {read_select[LANE_DEPTH-2:0], read_select[LANE_DEPTH-1]};
      read_gray    <= read_gray_next;
    end
  end

  // Head and second entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid   <= 1'b0;
      head_word    <= '0;
      second_valid <= 1'b0;
      second_word  <= '0;
    end else if (clearing) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (pop_head) begin
      if (second_valid) begin
        head_word    <= second_word;
        second_valid <= fetch;
        if (fetch) begin
          second_word <= storage_word;
        end
      end else begin
        head_valid <= fetch;
        if (fetch) begin
          head_word <= storage_word;
        end
      end
    end else if (fetch) begin
      if (head_valid) begin
        second_valid <= 1'b1;
        second_word  <= storage_word;
      end else begin
        head_valid <= 1'b1;
        head_word  <= storage_word;
      end
    end
  end

  // Buffer full, for the merge's marker wait
  assign stored_words = POINTER_WIDTH'(pointer_occupancy(pointer_t'(write_count), pointer_t'(read_count),
                                                         LANE_DEPTH));
  assign held_words   = stored_words + POINTER_WIDTH'(head_valid) + POINTER_WIDTH'(second_valid);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= !clearing && (held_words >= POINTER_WIDTH'(FULL_LEVEL));
    end
  end

  // One pulse per run of dropped words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_previous  <= 1'b0;
      word_dropped_sync <= 1'b0;
    end else begin
      dropped_previous  <= dropped_sync;
      word_dropped_sync <= dropped_sync && !dropped_previous;
    end
  end

  // Words ahead of the last counted drop
  // The write pointer that arrives with the drop pulse is where the dropped word would have gone, so the
  // words held at that point all came before it. Pops are counted a cycle late to keep the merge's pop off
  // this register. The count is exact whenever a lane pops a frame marker, because a marker pops only when
  // the lane was not popped in the cycle before.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      popped     <= 1'b0;
      drop_ahead <= '0;
    end else begin
      popped <= pop_head;
      if (clearing) begin
        drop_ahead <= '0;
      end else if (drop_record) begin
        drop_ahead <= held_words;
      end else if (popped && (drop_ahead != '0)) begin
        drop_ahead <= drop_ahead - 1'b1;
      end
    end
  end

  assign drop_pending = drop_ahead != '0;

endmodule
