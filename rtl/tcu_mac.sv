// Products of a pair's features with its offset's weights, summed per output channel.
module tcu_mac #(
  parameter int MULTIPLIERS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PAIRS
  input  logic         pair_valid,
  input  logic         pair_marker,
  input  logic         pair_pass_end,
  input  logic [127:0] pair_features,
  input  logic [7:0]   pair_row,
  input  logic [4:0]   pair_offset,
  output logic         pair_pop,

  // WEIGHT MEMORIES
  output logic         weight_read,
  output logic [7:0]   weight_address,
  input  logic [255:0] weight_data,

  // SUMS
  output logic         row_read,
  output logic [7:0]   row_read_address,
  output logic         sums_valid,
  output logic         sums_marker,
  output logic [319:0] sums
);

  // Product n = slot * MULTIPLIERS + lane of a pair is output channel n / 16,
  // input channel n % 16, byte n % 32 of weight word n / 32.
  localparam int SLOTS      = (256 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int GROUPS     = (MULTIPLIERS + 3) / 4;
  localparam int LANES      = 4 * GROUPS;

  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(SLOTS - 1);

  function automatic logic [8:0] slot_base(input logic [SLOT_WIDTH-1:0] slot_index);
    slot_base = 9'(slot_index * MULTIPLIERS);
  endfunction

  // last word that a slot touches
  function automatic logic [2:0] slot_word(input logic [SLOT_WIDTH-1:0] slot_index);
    slot_word = 3'((10'(slot_base(slot_index)) + 10'(MULTIPLIERS - 1)) >> 5);
  endfunction

  // a lane can reach channel base + r only for these lanes
  function automatic bit group_used(input int r, input int group);
    bit used;
    used = 1'b0;
    for (int m = 4 * group; m < 4 * group + 4; m++) begin
      if (m < MULTIPLIERS && m >= 16 * r - 15 && m <= 16 * r + 15)
        used = 1'b1;
    end
    group_used = used;
  endfunction

  // ISSUE
  logic                  slot_pair;
  logic                  slot_marker;
  logic [SLOT_WIDTH-1:0] slot;
  logic [SLOT_WIDTH-1:0] slot_next;
  logic [4:0]            slot_offset;
  logic [7:0]            slot_row;
  logic [127:0]          slot_features;
  logic                  slot_pass_end;
  logic                  slot_free;
  logic                  slot_clk;

  assign slot_free = !slot_pair || slot == LAST_SLOT;
  assign pair_pop  = slot_free && pair_valid;
  assign slot_next = slot + 1'b1;

  // The address is for the next slot, so that the word arrives with its slot.
  assign weight_read    = pair_pop && !pair_marker || slot_pair && slot != LAST_SLOT;
  assign weight_address = pair_pop ? {pair_offset, slot_word('0)} : {slot_offset, slot_word(slot_next)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pair   <= 1'b0;
      slot_marker <= 1'b0;
      slot        <= '0;
    end else if (pair_pop) begin
      slot_pair   <= !pair_marker;
      slot_marker <= pair_marker;
      slot        <= '0;
    end else begin
      slot_pair   <= slot_pair && !slot_free;
      slot_marker <= 1'b0;
      slot        <= slot_next;
    end
  end

  tcu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (pair_pop),
    .test_enable (scan_en),
    .clk_gated   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_offset   <= pair_offset;
    slot_row      <= pair_row;
    slot_features <= pair_features;
    slot_pass_end <= pair_pass_end;
  end

  // LANE SELECT
  // The slot's bytes lie in the word just read, or run over from the held one.
  logic [8:0]   base;
  logic [4:0]   start;
  logic [3:0]   start16;
  logic         span;
  logic [5:0]   window_start;
  logic [255:0] held_word;
  logic [511:0] window;
  logic         hold_clk;

  assign base         = slot_base(slot);
  assign start        = base[4:0];
  assign start16      = base[3:0];
  assign span         = {1'b0, start} + 6'(MULTIPLIERS - 1) > 6'd31;
  assign window_start = span ? {1'b0, start} : {1'b1, start};
  assign window       = {weight_data, held_word};

  tcu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (slot_pair),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= weight_data;
  end

  logic [LANES-1:0][7:0] lane_weight;
  logic [LANES-1:0][7:0] lane_feature;
  logic [LANES-1:0][7:0] select_weight;
  logic [LANES-1:0][7:0] select_feature;
  logic                  lane_clk;

  for (genvar m = 0; m < LANES; m++) begin : g_select
    if (m < MULTIPLIERS) begin : g_lane
      logic       lane_exists;
      logic [6:0] window_index;
      logic [3:0] feature_index;

      assign lane_exists       = {1'b0, base} + 10'(m) < 10'd256;
      assign window_index      = {1'b0, window_start} + 7'(m);
      assign feature_index     = start16 + 4'(m % 16);
      assign select_weight[m]  = lane_exists ? window[8 * window_index +: 8] : 8'd0;
      assign select_feature[m] = slot_features[8 * feature_index +: 8];
    end else begin : g_pad
      assign select_weight[m]  = 8'd0;
      assign select_feature[m] = 8'd0;
    end
  end

  tcu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (slot_pair),
    .test_enable (scan_en),
    .clk_gated   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_weight  <= select_weight;
    lane_feature <= select_feature;
  end

  // CONTROL PIPELINE
  // stages: lane operands, products, group sums, channel sums
  logic       lane_valid;
  logic       lane_marker;
  logic       lane_last;
  logic [7:0] lane_row;
  logic [3:0] lane_start16;
  logic [3:0] lane_channel;
  logic       product_valid;
  logic       product_marker;
  logic       product_last;
  logic [7:0] product_row;
  logic [3:0] product_start16;
  logic [3:0] product_channel;
  logic       group_valid;
  logic       group_marker;
  logic       group_last;
  logic [3:0] group_start16;
  logic [3:0] group_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid     <= 1'b0;
      lane_marker    <= 1'b0;
      product_valid  <= 1'b0;
      product_marker <= 1'b0;
      group_valid    <= 1'b0;
      group_marker   <= 1'b0;
    end else begin
      lane_valid     <= slot_pair;
      lane_marker    <= slot_marker || slot_pair && slot == LAST_SLOT && slot_pass_end;
      product_valid  <= lane_valid;
      product_marker <= lane_marker;
      group_valid    <= product_valid;
      group_marker   <= product_marker;
    end
  end

  always_ff @(posedge clk) begin
    lane_last       <= slot == LAST_SLOT;
    lane_row        <= slot_row;
    lane_start16    <= start16;
    lane_channel    <= base[7:4];
    product_last    <= lane_last;
    product_row     <= lane_row;
    product_start16 <= lane_start16;
    product_channel <= lane_channel;
    group_last      <= product_last;
    group_start16   <= product_start16;
    group_channel   <= product_channel;
  end

  // PRODUCTS
  logic signed [15:0] product [LANES];
  logic               product_clk;

  tcu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .clk_gated   (product_clk)
  );

  for (genvar m = 0; m < LANES; m++) begin : g_product
    if (m < MULTIPLIERS) begin : g_lane
      logic signed [15:0] value;

      always_ff @(posedge product_clk) begin
        value <= $signed(lane_weight[m]) * $signed(lane_feature[m]);
      end

      assign product[m] = value;
    end else begin : g_pad
      assign product[m] = '0;
    end
  end

  // GROUP SUMS
  // Group j of relative channel r adds lanes 4j to 4j+3 of that channel.
  logic signed [17:0] group_sum [3][GROUPS];
  logic               group_clk;

  tcu_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .clk_gated   (group_clk)
  );

  for (genvar r = 0; r < 3; r++) begin : g_relative
    for (genvar j = 0; j < GROUPS; j++) begin : g_group
      if (group_used(r, j)) begin : g_used
        logic signed [17:0] masked [4];

        for (genvar i = 0; i < 4; i++) begin : g_mask
          logic [1:0] relative;

          assign relative  = 2'(({2'b00, product_start16} + 6'(4 * j + i)) >> 4);
          assign masked[i] = relative == 2'(r) ? 18'(product[4 * j + i]) : 18'sd0;
        end

        logic signed [17:0] value;

        always_ff @(posedge group_clk) begin
          value <= masked[0] + masked[1] + masked[2] + masked[3];
        end

        assign group_sum[r][j] = value;
      end else begin : g_unused
        assign group_sum[r][j] = '0;
      end
    end
  end

  // CHANNEL SUMS
  // A channel that began in the previous slot continues from partial.
  logic signed [19:0] channel_sum [3];
  logic signed [19:0] partial;
  logic [1:0]         last_channel;
  logic               continued;

  assign last_channel  = 2'(({2'b00, group_start16} + 6'(MULTIPLIERS - 1)) >> 4);
  assign continued     = group_start16 != 4'd0;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      channel_sum[r] = r == 0 && continued ? partial : 20'sd0;
      for (int j = 0; j < GROUPS; j++) begin
        channel_sum[r] = channel_sum[r] + 20'(group_sum[r][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid)
      partial <= channel_sum[last_channel];
  end

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic [4:0]         relative;
    logic               write;
    logic               channel_clk;
    logic signed [19:0] accumulator;

    assign relative = 5'(c) - {1'b0, group_channel};
    assign write    = group_valid && relative <= {3'b000, last_channel};

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      accumulator <= channel_sum[relative[1:0]];
    end

    assign sums[20 * c +: 20] = accumulator;
  end

  // OUTPUT
  // The row is read two cycles ahead, so that it meets the completed sums.
  assign row_read         = product_valid && product_last;
  assign row_read_address = product_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid  <= 1'b0;
      sums_marker <= 1'b0;
    end else begin
      sums_valid  <= group_valid && group_last;
      sums_marker <= group_marker;
    end
  end

endmodule
