// Readout of the tile's rows in key order, with the request and word chains along the spine.
module tcu_readout #(
  parameter int ROWS = 6          // row slots of the output stage
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [11:0]        key_count,
  input  logic [2:0]         tile_count,
  output logic               done,

  input  logic [6:1]         stage_rst_n,   // reset of the stage at each slice
  output logic [7:0]         slice_rd_valid,
  output logic [7:0][7:0]    slice_rd_row,
  output logic [7:0][1:0]    slice_rd_group,
  input  logic [7:0]         slice_rd_data_valid,
  input  logic [7:0][127:0]  slice_rd_data,
  input  logic [7:0]         slice_rd_done,
  output logic [7:0]         slice_done,    // rd_done registered at each slice's pins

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

  // CHAINS
  // The stage at slice s stands at that slice's pins. Its request register
  // holds the valid bits of its slice and of the slices further out, bit 0
  // its own, and the stages at slices 3 and 4 load from the schedule. The
  // stages at slices 1 and 6 also drive slices 0 and 7. The own request
  // waits 4 cycles at slices 3 and 4 and 2 at slices 2 and 5, so that every
  // word reaches the innermost word register 9 cycles after its request and
  // no two words meet.
  logic [7:0]         issue_valid;
  logic [6:1][3:0]    stage_valid;
  logic [6:1][7:0]    stage_row;
  logic [6:1][1:0]    stage_group;
  logic [6:1]         stage_word_valid;
  logic [6:1][127:0]  stage_word_data;

  assign issue_valid = issue ? 8'd1 << slice : 8'd0;

  for (genvar s = 1; s < 7; s++) begin : gen_stage
    localparam int SLICES = (s < 4) ? s + 1 : 8 - s;
    localparam int DRIVEN = (s == 1 || s == 6) ? 2 : 1;
    localparam int DELAY = (s == 3 || s == 4) ? 4 : (s == 2 || s == 5) ? 2 : 0;

    logic [SLICES-1:0]        in_valid;
    logic [7:0]               in_row;
    logic [1:0]               in_group;
    logic [SLICES-1:0]        valid;
    logic                     in_word_valid;
    logic [127:0]             in_word_data;
    logic [DRIVEN-1:0]        driven_rd_valid;
    logic [DRIVEN-1:0][7:0]   driven_rd_row;
    logic [DRIVEN-1:0][1:0]   driven_rd_group;
    logic [DRIVEN-1:0]        driven_data_valid;
    logic [DRIVEN-1:0][127:0] driven_data;
    logic [DRIVEN-1:0]        driven_rd_done;
    logic [DRIVEN-1:0]        stage_done;

    if (s == 3) begin : gen_west_inner
      for (genvar j = 0; j < SLICES; j++) begin : gen_bit
        assign in_valid[j] = issue_valid[s - j];
      end
    end else if (s == 4) begin : gen_east_inner
      for (genvar j = 0; j < SLICES; j++) begin : gen_bit
        assign in_valid[j] = issue_valid[s + j];
      end
    end else if (s < 3) begin : gen_west
      assign in_valid = stage_valid[s + 1][SLICES:1];
    end else begin : gen_east
      assign in_valid = stage_valid[s - 1][SLICES:1];
    end

    if (s == 3 || s == 4) begin : gen_inner
      assign in_row = key[10:3];
      assign in_group = group;
    end else if (s < 3) begin : gen_west_request
      assign in_row = stage_row[s + 1];
      assign in_group = stage_group[s + 1];
    end else begin : gen_east_request
      assign in_row = stage_row[s - 1];
      assign in_group = stage_group[s - 1];
    end

    // Words pass toward the centre, and the end stages start from zero.
    if (s == 1 || s == 6) begin : gen_end_word
      assign in_word_valid = 1'b0;
      assign in_word_data = 128'd0;
    end else if (s < 4) begin : gen_west_word
      assign in_word_valid = stage_word_valid[s - 1];
      assign in_word_data = stage_word_data[s - 1];
    end else begin : gen_east_word
      assign in_word_valid = stage_word_valid[s + 1];
      assign in_word_data = stage_word_data[s + 1];
    end

    tcu_read_stage #(
      .SLICES (SLICES),
      .DRIVEN (DRIVEN),
      .DELAY  (DELAY)
    ) u_stage (
      .clk                 (clk),
      .rst_n               (stage_rst_n[s]),
      .in_valid            (in_valid),
      .in_row              (in_row),
      .in_group            (in_group),
      .valid               (valid),
      .row                 (stage_row[s]),
      .group               (stage_group[s]),
      .slice_rd_valid      (driven_rd_valid),
      .slice_rd_row        (driven_rd_row),
      .slice_rd_group      (driven_rd_group),
      .slice_rd_data_valid (driven_data_valid),
      .slice_rd_data       (driven_data),
      .slice_rd_done       (driven_rd_done),
      .in_word_valid       (in_word_valid),
      .in_word_data        (in_word_data),
      .word_valid          (stage_word_valid[s]),
      .word_data           (stage_word_data[s]),
      .done                (stage_done)
    );

    assign stage_valid[s] = 4'(valid);

    // Bit 0 is the stage's own slice, bit 1 the end slice beyond it.
    assign slice_rd_valid[s] = driven_rd_valid[0];
    assign slice_rd_row[s] = driven_rd_row[0];
    assign slice_rd_group[s] = driven_rd_group[0];
    assign driven_data_valid[0] = slice_rd_data_valid[s];
    assign driven_data[0] = slice_rd_data[s];
    assign driven_rd_done[0] = slice_rd_done[s];
    assign slice_done[s] = stage_done[0];

    if (s == 1) begin : gen_west_end
      assign slice_rd_valid[0] = driven_rd_valid[1];
      assign slice_rd_row[0] = driven_rd_row[1];
      assign slice_rd_group[0] = driven_rd_group[1];
      assign driven_data_valid[1] = slice_rd_data_valid[0];
      assign driven_data[1] = slice_rd_data[0];
      assign driven_rd_done[1] = slice_rd_done[0];
      assign slice_done[0] = stage_done[1];
    end else if (s == 6) begin : gen_east_end
      assign slice_rd_valid[7] = driven_rd_valid[1];
      assign slice_rd_row[7] = driven_rd_row[1];
      assign slice_rd_group[7] = driven_rd_group[1];
      assign driven_data_valid[1] = slice_rd_data_valid[7];
      assign driven_data[1] = slice_rd_data[7];
      assign driven_rd_done[1] = slice_rd_done[7];
      assign slice_done[7] = stage_done[1];
    end
  end

  // The end stages pass no request further out.
  logic unused_end;
  assign unused_end = ^{stage_valid[1], stage_valid[6], stage_row[1], stage_row[6], stage_group[1],
                        stage_group[6]};

  // The two halves never deliver in the same cycle, and an idle word
  // register holds zero, so the requantizer takes the OR of the innermost
  // two.
  assign word_valid = stage_word_valid[3] || stage_word_valid[4];
  assign word_data = stage_word_data[3] | stage_word_data[4];

endmodule
