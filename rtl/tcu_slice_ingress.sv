// Parent and load queues of a slice, with credit return and load decode.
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
    .push      (par_valid_q),
    .push_data ({par_last_q, par_data_q}),
    .pop       (parent_pop),
    .head_data ({parent_last, parent_data}),
    .empty     (parent_empty),
    .full      (parent_full)
  );

  assign parent_valid = !parent_empty;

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

  // CREDITS
  // Every entry is owed once after reset, and the debt is paid only after the row clear.
  logic [3:0] parent_owed;
  logic [2:0] load_owed;
  logic       parent_return;
  logic       load_return;

  assign parent_return = clear_done && parent_owed != '0;
  assign load_return   = clear_done && load_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_owed <= 4'(PARENT_DEPTH);
      load_owed   <= 3'(LOAD_DEPTH);
      par_credit  <= 1'b0;
      ld_credit   <= 1'b0;
    end else begin
      if (parent_pop && !parent_return)
        parent_owed <= parent_owed + 4'd1;
      else if (!parent_pop && parent_return)
        parent_owed <= parent_owed - 4'd1;

      if (load_pop && !load_return)
        load_owed <= load_owed + 3'd1;
      else if (!load_pop && load_return)
        load_owed <= load_owed - 3'd1;

      par_credit <= parent_return;
      ld_credit  <= load_return;
    end
  end

  logic full_unused;
  assign full_unused = parent_full | load_full;

endmodule
