// Reset synchronizer that asserts and releases the domain reset on its own clock.
module tcu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges of the pin pass two flops, so the domain never sees an
  // asynchronous edge and the ports are gated from the second clock edge.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    rst_n_out <= stage1;
  end

endmodule
