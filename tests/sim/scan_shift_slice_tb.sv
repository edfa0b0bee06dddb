`timescale 1ns/10ps

module scan_shift_slice_tb;

  parameter int CYCLES = 1024;
  localparam int CHAINS = 8;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               par_credit;
  wire               ld_credit;
  wire               rd_data_valid;
  wire  [127:0]      rd_data;
  wire               rd_done;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];

  tcu_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .par_valid     (1'b0),
    .par_last      (1'b0),
    .par_data      (160'd0),
    .par_credit    (par_credit),
    .ld_valid      (1'b0),
    .ld_kind       (2'd0),
    .ld_addr       (10'd0),
    .ld_data       (64'd0),
    .ld_credit     (ld_credit),
    .rd_valid      (1'b0),
    .rd_row        (8'd0),
    .rd_group      (2'd0),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_done       (rd_done),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // scan_out is sampled and scan_in changed while the clock is low.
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
