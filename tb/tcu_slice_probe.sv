// Checks and counts inside each slice, bound in for make sim-review only.
module tcu_slice_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       par_valid,
  input logic       par_credit,
  input logic       parent_dropped,
  input logic       parent_pop,
  input logic       merge_current,
  input logic       merge_next,
  input logic       merge_move,
  input logic       merge_next_last,
  input logic       merge_rewind,
  input logic       merge_match,
  input logic       merge_end_wait,
  input logic       merge_filling,
  input logic       merge_advance,
  input logic       merge_retire,
  input logic       pair_ready,
  input logic       marker_push,
  input logic [8:0] key_count,
  input logic       queue_valid,
  input logic       queue_pop,
  input logic       queue_marker,
  input logic       queue_pass_end,
  input logic       mac_free,
  input logic       rd_done
);

  // CREDITS
  // Every beat needs a credit, and no more than the 8 parent entries are
  // ever owed, so the returned credits stay between the beats and the beats
  // plus 8, and equal the beats plus 8 once the slice is idle.
  longint beats = 0;
  longint credits = 0;
  longint both = 0;                       // dropped parent and popped entry in one cycle

  always @(posedge clk) begin
    if (!rst_n) begin
      beats = 0;
      credits = 0;
    end else begin
      if (par_valid)
        beats++;
      if (par_credit)
        credits++;
      if (parent_dropped && parent_pop)
        both++;
      if (beats > credits)
        $error("%m: beat %0d received with %0d credits returned", beats, credits);
      if (credits > beats + 8)
        $error("%m: %0d credits returned for %0d beats, more than the 8 entries", credits, beats);
    end
  end

  // MERGE BOUND
  // Cycles in which the merge holds a parent and neither the pair queue nor
  // the marker waits, counted from one end marker to the next, against
  // parents + keys + 1 and three keys for each return. A cycle in which the
  // first parent of a pass waits in the two-entry buffer behind the marker
  // counts too, but not one in which a parent has just arrived from the
  // port. The cycles that pass no key and take no parent are counted by
  // kind: that wait, the key register filling, and the rest.
  logic held;
  int pass_cycles = 0;
  int pass_parents = 0;
  int pass_returns = 0;
  int pass_number = 0;
  int lost_buffer = 0;
  int lost_fill = 0;
  int lost_other = 0;
  int merge_worst = -1000000;
  int merge_over = 0;                     // passes over the bound
  logic busy;

  assign busy = merge_current && !(merge_match && !pair_ready) && !merge_end_wait || held && merge_next;

  always @(posedge clk)
    held <= rst_n && marker_push && merge_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_cycles = 0;
      pass_parents = 0;
      pass_returns = 0;
      pass_number = 0;
      lost_buffer = 0;
      lost_fill = 0;
      lost_other = 0;
    end else begin
      if (busy) begin
        pass_cycles++;
        if (!merge_current)
          lost_buffer++;
        else if (merge_filling)
          lost_fill++;
        else if (!merge_advance && !merge_retire)
          lost_other++;
      end
      if (merge_move && !merge_next_last)
        pass_parents++;
      if (merge_rewind)
        pass_returns++;
      if (marker_push) begin
        if (pass_cycles - (pass_parents + int'(key_count) + 1 + 3 * pass_returns) > merge_worst)
          merge_worst = pass_cycles - (pass_parents + int'(key_count) + 1 + 3 * pass_returns);
        if (pass_cycles > pass_parents + int'(key_count) + 1 + 3 * pass_returns) begin
          merge_over++;
          if (merge_over <= 4)
            $display("PROBE %m pass %0d: %0d merge cycles for %0d parents, %0d keys and %0d returns; without a key or parent: %0d buffer, %0d fill, %0d other",
                     pass_number, pass_cycles, pass_parents, key_count, pass_returns, lost_buffer, lost_fill,
                     lost_other);
        end
        pass_number++;
        pass_cycles = 0;
        pass_parents = 0;
        pass_returns = 0;
        lost_buffer = 0;
        lost_fill = 0;
        lost_other = 0;
      end
    end
  end

  // MAC IDLE
  // A run of cycles with the MAC free and the queue empty that ends with a
  // pair counts against the pass of that pair.
  int  tile = 0;
  int  mac_pass = 0;
  int  pairs = 0;
  int  idle_run = 0;
  int  idle [9];
  bit  started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      mac_pass = 0;
      pairs = 0;
      idle_run = 0;
      started = 1'b0;
      foreach (idle[p])
        idle[p] = 0;
    end else begin
      if (mac_free && !queue_valid)
        idle_run++;
      if (queue_pop && !queue_marker) begin
        if (started)
          idle[mac_pass] += idle_run;
        started = 1'b1;
        idle_run = 0;
        pairs++;
      end
      if (queue_pop && (queue_marker || queue_pass_end)) begin
        mac_pass = mac_pass == 8 ? 0 : mac_pass + 1;
        idle_run = 0;
      end
      if (rd_done) begin
        if (pairs >= 100)
          $display("PROBE %m tile %0d: %0d pairs, idle %0d %0d %0d %0d %0d %0d %0d %0d %0d", tile, pairs,
                   idle[0], idle[1], idle[2], idle[3], idle[4], idle[5], idle[6], idle[7], idle[8]);
        tile++;
        pairs = 0;
        started = 1'b0;
        foreach (idle[p])
          idle[p] = 0;
      end
    end
  end

  final begin
    if (merge_over > 0)
      $error("%m: %0d passes took more merge cycles than parents + keys + 1, by at most %0d", merge_over, merge_worst);
    $display("PROBE %m: %0d beats, %0d credits, %0d cycles with a dropped parent and a popped entry, %0d passes over the merge bound, by at most %0d",
             beats, credits, both, merge_over, merge_worst);
    if (credits != beats + 8)
      $error("%m: %0d credits returned for %0d beats at the end, not the beats plus 8", credits, beats);
  end

endmodule

bind tcu_slice tcu_slice_probe u_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .par_valid       (par_valid),
  .par_credit      (par_credit),
  .parent_dropped  (u_ingress.parent_dropped),
  .parent_pop      (parent_pop),
  .merge_current   (u_merge.current_valid),
  .merge_next      (u_merge.next_valid),
  .merge_move      (u_merge.move),
  .merge_next_last (u_merge.next_last),
  .merge_rewind    (u_merge.rewind),
  .merge_match     (u_merge.match),
  .merge_end_wait  (u_merge.current_valid && u_merge.current_last && !u_merge.marker_ready),
  .merge_filling   (u_merge.state != 2'd2),
  .merge_advance   (u_merge.advance),
  .merge_retire    (u_merge.retire),
  .pair_ready      (pair_ready),
  .marker_push     (marker_push),
  .key_count       (key_count),
  .queue_valid     (queue_valid),
  .queue_pop       (queue_pop),
  .queue_marker    (queue_marker),
  .queue_pass_end  (queue_pass_end),
  .mac_free        (u_mac.slot_free),
  .rd_done         (rd_done)
);
