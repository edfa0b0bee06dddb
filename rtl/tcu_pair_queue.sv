// Queue of matched pairs and end markers between merge and MAC.
module tcu_pair_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_marker,
  input  logic [127:0] push_features,
  input  logic [7:0]   push_row,
  input  logic [4:0]   push_offset,
  output logic         ready,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_marker,
  output logic [127:0] head_features,
  output logic [7:0]   head_row,
  output logic [4:0]   head_offset
);

  logic empty;
  logic full;

  tcu_slice_fifo #(
    .WIDTH (142),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_marker, push_features, push_row, push_offset}),
    .pop       (pop),
    .head_data ({head_marker, head_features, head_row, head_offset}),
    .empty     (empty),
    .full      (full)
  );

  assign ready      = !full;
  assign head_valid = !empty;

endmodule
