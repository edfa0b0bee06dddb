// One stage of the parent chain at a slice's pins, with the credit registers of the slices it drives.
module tcu_parent_stage #(
  parameter int SLICES = 1               // slices driven from this stage
) (
  input  logic              clk,
  input  logic              rst_n,       // reset of this stage

  input  logic              in_valid,
  input  logic              in_last,
  input  logic [159:0]      in_data,

  output logic              valid,       // to the slices and the next stage
  output logic              last,
  output logic [159:0]      data,

  input  logic [SLICES-1:0] slice_credit,
  output logic [SLICES-1:0] credit
);

  // BEAT
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= in_valid;
  end

  // The slice takes data only with par_valid, so the data registers load
  // in every cycle and need no enable.
  always_ff @(posedge clk) begin
    last <= in_last;
    data <= in_data;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= '0;
    else
      credit <= slice_credit;
  end

endmodule
