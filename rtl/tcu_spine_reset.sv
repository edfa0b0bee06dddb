// Core reset carried along each half of the spine, one register per chain stage.
module tcu_spine_reset (
  input  logic       clk,
  input  logic       rst_n,         // synchronized core reset at the centre
  output logic [7:0] slice_rst_n    // reset at the pins of each slice
);

  // The stage at slice s holds the reset of its own slice's ports. Slices 0
  // and 7 take theirs from the stages at slices 1 and 6, which drive them.
  logic [6:1] stage_rst_n;

  for (genvar s = 1; s < 7; s++) begin : gen_stage
    logic reset;

    if (s == 3 || s == 4) begin : gen_inner
      always_ff @(posedge clk)
        reset <= rst_n;
    end else if (s < 3) begin : gen_west
      always_ff @(posedge clk)
        reset <= stage_rst_n[s + 1];
    end else begin : gen_east
      always_ff @(posedge clk)
        reset <= stage_rst_n[s - 1];
    end

    assign stage_rst_n[s] = reset;
  end

  assign slice_rst_n[0] = stage_rst_n[1];
  assign slice_rst_n[6:1] = stage_rst_n;
  assign slice_rst_n[7] = stage_rst_n[6];

endmodule
