// Read, add and write back of the slice's output rows, with readout and clear.
module tcu_row_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SUMS
  input  logic         row_read,
  input  logic [7:0]   row_read_address,
  input  logic         sums_valid,
  input  logic         sums_marker,
  input  logic [319:0] sums,

  // PORTS
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  input  logic [1:0]   rd_group,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,
  output logic         rd_done,
  output logic         clear_done,

  // ROW MEMORIES
  output logic [3:0]   row_enable,
  output logic [3:0]   row_write,
  output logic [7:0]   row_address,
  output logic [511:0] row_write_data,
  input  logic [511:0] row_read_data
);

  // READOUT REQUEST REGISTERS
  logic       request_valid;
  logic [7:0] request_row;
  logic [1:0] request_group;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= rd_valid;
  end

  always_ff @(posedge clk) begin
    request_row   <= rd_row;
    request_group <= rd_group;
  end

  // CLEAR
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row  <= clear_row + 8'd1;
      clear_done <= clear_row == 8'd255;
    end
  end

  // PIPELINE
  // stages: read, capture, add, write
  // Pairs leave the MAC at least eight cycles apart, so every read comes after
  // the previous pair's write and no forwarding is needed.
  logic         capture_valid;
  logic         write_valid;
  logic         write_marker;
  logic [7:0]   capture_row;
  logic [7:0]   add_row;
  logic [7:0]   write_row;
  logic [511:0] old_row;
  logic [511:0] new_row;
  logic         old_clk;
  logic         new_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      write_valid   <= 1'b0;
      write_marker  <= 1'b0;
    end else begin
      capture_valid <= row_read;
      write_valid   <= sums_valid;
      write_marker  <= sums_marker;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= row_read_address;
    add_row     <= capture_row;
    write_row   <= add_row;
  end

  tcu_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .clk_gated   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_row <= row_read_data;
  end

  // SATURATING ADD
  // A pair moves the upper 12 bits of a row by at most one, so they are taken
  // from old, old + 1 or old - 1 by the carry of the lower 20 bits.
  logic [511:0] added_row;

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic [31:0] old_value;
    logic [19:0] pair_value;
    logic [20:0] low_sum;
    logic [11:0] high_plus;
    logic [11:0] high_minus;
    logic [11:0] high;
    logic        carry;
    logic        negative;
    logic        overflow;
    logic        underflow;

    assign old_value  = old_row[32 * c +: 32];
    assign pair_value = sums[20 * c +: 20];
    assign low_sum    = {1'b0, old_value[19:0]} + {1'b0, pair_value};
    assign high_plus  = old_value[31:20] + 12'd1;
    assign high_minus = old_value[31:20] - 12'd1;
    assign carry      = low_sum[20];
    assign negative   = pair_value[19];

    assign high      = carry && !negative ? high_plus : !carry && negative ? high_minus : old_value[31:20];
    assign overflow  = carry && !negative && old_value[31:20] == 12'h7ff;
    assign underflow = !carry && negative && old_value[31:20] == 12'h800;

    assign added_row[32 * c +: 32] = overflow ? 32'h7fff_ffff : underflow ? 32'h8000_0000 : {high, low_sum[19:0]};
  end

  tcu_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (sums_valid),
    .test_enable (scan_en),
    .clk_gated   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_row <= added_row;
  end

  // MEMORY ACCESS
  // A readout writes zero and takes the old word from the same access.
  logic [3:0] request_select;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      request_select[g] = request_valid && request_group == 2'(g);
    end
  end

  always_comb begin
    if (!clear_done) begin
      row_enable  = 4'b1111;
      row_write   = 4'b1111;
      row_address = clear_row;
    end else if (write_valid) begin
      row_enable  = 4'b1111;
      row_write   = 4'b1111;
      row_address = write_row;
    end else if (row_read) begin
      row_enable  = 4'b1111;
      row_write   = 4'b0000;
      row_address = row_read_address;
    end else begin
      row_enable  = request_select;
      row_write   = request_select;
      row_address = request_row;
    end
  end

  assign row_write_data = clear_done && write_valid ? new_row : 512'd0;

  // READOUT DATA
  logic       return_valid;
  logic [1:0] return_group;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid  <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      return_valid  <= request_valid;
      rd_data_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_group <= request_group;
  end

  tcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= row_read_data[128 * return_group +: 128];
  end

  // TILE END
  logic [3:0] marker_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= '0;
      rd_done      <= 1'b0;
    end else begin
      rd_done <= write_marker && marker_count == 4'd8;
      if (write_marker)
        marker_count <= marker_count == 4'd8 ? 4'd0 : marker_count + 4'd1;
    end
  end

endmodule
