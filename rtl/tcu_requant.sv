// Requantizer of four channels a cycle: scale, rounding shift and INT8 saturation.
module tcu_requant (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              config_load,      // tile's first beat was taken
  input  logic [15:0][15:0] received_scale,
  input  logic [15:0][5:0]  received_shift,

  input  logic              in_valid,         // groups 0 to 3 of a row, in order
  input  logic [127:0]      in_data,

  output logic              out_valid,
  output logic [1:0]        out_group,
  output logic [31:0]       out_data,
  output logic [3:0]        out_clip
);

  // ACTIVE CONFIGURATION
  logic [15:0][15:0] scale;
  logic [15:0][5:0]  shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        scale[c] <= 16'd1;
        shift[c] <= 6'd0;
      end
    end else if (config_load) begin
      scale <= received_scale;
      shift <= received_shift;
    end
  end

  // INPUT STAGE
  // The readout word is taken into the requantizer first, so that the
  // wire from the readout's gather register and the byte products of
  // stage 1 fall in different cycles. The lanes never stall, so the data
  // registers of the input stage and of stages 1 to 4 load every cycle and
  // only the valid bits tell a word; the readout word is zero between
  // words, so idle stages hold zero. The next tile's first beat comes
  // only after the whole load phase that follows readout, long after the
  // last word has passed stage 1, so the added cycle never meets a change
  // of the coefficients (asserted below).
  logic         word_valid;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

