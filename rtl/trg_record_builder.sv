// Record builder: turns a trigger into a record of the surrounding frames
//
// A good frame that matches an enabled condition gives a trigger. With no record
// open, it opens one: we look back through the index for up to PRE_FRAMES earlier
// frames that history still holds, write the record header, then each frame's
// header and data in order, waiting for the POST_FRAMES later frames as they
// close, and finish with an end word that says whether the record is complete,
// overwritten, or cut short by a stop.

module trg_record_builder
  import trg_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         armed,
  input  logic [15:0]  condition_enable,
  input  logic [1:0]   pre_frames,
  input  logic [1:0]   post_frames,

  input  logic         frame_closed,
  input  logic [7:0]   closed_number,
  input  logic [2:0]   closed_status,
  input  logic [15:0]  closed_mask,
  input  logic [63:0]  closed_stamp,
  input  logic [7:0]   frames_started,
  input  logic [7:0]   frames_done,
  input  logic [11:0]  word_count,

  output logic [2:0]   index_select,
  input  logic         index_valid,
  input  logic [11:0]  index_start,
  input  logic [10:0]  index_length,
  input  logic [2:0]   index_status,
  input  logic [63:0]  index_stamp,

  output logic         read_request,
  output logic [9:0]   read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [63:0]  read_data,

  output logic         fifo_write,
  output logic [127:0] fifo_data,
  input  logic         fifo_full,
  input  logic         fifo_flushing,

  output logic         trigger_valid,
  output logic [63:0]  trigger_stamp,
  output logic [15:0]  trigger_mask,
  output logic         trigger_missed,
  output logic         record_open,
  output logic         record_busy
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    HEADER,
    FRAME_WAIT,
    FRAME_HEADER,
    READ_LOW,
    READ_HIGH,
    WAIT_DATA,
    WRITE_DATA,
    CLOSE,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  record_number;
  logic [7:0]  header_number;
  logic [7:0]  trigger_frame;
  logic [7:0]  last_frame;
  logic [7:0]  frame_number;
  logic [7:0]  check_frame;
  logic [1:0]  found;
  logic [15:0] record_mask;
  logic [63:0] record_stamp;
  logic [11:0] next_read;
  logic [8:0]  history_left;
  logic [7:0]  record_words_left;
  logic [1:0]  outstanding;
  logic        have_low;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic        lost;
  logic        stop;
  logic [7:0]  end_status;

  logic        trigger_now;
  logic        open_now;
  logic        accepted;
  logic [11:0] word_lag;
  logic [7:0]  entry_lag;
  logic [7:0]  check_lag;
  logic [11:0] check_word_lag;
  logic [7:0]  close_lag;
  logic        frames_needed;
  logic        words_needed;
  logic        words_lost_now;
  logic        entry_lost_now;
  logic        check_ok;
  logic [1:0]  found_next;
  logic        check_last;
  logic        frame_ready;
  logic        all_sent;
  logic [8:0]  frame_words;
  logic [7:0]  frame_record_words;
  logic        frame_advance;
  logic        lost_next;
  logic [7:0]  frame_number_next;
  logic [7:0]  check_frame_next;
  logic        other_frame;
  logic        other_frame_next;
  logic        index_busy;
  logic [2:0]  index_number;
  logic [127:0] header_word;
  logic [127:0] frame_word;
  logic [127:0] data_word;
  logic [127:0] end_word;
  logic [127:0] record_word;

  // Load selects, one copy per 16-bit lane of fifo_data
  logic [7:0]  load_header;
  logic [7:0]  load_frame;
  logic [7:0]  load_data;
  logic [7:5]  load_end;
  logic [7:0]  hold_word;

  // Trigger decision
  assign trigger_now = frame_closed & armed & (closed_status == 3'b001) & ((closed_mask & condition_enable) != 16'h0);
  assign open_now = trigger_now & (state == IDLE) & ~fifo_flushing;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      trigger_valid <= 1'b0;
      trigger_missed <= 1'b0;
    end else begin
      trigger_valid <= trigger_now;
      trigger_missed <= trigger_now & ~open_now;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_closed) begin
      trigger_stamp <= closed_stamp;
      trigger_mask <= closed_mask & condition_enable;
    end
  end

  // Overwrite watch
  // Word counts are 12 bits and frame numbers 8 bits, so a lag is only read as
  // lost while it is below half the range. The watch runs every cycle of an open
  // record, and a lag grows by one at most per cycle, so it is caught in time.
  assign word_lag = word_count - next_read;
  assign entry_lag = frames_started - frame_number;
  assign frames_needed = (last_frame - frame_number) < 8'd128;
  assign entry_lost_now = frames_needed & ~entry_lag[7] & (entry_lag > 8'd8);

  // A word counts as lost only while the record still has to read it, that is
  // the rest of the frame being sent or a frame still to come. Words read before
  // a stall may be overwritten without harm.
  assign words_needed = frames_needed | (history_left != 9'd0);
  assign words_lost_now = words_needed & ~word_lag[11] & (word_lag > 12'd1024);

  assign lost_next = ~(reset | clear | (state == IDLE)) & (lost | words_lost_now | entry_lost_now);

  always_ff @(posedge clk) begin
    lost <= lost_next;
  end

  always_ff @(posedge clk) begin
    if (reset || clear || state == IDLE) begin
      stop <= 1'b0;
    end else begin
      if (!armed) begin
        stop <= 1'b1;
      end
    end
  end

  // Index port
  // The entry to read is registered from the next state, so only a 2:1 mux
  // stands between the flops and the index read mux in the history.
  always_ff @(posedge clk) begin
    index_busy <= state_next != IDLE;
    if (state_next == CHECK) begin
      index_number <= check_frame_next[2:0];
    end else begin
      index_number <= frame_number_next[2:0];
    end
  end

  assign index_select = index_busy ? index_number : closed_number[2:0];

  // Earlier frames, newest first
  assign check_lag = frames_started - check_frame;
  assign check_word_lag = word_count - index_start;
  assign check_ok = (found != pre_frames) & index_valid & (check_lag <= 8'd8) & (check_word_lag <= 12'd1024);
  assign found_next = found + {1'b0, check_ok};
  assign check_last = ~check_ok | (found_next == pre_frames);

  // Frame progress
  assign close_lag = frames_done - frame_number;
  assign frame_ready = (close_lag != 8'd0) & ~close_lag[7];
  assign all_sent = ~frames_needed;
  assign frame_words = 9'((12'(index_length) + 12'd7) >> 3);
  assign frame_record_words = 8'((12'(index_length) + 12'd15) >> 4);

  assign accepted = fifo_write & ~fifo_full;

  // Record sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      record_number <= 8'd0;
    end else if (open_now) begin
      record_number <= record_number + 8'd1;
    end
  end

  // Reads in flight
  // A flush can leave a read in flight, so the count is kept across it.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      outstanding <= 2'd0;
    end else if (read_grant && !read_valid) begin
      outstanding <= outstanding + 2'd1;
    end else if (read_valid && !read_grant) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Next state
  assign frame_advance = ~all_sent & ~lost & ~entry_lost_now & ~stop & armed & frame_ready;

  always_comb begin
    state_next = state;
    if (reset || clear || fifo_flushing) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (open_now) begin
            state_next = CHECK;
          end
        end

        CHECK: begin
          if (check_last) begin
            state_next = HEADER;
          end
        end

        HEADER: begin
          if (accepted) begin
            state_next = FRAME_WAIT;
          end
        end

        FRAME_WAIT: begin
          if (frame_advance) begin
            state_next = FRAME_HEADER;
          end else if (all_sent || lost || entry_lost_now || stop || !armed) begin
            state_next = CLOSE;
          end
        end

        FRAME_HEADER: begin
          if (accepted) begin
            state_next = READ_LOW;
          end else if (lost) begin
            state_next = CLOSE;
          end
        end

        READ_LOW: begin
          if (lost) begin
            state_next = WAIT_DATA;
          end else if (read_request && read_grant) begin
            if (history_left == 9'd1) begin
              state_next = WAIT_DATA;
            end else begin
              state_next = READ_HIGH;
            end
          end
        end

        READ_HIGH: begin
          if (lost || (read_request && read_grant)) begin
            state_next = WAIT_DATA;
          end
        end

        WAIT_DATA: begin
          if (outstanding == 2'd0 && !read_valid && !read_request) begin
            state_next = WRITE_DATA;
          end
        end

        WRITE_DATA: begin
          if (accepted) begin
            if (record_words_left == 8'd1) begin
              state_next = FRAME_WAIT;
            end else begin
              state_next = READ_LOW;
            end
          end
        end

        CLOSE: begin
          state_next = FINISH;
        end

        FINISH: begin
          if (accepted) begin
            state_next = IDLE;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Frame numbers
  // other_frame is kept with frame_number, so the frame header needs no
  // compare against trigger_frame in the cycle it is loaded.
  always_comb begin
    frame_number_next = frame_number;
    check_frame_next = check_frame;
    other_frame_next = other_frame;
    if (!(reset || clear || fifo_flushing)) begin
      case (state)
        IDLE: begin
          frame_number_next = closed_number;
          check_frame_next = closed_number - 8'd1;
          other_frame_next = 1'b0;
        end

        CHECK: begin
          if (check_ok) begin
            frame_number_next = check_frame;
            other_frame_next = check_frame != trigger_frame;
          end
          check_frame_next = check_frame - 8'd1;
        end

        FRAME_WAIT: begin
          if (frame_advance) begin
            frame_number_next = frame_number + 8'd1;
            other_frame_next = (frame_number + 8'd1) != trigger_frame;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    frame_number <= frame_number_next;
    check_frame <= check_frame_next;
    other_frame <= other_frame_next;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (reset || clear || fifo_flushing) begin
      fifo_write <= 1'b0;
      read_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          trigger_frame <= closed_number;
          last_frame <= closed_number + {6'd0, post_frames};
          found <= 2'd0;
          header_number <= record_number;
          record_mask <= closed_mask & condition_enable;
          record_stamp <= closed_stamp;
          next_read <= index_start;
        end

        CHECK: begin
          if (check_ok) begin
            found <= found_next;
            next_read <= index_start;
          end
          if (check_last) begin
            fifo_write <= 1'b1;
          end
        end

        HEADER: begin
          if (accepted) begin
            fifo_write <= 1'b0;
          end
        end

        FRAME_WAIT: begin
          if (lost || entry_lost_now) begin
            end_status <= END_OVERWRITTEN;
          end else if (all_sent) begin
            end_status <= END_COMPLETE;
          end else if (stop || !armed) begin
            end_status <= END_STOPPED;
          end else if (frame_ready) begin
            fifo_write <= 1'b1;
            next_read <= index_start;
            history_left <= frame_words;
            record_words_left <= frame_record_words;
          end
        end

        FRAME_HEADER: begin
          if (accepted) begin
            fifo_write <= 1'b0;
            low_word <= 64'h0;
            high_word <= 64'h0;
            have_low <= 1'b0;
          end else if (lost) begin
            fifo_write <= 1'b0;
            end_status <= END_OVERWRITTEN;
          end
        end

        READ_LOW: begin
          if (lost) begin
            read_request <= 1'b0;
          end else if (read_request && read_grant) begin
            read_request <= 1'b0;
            next_read <= next_read + 12'd1;
            history_left <= history_left - 9'd1;
          end else begin
            read_request <= 1'b1;
          end
        end

        READ_HIGH: begin
          if (lost) begin
            read_request <= 1'b0;
          end else if (read_request && read_grant) begin
            read_request <= 1'b0;
            next_read <= next_read + 12'd1;
            history_left <= history_left - 9'd1;
          end else begin
            read_request <= 1'b1;
          end
        end

        WAIT_DATA: begin
          if (outstanding == 2'd0 && !read_valid && !read_request) begin
            fifo_write <= 1'b1;
          end
        end

        WRITE_DATA: begin
          if (accepted) begin
            fifo_write <= 1'b0;
            record_words_left <= record_words_left - 8'd1;
            low_word <= 64'h0;
            high_word <= 64'h0;
            have_low <= 1'b0;
          end
        end

        CLOSE: begin
          fifo_write <= 1'b1;
        end

        FINISH: begin
          if (accepted) begin
            fifo_write <= 1'b0;
          end
        end

        default: begin
        end
      endcase
      if (read_valid) begin
        if (have_low) begin
          high_word <= read_data;
        end else begin
          low_word <= read_data;
          have_low <= 1'b1;
        end
      end
    end
  end

  // Record words
  // Each word is loaded in the state before its write. The lane selects are
  // registered from the next state and lost, so every fifo_data bit sees a
  // flop-driven select with at most 16 loads and a flat AND-OR of its sources.
  // Data lost to an overwrite selects nothing and loads zero.
  assign header_word = {RECORD_HEADER_TAG, header_number, record_mask, 6'd0, found_next, record_stamp};
  assign frame_word = {FRAME_HEADER_TAG, 5'd0, index_length, 4'd0, ~other_frame, index_status, 8'd0, index_stamp};
  assign data_word = {high_word, low_word};
  assign end_word = {RECORD_END_TAG, end_status, 88'h0};

  // Synthesis merges equal flops, so each lane's copy is kept on its own.
  for (genvar lane = 0; lane < 8; lane++) begin : select_lanes
    (* keep *)
    always_ff @(posedge clk) begin
      load_header[lane] <= state_next == CHECK;
      load_frame[lane] <= state_next == FRAME_WAIT;
      load_data[lane] <= (state_next == WAIT_DATA) & ~lost_next;
      hold_word[lane] <= (state_next != CHECK) & (state_next != FRAME_WAIT) & (state_next != WAIT_DATA) & (state_next != CLOSE);
    end
  end

  for (genvar lane = 5; lane < 8; lane++) begin : end_lanes
    (* keep *)
    always_ff @(posedge clk) begin
      load_end[lane] <= state_next == CLOSE;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      record_word[lane*16 +: 16] = ({16{load_header[lane]}} & header_word[lane*16 +: 16])
                                 | ({16{load_frame[lane]}} & frame_word[lane*16 +: 16])
                                 | ({16{load_data[lane]}} & data_word[lane*16 +: 16])
                                 | ({16{hold_word[lane]}} & fifo_data[lane*16 +: 16]);
    end
    for (int lane = 5; lane < 8; lane++) begin
      record_word[lane*16 +: 16] = record_word[lane*16 +: 16] | ({16{load_end[lane]}} & end_word[lane*16 +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    fifo_data <= record_word;
  end

  assign read_address = next_read[9:0];

  assign record_open = state != IDLE;
  assign record_busy = record_open | trigger_valid | trigger_missed | frame_closed | fifo_flushing;

endmodule
