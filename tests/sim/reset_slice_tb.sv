`timescale 1ns/1ps

module reset_slice_tb;

  localparam real CLOCK_NS = 0.943;
  localparam real RESET_NS = 40.0;     // minimum reset
  localparam int  IDLE_CYCLES = 1000;  // clear and credit return

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          par_credit;
  wire          ld_credit;
  wire          rd_data_valid;
  wire  [127:0] rd_data;
  wire          rd_done;
  wire  [7:0]   scan_out;

  // Data inputs are X while their valid is low, so that no control
  // output can lean on them.
  tcu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .par_valid     (1'b0),
    .par_last      (1'bx),
    .par_data      ({160{1'bx}}),
    .par_credit    (par_credit),
    .ld_valid      (1'b0),
    .ld_kind       (2'bxx),
    .ld_addr       ({10{1'bx}}),
    .ld_data       ({64{1'bx}}),
    .ld_credit     (ld_credit),
    .rd_valid      (1'b0),
    .rd_row        (8'hxx),
    .rd_group      (2'bxx),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_done       (rd_done),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial forever #(CLOCK_NS / 2) clk = ~clk;

  // CHECKS
  // The slice takes the core's synchronized reset, so its outputs must be
  // known from the second rising edge after rst_n falls.
  int edges = 0;
  int errors = 0;
  bit released = 1'b0;

  always @(posedge clk) edges <= edges + 1;

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 20)
      $display("X/Z %s = %s at %0.3f ns (%s)", name, value, $realtime, released ? "after release" : "in reset");
  endtask

  always @(negedge clk) begin
    if (edges >= 2) begin
      if ($isunknown(par_credit))
        report("par_credit", $sformatf("%b", par_credit));
      if ($isunknown(ld_credit))
        report("ld_credit", $sformatf("%b", ld_credit));
      if ($isunknown(rd_data_valid))
        report("rd_data_valid", $sformatf("%b", rd_data_valid));
      if ($isunknown(rd_done))
        report("rd_done", $sformatf("%b", rd_done));
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out));
      if (rd_data_valid === 1'b1 && $isunknown(rd_data))
        report("rd_data", $sformatf("%h", rd_data));
    end
  end

  // RESET AND IDLE
  // rst_n is released just after a rising edge, as the top's synchronizer
  // releases it.
  int par_credits = 0;
  int ld_credits = 0;

  initial begin
    #(CLOCK_NS / 4);
    $display("unknown at start: par_credit %b, ld_credit %b, rd_data_valid %b, rd_done %b",
             par_credit, ld_credit, rd_data_valid, rd_done);
    #(RESET_NS - CLOCK_NS / 4);
    @(posedge clk);
    rst_n <= 1'b1;
    released = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      par_credits += par_credit === 1'b1;
      ld_credits += ld_credit === 1'b1;
    end
    $display("reset %0.1f ns, %0d idle cycles after release, %0d parent and %0d load credits",
             RESET_NS, IDLE_CYCLES, par_credits, ld_credits);
    if (errors == 0)
      $display("RESET SIM tcu_slice PASS");
    else
      $display("RESET SIM tcu_slice FAIL: %0d X/Z samples", errors);
    $finish;
  end

endmodule