`ifndef SYNTHESIS
  // New coefficients reach the factor registers one cycle after the load,
  // so no word may be in the input stage at the load, or arrive in the
  // cycle after it. The check starts with the first reset, since the
  // state before it is arbitrary.
  logic checking = 1'b0;
  logic loaded;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
    loaded <= rst_n && config_load;
    if (checking && rst_n && ((config_load && (in_valid || word_valid)) || (loaded && in_valid)))
      $error("tcu_requant: coefficients loaded while a word is ahead of stage 1");
  end
`endif

  // COEFFICIENTS OF THE NEXT WORD
  // Words come in group order, so the scales and shifts of the next group
  // are selected a cycle ahead and the multipliers start from registers.
  // Each lane holds its factor in four copies, one for each accumulator
  // byte's products, so that a factor bit drives eight gates rather than
  // 32. The copies are marked keep, because synthesis would otherwise merge
  // them.
  logic [1:0]            group;
  logic [1:0]            group_next;
  logic [3:0][3:0][15:0] factor;
  logic [3:0][5:0]       amount;

  assign group_next = group + {1'b0, word_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      group <= 2'd0;
    else
      group <= group_next;
  end

  for (genvar i = 0; i < 4; i++) begin : gen_coefficients
    for (genvar k = 0; k < 4; k++) begin : gen_copy
      (* keep *)
      always_ff @(posedge clk)
        factor[i][k] <= scale[{group_next, 2'(i)}];
    end

    always_ff @(posedge clk)
      amount[i] <= shift[{group_next, 2'(i)}];
  end

  // STAGE CONTROL
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic [1:0] group1;
  logic [1:0] group2;
  logic [1:0] group3;
  logic [1:0] group4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= word_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      out_valid <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      group1 <= group;
    if (valid1)
      group2 <= group1;
    if (valid2)
      group3 <= group2;
    if (valid3)
      group4 <= group3;
    if (valid4)
      out_group <= group4;
  end

  // LANES
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    logic [31:0] accumulator;

    assign accumulator = word[32*i +: 32];

    // STAGE 1: BYTE PRODUCTS
    // Accumulator byte k times scale byte j has the weight 2^(8k+8j). Only
    // the top accumulator byte is signed, and its products fit in 16 bits.
    logic [2:0][1:0][15:0] partial;
    logic [1:0][15:0]      top_partial;
    logic [1:0][15:0]      top_product;
    logic [5:0]            amount1;

    logic [2:0][1:0][15:0] product;

    for (genvar j = 0; j < 2; j++) begin : gen_top
      assign top_product[j] = $signed(accumulator[31:24]) * $signed({1'b0, factor[i][3][8*j +: 8]});
    end

    for (genvar k = 0; k < 3; k++) begin : gen_byte
      for (genvar j = 0; j < 2; j++) begin : gen_scale
        assign product[k][j] = {8'd0, accumulator[8*k +: 8]} * {8'd0, factor[i][k][8*j +: 8]};
      end
    end

    always_ff @(posedge clk) begin
      partial <= product;
      top_partial <= top_product;
      amount1 <= amount[i];
    end

    // STAGE 2: CARRY-SAVE SUM AND LOWER HALF
    // The eight byte products are packed into four rows, which two levels
    // of carry-save adders reduce to two. The 48-bit carry-propagate add is
    // split over two cycles because a single one does not meet the clock at
    // the slow corner.
    logic [47:0] row0;
    logic [47:0] row1;
    logic [47:0] row2;
    logic [47:0] row3;
    logic [47:0] sum1;
    logic [47:0] carry1;
    logic [47:0] sum2;
    logic [47:0] carry2;
    logic [24:0] lower;
    logic [23:0] lower2;
    logic        lower_carry2;
    logic [23:0] upper_sum2;
    logic [23:0] upper_carry2;
    logic [5:0]  amount2;

    assign row0 = {top_partial[1], partial[2][0], partial[0][0]};
    assign row1 = {8'd0, partial[2][1], partial[1][0], 8'd0};
    assign row2 = {{8{top_partial[0][15]}}, top_partial[0], partial[0][1], 8'd0};
    assign row3 = {16'd0, partial[1][1], 16'd0};

    assign sum1 = row0 ^ row1 ^ row2;
    assign carry1 = {(row0[46:0] & row1[46:0]) | (row0[46:0] & row2[46:0]) | (row1[46:0] & row2[46:0]), 1'b0};
    assign sum2 = sum1 ^ carry1 ^ row3;
    assign carry2 = {(sum1[46:0] & carry1[46:0]) | (sum1[46:0] & row3[46:0]) | (carry1[46:0] & row3[46:0]), 1'b0};
    assign lower = {1'b0, sum2[23:0]} + {1'b0, carry2[23:0]};

    always_ff @(posedge clk) begin
      lower2 <= lower[23:0];
      lower_carry2 <= lower[24];
      upper_sum2 <= sum2[47:24];
      upper_carry2 <= carry2[47:24];
      amount2 <= amount1;
    end

    // STAGE 3: UPPER HALF
    logic [47:0] product3;
    logic [5:0]  amount3;

    always_ff @(posedge clk) begin
      product3 <= {upper_sum2 + upper_carry2 + {23'd0, lower_carry2}, lower2};
      amount3 <= amount2;
    end

    // STAGE 4: SHIFT BY WHOLE BYTES
    // The shifted value keeps one byte of fraction, and the bits below that
    // byte are kept only as a sticky bit. Shifts of 48 and more need no
    // special case: the product is below 2^47 in magnitude, so they round
    // to zero.
    logic [2:0]  bytes;
    logic [55:0] coarse;
    logic [47:0] below;
    logic [55:0] coarse4;
    logic        sticky4;
    logic [2:0]  bits4;

    assign bytes = amount3[5:3];
    assign coarse = $signed({product3, 8'd0}) >>> {bytes, 3'd0};
    assign below = ~({48{1'b1}} << {bytes, 3'd0}) >> 8;

    always_ff @(posedge clk) begin
      coarse4 <= coarse;
      sticky4 <= |(product3 & below);
      bits4 <= amount3[2:0];
    end

    // STAGE 5: SHIFT BY BITS, ROUND AND SATURATE
    logic [55:0] fine;
    logic [47:0] quotient;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic        in_range;
    logic        minus_129;
    logic [7:0]  result;
    logic        clip;

    assign fine = $signed(coarse4) >>> bits4;
    assign quotient = fine[55:8];
    assign round_bit = fine[7];
    assign sticky = sticky4 || |fine[6:0] || |(coarse4[6:0] & ~(7'h7F << bits4));
    assign round_up = round_bit && (sticky || quotient[0]);
    assign in_range = quotient[47:7] == {41{quotient[7]}};
    assign minus_129 = quotient[47:8] == {40{1'b1}} && quotient[7:0] == 8'h7F;

    always_comb begin
      if (in_range && !(quotient[7:0] == 8'h7F && round_up)) begin
        result = quotient[7:0] + {7'd0, round_up};
        clip = 1'b0;
      end else if (minus_129 && round_up) begin
        result = 8'h80;
        clip = 1'b0;
      end else begin
        result = quotient[47] ? 8'h80 : 8'h7F;
        clip = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (valid4) begin
        out_data[8*i +: 8] <= result;
        out_clip[i] <= clip;
      end
    end
  end

endmodule
