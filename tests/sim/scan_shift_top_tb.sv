`timescale 1ns/10ps

module scan_shift_top_tb;

  parameter int CYCLES = 1024;
  localparam int CHAINS = 12;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               par_ready;
  wire               ld_ready;
  wire               out_valid;
  wire  [143:0]      out_data;
  wire  [9:0]        ring_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];

  // Both clocks run in phase at 10 ns in shift mode.
  tcu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .par_valid  (1'b0),
    .par_ready  (par_ready),
    .par_last   (1'b0),
    .par_data   (160'd0),
    .ld_valid   (1'b0),
    .ld_ready   (ld_ready),
    .ld_data    (64'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .ring_in    (10'd0),
    .ring_out   (ring_out),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // scan_out is sampled and scan_in changed while the clocks are low.
  initial begin
    string stimulus_file;
    string response_file;
    int    response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "stimulus and response files are needed");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    for (int t = 0; t < CYCLES; t++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[t];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
