// Parent port: pin buffer, pass count and the credit-checked chains to the slices.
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

  input  logic [6:1]         stage_rst_n,   // reset of the stage at each slice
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
  // Each slice's credit count at the centre is a thermometer code (bit k:
  // more than k credits). A credit register at the slice's pins holds the
  // returned pulse, and the send may use it in the cycle in which it
  // arrives. The check has no register of its own, because one more cycle
  // on the loop would take slices 0 and 7 below one beat a cycle.
  logic [7:0]      credit_returned;
  logic [7:0][7:0] credits;
  logic [7:0]      credit_ready;

  for (genvar s = 0; s < 8; s++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[s] <= 8'd0;
      else if (credit_returned[s] && !send)
        credits[s] <= {credits[s][6:0], 1'b1};
      else if (!credit_returned[s] && send)
        credits[s] <= {1'b0, credits[s][7:1]};
    end

    assign credit_ready[s] = credits[s][0] || credit_returned[s];
  end

  assign send = head_valid && &credit_ready;

  // CHAINS
  // The stage at slice s stands at that slice's pins. The stages at slices
  // 3 and 4 load from the buffer's head, and each further stage from the
  // one nearer the centre. The stages at slices 1 and 6 also drive slices 0
  // and 7, so that no credit loop is longer than the parent queue.
  logic [6:1]        stage_valid;
  logic [6:1]        stage_last;
  logic [6:1][159:0] stage_data;

  for (genvar s = 1; s < 7; s++) begin : gen_stage
    localparam int SLICES = (s == 1 || s == 6) ? 2 : 1;

    logic              in_valid;
    logic              in_last;
    logic [159:0]      in_data;
    logic [SLICES-1:0] slice_credit_in;
    logic [SLICES-1:0] credit_out;

    if (s == 3 || s == 4) begin : gen_inner
      assign in_valid = send;
      assign in_last = head[160];
      assign in_data = head[159:0];
    end else if (s < 3) begin : gen_west
      assign in_valid = stage_valid[s + 1];
      assign in_last = stage_last[s + 1];
      assign in_data = stage_data[s + 1];
    end else begin : gen_east
      assign in_valid = stage_valid[s - 1];
      assign in_last = stage_last[s - 1];
      assign in_data = stage_data[s - 1];
    end

    // Bit 0 is the stage's own slice, bit 1 the end slice beyond it.
    assign slice_credit_in[0] = slice_credit[s];
    assign credit_returned[s] = credit_out[0];

    if (s == 1) begin : gen_west_end
      assign slice_credit_in[1] = slice_credit[0];
      assign credit_returned[0] = credit_out[1];
    end else if (s == 6) begin : gen_east_end
      assign slice_credit_in[1] = slice_credit[7];
      assign credit_returned[7] = credit_out[1];
    end

    tcu_parent_stage #(
      .SLICES (SLICES)
    ) u_stage (
      .clk          (clk),
      .rst_n        (stage_rst_n[s]),
      .in_valid     (in_valid),
      .in_last      (in_last),
      .in_data      (in_data),
      .valid        (stage_valid[s]),
      .last         (stage_last[s]),
      .data         (stage_data[s]),
      .slice_credit (slice_credit_in),
      .credit       (credit_out)
    );
  end

  // SLICE PORTS
  assign slice_valid = {stage_valid[6], stage_valid, stage_valid[1]};
  assign slice_last = {stage_last[6], stage_last, stage_last[1]};
  assign slice_data = {stage_data[6], stage_data, stage_data[1]};

endmodule
