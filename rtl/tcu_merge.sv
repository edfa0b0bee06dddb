// Merge of the parent stream against the slice's sorted fine keys.
module tcu_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PARENTS
  input  logic         parent_valid,
  input  logic         parent_last,
  input  logic [159:0] parent_data,
  output logic         parent_pop,

  // KEYS
  input  logic [8:0]   key_count,
  input  logic         load_idle,
  output logic         key_read,
  output logic [7:0]   key_address,
  input  logic [31:0]  key_data,

  // PAIRS
  input  logic         pair_ready,
  input  logic         marker_ready,
  output logic         pair_push,
  output logic         marker_push,
  output logic [127:0] pair_features,
  output logic [7:0]   pair_row,
  output logic [4:0]   pair_offset
);

  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    FILL  = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t state;

  // PASS
  logic [1:0] pass_z;
  logic [1:0] pass_y;
  logic [4:0] offset_base;

  // CURRENT PARENT
  logic         current_valid;
  logic         current_exists;
  logic         current_first;
  logic         current_odd;
  logic         current_matched;
  logic [8:0]   current_mark;
  logic [31:0]  current_last_key;
  logic [20:0]  current_line;   // z and y of the window
  logic [10:0]  current_low_x;
  logic [10:0]  current_high_x;
  logic [127:0] current_features;
  logic         current_clk;

  // LOOK-AHEAD
  logic        current_walk;
  logic        first_seen;
  logic [31:0] first_key;
  logic        hint_valid;
  logic        walk_mark;
  logic [31:0] window_key;

  // KEY POINTER
  logic [8:0]  position;
  logic [31:0] key_q;
  logic        have_mark;
  logic [8:0]  mark;
  logic [31:0] previous_key;

  // NEXT PARENTS
  // Two parents wait here, so that the queue pop does not hang on the compare.
  logic         next_valid;
  logic         next_last;
  logic [159:0] next_data;
  logic         next_empty;
  logic         next_full;
  logic         move;
  logic         follow;

  assign parent_pop = parent_valid && !next_full;
  assign next_valid = !next_empty;

  tcu_slice_fifo #(
    .WIDTH (161),
    .DEPTH (2)
  ) u_next (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (parent_pop && !follow),
    .push_data ({parent_last, parent_data}),
    .pop       (move),
    .head_data ({next_last, next_data}),
    .empty     (next_empty),
    .full      (next_full)
  );

  // END BEAT
  // The end beat is pushed from the head of the buffer and never enters the
  // current register, so that it costs no cycle of its own. It goes at once
  // when no parent is held (current_last), or in the cycle in which the last
  // parent of the pass retires.
  logic next_end;
  logic current_last;

  assign next_end     = next_valid && next_last;
  assign current_last = next_end && !current_valid;

  // WINDOW OF THE NEXT PARENT
  // The look-ahead walk takes its window from the first parent of the last pass.
  // A parent behind an end beat that waits alone in the buffer is taken from
  // the parent queue in the cycle in which the end beat leaves (follow), so
  // its window uses the pass after this one.
  logic [1:0]  following_z;
  logic [1:0]  following_y;
  logic [1:0]  window_z;
  logic [1:0]  window_y;
  logic [9:0]  parent_z;
  logic [10:0] parent_y;
  logic [10:0] parent_x;
  logic [11:0] child_z;
  logic [12:0] child_y;
  logic [9:0]  parent_x_less;
  logic [10:0] low_x;
  logic [10:0] high_x;
  logic        window_exists;

  assign following_y = pass_y == 2'd2 ? 2'd0 : pass_y + 2'd1;
  assign following_z = pass_y != 2'd2 ? pass_z : pass_z == 2'd2 ? 2'd0 : pass_z + 2'd1;
  assign window_z    = current_last ? following_z : pass_z;
  assign window_y    = current_last ? following_y : pass_y;

  assign window_key = current_last ? parent_data[31:0] : next_empty ? first_key : next_data[31:0];
  assign parent_z   = window_key[31:22];
  assign parent_y   = window_key[21:11];
  assign parent_x   = window_key[10:0];

  assign child_z       = {1'b0, parent_z, 1'b0} + {10'b0, window_z} - 12'd1;
  assign child_y       = {1'b0, parent_y, 1'b0} + {11'b0, window_y} - 13'd1;
  assign parent_x_less = parent_x[9:0] - 10'd1;
  assign low_x         = parent_x == '0 ? '0 : {parent_x_less, 1'b1};
  assign high_x        = parent_x[10] ? 11'h7ff : {parent_x[9:0], 1'b1};
  assign window_exists = child_z[11:10] == 2'b00 && child_y[12:11] == 2'b00 && parent_x <= 11'd1024;

  // LOOK-AHEAD WALK
  // While no parent of a new pass has arrived, the pointer walks over the keys
  // below the z plane that the last pass's first parent has in the new pass.
  // The walk needs that plane alone, so it also runs when the parent's y or x
  // children fall outside the key range. The first parent stops the walk, and
  // returns to key 0 when the walk has moved and its window starts below that
  // plane.
  logic walk_move;
  logic take_head;
  logic take;
  logic load_current;

  assign walk_move    = !current_valid && next_empty && hint_valid && load_idle;
  assign load_current = take || walk_move;

  // COMPARE
  logic running;
  logic key_exists;
  (* keep *) logic below;
  (* keep *) logic above;
  (* keep *) logic rewind;
  logic end_pass;
  logic skip;
  logic step;
  logic match;
  logic advance;
  logic retire;

  assign running    = current_valid && state == RUN;
  assign key_exists = position < key_count;

  // Both ends of a window lie on one line, so z and y are compared once.
  logic line_below;
  logic line_equal;

  assign line_below = key_q[31:11] < current_line;
  assign line_equal = key_q[31:11] == current_line;
  assign below      = line_below || line_equal && key_q[10:0] < current_low_x;
  assign above      = !line_below && !line_equal || line_equal && key_q[10:0] > current_high_x;

  // A repeated parent or a shared child needs keys behind the pointer again.
  // The window is compared with the last matched key as the parent moves in,
  // so that the compare is done a cycle ahead.
  logic [31:0] window_low;
  logic        below_last;
  logic        below_previous;
  logic        rewind_ahead;

  assign window_low     = {child_z[9:0], child_y[10:0], low_x};
  assign below_last     = window_low <= current_last_key;
  assign below_previous = window_low <= previous_key;

  assign rewind = running && current_first && have_mark && current_exists && !current_walk && rewind_ahead;

  // The compare result comes last in the cycle, so it enters every term last.
  logic comparing;
  logic step_allowed;
  logic match_allowed;

  assign comparing     = running && !rewind && current_exists && key_exists;
  assign step_allowed  = !(current_walk && next_valid);
  assign match_allowed = !current_walk && pair_ready;

  assign skip     = running && !rewind
                    && (!current_exists || !key_exists || above || current_walk && (!below || next_valid));
  assign end_pass = marker_ready && (current_last || next_end && skip);
  assign step     = comparing && below && step_allowed;
  assign match    = comparing && !below && !above && !current_walk;
  assign advance  = comparing && (below ? step_allowed : !above && match_allowed);
  assign retire   = skip;

  assign take_head = next_valid && !next_last && (!current_valid || retire);
  assign take      = take_head || follow;
  assign move      = take_head || end_pass;

  // PAIR OUTPUT
  logic [1:0] offset_x;

  assign offset_x = key_q[1:0] - {!current_odd, 1'b1};

  assign pair_push     = match && pair_ready;
  assign marker_push   = end_pass;
  assign pair_features = current_features;
  assign pair_row      = position[7:0];
  assign pair_offset   = offset_base + {3'b0, offset_x};

  // KEY MEMORY
  // The memory runs one key ahead of key_q, so it is read in every cycle of a
  // pass. The next pass starts reading at its end marker, except after the
  // last pass of a tile, when the key writes of the next list need the memory.
  // The first pass of a tile starts reading when its first parent reaches
  // the head of the parent queue, two cycles before the merge can hold it.
  // A rewind to the mark of a matched parent takes the marked key from
  // previous_key, so that no refill is needed. The two are the same key: the
  // key deal sends keys fewer than seven apart in the list to different
  // slices, so a slice holds at most one key of any window.
  logic [8:0]  position_next;
  logic [7:0]  step_address;
  logic [7:0]  mark_next;
  logic        start;
  logic        restart_ready;
  logic        restart_run;
  logic        restart;
  logic        tile_end;
  logic        fast_rewind;

  assign position_next  = position + 9'd1;
  assign mark_next      = mark[7:0] + 8'd1;
  assign tile_end       = pass_z == 2'd2 && pass_y == 2'd2;
  assign start          = state == EMPTY && load_idle
                          && (current_valid || next_valid && !next_last || parent_valid && !parent_last);
  assign restart_ready  = next_end && marker_ready && !tile_end && load_idle;
  assign restart        = end_pass && !tile_end && load_idle;
  assign fast_rewind    = rewind && !walk_mark;

  // The key register already holds key 0, or takes it in this cycle, while
  // the pointer is at key 0 or the register fills after a start or restart.
  // The next pass then goes on without a refill, and a parent can follow.
  assign restart_run = state == FILL || state == RUN && position == '0;
  assign follow      = current_last && restart_ready && restart_run && !next_full && parent_valid && !parent_last;

  // The key compare comes late in the cycle, so it picks last among
  // addresses that are ready early. The address after a step is kept in a
  // register (position + 2) for this, and the selects and the early addresses
  // are marked keep, so that synthesis does not fold the early selects behind
  // the late ones.
  //
  // A held parent that takes no step either retires or waits on the pair
  // queue. The retire reads key 0 when the end beat can follow and the key
  // register must refill, which is known early (restart_ready), and the
  // wait reads the next key.
  logic                  scanning;
  (* keep *) logic [7:0] hold_address;
  (* keep *) logic [7:0] rewind_address;
  (* keep *) logic [7:0] below_address;
  (* keep *) logic [7:0] inside_address;
  logic [7:0]            scan_address;

  assign scanning       = running && current_exists && key_exists;
  assign hold_address   = restart_ready && (running || !current_valid) && !restart_run ? '0
                          : state == EMPTY ? position[7:0] : position_next[7:0];
  assign rewind_address = walk_mark ? mark[7:0] : mark_next;
  assign below_address  = scanning && step_allowed ? step_address : hold_address;
  assign inside_address = scanning && match_allowed ? step_address
                          : scanning && !current_walk ? position_next[7:0] : hold_address;
  assign scan_address   = below ? below_address : above ? hold_address : inside_address;

  assign key_read    = state != EMPTY || start || restart_ready && !current_valid;
  assign key_address = rewind ? rewind_address : scan_address;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
    end else if (restart && restart_run) begin
      state <= RUN;
    end else if (restart) begin
      state <= FILL;
    end else if (end_pass) begin
      state <= EMPTY;
    end else begin
      case (state)
        EMPTY: begin
          if (start)
            state <= FILL;
        end
        FILL: begin
          state <= RUN;
        end
        default: begin
          if (rewind && !fast_rewind)
            state <= FILL;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fast_rewind)
      key_q <= previous_key;
    else if (state == FILL || advance)
      key_q <= key_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position     <= '0;
      step_address <= 8'd2;
      have_mark    <= 1'b0;
      walk_mark    <= 1'b0;
      first_seen   <= 1'b0;
      hint_valid   <= 1'b0;
    end else begin
      if (end_pass) begin
        position     <= '0;
        step_address <= 8'd2;
      end else if (rewind) begin
        position     <= mark;
        step_address <= mark[7:0] + 8'd2;
      end else if (advance) begin
        position     <= position_next;
        step_address <= step_address + 8'd1;
      end

      if (end_pass)
        have_mark <= 1'b0;
      else if (skip && current_matched || step && current_walk)
        have_mark <= 1'b1;
      else if (running && current_first && !current_walk && current_exists && walk_mark)
        have_mark <= 1'b0;

      if (end_pass || running && current_first && !current_walk && current_exists)
        walk_mark <= 1'b0;
      else if (step && current_walk)
        walk_mark <= 1'b1;

      if (take)
        first_seen <= 1'b1;
      else if (end_pass)
        first_seen <= 1'b0;

      if (load_current)
        hint_valid <= 1'b0;
      else if (end_pass)
        hint_valid <= first_seen && !tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (skip && current_matched) begin
      mark         <= current_mark;
      previous_key <= current_last_key;
    end else if (walk_move) begin
      mark         <= '0;
      previous_key <= {child_z[9:0] - 10'd1, 22'h3f_ffff};
    end
    if (follow)
      first_key <= parent_data[31:0];
    else if (next_valid && !next_last && !first_seen)
      first_key <= next_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_z      <= '0;
      pass_y      <= '0;
      offset_base <= '0;
    end else if (end_pass) begin
      pass_z      <= following_z;
      pass_y      <= following_y;
      offset_base <= offset_base == 5'd24 ? 5'd0 : offset_base + 5'd3;
    end
  end

  // PARENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_first <= 1'b0;
    end else begin
      if (load_current)
        current_valid <= 1'b1;
      else if (retire)
        current_valid <= 1'b0;

      if (load_current)
        current_first <= 1'b1;
      else if (running)
        current_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current)
      current_matched <= 1'b0;
    else if (match && pair_ready)
      current_matched <= 1'b1;

    if (match && pair_ready && !current_matched)
      current_mark <= position;

    if (match && pair_ready)
      current_last_key <= key_q;

    if (take)
      rewind_ahead <= skip && current_matched ? below_last : below_previous;
  end

  tcu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .clk_gated   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_walk     <= next_empty;
    current_exists   <= next_empty ? child_z[11:10] == 2'b00 : window_exists;
    current_odd      <= parent_x[0];
    current_line     <= next_empty ? {child_z[9:0], 11'd0} : {child_z[9:0], child_y[10:0]};
    current_low_x    <= next_empty ? 11'd0 : low_x;
    current_high_x   <= high_x;
    current_features <= current_last ? parent_data[159:32] : next_data[159:32];
  end

endmodule
