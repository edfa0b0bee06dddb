`timescale 1ns/1ps

module reset_top_tb;

  localparam real CLOCK_NS = 0.943;
  localparam real RING_CLOCK_NS = 5.0;
  localparam real RESET_NS = 40.0;     // minimum reset, both domains
  localparam int  IDLE_CYCLES = 3000;  // clear, credits and the register resend

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          par_ready;
  wire          ld_ready;
  wire          out_valid;
  wire  [143:0] out_data;
  wire  [9:0]   ring_out;
  wire  [11:0]  scan_out;

  // Data inputs are X while their valid is low, so that no control
  // output can lean on them.
  tcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .par_valid  (1'b0),
    .par_ready  (par_ready),
    .par_last   (1'bx),
    .par_data   ({160{1'bx}}),
    .ld_valid   (1'b0),
    .ld_ready   (ld_ready),
    .ld_data    ({64{1'bx}}),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (10'd0),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The ring clock starts out of phase with the core clock.
  initial forever #(CLOCK_NS / 2) clk = ~clk;
  initial begin
    #1.3;
    forever #(RING_CLOCK_NS / 2) ring_clk = ~ring_clk;
  end

  // CHECKS
  // From the second rising edge after the resets fall, par_ready, ld_ready
  // and out_valid must be low and ring_out idle. Every control output is
  // checked at each falling edge of its clock.
  int core_edges = 0;
  int ring_edges = 0;
  int errors = 0;
  bit released = 1'b0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 20)
      $display("X/Z %s = %s at %0.3f ns (%s)", name, value, $realtime, released ? "after release" : "in reset");
  endtask

  always @(negedge clk) begin
    if (core_edges >= 2) begin
      if ($isunknown(par_ready))
        report("par_ready", $sformatf("%b", par_ready));
      if ($isunknown(ld_ready))
        report("ld_ready", $sformatf("%b", ld_ready));
      if ($isunknown(out_valid))
        report("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out));
      if (out_valid === 1'b1 && $isunknown(out_data))
        report("out_data", $sformatf("%h", out_data));
      if (!released && (par_ready !== 1'b0 || ld_ready !== 1'b0 || out_valid !== 1'b0))
        report("ports in reset", $sformatf("%b%b%b", par_ready, ld_ready, out_valid));
    end
  end

  // The slice handshakes inside the top are checked as well, because an X
  // credit can be hidden from the ports by an if statement in the top. The
  // reset reaches slices 0 and 7 three cycles after the centre, so the
  // check starts three edges later than at the ports.
  always @(negedge clk) begin
    if (core_edges >= 7) begin
      if ($isunknown(dut.slice_par_valid))
        report("slice_par_valid", $sformatf("%b", dut.slice_par_valid));
      if ($isunknown(dut.slice_par_credit))
        report("slice_par_credit", $sformatf("%b", dut.slice_par_credit));
      if ($isunknown(dut.slice_ld_valid))
        report("slice_ld_valid", $sformatf("%b", dut.slice_ld_valid));
      if ($isunknown(dut.slice_ld_credit))
        report("slice_ld_credit", $sformatf("%b", dut.slice_ld_credit));
      if ($isunknown(dut.slice_rd_valid))
        report("slice_rd_valid", $sformatf("%b", dut.slice_rd_valid));
      if ($isunknown(dut.slice_rd_data_valid))
        report("slice_rd_data_valid", $sformatf("%b", dut.slice_rd_data_valid));
      if ($isunknown(dut.slice_rd_done))
        report("slice_rd_done", $sformatf("%b", dut.slice_rd_done));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 2) begin
      if ($isunknown(ring_out))
        report("ring_out", $sformatf("%b", ring_out));
      if (!released && ring_out !== 10'd0)
        report("ring_out in reset", $sformatf("%b", ring_out));
    end
  end

  // RESET AND IDLE
  int loads_open = -1;

  initial begin
    #(CLOCK_NS / 4);
    $display("unknown at start: par_ready %b, ld_ready %b, out_valid %b, ring_out %b",
             par_ready, ld_ready, out_valid, ring_out);
    #(RESET_NS - CLOCK_NS / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      if (loads_open < 0 && ld_ready === 1'b1)
        loads_open = cycle;
    end
    $display("reset %0.1f ns, %0d idle cycles after release, ld_ready high from cycle %0d",
             RESET_NS, IDLE_CYCLES, loads_open);
    if (errors == 0)
      $display("RESET SIM tcu PASS");
    else
      $display("RESET SIM tcu FAIL: %0d X/Z samples", errors);
    $finish;
  end

endmodule
