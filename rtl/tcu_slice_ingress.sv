// Parent and load queues of a slice, with credit return, parent filter and load decode.
module tcu_slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_done,

  // PORTS
  input  logic         par_valid,
  input  logic         par_last,
  input  logic [159:0] par_data,
  output logic         par_credit,
  input  logic         ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [9:0]   ld_addr,
  input  logic [63:0]  ld_data,
  output logic         ld_credit,

  // PARENT QUEUE HEAD
  output logic         parent_valid,
  output logic         parent_last,
  output logic [159:0] parent_data,
  input  logic         parent_pop,

  // MEMORY WRITES
  input  logic         key_read,
  output logic         key_write,
  output logic [7:0]   key_address,
  output logic [31:0]  key_data,
  input  logic         weight_read,
  output logic [1:0]   weight_write,
  output logic [7:0]   weight_address,
  output logic [127:0] weight_data,
  output logic [8:0]   key_count,
  output logic         load_idle
);

  localparam int PARENT_DEPTH = 8;
  localparam int LOAD_DEPTH   = 4;

  localparam logic [1:0] KIND_WEIGHT = 2'd0;
  localparam logic [1:0] KIND_KEY    = 2'd1;
  localparam logic [1:0] KIND_COUNT  = 2'd2;

  // INPUT REGISTERS
  logic         par_valid_q;
  logic         par_last_q;
  logic [159:0] par_data_q;
  logic         ld_valid_q;
  logic [1:0]   ld_kind_q;
  logic [9:0]   ld_addr_q;
  logic [63:0]  ld_data_q;
  logic         par_input_clk;
  logic         ld_input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_valid_q <= 1'b0;
      ld_valid_q  <= 1'b0;
    end else begin
      par_valid_q <= par_valid;
      ld_valid_q  <= ld_valid;
    end
  end

  tcu_clock_gate u_par_input_gate (
    .clk         (clk),
    .enable      (par_valid),
    .test_enable (scan_en),
    .clk_gated   (par_input_clk)
  );

  always_ff @(posedge par_input_clk) begin
    par_last_q <= par_last;
    par_data_q <= par_data;
  end

  tcu_clock_gate u_ld_input_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .clk_gated   (ld_input_clk)
  );

  always_ff @(posedge ld_input_clk) begin
    ld_kind_q <= ld_kind;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
  end

  // LOAD QUEUE
  logic        load_empty;
  logic        load_full;
  logic        load_pop;
  logic [1:0]  load_kind;
  logic [9:0]  load_addr;
  logic [63:0] load_data;

  tcu_slice_fifo #(
    .WIDTH (76),
    .DEPTH (LOAD_DEPTH)
  ) u_load_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ld_valid_q),
    .push_data ({ld_kind_q, ld_addr_q, ld_data_q}),
    .pop       (load_pop),
    .head_data ({load_kind, load_addr, load_data}),
    .empty     (load_empty),
    .full      (load_full)
  );

  // LOAD DECODE
  // A write waits while its memory is being read, so that reads are never lost.
  logic        weight_command;
  logic        key_command;
  logic        count_command;
  logic        low_half_clk;
  logic [63:0] low_half;

  assign weight_command = !load_empty && load_kind == KIND_WEIGHT;
  assign key_command    = !load_empty && load_kind == KIND_KEY;
  assign count_command  = !load_empty && load_kind == KIND_COUNT;

  assign weight_write[0] = weight_command && load_addr[0] && !load_addr[1] && !weight_read;
  assign weight_write[1] = weight_command && load_addr[0] && load_addr[1] && !weight_read;
  assign weight_address  = load_addr[9:2];
  assign weight_data     = {load_data, low_half};

  assign key_write   = key_command && !key_read;
  assign key_address = load_addr[7:0];
  assign key_data    = load_data[31:0];

  assign load_pop = !load_empty && !(weight_command && load_addr[0] && weight_read) && !(key_command && key_read);

  tcu_clock_gate u_low_half_gate (
    .clk         (clk),
    .enable      (weight_command && !load_addr[0]),
    .test_enable (scan_en),
    .clk_gated   (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_count <= '0;
    else if (count_command)
      key_count <= load_data[8:0];
  end

  assign load_idle = load_empty && !ld_valid_q;

  // KEY BOX
  // Bounds of z, y and x over the keys of the list, restarted by its count.
  // They are taken from the input register, which sees the commands in the
  // order of the queue, to keep the queue head out of the compares.
  logic        box_clear;
  logic        box_key;
  logic [9:0]  box_z_low;
  logic [9:0]  box_z_high;
  logic [10:0] box_y_low;
  logic [10:0] box_y_high;
  logic [10:0] box_x_low;
  logic [10:0] box_x_high;

  assign box_clear = ld_valid_q && ld_kind_q == KIND_COUNT;
  assign box_key   = ld_valid_q && ld_kind_q == KIND_KEY;

  always_ff @(posedge clk) begin
    if (box_clear) begin
      box_z_low  <= '1;
      box_z_high <= '0;
      box_y_low  <= '1;
      box_y_high <= '0;
      box_x_low  <= '1;
      box_x_high <= '0;
    end else if (box_key) begin
      if (ld_data_q[31:22] < box_z_low)
        box_z_low <= ld_data_q[31:22];
      if (ld_data_q[31:22] > box_z_high)
        box_z_high <= ld_data_q[31:22];
      if (ld_data_q[21:11] < box_y_low)
        box_y_low <= ld_data_q[21:11];
      if (ld_data_q[21:11] > box_y_high)
        box_y_high <= ld_data_q[21:11];
      if (ld_data_q[10:0] < box_x_low)
        box_x_low <= ld_data_q[10:0];
      if (ld_data_q[10:0] > box_x_high)
        box_x_high <= ld_data_q[10:0];
    end
  end

  // PARENT FILTER
  // A parent whose window misses the key box has no pair in this slice. It is
  // dropped here and its credit returns at once, so that a run of such parents
  // passes at one a cycle while the queues behind keep their work.
  logic [1:0]  filter_z;
  logic [1:0]  filter_y;
  logic [9:0]  parent_z;
  logic [10:0] parent_y;
  logic [10:0] parent_x;
  logic [11:0] child_z;
  logic [12:0] child_y;
  logic [9:0]  parent_x_less;
  logic [10:0] low_x;
  logic [10:0] high_x;
  logic        window_exists;
  logic        window_outside;
  logic        window_beyond;
  logic        pass_closed;
  logic        parent_close;
  logic        parent_drop;
  logic        parent_push;

  assign parent_z = par_data_q[31:22];
  assign parent_y = par_data_q[21:11];
  assign parent_x = par_data_q[10:0];

  assign child_z       = {1'b0, parent_z, 1'b0} + {10'b0, filter_z} - 12'd1;
  assign child_y       = {1'b0, parent_y, 1'b0} + {11'b0, filter_y} - 13'd1;
  assign parent_x_less = parent_x[9:0] - 10'd1;
  assign low_x         = parent_x == '0 ? '0 : {parent_x_less, 1'b1};
  assign high_x        = parent_x[10] ? 11'h7ff : {parent_x[9:0], 1'b1};
  assign window_exists = child_z[11:10] == 2'b00 && child_y[12:11] == 2'b00 && parent_x <= 11'd1024;

  assign window_outside = child_z[9:0] < box_z_low || child_z[9:0] > box_z_high
                          || child_y[10:0] < box_y_low || child_y[10:0] > box_y_high
                          || high_x < box_x_low || low_x > box_x_high;
  assign window_beyond  = child_z[9:0] > box_z_high || child_z[9:0] == box_z_high && child_y[10:0] > box_y_high;

  // Parents come sorted, so after a window beyond the box no parent of the
  // pass has a pair. That parent enters the queue as the end beat, and the
  // rest of the pass, its own end beat included, is dropped.
  assign parent_close = par_valid_q && !par_last_q && !pass_closed
                        && (key_count == '0 || window_exists && window_beyond);
  assign parent_drop  = par_valid_q && (pass_closed || !par_last_q && !parent_close && (!window_exists || window_outside));
  assign parent_push  = par_valid_q && !parent_drop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_closed <= 1'b0;
    else if (par_valid_q && par_last_q)
      pass_closed <= 1'b0;
    else if (parent_close)
      pass_closed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_z <= '0;
      filter_y <= '0;
    end else if (par_valid_q && par_last_q) begin
      if (filter_y == 2'd2) begin
        filter_y <= '0;
        filter_z <= filter_z == 2'd2 ? 2'd0 : filter_z + 2'd1;
      end else begin
        filter_y <= filter_y + 2'd1;
      end
    end
  end

  // PARENT QUEUE
  logic parent_empty;
  logic parent_full;

  tcu_slice_fifo #(
    .WIDTH (161),
    .DEPTH (PARENT_DEPTH)
  ) u_parent_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (parent_push),
    .push_data ({par_last_q || parent_close, par_data_q}),
    .pop       (parent_pop),
    .head_data ({parent_last, parent_data}),
    .empty     (parent_empty),
    .full      (parent_full)
  );

  assign parent_valid = !parent_empty;

  // CREDITS
  // Every entry is owed once after reset, and the debt is paid only after the row clear.
  // A dropped parent is counted from a register, which keeps the filter out
  // of the count and returns its credit as early as a popped one.
  logic [3:0] parent_owed;
  logic [2:0] load_owed;
  logic       parent_dropped;
  logic       parent_return;
  logic       load_return;

  assign parent_return = clear_done && (parent_owed != '0 || parent_dropped);
  assign load_return   = clear_done && load_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_owed    <= 4'(PARENT_DEPTH);
      load_owed      <= 3'(LOAD_DEPTH);
      parent_dropped <= 1'b0;
      par_credit     <= 1'b0;
      ld_credit      <= 1'b0;
    end else begin
      parent_dropped <= parent_drop;
      parent_owed    <= parent_owed + 4'(parent_pop) + 4'(parent_dropped) - 4'(parent_return);

      if (load_pop && !load_return)
        load_owed <= load_owed + 3'd1;
      else if (!load_pop && load_return)
        load_owed <= load_owed - 3'd1;

      par_credit     <= parent_return;
      ld_credit      <= load_return;
    end
  end

  logic full_unused;
  assign full_unused = parent_full | load_full;

endmodule
