// Output stage: row assembly from requantized words and the output register.
module tcu_out_stage #(
  parameter int ROWS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_valid,     // slot for the next row read
  input  logic [10:0]  row_key,
  input  logic         row_last,
  input  logic [2:0]   row_tile,
  output logic         row_free,

  input  logic         word_valid,
  input  logic [1:0]   word_group,
  input  logic [31:0]  word_data,
  input  logic [3:0]   word_clip,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [143:0] out_data
);

  localparam int POINTER_BITS = $clog2(ROWS);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(ROWS - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // ROW SLOTS
  // A slot is taken when its row is read from the slice, and the row's
  // four words fill it in order.
  logic [31:0]             slot_word [ROWS][4];
  logic [ROWS-1:0]         slot_clipped;
  logic [ROWS-1:0][10:0]   slot_key;
  logic [ROWS-1:0]         slot_last;
  logic [ROWS-1:0][2:0]    slot_tile;
  logic [ROWS-1:0]         slot_complete;
  logic [POINTER_BITS-1:0] take_pointer;
  logic [POINTER_BITS-1:0] fill_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
      slot_complete <= '0;
    end else begin
      if (row_valid)
        take_pointer <= advance(take_pointer);
      if (word_valid && word_group == 2'd3) begin
        fill_pointer <= advance(fill_pointer);
        slot_complete[fill_pointer] <= 1'b1;
      end
      if (load) begin
        read_pointer <= advance(read_pointer);
        slot_complete[read_pointer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      slot_key[take_pointer] <= row_key;
      slot_last[take_pointer] <= row_last;
      slot_tile[take_pointer] <= row_tile;
    end
    if (word_valid) begin
      slot_word[fill_pointer][word_group] <= word_data;
      if (word_group == 2'd0)
        slot_clipped[fill_pointer] <= |word_clip;
      else
        slot_clipped[fill_pointer] <= slot_clipped[fill_pointer] | (|word_clip);
    end
  end

  // OUTPUT REGISTER
  // out_ready is not registered at its pin: it drives the hold enable of
  // this register directly, so a row leaves exactly at the edge where it is
  // taken, whatever the pattern of out_ready.
  logic         out_full;
  logic [143:0] out_row;

  assign load = slot_complete[read_pointer] && (!out_full || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      row_free <= 1'b0;
    end else begin
      out_full <= load || (out_full && !out_ready);
      row_free <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      out_row <= {slot_tile[read_pointer], slot_clipped[read_pointer],
                  slot_last[read_pointer], slot_key[read_pointer],
                  slot_word[read_pointer][3], slot_word[read_pointer][2],
                  slot_word[read_pointer][1], slot_word[read_pointer][0]};
  end

  assign out_valid = out_full && rst_n;
  assign out_data = out_row;

endmodule
