// Load port: pin buffer, header decode, key deal and the command chains to the slices.
module tcu_load_dist (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ld_valid,
  output logic              ld_ready,
  input  logic [63:0]       ld_data,

  input  logic              open_request,  // load phase starts
  output logic              list_written,  // key list is in every slice
  output logic              credits_full,  // every load queue is empty
  output logic [11:0]       key_count,     // length of the last key list

  input  logic [6:1]        stage_rst_n,   // reset of the stage at each slice
  output logic [7:0]        slice_valid,
  output logic [7:0][1:0]   slice_kind,
  output logic [7:0][9:0]   slice_addr,
  output logic [7:0][63:0]  slice_data,
  input  logic [7:0]        slice_credit
);

  localparam logic [1:0] ROLE_HEADER = 2'd0;
  localparam logic [1:0] ROLE_WEIGHT = 2'd1;
  localparam logic [1:0] ROLE_KEY = 2'd2;

  localparam logic [1:0] KIND_WEIGHT = 2'd0;
  localparam logic [1:0] KIND_KEY = 2'd1;
  localparam logic [1:0] KIND_COUNT = 2'd2;

  // PIN PARSER
  // Words are counted at the pins, so the port closes in the cycle after
  // the last word of a key list. The port is not ready in the cycle after
  // a header, while the header is decoded.
  logic        open;
  logic        expect_header;
  logic        bubble;
  logic        keys_list;
  logic [11:0] remaining;
  logic [1:0]  header_target;
  logic [9:0]  header_units;
  logic [11:0] header_count;
  logic [11:0] header_words;
  logic        take;
  logic        header_take;
  logic        data_take;
  logic        closing;
  logic        open_next;
  logic        ready_q;
  logic [1:0]  role;

  assign header_take = take && expect_header;
  assign data_take = take && !expect_header;
  assign closing = (data_take && keys_list && remaining == 12'd1)
                || (bubble && header_target == 2'd1 && header_count == 12'd0);
  assign open_next = open_request || (open && !closing);
  assign ld_ready = ready_q && rst_n;

  always_comb begin
    case (header_target)
      2'd0: header_words = {1'b0, header_units, 1'b0};
      2'd1: header_words = 12'((13'(header_count) + 13'd1) >> 1);
      default: header_words = 12'd0;
    endcase
  end

  always_comb begin
    if (expect_header)
      role = ROLE_HEADER;
    else if (keys_list)
      role = ROLE_KEY;
    else
      role = ROLE_WEIGHT;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      expect_header <= 1'b1;
      bubble <= 1'b0;
      keys_list <= 1'b0;
      remaining <= 12'd0;
    end else begin
      open <= open_next;
      bubble <= header_take;
      if (bubble) begin
        keys_list <= header_target == 2'd1;
        remaining <= header_words;
        expect_header <= header_words == 12'd0;
      end else if (data_take) begin
        remaining <= remaining - 12'd1;
        if (remaining == 12'd1)
          expect_header <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expect_header && ready_q) begin
      header_target <= ld_data[1:0];
      header_units <= ld_data[25:16];
      header_count <= ld_data[43:32];
    end
  end

  logic        head_valid;
  logic        head_pair_unused;
  logic [65:0] head;
  logic        pop;

  tcu_top_skid #(
    .WIDTH (66)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ld_valid),
    .in_ready  (ready_q),
    .in_data   ({role, ld_data}),
    .allow     (open_next && !header_take),
    .in_take   (take),
    .out_valid (head_valid),
    .out_pair  (head_pair_unused),
    .out_data  (head),
    .out_pop   (pop)
  );

  // CREDITS
  // Each credit count is a thermometer code (bit k: more than k credits).
  // The counts take the credit registers at the slices' pins one cycle
  // late, because the issue logic is the deepest of the port.
  logic [7:0]      credit_returned;
  logic [7:0][3:0] credits;
  logic [7:0]      has_one;
  logic [7:0]      full;
  logic [7:0]      used;

  for (genvar s = 0; s < 8; s++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[s] <= 4'd0;
      else if (credit_returned[s] && !used[s])
        credits[s] <= {credits[s][2:0], 1'b1};
      else if (!credit_returned[s] && used[s])
        credits[s] <= {1'b0, credits[s][3:1]};
    end

    assign has_one[s] = credits[s][0];
    assign full[s] = credits[s][3];
  end

  assign credits_full = &full;

  // DEAL
  logic [1:0]  head_role;
  logic [63:0] word;
  logic [9:0]  weight_address;
  logic [10:0] key_word;
  logic [11:0] key_total;
  logic        key_parity;
  logic [10:0] key_word_next;
  logic        list_pending;

  assign head_role = head[65:64];
  assign key_word_next = key_word + 11'd1;
  assign word = head[63:0];
  assign key_count = key_total;

  // Slice counts of a list: each slice gets n div 8 keys, and the slices
  // that the partial last row reaches get one more.
  logic [8:0]  count_base;
  logic [9:0]  count_more;
  logic [2:0]  count_rest;
  logic [7:0]  count_extra;

  assign count_base = word[43:35];
  assign count_more = {1'b0, count_base} + 10'd1;
  assign count_rest = word[34:32];

  logic        count_parity;

  assign count_parity = ^count_base[7:1];

  always_comb begin
    for (int s = 0; s < 8; s++)
      count_extra[s] = (3'(s) - count_base[2:0] - 3'(count_parity)) < count_rest;
  end

  // Keys 2i and 2i+1 of word i go to row r = i div 4 of two neighbouring
  // slices, starting at slice (2i + r + p) mod 8, with p the parity of the
  // set bits of r div 2. The parity is kept in a register, ahead of the
  // word that uses it.
  logic [2:0]  key_slice;
  logic        key_two;
  logic        key_last;
  logic [7:0]  key_low_mask;
  logic [7:0]  key_high_mask;

  assign key_slice = {key_word[1:0], 1'b0} + key_word[4:2] + 3'(key_parity);
  assign key_two = {key_word, 1'b1} < key_total;
  assign key_last = {1'b0, key_word, 1'b0} + 13'd2 >= {1'b0, key_total};
  assign key_low_mask = 8'd1 << key_slice;
  assign key_high_mask = key_two ? 8'd1 << (key_slice + 3'd1) : 8'd0;

  logic        issue;
  logic [7:0]  issue_valid;
  logic [7:0]  issue_select;
  logic [1:0]  issue_kind;
  logic [9:0]  issue_addr;
  logic [63:0] issue_data;
  logic        issue_count;
  logic        issue_keys;
  logic        take_weight_header;

  always_comb begin
    pop = 1'b0;
    issue = 1'b0;
    issue_valid = 8'd0;
    issue_select = 8'd0;
    issue_kind = KIND_WEIGHT;
    issue_addr = weight_address;
    issue_data = word;
    issue_count = 1'b0;
    issue_keys = 1'b0;
    take_weight_header = 1'b0;

    if (head_valid) begin
      case (head_role)
        ROLE_HEADER: begin
          if (word[1:0] == 2'd1) begin
            if (&has_one) begin
              pop = 1'b1;
              issue = 1'b1;
              issue_count = 1'b1;
              issue_valid = 8'hFF;
              issue_select = count_extra;
              issue_kind = KIND_COUNT;
              issue_addr = 10'd0;
              issue_data = {22'd0, count_more, 23'd0, count_base};
            end
          end else begin
            pop = 1'b1;
            take_weight_header = word[1:0] == 2'd0;
          end
        end
        // The two halves of a weight unit are issued on a credit each, and
        // the slice keeps the low half until the upper one arrives.
        ROLE_WEIGHT: begin
          if (&has_one) begin
            pop = 1'b1;
            issue = 1'b1;
            issue_valid = 8'hFF;
          end
        end
        default: begin
          if (&(has_one | ~(key_low_mask | key_high_mask))) begin
            pop = 1'b1;
            issue = 1'b1;
            issue_keys = 1'b1;
            issue_valid = key_low_mask | key_high_mask;
            issue_select = key_high_mask;
            issue_kind = KIND_KEY;
            issue_addr = {2'd0, key_word[9:2]};
          end
        end
      endcase
    end
  end

  assign used = issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_address <= 10'd0;
      key_word <= 11'd0;
      key_total <= 12'd0;
      key_parity <= 1'b0;
      list_pending <= 1'b0;
      list_written <= 1'b0;
    end else begin
      if (take_weight_header)
        weight_address <= {word[12:4], 1'b0};
      else if (issue && issue_kind == KIND_WEIGHT)
        weight_address <= weight_address + 10'd1;
      if (issue_count) begin
        key_word <= 11'd0;
        key_total <= word[43:32];
        key_parity <= 1'b0;
      end else if (issue_keys) begin
        key_word <= key_word_next;
        key_parity <= ^key_word_next[9:3];
      end
      list_written <= list_pending && credits_full;
      if (list_pending && credits_full)
        list_pending <= 1'b0;
      else if ((issue_count && word[43:32] == 12'd0) || (issue_keys && key_last))
        list_pending <= 1'b1;
    end
  end

  // COMMAND REGISTER
  logic [7:0]  centre_valid;
  logic [7:0]  centre_select;
  logic [1:0]  centre_kind;
  logic [9:0]  centre_addr;
  logic [63:0] centre_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      centre_valid <= 8'd0;
    else
      centre_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      centre_select <= issue_select;
      centre_kind <= issue_kind;
      centre_addr <= issue_addr;
      centre_data <= issue_data;
    end
  end

  // CHAINS
  // The stage at slice s stands at that slice's pins and holds the valid
  // and select bits of its slice and of the slices further out, bit 0 its
  // own. The stages at slices 1 and 6 also drive slices 0 and 7.
  logic [6:1][3:0]  stage_valid;
  logic [6:1][3:0]  stage_select;
  logic [6:1][1:0]  stage_kind;
  logic [6:1][9:0]  stage_addr;
  logic [6:1][63:0] stage_data;

  for (genvar s = 1; s < 7; s++) begin : gen_stage
    localparam int SLICES = (s < 4) ? s + 1 : 8 - s;
    localparam int DRIVEN = (s == 1 || s == 6) ? 2 : 1;

    logic [SLICES-1:0]       in_valid;
    logic [SLICES-1:0]       in_select;
    logic [1:0]              in_kind;
    logic [9:0]              in_addr;
    logic [63:0]             in_data;
    logic [SLICES-1:0]       valid;
    logic [SLICES-1:0]       select;
    logic [DRIVEN-1:0]       driven_valid;
    logic [DRIVEN-1:0][1:0]  driven_kind;
    logic [DRIVEN-1:0][9:0]  driven_addr;
    logic [DRIVEN-1:0][63:0] driven_data;
    logic [DRIVEN-1:0]       driven_credit;
    logic [DRIVEN-1:0]       credit_out;

    if (s == 3) begin : gen_west_inner
      for (genvar j = 0; j < SLICES; j++) begin : gen_bit
        assign in_valid[j] = centre_valid[s - j];
        assign in_select[j] = centre_select[s - j];
      end
    end else if (s == 4) begin : gen_east_inner
      for (genvar j = 0; j < SLICES; j++) begin : gen_bit
        assign in_valid[j] = centre_valid[s + j];
        assign in_select[j] = centre_select[s + j];
      end
    end else if (s < 3) begin : gen_west
      assign in_valid = stage_valid[s + 1][SLICES:1];
      assign in_select = stage_select[s + 1][SLICES:1];
    end else begin : gen_east
      assign in_valid = stage_valid[s - 1][SLICES:1];
      assign in_select = stage_select[s - 1][SLICES:1];
    end

    if (s == 3 || s == 4) begin : gen_inner
      assign in_kind = centre_kind;
      assign in_addr = centre_addr;
      assign in_data = centre_data;
    end else if (s < 3) begin : gen_west_command
      assign in_kind = stage_kind[s + 1];
      assign in_addr = stage_addr[s + 1];
      assign in_data = stage_data[s + 1];
    end else begin : gen_east_command
      assign in_kind = stage_kind[s - 1];
      assign in_addr = stage_addr[s - 1];
      assign in_data = stage_data[s - 1];
    end

    tcu_load_stage #(
      .SLICES (SLICES),
      .DRIVEN (DRIVEN)
    ) u_stage (
      .clk          (clk),
      .rst_n        (stage_rst_n[s]),
      .in_valid     (in_valid),
      .in_select    (in_select),
      .in_kind      (in_kind),
      .in_addr      (in_addr),
      .in_data      (in_data),
      .valid        (valid),
      .select       (select),
      .kind         (stage_kind[s]),
      .addr         (stage_addr[s]),
      .data         (stage_data[s]),
      .slice_valid  (driven_valid),
      .slice_kind   (driven_kind),
      .slice_addr   (driven_addr),
      .slice_data   (driven_data),
      .slice_credit (driven_credit),
      .credit       (credit_out)
    );

    assign stage_valid[s] = 4'(valid);
    assign stage_select[s] = 4'(select);

    // Bit 0 is the stage's own slice, bit 1 the end slice beyond it.
    assign slice_valid[s] = driven_valid[0];
    assign slice_kind[s] = driven_kind[0];
    assign slice_addr[s] = driven_addr[0];
    assign slice_data[s] = driven_data[0];
    assign driven_credit[0] = slice_credit[s];
    assign credit_returned[s] = credit_out[0];

    if (s == 1) begin : gen_west_end
      assign slice_valid[0] = driven_valid[1];
      assign slice_kind[0] = driven_kind[1];
      assign slice_addr[0] = driven_addr[1];
      assign slice_data[0] = driven_data[1];
      assign driven_credit[1] = slice_credit[0];
      assign credit_returned[0] = credit_out[1];
    end else if (s == 6) begin : gen_east_end
      assign slice_valid[7] = driven_valid[1];
      assign slice_kind[7] = driven_kind[1];
      assign slice_addr[7] = driven_addr[1];
      assign slice_data[7] = driven_data[1];
      assign driven_credit[1] = slice_credit[7];
      assign credit_returned[7] = credit_out[1];
    end
  end

  // The end stages pass nothing further out.
  logic unused_end;
  assign unused_end = ^{stage_valid[1], stage_valid[6], stage_select[1], stage_select[6], stage_kind[1],
                        stage_kind[6], stage_addr[1], stage_addr[6], stage_data[1], stage_data[6]};

endmodule
