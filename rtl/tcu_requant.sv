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

  // COEFFICIENTS OF THE NEXT WORD
  // Words come in group order, so the scales and shifts of the next group
  // are selected a cycle ahead and the multipliers start from registers.
  logic [1:0]       group;
  logic [1:0]       group_next;
  logic [3:0][15:0] factor;
  logic [3:0][5:0]  amount;

  assign group_next = group + {1'b0, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      group <= 2'd0;
    else
      group <= group_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      factor[i] <= scale[{group_next, 2'(i)}];
      amount[i] <= shift[{group_next, 2'(i)}];
    end
  end

  // STAGE CONTROL
  logic       valid1;
  logic       valid2;
  logic [1:0] group1;
  logic [1:0] group2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      out_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      group1 <= group;
    if (valid1)
      group2 <= group1;
    if (valid2)
      out_group <= group2;
  end

  // LANES
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    logic [31:0] accumulator;

    assign accumulator = in_data[32*i +: 32];

    // STAGE 1: BYTE PRODUCTS
    // Four 8 x 16 products keep the multiplier within the cycle. The top
    // byte is signed, and its product is kept to 24 bits because the sum
    // fits in 48 bits.
    logic [23:0]        product0;
    logic [23:0]        product1;
    logic [23:0]        product2;
    logic signed [23:0] top_product;
    logic [23:0]        product3;
    logic [5:0]         amount1;

    assign top_product = $signed(accumulator[31:24]) * $signed({1'b0, factor[i]});

    always_ff @(posedge clk) begin
      if (in_valid) begin
        product0 <= accumulator[7:0] * factor[i];
        product1 <= accumulator[15:8] * factor[i];
        product2 <= accumulator[23:16] * factor[i];
        product3 <= top_product;
        amount1 <= amount[i];
      end
    end

    // STAGE 2: SUM AND SHIFT BY WHOLE BYTES
    // The shifted value keeps one byte of fraction, and the bits below that
    // byte are kept only as a sticky bit. Shifts of 48 and more need no
    // special case: the product is below 2^47 in magnitude, so they round
    // to zero.
    logic [47:0] product;
    logic [2:0]  bytes;
    logic [55:0] coarse;
    logic [47:0] below;
    logic [55:0] coarse2;
    logic        sticky2;
    logic [2:0]  bits2;

    assign product = {24'd0, product0}
                   + {16'd0, product1, 8'd0}
                   + {8'd0, product2, 16'd0}
                   + {product3, 24'd0};
    assign bytes = amount1[5:3];
    assign coarse = $signed({product, 8'd0}) >>> {bytes, 3'd0};
    assign below = ~({48{1'b1}} << {bytes, 3'd0}) >> 8;

    always_ff @(posedge clk) begin
      if (valid1) begin
        coarse2 <= coarse;
        sticky2 <= |(product & below);
        bits2 <= amount1[2:0];
      end
    end

    // STAGE 3: SHIFT BY BITS, ROUND AND SATURATE
    logic [55:0] fine;
    logic [47:0] quotient;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic        in_range;
    logic        minus_129;
    logic [7:0]  result;
    logic        clip;

    assign fine = $signed(coarse2) >>> bits2;
    assign quotient = fine[55:8];
    assign round_bit = fine[7];
    assign sticky = sticky2 || |fine[6:0] || |(coarse2[6:0] & ~(7'h7F << bits2));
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
      if (valid2) begin
        out_data[8*i +: 8] <= result;
        out_clip[i] <= clip;
      end
    end
  end

endmodule
