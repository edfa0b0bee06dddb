// Scan lockup latch at a slice boundary, open while the clock is low.
module tcu_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
