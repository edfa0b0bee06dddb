// Behavioural model of the kit lockup latch, open while CLK is low.
module DLLx1_ASAP7_75t_L (
  output reg  Q,
  input  wire D,
  input  wire CLK
);

  // Scan outputs are tied low in RTL, so D can be a constant here.
  /* verilator lint_off NOLATCH */
  always_latch begin
    if (!CLK)
      Q = D;
  end
  /* verilator lint_on NOLATCH */

endmodule
