// Crossing of the ring configuration into the core, one register at a time.
module tcu_cdc (
  input  logic              ring_clk,
  input  logic              ring_rst_n,      // synchronized, ring domain
  input  logic              clk,
  input  logic              rst_n,           // synchronized, core domain

  input  logic              config_write,
  input  logic [4:0]        config_index,
  input  logic [15:0][15:0] ring_scale,
  input  logic [15:0][5:0]  ring_shift,
  output logic [1:0]        status,          // [0] synced, [1] core in reset

  output logic [15:0][15:0] received_scale,
  output logic [15:0][5:0]  received_shift
);

  // RESET STATES
  logic core_running;     // ring view of the core reset
  logic ring_running;     // core view of the ring reset

  tcu_sync u_core_state (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  tcu_sync u_ring_state (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  // RING SIDE
  // A dirty bit marks each SCALE and SHIFT register that the core has not
  // received. All are set while the core is in reset, so that the whole
  // configuration is sent again when it leaves reset.
  logic [31:0] dirty;
  logic        request;
  logic        acknowledge_sync;
  logic        idle;
  logic        launch;
  logic [4:0]  lowest;
  logic [4:0]  held_index;
  logic [15:0] held_data;
  logic        acknowledge;

  assign idle = request == acknowledge_sync;
  assign launch = idle && |dirty;

  always_comb begin
    lowest = 5'd0;
    for (int r = 31; r >= 0; r--) begin
      if (dirty[r])
        lowest = 5'(r);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dirty <= 32'd0;
    end else if (!core_running) begin
      dirty <= '1;
    end else begin
      if (launch)
        dirty[lowest] <= 1'b0;
      if (config_write)
        dirty[config_index] <= 1'b1;
    end
  end

  // The request toggles with each register sent and returns to 0 while
  // either side is in reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_running)
      request <= 1'b0;
    else if (launch)
      request <= ~request;
  end

  // Held data has no reset, so that a ring reset never changes it while
  // the core may be sampling it.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      held_index <= lowest;
      held_data <= lowest[4] ? {10'd0, ring_shift[lowest[3:0]]} : ring_scale[lowest[3:0]];
    end
  end

  tcu_sync u_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign status[0] = dirty == 32'd0 && idle && core_running;
  assign status[1] = !core_running;

  // CORE SIDE
  logic request_sync;
  logic update;

  tcu_sync u_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The ring reset state reaches this side a ring cycle before the request
  // returns to 0, so a request that falls in a ring reset is never taken as
  // a new register. Resets of at least 40 ns let both toggles and their
  // synchronizers settle at 0 before either side leaves reset.
  assign update = ring_running && request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_running)
      acknowledge <= 1'b0;
    else if (update)
      acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        received_scale[c] <= 16'd1;
        received_shift[c] <= 6'd0;
      end
    end else if (update) begin
      if (held_index[4])
        received_shift[held_index[3:0]] <= held_data[5:0];
      else
        received_scale[held_index[3:0]] <= held_data;
    end
  end

endmodule
