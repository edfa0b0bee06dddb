// Parent port: pin buffer, pass count and the credit-checked broadcast to the slices.
module tcu_parent_broadcast (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               par_valid,
  output logic               par_ready,
  input  logic               par_last,
  input  logic [159:0]       par_data,

  input  logic               open_request,  // passes phase starts
  output logic               first_beat,    // tile's first beat was taken
  output logic               passes_done,   // ninth end beat was taken

  output logic [7:0]         slice_valid,
  output logic [7:0]         slice_last,
  output logic [7:0][159:0]  slice_data,
  input  logic [7:0]         slice_credit
);

  // PIN BUFFER AND PHASE
  logic         open;
  logic         first_pending;
  logic [3:0]   end_count;
  logic         take;
  logic         end_take;
  logic         closing;
  logic         open_next;
  logic         head_valid;
  logic         head_pair_unused;
  logic [160:0] head;
  logic         send;
  logic         par_ready_q;

  assign end_take = take && par_last;
  assign closing = end_take && (end_count == 4'd8);
  assign open_next = open_request || (open && !closing);

  tcu_top_skid #(
    .WIDTH (161)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (par_valid),
    .in_ready  (par_ready_q),
    .in_data   ({par_last, par_data}),
    .allow     (open_next),
    .in_take   (take),
    .out_valid (head_valid),
    .out_pair  (head_pair_unused),
    .out_data  (head),
    .out_pop   (send)
  );

  assign par_ready = par_ready_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      first_pending <= 1'b0;
      end_count <= 4'd0;
      first_beat <= 1'b0;
      passes_done <= 1'b0;
    end else begin
      open <= open_next;
      if (open_request)
        end_count <= 4'd0;
      else if (end_take)
        end_count <= end_count + 4'd1;
      if (open_request)
        first_pending <= 1'b1;
      else if (take)
        first_pending <= 1'b0;
      first_beat <= take && first_pending;
      passes_done <= closing;
    end
  end

  // CREDITS
  // A beat leaves the buffer only when every slice has a free queue entry.
  // Each credit count is a thermometer code (bit k: more than k credits),
  // so the check is one register bit per slice.
  logic [7:0]      credit_in;
  logic [7:0][7:0] credits;
  logic [7:0]      credit_ready;
  logic            all_credit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_in <= 8'd0;
    else
      credit_in <= slice_credit;
  end

  // The all-slices check is registered from the next counts, so that the
  // eight-way AND across the spine has a cycle of its own.
  logic [7:0][7:0] credits_next;

  for (genvar s = 0; s < 8; s++) begin : gen_credit
    always_comb begin
      credits_next[s] = credits[s];
      if (credit_in[s] && !send)
        credits_next[s] = {credits[s][6:0], 1'b1};
      else if (!credit_in[s] && send)
        credits_next[s] = {1'b0, credits[s][7:1]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[s] <= 8'd0;
      else
        credits[s] <= credits_next[s];
    end

    assign credit_ready[s] = credits_next[s][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      all_credit <= 1'b0;
    else
      all_credit <= &credit_ready;
  end

  assign send = head_valid && all_credit;

  // BROADCAST
  // One register at the centre, then one copy at each quarter point that
  // drives the four nearest slices. The copies are marked keep, because
  // synthesis would otherwise merge the identical registers.
  logic               centre_valid;
  logic               centre_last;
  logic [159:0]       centre_data;
  logic [1:0]         quarter_valid;
  logic [1:0]         quarter_last;
  logic [1:0][159:0]  quarter_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      centre_valid <= 1'b0;
    else
      centre_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      centre_last <= head[160];
      centre_data <= head[159:0];
    end
  end

  for (genvar q = 0; q < 2; q++) begin : gen_quarter
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        quarter_valid[q] <= 1'b0;
      else
        quarter_valid[q] <= centre_valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (centre_valid) begin
        quarter_last[q] <= centre_last;
        quarter_data[q] <= centre_data;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    assign slice_valid[s] = quarter_valid[s / 4];
    assign slice_last[s] = quarter_last[s / 4];
    assign slice_data[s] = quarter_data[s / 4];
  end

endmodule
