// Readout of the tile's rows in key order and gather of the read words toward the centre.
module tcu_readout #(
  parameter int ROWS = 6          // row slots of the output stage
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [11:0]        key_count,
  input  logic [2:0]         tile_count,
  output logic               done,

  output logic [7:0]         slice_rd_valid,
  output logic [7:0][7:0]    slice_rd_row,
  output logic [7:0][1:0]    slice_rd_group,
  input  logic [7:0]         slice_rd_data_valid,
  input  logic [7:0][127:0]  slice_rd_data,

  output logic               row_valid,   // a row is read, its slot is taken
  output logic [10:0]        row_key,
  output logic               row_last,
  output logic [2:0]         row_tile,
  input  logic               row_free,    // a slot was freed

  output logic               word_valid,
  output logic [127:0]       word_data
);

  localparam int CREDIT_BITS = $clog2(ROWS + 1);

  // SCHEDULE
  // Key k = 8r + j is row r of slice (j + r + p) mod 8, with p the parity
  // of the set bits of r div 2, kept in a register. A row is read as four
  // words on consecutive cycles, and only when the output stage has a free
  // slot for it, because a read also clears the row.
  logic                   active;
  logic [11:0]            key;
  logic [11:0]            key_next;
  logic [11:0]            total;
  logic [2:0]             tile;
  logic [1:0]             group;
  logic [CREDIT_BITS-1:0] credits;
  logic [5:0]             in_flight;   // words requested, not yet gathered
  logic                   reading;
  logic                   issue;
  logic                   row_issue;
  logic [2:0]             slice;
  logic                   parity;

  assign key_next = key + 12'd1;
  assign issue = active && (group != 2'd0 || credits != '0);
  assign row_issue = issue && group == 2'd0;
  assign slice = key[2:0] + key[5:3] + 3'(parity);

  // The tile is done when its last word has been gathered, because the
  // next tile's first beat loads new coefficients into the requantizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      key <= 12'd0;
      parity <= 1'b0;
      total <= 12'd0;
      tile <= 3'd0;
      group <= 2'd0;
      credits <= CREDIT_BITS'(ROWS);
      in_flight <= 6'd0;
      done <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= key_count != 12'd0;
        reading <= 1'b1;
        key <= 12'd0;
        parity <= 1'b0;
        total <= key_count;
        tile <= tile_count;
        group <= 2'd0;
      end else if (issue) begin
        group <= group + 2'd1;
        if (group == 2'd3) begin
          key <= key_next;
          parity <= ^key_next[10:4];
          if (key_next == total)
            active <= 1'b0;
        end
      end
      if (reading && !active && !start && in_flight == 6'd0) begin
        reading <= 1'b0;
        done <= 1'b1;
      end
      in_flight <= in_flight + 6'(issue) - 6'(word_valid);
      credits <= credits - CREDIT_BITS'(row_issue) + CREDIT_BITS'(row_free);
      row_valid <= row_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (row_issue) begin
      row_key <= key[10:0];
      row_last <= key_next == total;
      row_tile <= tile;
    end
  end

  // REQUEST REGISTERS
  // One register at the centre, then one copy at each quarter point. The
  // copies are marked keep, because synthesis would otherwise merge them.
  logic [7:0]       centre_valid;
  logic [7:0]       centre_row;
  logic [1:0]       centre_group;
  logic [7:0]       quarter_valid;
  logic [1:0][7:0]  quarter_row;
  logic [1:0][1:0]  quarter_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 8'd0;
      quarter_valid <= 8'd0;
    end else begin
      centre_valid <= issue ? 8'd1 << slice : 8'd0;
      quarter_valid <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      centre_row <= key[10:3];
      centre_group <= group;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (|centre_valid[3:0]) begin
      quarter_row[0] <= centre_row;
      quarter_group[0] <= centre_group;
    end
    if (|centre_valid[7:4]) begin
      quarter_row[1] <= centre_row;
      quarter_group[1] <= centre_group;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    assign slice_rd_valid[s] = quarter_valid[s];
    assign slice_rd_row[s] = quarter_row[s / 4];
    assign slice_rd_group[s] = quarter_group[s / 4];
  end

  // GATHER
  // Only one slice answers in a cycle, so the words are merged by OR, first
  // at each quarter point and then at the centre. A quarter's register
  // holds zero in a cycle without an answer, so the centre merges the two
  // by OR alone: the gather's valid bits select no data bit and enable no
  // data register, and reach only the valid chain.
  logic [1:0]          gather_valid;
  logic [1:0][127:0]   gather_data;
  logic [1:0][127:0]   gather_next;

  always_comb begin
    gather_next = '0;
    for (int s = 0; s < 8; s++) begin
      if (slice_rd_data_valid[s])
        gather_next[s / 4] = gather_next[s / 4] | slice_rd_data[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 2'b00;
      word_valid <= 1'b0;
    end else begin
      gather_valid[0] <= |slice_rd_data_valid[3:0];
      gather_valid[1] <= |slice_rd_data_valid[7:4];
      word_valid <= |gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_data <= gather_next;
    word_data <= gather_data[0] | gather_data[1];
  end

endmodule
