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
  output logic         pair_push,
  output logic         pair_marker,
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
  logic         current_last;
  logic         current_exists;
  logic         current_first;
  logic         current_odd;
  logic         current_matched;
  logic [8:0]   current_mark;
  logic [31:0]  current_last_key;
  logic [31:0]  current_low;
  logic [31:0]  current_high;
  logic [127:0] current_features;
  logic         current_clk;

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

  assign parent_pop = parent_valid && !next_full;
  assign next_valid = !next_empty;

  tcu_slice_fifo #(
    .WIDTH (161),
    .DEPTH (2)
  ) u_next (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (parent_pop),
    .push_data ({parent_last, parent_data}),
    .pop       (move),
    .head_data ({next_last, next_data}),
    .empty     (next_empty),
    .full      (next_full)
  );

  // WINDOW OF THE NEXT PARENT
  logic [9:0]  parent_z;
  logic [10:0] parent_y;
  logic [10:0] parent_x;
  logic [11:0] child_z;
  logic [12:0] child_y;
  logic [9:0]  parent_x_less;
  logic [10:0] low_x;
  logic [10:0] high_x;
  logic        window_exists;

  assign parent_z = next_data[31:22];
  assign parent_y = next_data[21:11];
  assign parent_x = next_data[10:0];

  assign child_z       = {1'b0, parent_z, 1'b0} + {10'b0, pass_z} - 12'd1;
  assign child_y       = {1'b0, parent_y, 1'b0} + {11'b0, pass_y} - 13'd1;
  assign parent_x_less = parent_x[9:0] - 10'd1;
  assign low_x         = parent_x == '0 ? '0 : {parent_x_less, 1'b1};
  assign high_x        = parent_x[10] ? 11'h7ff : {parent_x[9:0], 1'b1};
  assign window_exists = child_z[11:10] == 2'b00 && child_y[12:11] == 2'b00 && parent_x <= 11'd1024;

  // COMPARE
  logic running;
  logic key_exists;
  logic below;
  logic above;
  logic rewind;
  logic end_pass;
  logic skip;
  logic step;
  logic match;
  logic advance;
  logic retire;

  assign running    = current_valid && state == RUN;
  assign key_exists = position < key_count;
  assign below      = key_q < current_low;
  assign above      = key_q > current_high;

  // A repeated parent or a shared child needs keys behind the pointer again.
  assign rewind = running && !current_last && current_first && have_mark && current_exists
                  && current_low <= previous_key;

  assign end_pass = current_valid && current_last && pair_ready;
  assign skip     = running && !current_last && !rewind && (!current_exists || !key_exists || above);
  assign step     = running && !current_last && !rewind && current_exists && key_exists && below;
  assign match    = running && !current_last && !rewind && current_exists && key_exists && !below && !above;
  assign advance  = step || match && pair_ready;
  assign retire   = skip || end_pass;

  // The marker's successor waits a cycle so that its window uses the new pass.
  assign move = next_valid && (!current_valid || retire && !current_last);

  // PAIR OUTPUT
  logic [1:0] offset_x;

  assign offset_x = key_q[1:0] - {!current_odd, 1'b1};

  assign pair_push     = end_pass || match && pair_ready;
  assign pair_marker   = current_last;
  assign pair_features = current_features;
  assign pair_row      = position[7:0];
  assign pair_offset   = offset_base + {3'b0, offset_x};

  // KEY MEMORY
  // The memory runs one key ahead of key_q, so it is read in every cycle of a pass.
  logic [8:0] position_next;
  logic [7:0] position_after;
  logic       start;

  assign position_next  = position + 9'd1;
  assign position_after = position[7:0] + 8'd2;
  assign start          = state == EMPTY && current_valid && !current_last && load_idle;

  always_comb begin
    key_read    = 1'b0;
    key_address = position[7:0];
    case (state)
      EMPTY: begin
        key_read = start;
      end
      FILL: begin
        key_read    = 1'b1;
        key_address = position_next[7:0];
      end
      default: begin
        key_read = 1'b1;
        if (rewind)
          key_address = mark[7:0];
        else if (advance)
          key_address = position_after;
        else
          key_address = position_next[7:0];
      end
    endcase
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
          if (end_pass)
            state <= EMPTY;
          else if (rewind)
            state <= FILL;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL || advance)
      key_q <= key_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position  <= '0;
      have_mark <= 1'b0;
    end else begin
      if (end_pass)
        position <= '0;
      else if (rewind)
        position <= mark;
      else if (advance)
        position <= position_next;

      if (end_pass)
        have_mark <= 1'b0;
      else if (skip && current_matched)
        have_mark <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skip && current_matched) begin
      mark         <= current_mark;
      previous_key <= current_last_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_z      <= '0;
      pass_y      <= '0;
      offset_base <= '0;
    end else if (end_pass) begin
      if (pass_y == 2'd2) begin
        pass_y <= '0;
        pass_z <= pass_z == 2'd2 ? 2'd0 : pass_z + 2'd1;
      end else begin
        pass_y <= pass_y + 2'd1;
      end
      offset_base <= offset_base == 5'd24 ? 5'd0 : offset_base + 5'd3;
    end
  end

  // PARENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_first <= 1'b0;
    end else begin
      if (move)
        current_valid <= 1'b1;
      else if (retire)
        current_valid <= 1'b0;

      if (move)
        current_first <= 1'b1;
      else if (running)
        current_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move)
      current_matched <= 1'b0;
    else if (match && pair_ready)
      current_matched <= 1'b1;

    if (match && pair_ready && !current_matched)
      current_mark <= position;

    if (match && pair_ready)
      current_last_key <= key_q;
  end

  tcu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .clk_gated   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_last     <= next_last;
    current_exists   <= window_exists;
    current_odd      <= parent_x[0];
    current_low      <= {child_z[9:0], child_y[10:0], low_x};
    current_high     <= {child_z[9:0], child_y[10:0], high_x};
    current_features <= next_data[159:32];
  end

endmodule
