// One stage of the readout chains at a slice's pins: read requests outward, words and rd_done toward the centre.
module tcu_read_stage #(
  parameter int SLICES = 1,              // request valid bits held: own slice and those further out
  parameter int DRIVEN = 1,              // slices driven from this stage
  parameter int DELAY  = 0               // cycles that the own slice's request waits, with DRIVEN = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,          // reset of this stage

  input  logic [SLICES-1:0]        in_valid,
  input  logic [7:0]               in_row,
  input  logic [1:0]               in_group,
  output logic [SLICES-1:0]        valid,          // bit 0 own slice, then outward
  output logic [7:0]               row,
  output logic [1:0]               group,

  output logic [DRIVEN-1:0]        slice_rd_valid,
  output logic [DRIVEN-1:0][7:0]   slice_rd_row,
  output logic [DRIVEN-1:0][1:0]   slice_rd_group,
  input  logic [DRIVEN-1:0]        slice_rd_data_valid,
  input  logic [DRIVEN-1:0][127:0] slice_rd_data,
  input  logic [DRIVEN-1:0]        slice_rd_done,

  input  logic                     in_word_valid,  // from the stage further out
  input  logic [127:0]             in_word_data,
  output logic                     word_valid,
  output logic [127:0]             word_data,
  output logic [DRIVEN-1:0]        done
);

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    row <= in_row;
    group <= in_group;
  end

  // REQUEST DELAY
  // The own slice's request waits here, so that every word reaches the
  // innermost word register a fixed number of cycles after its request.
  if (DELAY == 0) begin : gen_direct
    for (genvar j = 0; j < DRIVEN; j++) begin : gen_slice
      assign slice_rd_valid[j] = valid[j];
      assign slice_rd_row[j] = row;
      assign slice_rd_group[j] = group;
    end
  end else begin : gen_delay
    logic [DELAY-1:0]      delay_valid;
    logic [DELAY-1:0][7:0] delay_row;
    logic [DELAY-1:0][1:0] delay_group;

    always_ff @(posedge clk) begin
      if (!rst_n)
        delay_valid <= '0;
      else
        delay_valid <= DELAY'({delay_valid, valid[0]});
    end

    always_ff @(posedge clk) begin
      delay_row <= (DELAY * 8)'({delay_row, row});
      delay_group <= (DELAY * 2)'({delay_group, group});
    end

    assign slice_rd_valid[0] = delay_valid[DELAY-1];
    assign slice_rd_row[0] = delay_row[DELAY-1];
    assign slice_rd_group[0] = delay_group[DELAY-1];
  end

  // WORD
  // At most one word is on the chain in a cycle, so the stage merges its
  // slice's word into the passing one by OR. The register holds zero in a
  // cycle without a word.
  logic [127:0] word_next;

  always_comb begin
    word_next = in_word_data;
    for (int j = 0; j < DRIVEN; j++) begin
      if (slice_rd_data_valid[j])
        word_next = word_next | slice_rd_data[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= in_word_valid || (|slice_rd_data_valid);
  end

  always_ff @(posedge clk) begin
    word_data <= word_next;
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= '0;
    else
      done <= slice_rd_done;
  end

endmodule
