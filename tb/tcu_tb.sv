`timescale 1ns/1ps

module tcu_tb;

  // LIMITS
  localparam int ROW_SLACK = 8;           // rows that may still be in the readout pipeline when loads resume
  localparam int CLEAR_EDGES = 257;       // edges after rst_n rises with every port closed
  localparam int STALL_CYCLES = 30000;
  localparam int RING_TIMEOUT = 200;      // ring cycles for one request
  localparam int SYNC_READS = 150;        // STATUS reads before STATUS[0] must be 1
  localparam int CROSSING_CYCLES = 12;    // ring cycles for one register to cross
  localparam int RESET_RING_CYCLES = 8;   // 40 ns, the minimum reset
  localparam real RING_PERIOD_NS = 5.0;
  // Load credits: a weight word is one command to every slice, a slice's
  // load queue has 4 entries, a credit returns to the centre no sooner than
  // 8 cycles after its command is issued (k + 7 with k at least 1), and the
  // skid buffer at the pins holds two words and issues a word no sooner than
  // the cycle after it is taken. Word j + 2 is taken no sooner than word j
  // is issued, and word j + 4 is issued at least 8 cycles after word j, so
  // of 4m + 3 weight words taken in a row the last comes at least 8m + 1
  // cycles after the first.
  localparam int LOAD_CREDIT_ROUNDS = 4;  // m
  localparam int LOAD_CREDIT_WORDS = 4 * LOAD_CREDIT_ROUNDS + 3;
  localparam int LOAD_CREDIT_CYCLES = 8 * LOAD_CREDIT_ROUNDS + 1;

  typedef enum int {BEAT, WRITE, GAP} par_kind_t;

  typedef struct {
    par_kind_t    kind;
    bit           last;
    logic [159:0] data;
    logic [7:0]   address;
    logic [15:0]  value;                  // ring data, or the idle cycles of a GAP
  } par_item_t;

  typedef struct {
    logic [143:0] data;
    int           tile;
    int           row;
  } row_t;

  typedef struct {
    int      serial;                      // key lists taken before this one
    int      rows;
    int      rows_out;
    longint  first_parent_cycle;
    longint  last_parent_cycle;           // ninth end beat taken
    longint  first_valid_cycle;
    real     first_parent_ns;
    real     first_valid_ns;
  } tile_track_t;

  typedef struct {
    logic [9:0] flit;
    int         tag;
  } ring_flit_t;

  // RUN SETTINGS
  string test_name = "directed";
  string case_folder = "tests/cases";
  int seed = 1;
  real period_ns = 0.943;
  bit failed = 1'b0;
  bit trace_ring = 1'b0;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         par_valid = 1'b0;
  wire          par_ready;
  logic         par_last = 1'b0;
  logic [159:0] par_data = '0;
  logic         ld_valid = 1'b0;
  wire          ld_ready;
  logic [63:0]  ld_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [143:0] out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [9:0]   ring_in = '0;
  wire  [9:0]   ring_out;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  tcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .par_valid  (par_valid),
    .par_ready  (par_ready),
    .par_last   (par_last),
    .par_data   (par_data),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0)
      return 1'b0;
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // FAILURE
  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // STREAMS
  logic [63:0] load_queue [$];
  par_item_t   par_queue [$];
  row_t        expect_queue [$];
  bit          load_drop = 1'b0;
  bit          parent_drop = 1'b0;
  bit          parent_config_busy = 1'b0;
  int          load_gap_percent = 0;
  int          parent_gap_percent = 0;
  bit          idle_junk = 1'b0;
  int          out_mode = 0;                // 0 always ready, 1 toggle, 2 random
  bit          out_hold = 1'b0;             // out_ready low whatever the mode
  int          out_percent = 100;

  // SAMPLES
  logic         sample_par_ready = 1'b0;
  logic         sample_ld_ready = 1'b0;
  logic         sample_out_valid = 1'b0;
  logic [143:0] sample_out_data = '0;
  bit           hold_armed = 1'b0;
  logic [143:0] hold_data = '0;

  // CORE RESET TRACKING
  longint cycle = 0;
  int     reset_low_edges = 0;
  int     reset_high_edges = 0;
  bit     reset_window = 1'b0;             // every port must be closed
  bit     reset_acted = 1'b0;

  // MONITOR STATE
  bit          tile_keyed = 1'b0;          // key list in, passes open
  bit          tile_started = 1'b0;
  int          end_beats = 0;
  tile_track_t current_tile;
  tile_track_t draining [$];
  tile_track_t tile_log [$];
  longint      parent_cycle [$];          // cycle of every parent beat taken
  int          pass_first_beat [int];     // its first beat in parent_cycle, at 9 * serial + pass
  bit          pass_opening = 1'b0;
  int          load_words_left = 0;
  logic [1:0]  load_target = '0;
  int          load_key_count = 0;
  longint      weight_take_cycle [$];      // cycles of the latest weight words taken
  longint      weight_span_least = -1;     // fewest cycles over LOAD_CREDIT_WORDS weight words
  int          tiles_keyed = 0;
  int          tiles_started = 0;
  int          tiles_passed = 0;
  longint      load_transfers = 0;
  longint      parent_transfers = 0;
  longint      row_transfers = 0;
  longint      last_transfer_cycle = 0;

  // MODEL STATE
  logic [255:0] model_weights [256];
  bit           weights_loaded = 1'b0;
  int           key_lists_pushed = 0;
  int           generated_tiles = 0;

  // CASE DATA
  logic [63:0] case_load [$];
  par_item_t   case_par [$];
  row_t        case_expect [$];
  int          case_tile_numbers [$];
  int          case_tile_rows [$];
  int          case_tile_pairs [$];       // eight entries for each tile
  int          case_pass_pairs [$];       // 72 entries for each tile, pass by pass
  int          case_pass_beats [$];       // nine entries for each tile, end beats included
  bit          case_pass_known [$];       // the tile has R lines
  string       case_tile_notes [$];
  int          case_tile_parents [$];
  int          case_key_lists = 0;

  // CLOCKS
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #1.7;
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // LOAD DRIVER
  always @(posedge clk) begin
    if (!ld_valid || sample_ld_ready === 1'b1 || load_drop) begin
      load_drop = 1'b0;
      if (load_queue.size() > 0 && !chance(load_gap_percent)) begin
        ld_valid <= 1'b1;
        ld_data <= load_queue.pop_front();
      end else begin
        ld_valid <= 1'b0;
        if (idle_junk)
          ld_data <= {random_word(), random_word()};
      end
    end
  end

  // PARENT DRIVER
  always begin
    par_item_t item;
    @(posedge clk);
    if (!par_valid || sample_par_ready === 1'b1 || parent_drop) begin
      parent_drop = 1'b0;
      if (par_queue.size() > 0 && par_queue[0].kind == WRITE) begin
        item = par_queue.pop_front();
        par_valid <= 1'b0;
        parent_config_busy = 1'b1;
        ring_write(item.address, item.value);
        ring_wait_synced();
        parent_config_busy = 1'b0;
      end else if (par_queue.size() > 0 && par_queue[0].kind == GAP) begin
        item = par_queue.pop_front();
        par_valid <= 1'b0;
        repeat (int'(item.value) - 1)
          @(posedge clk);
      end else if (par_queue.size() > 0 && !chance(parent_gap_percent)) begin
        item = par_queue.pop_front();
        par_valid <= 1'b1;
        par_last <= item.last;
        par_data <= item.data;
      end else begin
        par_valid <= 1'b0;
        if (idle_junk) begin
          par_last <= random_word() % 2 == 1;
          par_data <= {random_word(), random_wide()};
        end
      end
    end
  end

  // OUTPUT DRIVER
  always @(posedge clk) begin
    if (out_hold)
      out_ready <= 1'b0;
    else if (out_mode == 1)
      out_ready <= !out_ready;
    else if (out_mode == 2)
      out_ready <= chance(out_percent);
    else
      out_ready <= 1'b1;
  end

  // SAMPLING AND LEVEL CHECKS
  // Outputs change only at rising edges, so the values seen at the falling edge are
  // those that the next rising edge takes.
  always @(negedge clk) begin
    sample_par_ready = par_ready;
    sample_ld_ready = ld_ready;
    sample_out_valid = out_valid;
    sample_out_data = out_data;

    if (reset_acted) begin
      if ($isunknown({par_ready, ld_ready, out_valid}))
        fail($sformatf("unknown handshake output: par_ready %b ld_ready %b out_valid %b",
                       par_ready, ld_ready, out_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is unknown: %b", scan_out));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("out_data is unknown while out_valid is high: %h", out_data));
    end

    if (reset_window) begin
      if (par_ready !== 1'b0 || ld_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("port open while the core is in reset or clearing (%0d edges low, %0d high): par_ready %b ld_ready %b out_valid %b",
                       reset_low_edges, reset_high_edges, par_ready, ld_ready, out_valid));
    end else if (hold_armed) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the row was taken");
      else if (out_data !== hold_data)
        fail($sformatf("out_data changed while out_valid was high and out_ready low: %h became %h",
                       hold_data, out_data));
    end
    hold_armed = reset_acted && out_valid === 1'b1 && out_ready === 1'b0;
    hold_data = out_data;
  end

  // TRANSFER MONITOR
  always @(posedge clk) begin
    bit load_taken;
    bit parent_taken;
    bit row_taken;
    bit judged;
    cycle++;

    // outputs are judged from the edge after the first reset has acted
    judged = reset_acted;
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= 2) begin
        reset_window = 1'b1;
        reset_acted = 1'b1;
      end
    end else begin
      reset_low_edges = 0;
      if (reset_window) begin
        reset_high_edges++;
        if (reset_high_edges > CLEAR_EDGES)
          reset_window = 1'b0;
      end
    end

    load_taken = judged && ld_valid === 1'b1 && sample_ld_ready === 1'b1;
    parent_taken = judged && par_valid === 1'b1 && sample_par_ready === 1'b1;
    row_taken = judged && sample_out_valid === 1'b1 && out_ready === 1'b1;
    if (load_taken || parent_taken || row_taken)
      last_transfer_cycle = cycle;

    if (judged && sample_out_valid === 1'b1)
      note_valid();
    if (parent_taken)
      monitor_parent();
    if (row_taken)
      monitor_row(sample_out_data);
    if (load_taken)
      monitor_load(ld_data);
  end

  function automatic void note_valid();
    if (draining.size() == 0) begin
      fail("out_valid is high while no tile has ended its passes");
      return;
    end
    if (draining[0].rows_out == 0 && draining[0].first_valid_cycle < 0) begin
      draining[0].first_valid_cycle = cycle;
      draining[0].first_valid_ns = $realtime;
    end
  endfunction

  function automatic void monitor_parent();
    parent_transfers++;
    if (!tile_keyed) begin
      fail($sformatf("parent beat taken before the key list of tile %0d was in", tiles_keyed));
      return;
    end
    if (!tile_started) begin
      tile_started = 1'b1;
      tiles_started++;
      current_tile.first_parent_cycle = cycle;
      current_tile.first_parent_ns = $realtime;
    end
    parent_cycle.push_back(cycle);
    if (pass_opening)
      pass_first_beat[9 * current_tile.serial + end_beats] = parent_cycle.size() - 1;
    pass_opening = par_last;
    if (par_last) begin
      end_beats++;
      if (end_beats == 9) begin
        tiles_passed++;
        current_tile.last_parent_cycle = cycle;
        if (current_tile.rows > 0)
          draining.push_back(current_tile);
        else
          tile_log.push_back(current_tile);
        tile_keyed = 1'b0;
        tile_started = 1'b0;
        end_beats = 0;
      end
    end
  endfunction

  function automatic void monitor_row(input logic [143:0] data);
    row_t expected;
    row_transfers++;
    if (draining.size() == 0) begin
      fail($sformatf("row %h taken while no tile was in readout", data));
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("row %h taken when no row was expected", data));
      return;
    end
    expected = expect_queue.pop_front();
    if (data !== expected.data) begin
      fail($sformatf("tile %0d row %0d: got %h, expected %h;%s", expected.tile, expected.row,
                     data, expected.data, describe_row(data, expected.data)));
      return;
    end
    draining[0].rows_out++;
    if (draining[0].rows_out == draining[0].rows)
      tile_log.push_back(draining.pop_front());
  endfunction

  function automatic void monitor_load(input logic [63:0] word);
    load_transfers++;
    if (tile_keyed) begin
      fail($sformatf("load word %h taken between the key list of tile %0d and its ninth end beat",
                     word, tiles_keyed - 1));
      return;
    end
    foreach (draining[i]) begin
      if (draining[i].rows - draining[i].rows_out > ROW_SLACK) begin
        fail($sformatf("load word %h taken while a tile still had %0d of %0d rows to send",
                       word, draining[i].rows - draining[i].rows_out, draining[i].rows));
        return;
      end
    end

    if (load_words_left == 0) begin
      load_target = word[1:0];
      if (word[1:0] == 2'd0) begin
        load_words_left = 2 * int'(word[25:16]);
      end else if (word[1:0] == 2'd1) begin
        load_key_count = int'(word[43:32]);
        load_words_left = (load_key_count + 1) / 2;
        if (load_words_left == 0)
          key_list_in();
      end
    end else begin
      load_words_left--;
      if (load_target == 2'd0)
        check_weight_rate();
      if (load_words_left == 0 && load_target == 2'd1)
        key_list_in();
    end
  endfunction

  // Weight words taken faster than the slices' load credits allow mean that
  // some slice returned a credit for an entry that it does not have free.
  function automatic void check_weight_rate();
    longint span;
    weight_take_cycle.push_back(cycle);
    if (weight_take_cycle.size() > LOAD_CREDIT_WORDS)
      void'(weight_take_cycle.pop_front());
    if (weight_take_cycle.size() < LOAD_CREDIT_WORDS)
      return;
    span = cycle - weight_take_cycle[0];
    if (weight_span_least < 0 || span < weight_span_least)
      weight_span_least = span;
    if (span < LOAD_CREDIT_CYCLES)
      fail($sformatf("%0d weight words taken in %0d cycles, while the load credits of a slice allow them in no fewer than %0d",
                     LOAD_CREDIT_WORDS, span + 1, LOAD_CREDIT_CYCLES + 1));
  endfunction

  function automatic void key_list_in();
    tile_keyed = 1'b1;
    current_tile.serial = tiles_keyed;
    tiles_keyed++;
    pass_opening = 1'b1;
    current_tile.rows = load_key_count;
    current_tile.rows_out = 0;
    current_tile.first_parent_cycle = -1;
    current_tile.last_parent_cycle = -1;
    current_tile.first_valid_cycle = -1;
    current_tile.first_parent_ns = 0.0;
    current_tile.first_valid_ns = 0.0;
  endfunction

  function automatic string describe_row(input logic [143:0] got, input logic [143:0] want);
    string text;
    text = "";
    for (int c = 0; c < 16; c++) begin
      if (got[8*c +: 8] !== want[8*c +: 8])
        text = {text, $sformatf(" channel %0d %0d/%0d", c, $signed(got[8*c +: 8]), $signed(want[8*c +: 8]))};
    end
    if (got[138:128] !== want[138:128])
      text = {text, $sformatf(" index %0d/%0d", got[138:128], want[138:128])};
    if (got[139] !== want[139])
      text = {text, $sformatf(" last %b/%b", got[139], want[139])};
    if (got[140] !== want[140])
      text = {text, $sformatf(" clipped %b/%b", got[140], want[140])};
    if (got[143:141] !== want[143:141])
      text = {text, $sformatf(" tile count %0d/%0d", got[143:141], want[143:141])};
    return {text, " (got/expected)"};
  endfunction

  // Drops every stream and the tile in progress after a core reset has acted.
  function automatic void flush_core();
    load_queue.delete();
    par_queue.delete();
    expect_queue.delete();
    load_drop = 1'b1;
    parent_drop = 1'b1;
    draining.delete();
    tile_keyed = 1'b0;
    tile_started = 1'b0;
    end_beats = 0;
    load_words_left = 0;
    key_lists_pushed = 0;
    weights_loaded = 1'b0;
    weight_take_cycle.delete();
    config_core_reset();
  endfunction

  // RING REGISTER MODEL
  logic [15:0] ring_scale [16];
  logic [5:0]  ring_shift [16];
  logic [15:0] core_scale [16];
  logic [5:0]  core_shift [16];
  bit          core_unknown [32];
  bit          config_pending [32];
  int          config_pending_edge [32];
  bit          core_resend = 1'b1;
  int          core_reset_ring_edge = 0;

  function automatic void config_defaults();
    for (int c = 0; c < 16; c++) begin
      ring_scale[c] = 16'd1;
      ring_shift[c] = 6'd0;
      core_scale[c] = 16'd1;
      core_shift[c] = 6'd0;
    end
    for (int a = 0; a < 32; a++) begin
      core_unknown[a] = 1'b0;
      config_pending[a] = 1'b0;
      config_pending_edge[a] = 0;
    end
  endfunction

  function automatic logic [15:0] register_value(input logic [7:0] address);
    if (address < 8'h10)
      return ring_scale[address[3:0]];
    if (address < 8'h20)
      return {10'd0, ring_shift[address[3:0]]};
    if (address == 8'h21)
      return 16'h7C01;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] written_value(input logic [7:0] address, input logic [15:0] data);
    if (address < 8'h10)
      return data;
    if (address < 8'h20)
      return {10'd0, data[5:0]};
    if (address == 8'h21)
      return 16'h7C01;
    return 16'h0000;
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [15:0] data, input int edge_number);
    if (address < 8'h10)
      ring_scale[address[3:0]] = data;
    else if (address < 8'h20)
      ring_shift[address[3:0]] = data[5:0];
    else
      return;
    config_pending[address[4:0]] = 1'b1;
    config_pending_edge[address[4:0]] = edge_number;
  endfunction

  // A crossing in flight when the ring domain resets may or may not reach the core.
  function automatic void config_ring_reset();
    for (int a = 0; a < 32; a++) begin
      if (config_pending[a] && !core_resend)
        core_unknown[a] = 1'b1;
      config_pending[a] = 1'b0;
    end
    for (int c = 0; c < 16; c++) begin
      ring_scale[c] = 16'd1;
      ring_shift[c] = 6'd0;
    end
  endfunction

  function automatic void config_core_reset();
    for (int c = 0; c < 16; c++) begin
      core_scale[c] = 16'd1;
      core_shift[c] = 6'd0;
    end
    for (int a = 0; a < 32; a++) begin
      core_unknown[a] = 1'b0;
      config_pending[a] = 1'b0;
    end
    core_resend = 1'b1;
    core_reset_ring_edge = ring_edges;
  endfunction

  // STATUS[0] read as 1 by a request whose header was sampled at header_edge.
  function automatic void config_synced(input int header_edge);
    if (header_edge <= core_reset_ring_edge)
      return;
    for (int a = 0; a < 32; a++) begin
      if (core_resend || (config_pending[a] && config_pending_edge[a] < header_edge)) begin
        if (a < 16)
          core_scale[a] = ring_scale[a];
        else
          core_shift[a - 16] = ring_shift[a - 16];
        core_unknown[a] = 1'b0;
        config_pending[a] = 1'b0;
      end
    end
    core_resend = 1'b0;
  endfunction

  // RING DRIVER
  ring_flit_t ring_queue [$];
  int ring_in_tag = 0;
  int ring_idle_hold = 0;
  int ring_edges = 0;
  int ring_next_tag = 1;
  int ring_traffic_percent = 0;
  bit ring_junk = 1'b0;

  always @(posedge ring_clk) begin
    ring_flit_t next;
    ring_edges++;
    if (ring_idle_hold > 0) begin
      ring_idle_hold--;
      ring_in <= '0;
      ring_in_tag <= 0;
    end else if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
      ring_in <= next.flit;
      ring_in_tag <= next.tag;
    end else if (ring_junk) begin
      ring_in <= 10'(random_word());
      ring_in_tag <= 0;
    end else begin
      ring_in <= '0;
      ring_in_tag <= 0;
    end
  end

  // background traffic
  always @(posedge ring_clk) begin
    if (ring_traffic_percent > 0 && ring_rst_n && !ring_junk && ring_idle_hold == 0 &&
        ring_queue.size() == 0 && chance(ring_traffic_percent))
      push_foreign_packet();
  end

  function automatic void push_flits(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                     input logic [9:0] d, input int tag);
    ring_queue.push_back('{a, tag});
    ring_queue.push_back('{b, tag});
    ring_queue.push_back('{c, tag});
    ring_queue.push_back('{d, tag});
  endfunction

  function automatic logic [9:0] payload();
    return {2'b11, 8'(random_word())};
  endfunction

  function automatic logic [7:0] random_address();
    if (chance(70))
      return 8'(random_range(0, 8'h22));
    return 8'(random_word());
  endfunction

  function automatic void push_foreign_packet();
    int choice;
    choice = random_range(0, 9);
    if (choice <= 2) begin
      push_flits({2'b01, 4'(random_range(1, 15)), 1'(random_word()), 3'b000},
                 payload(), payload(), payload(), 0);
    end else if (choice == 3) begin
      push_flits({2'b10, 8'(random_word())}, payload(), payload(), payload(), 0);
    end else if (choice == 4) begin
      ring_queue.push_back('{payload(), 0});
    end else if (choice <= 6) begin
      push_flits({2'b01, 4'h0, 1'b0, 3'b000}, {2'b11, random_address()}, payload(), payload(), -1);
    end else if (choice == 7) begin
      // node 0 request cut short by the next request header
      ring_queue.push_back('{{2'b01, 4'h0, 1'(random_word()), 3'b000}, -1});
      ring_queue.push_back('{{2'b11, 8'(random_range(0, 8'h21))}, -1});
      if (chance(50))
        ring_queue.push_back('{payload(), -1});
      if (chance(50))
        push_flits({2'b01, 4'(random_range(1, 15)), 1'b1, 3'b000}, payload(), payload(), payload(), 0);
      else
        push_flits({2'b01, 4'h0, 1'b0, 3'b000}, {2'b11, random_address()}, payload(), payload(), -1);
    end
  endfunction

  // RING MODEL
  // Each flit is compared four ring cycles after it was sent, once it is known whether
  // its request ran to the end.
  bit          request_active = 1'b0;
  int          request_index = 0;
  int          request_serial = 0;
  bit          request_write = 1'b0;
  logic [7:0]  request_address = '0;
  logic [7:0]  request_low = '0;
  int          serial_count = 0;
  int          serial_tag [int];
  int          serial_edge [int];
  bit          serial_broken [int];
  logic [9:0]  history_expect [16];
  logic [9:0]  history_raw [16];
  logic [9:0]  history_mask [16];
  logic [9:0]  history_actual [16];
  int          history_request [16];
  bit          history_final [16];
  bit          history_reset [16];
  int          ring_low_edges = 0;
  int          ring_high_edges = 0;
  bit          ring_reset_acted = 1'b0;
  bit          ring_checks_on = 1'b0;
  bit          ring_result_done [int];
  bit          ring_result_ok [int];
  logic [15:0] ring_result_value [int];
  int          ring_result_edge [int];
  logic [15:0] ring_expectation [int];
  logic [7:0]  ring_expectation_address [int];
  longint      ring_responses = 0;
  longint      ring_passed = 0;

  function automatic void deliver(input int serial, input logic [15:0] value, input bit ok);
    int tag;
    if (!serial_tag.exists(serial))
      return;
    tag = serial_tag[serial];
    if (ring_expectation.exists(tag)) begin
      if (!ok)
        fail($sformatf("ring read of register %h got no response", ring_expectation_address[tag]));
      else if (value !== ring_expectation[tag])
        fail($sformatf("ring register %h reads %h, expected %h", ring_expectation_address[tag], value,
                       ring_expectation[tag]));
      ring_expectation.delete(tag);
      ring_expectation_address.delete(tag);
    end else if (tag > 0) begin
      ring_result_done[tag] = 1'b1;
      ring_result_ok[tag] = ok;
      ring_result_value[tag] = value;
      ring_result_edge[tag] = serial_edge[serial];
    end
    serial_tag.delete(serial);
    serial_edge.delete(serial);
  endfunction

  function automatic void break_request();
    serial_broken[request_serial] = 1'b1;
    deliver(request_serial, 16'h0000, 1'b0);
    request_active = 1'b0;
  endfunction

  function automatic void model_flit(input int slot, input logic [9:0] flit, input int tag, input int edge_number);
    logic [15:0] value;
    if (flit[9:8] == 2'd1) begin
      if (request_active)
        break_request();
      if (flit[7:4] == 4'd0) begin
        request_active = 1'b1;
        request_index = 1;
        serial_count++;
        request_serial = serial_count;
        serial_tag[request_serial] = tag;
        serial_edge[request_serial] = edge_number;
        request_write = flit[3];
        history_expect[slot] = {2'b10, flit[7:0]};
        history_request[slot] = request_serial;
      end
    end else if (flit[9:8] == 2'd3 && request_active) begin
      history_request[slot] = request_serial;
      if (request_index == 1) begin
        request_address = flit[7:0];
      end else if (request_index == 2) begin
        request_low = flit[7:0];
        value = request_write ? written_value(request_address, {8'h00, flit[7:0]}) : register_value(request_address);
        history_expect[slot] = {2'b11, value[7:0]};
        if (request_address == 8'h20)
          history_mask[slot] = 10'h3FC;
      end else begin
        value = request_write ? written_value(request_address, {flit[7:0], request_low}) : register_value(request_address);
        history_expect[slot] = {2'b11, value[15:8]};
        if (request_write)
          register_write(request_address, {flit[7:0], request_low}, edge_number);
        history_final[slot] = 1'b1;
        request_active = 1'b0;
      end
      request_index++;
    end
  endfunction

  function automatic void check_flit(input int edge_number);
    int slot;
    int serial;
    logic [9:0] actual;
    logic [9:0] wanted;
    logic [9:0] mask;
    bit broken;
    slot = edge_number % 16;
    serial = history_request[slot];
    actual = history_actual[slot];
    wanted = history_expect[slot];
    mask = history_mask[slot];
    broken = serial != 0 && serial_broken.exists(serial);

    // the flit sampled just before the domain enters reset may still leave
    if (!history_reset[slot] && history_reset[(edge_number + 1) % 16] && actual !== 10'd0 &&
        (actual & mask) === (wanted & mask))
      actual = 10'd0;
    if (history_reset[slot] || history_reset[(edge_number + 1) % 16]) begin
      if (actual !== 10'd0)
        fail($sformatf("ring_out %h while the ring domain is in reset (flit sampled at ring edge %0d)",
                       actual, edge_number));
      if (history_final[slot] && !broken) begin
        serial_broken[serial] = 1'b1;
        deliver(serial, 16'h0000, 1'b0);
      end
      return;
    end

    if (broken) begin
      if ((actual & mask) !== (wanted & mask) && actual !== history_raw[slot])
        fail($sformatf("ring_out %h for a flit %h of an aborted request, expected %h or %h",
                       actual, history_raw[slot], wanted, history_raw[slot]));
    end else if ((actual & mask) !== (wanted & mask)) begin
      fail($sformatf("ring_out %h for flit %h sampled at ring edge %0d, expected %h%s", actual,
                     history_raw[slot], edge_number, wanted,
                     serial != 0 ? " (response of a node 0 request)" : " (flit passing)"));
    end
    if (serial != 0)
      ring_responses++;
    else if (actual !== 10'd0)
      ring_passed++;

    if (history_final[slot] && !broken) begin
      if (history_raw[(edge_number + 15) % 16][9:8] != 2'd3)
        fail("bench ring history out of step");
      deliver(serial, {actual[7:0], history_actual[(edge_number + 15) % 16][7:0]}, 1'b1);
    end
  endfunction

  always @(negedge ring_clk) begin
    int upcoming;
    int slot;
    bit in_reset;
    upcoming = ring_edges + 1;

    if (ring_edges >= 1)
      history_actual[(ring_edges - 1) % 16] = ring_out;
    if (ring_reset_acted && $isunknown(ring_out))
      fail($sformatf("ring_out is unknown: %b", ring_out));

    // ring_rst_n changes just after rising edges, so this is the value the next edge takes
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    if (ring_low_edges >= 2)
      ring_reset_acted = 1'b1;
    in_reset = ring_low_edges >= 2 || (ring_rst_n === 1'b1 && ring_reset_acted && ring_high_edges <= 3) ||
               !ring_reset_acted;

    slot = upcoming % 16;
    history_raw[slot] = ring_in;
    history_expect[slot] = ring_in;
    history_mask[slot] = 10'h3FF;
    history_request[slot] = 0;
    history_final[slot] = 1'b0;
    history_reset[slot] = in_reset;
    if (in_reset) begin
      if (request_active)
        break_request();
      history_expect[slot] = 10'd0;
      if (ring_reset_acted)
        config_ring_reset();
    end else begin
      model_flit(slot, ring_in, ring_in_tag, upcoming);
    end

    if (trace_ring)
      $display("ring edge %0d: in %h, out %h%s", upcoming, ring_in, ring_out, in_reset ? ", in reset" : "");
    if (ring_edges >= 5 && ring_checks_on)
      check_flit(ring_edges - 4);
  end

  // RING REQUESTS
  task automatic ring_request(input bit write, input logic [7:0] address, input logic [15:0] data,
                              output logic [15:0] value, output bit ok, output int header_edge);
    int tag;
    int waited;
    tag = ring_next_tag;
    ring_next_tag++;
    push_flits({2'b01, 4'h0, write, 3'b000}, {2'b11, address}, {2'b11, data[7:0]}, {2'b11, data[15:8]}, tag);
    waited = 0;
    while (!ring_result_done.exists(tag)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no response to the ring request for register %h", address));
        return;
      end
    end
    value = ring_result_value[tag];
    ok = ring_result_ok[tag];
    header_edge = ok ? ring_result_edge[tag] : 0;
    ring_result_done.delete(tag);
    ring_result_ok.delete(tag);
    ring_result_value.delete(tag);
    ring_result_edge.delete(tag);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    bit ok;
    int header_edge;
    ring_request(1'b0, address, 16'h0000, value, ok, header_edge);
    if (!ok)
      fail($sformatf("ring read of register %h got no response", address));
  endtask

  // The ring monitor checks every response, so a write needs no waiting.
  function automatic void ring_write(input logic [7:0] address, input logic [15:0] data);
    push_flits({2'b01, 4'h0, 1'b1, 3'b000}, {2'b11, address}, {2'b11, data[7:0]}, {2'b11, data[15:8]}, -1);
  endfunction

  // A read whose value is compared when its response has passed.
  function automatic void ring_expect(input logic [7:0] address, input logic [15:0] want);
    int tag;
    tag = ring_next_tag;
    ring_next_tag++;
    ring_expectation[tag] = want;
    ring_expectation_address[tag] = address;
    push_flits({2'b01, 4'h0, 1'b0, 3'b000}, {2'b11, address}, payload(), payload(), tag);
  endfunction

  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    repeat (8)
      @(posedge ring_clk);
  endtask

  // STATUS is polled by one process for every caller, until the values written
  // before the call have crossed.
  int sync_requested = 0;
  int sync_completed = 0;

  always begin
    int target;
    logic [15:0] value;
    bit ok;
    bit done;
    int header_edge;
    @(posedge ring_clk);
    if (sync_completed < sync_requested) begin
      target = sync_requested;
      done = 1'b0;
      for (int reads = 0; reads < SYNC_READS && !done; reads++) begin
        ring_request(1'b0, 8'h20, 16'h0000, value, ok, header_edge);
        if (ok && value[15:2] !== 14'd0)
          fail($sformatf("STATUS reads %h, bits 15 to 2 must be 0", value));
        if (ok && value[0] === 1'b1) begin
          if (value[1] !== 1'b0)
            fail("STATUS shows synced while the core is in reset");
          config_synced(header_edge);
          done = 1'b1;
        end
      end
      if (!done)
        fail("STATUS[0] did not rise");
      sync_completed = target;
    end
  end

  task automatic ring_wait_synced();
    int ticket;
    sync_requested++;
    ticket = sync_requested;
    while (sync_completed < ticket)
      @(posedge ring_clk);
  endtask

  // One register written, then the time until STATUS[0] rises is bounded.
  task automatic ring_write_crossing(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    bit ok;
    int write_edge;
    int header_edge;
    ring_request(1'b1, address, data, value, ok, write_edge);
    if (!ok)
      fail($sformatf("ring write of register %h got no response", address));
    write_edge += 3;
    for (int reads = 0; reads < SYNC_READS; reads++) begin
      ring_request(1'b0, 8'h20, 16'h0000, value, ok, header_edge);
      if (!ok)
        fail("STATUS read got no response");
      if (value[0] === 1'b1) begin
        config_synced(header_edge);
        return;
      end
      // the STATUS byte is read two ring edges after the header
      if (header_edge + 2 - write_edge > CROSSING_CYCLES + 3)
        fail($sformatf("register %h still crossing %0d ring cycles after its write", address,
                       header_edge + 2 - write_edge));
    end
    fail("STATUS[0] did not rise");
  endtask

  task automatic ring_random_config(input int registers);
    logic [7:0] address;
    for (int i = 0; i < registers; i++) begin
      address = 8'(random_range(0, 31));
      if (address < 8'h10)
        ring_write(address, 16'(random_range(200, 65535)));
      else
        ring_write(address, 16'(random_range(14, 26)) | 16'(random_word() & 32'hFFC0));
    end
    ring_wait_synced();
  endtask

  task automatic ring_restore_defaults();
    for (int c = 0; c < 16; c++) begin
      if (ring_scale[c] !== 16'd1)
        ring_write(8'(c), 16'd1);
      if (ring_shift[c] !== 6'd0)
        ring_write(8'(16 + c), 16'd0);
    end
    ring_wait_synced();
  endtask

  // Drops queued flits; their requests are lost with the ring reset.
  function automatic void ring_flush();
    foreach (ring_queue[i]) begin
      if (ring_expectation.exists(ring_queue[i].tag)) begin
        ring_expectation.delete(ring_queue[i].tag);
        ring_expectation_address.delete(ring_queue[i].tag);
      end else if (ring_queue[i].tag > 0) begin
        ring_result_done[ring_queue[i].tag] = 1'b1;
        ring_result_ok[ring_queue[i].tag] = 1'b0;
        ring_result_value[ring_queue[i].tag] = 16'h0000;
        ring_result_edge[ring_queue[i].tag] = 0;
      end
    end
    ring_queue.delete();
  endfunction

  task automatic ring_basic_checks();
    logic [15:0] value;
    ring_wait_synced();
    ring_expect(8'h21, 16'h7C01);
    ring_expect(8'h22, 16'h0000);
    ring_expect(8'h30, 16'h0000);
    ring_expect(8'hFF, 16'h0000);
    ring_expect(8'h05, ring_scale[5]);
    ring_expect(8'h1A, {10'd0, ring_shift[10]});

    // read-only and missing registers ignore writes
    ring_write(8'h21, 16'h0000);
    ring_expect(8'h21, 16'h7C01);
    ring_write(8'h40, 16'h1234);
    ring_expect(8'h40, 16'h0000);

    // SHIFT keeps bits 5 to 0
    ring_write_crossing(8'h13, 16'hFFFF);
    ring_expect(8'h13, 16'h003F);
    ring_write_crossing(8'h07, 16'hBEEF);
    ring_expect(8'h07, 16'hBEEF);

    // requests cut short by a request header write nothing
    ring_queue.push_back('{{2'b01, 4'h0, 1'b1, 3'b000}, -1});
    ring_queue.push_back('{{2'b11, 8'h07}, -1});
    ring_queue.push_back('{{2'b11, 8'h55}, -1});
    push_flits({2'b01, 4'h3, 1'b1, 3'b000}, payload(), payload(), payload(), 0);
    ring_queue.push_back('{{2'b01, 4'h0, 1'b1, 3'b000}, -1});
    ring_queue.push_back('{{2'b11, 8'h13}, -1});
    ring_expect(8'h07, 16'hBEEF);
    ring_expect(8'h13, 16'h003F);

    // foreign traffic passes
    for (int i = 0; i < 6; i++)
      push_foreign_packet();
    ring_expect(8'h21, 16'h7C01);

    ring_write(8'h07, 16'h0001);
    ring_write(8'h13, 16'h0000);
    ring_wait_synced();
    ring_read(8'h20, value);
    if (value !== 16'h0001)
      fail($sformatf("STATUS reads %h after the writes crossed, expected 0001", value));
  endtask

  // RESETS
  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    config_defaults();
    core_resend = 1'b1;
    repeat (RESET_RING_CYCLES + 2)
      @(posedge ring_clk);
    #1.0;
    ring_idle_hold = 6;
    ring_rst_n = 1'b1;
    #(period_ns * (0.1 + 0.8 * real'(random_range(0, 100)) / 100.0));
    rst_n = 1'b1;
    while (!(reset_low_edges == 0))
      @(posedge clk);
    ring_checks_on = 1'b1;
  endtask

  // Core reset alone, asserted now; the caller has chosen the phase.
  task automatic core_reset(input real length_ns);
    real start;
    start = $realtime;
    rst_n = 1'b0;
    while (!(reset_low_edges >= 2))
      @(posedge clk);
    @(negedge clk);
    flush_core();
    if ($realtime - start < length_ns)
      #(length_ns - ($realtime - start));
    rst_n = 1'b1;
  endtask

  task automatic align_ring();
    @(posedge ring_clk);
    #1.0;
  endtask

  // Ring reset alone for a number of ring cycles, with junk on ring_in while it is held.
  // Called just after a rising edge of ring_clk.
  task automatic ring_reset(input int cycles, input bit junk);
    ring_rst_n = 1'b0;
    ring_flush();
    ring_junk = junk;
    repeat (cycles - 1)
      @(posedge ring_clk);
    #1.0;
    ring_junk = 1'b0;
    ring_flush();
    ring_idle_hold = 6;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  endtask

  // Both resets together at the minimum length, called just after a rising edge of ring_clk.
  task automatic both_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_flush();
    fork
      begin
        while (!(reset_low_edges >= 2))
          @(posedge clk);
        @(negedge clk);
        flush_core();
      end
    join_none
    repeat (RESET_RING_CYCLES - 1)
      @(posedge ring_clk);
    #1.0;
    ring_flush();
    ring_idle_hold = 6;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  function automatic real random_phase();
    return period_ns * real'(random_range(2, 98)) / 100.0;
  endfunction

  // REFERENCE OF GENERATED TILES
  function automatic logic [8:0] requantize(input int acc, input logic [15:0] scale, input logic [5:0] shift);
    longint value;
    longint quotient;
    longint remainder;
    longint half;
    value = longint'(acc) * longint'({16'd0, scale});
    if (shift == 6'd0) begin
      quotient = value;
    end else begin
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    if (quotient > 127)
      return {1'b1, 8'd127};
    if (quotient < -128)
      return {1'b1, 8'h80};
    return {1'b0, quotient[7:0]};
  endfunction

  function automatic int add_saturated(input int acc, input longint sum);
    longint total;
    total = longint'(acc) + sum;
    if (total > 64'sd2147483647)
      return 32'h7FFF_FFFF;
    if (total < -64'sd2147483648)
      return 32'h8000_0000;
    return int'(total);
  endfunction

  function automatic logic [31:0] make_key(input int z, input int y, input int x);
    return {10'(z), 11'(y), 11'(x)};
  endfunction

  // Pushes one tile whose pairs all use offset 13: keys sit at even coordinates, so only
  // (dz, dy, dx) = (1, 1, 1) reaches them.
  function automatic void build_generated_tile(input int parent_count, input int extra_keys, input bit new_weights);
    logic [31:0] parents [$];
    logic [127:0] features [$];
    bit key_set [logic [31:0]];
    int key_index [logic [31:0]];
    logic [31:0] keys [$];
    int acc [];
    int base_z;
    int base_y;
    int base_x;
    int n;
    int tile_number;
    int count;
    logic [63:0] word;
    logic [143:0] row;
    logic [8:0] lane;
    bit clipped;

    if (!config_known())
      fail("bench error: generated tile pushed while a core register is unknown");
    tile_number = 1000 + generated_tiles;
    generated_tiles++;

    // weights of offset 13, units 208 to 223
    if (new_weights || !weights_loaded) begin
      for (int w = 0; w < 8; w++)
        model_weights[104 + w] = {random_wide(), random_wide()};
      if (chance(50))
        load_queue.push_back({random_word(), 32'h0000_0002 | (random_word() & 32'hFFFF_FFF0)});
      load_queue.push_back(64'(208 << 4) | 64'(16 << 16));
      for (int u = 0; u < 16; u++) begin
        load_queue.push_back(model_weights[104 + u / 2][128 * (u % 2) +: 64]);
        load_queue.push_back(model_weights[104 + u / 2][128 * (u % 2) + 64 +: 64]);
      end
      weights_loaded = 1'b1;
    end

    // parents in a small box, repeats allowed
    base_z = chance(20) ? 0 : random_range(0, 500);
    base_y = chance(20) ? 1020 : random_range(0, 1000);
    base_x = chance(20) ? 0 : random_range(0, 1000);
    for (int i = 0; i < parent_count; i++) begin
      parents.push_back(make_key(base_z + random_range(0, 1), base_y + random_range(0, 2),
                                 base_x + random_range(0, 5)));
    end
    parents.sort();
    for (int i = 0; i < parent_count; i++)
      features.push_back(random_wide());

    foreach (parents[i])
      key_set[make_key(2 * parents[i][31:22], 2 * parents[i][21:11], 2 * parents[i][10:0])] = 1'b1;
    for (int i = 0; i < extra_keys; i++)
      key_set[make_key(2 * (base_z + random_range(0, 2)), 2 * (base_y + random_range(0, 3)),
                       2 * (base_x + random_range(0, 7)))] = 1'b1;
    foreach (key_set[key])
      keys.push_back(key);
    n = keys.size();
    foreach (keys[k])
      key_index[keys[k]] = k;

    // key list
    load_queue.push_back(64'd1 | (64'(n) << 32));
    for (int i = 0; i < n; i += 2)
      load_queue.push_back({i + 1 < n ? keys[i + 1] : random_word(), keys[i]});
    key_lists_pushed++;

    // nine passes, the parents in every pass
    for (int p = 0; p < 9; p++) begin
      if (p == 4 || chance(70)) begin
        foreach (parents[i])
          par_queue.push_back('{BEAT, 1'b0, {features[i], parents[i]}, 8'h00, 16'h0000});
      end
      par_queue.push_back('{BEAT, 1'b1, {random_wide(), random_word()}, 8'h00, 16'h0000});
    end

    // rows
    acc = new[16 * n];
    foreach (acc[i])
      acc[i] = 0;
    foreach (parents[i]) begin
      logic [31:0] child;
      child = make_key(2 * parents[i][31:22], 2 * parents[i][21:11], 2 * parents[i][10:0]);
      for (int co = 0; co < 16; co++) begin
        longint sum;
        sum = 0;
        for (int ci = 0; ci < 16; ci++)
          sum += longint'($signed(model_weights[104 + co / 2][128 * (co % 2) + 8 * ci +: 8])) *
                 longint'($signed(features[i][8 * ci +: 8]));
        acc[16 * key_index[child] + co] = add_saturated(acc[16 * key_index[child] + co], sum);
      end
    end
    count = key_lists_pushed - 1;
    for (int k = 0; k < n; k++) begin
      clipped = 1'b0;
      row = '0;
      for (int c = 0; c < 16; c++) begin
        lane = requantize(acc[16 * k + c], core_scale[c], core_shift[c]);
        row[8 * c +: 8] = lane[7:0];
        clipped = clipped | lane[8];
      end
      row[138:128] = 11'(k);
      row[139] = k == n - 1;
      row[140] = clipped;
      row[143:141] = 3'(count);
      expect_queue.push_back('{row, tile_number, k});
    end
  endfunction

  // A register still to cross is known when the core already holds the same value.
  // Tiles are built by one process, at the falling edge after the request.
  typedef struct {
    int parent_count;
    int extra_keys;
    bit new_weights;
  } tile_request_t;

  tile_request_t tile_requests [$];

  function automatic void push_tile(input int parent_count, input int extra_keys, input bit new_weights);
    tile_requests.push_back('{parent_count, extra_keys, new_weights});
  endfunction

  always @(negedge clk) begin
    tile_request_t request;
    while (tile_requests.size() > 0) begin
      request = tile_requests.pop_front();
      build_generated_tile(request.parent_count, request.extra_keys, request.new_weights);
    end
  end

  function automatic bit config_known();
    for (int a = 0; a < 32; a++) begin
      if (core_unknown[a])
        return 1'b0;
      if ((config_pending[a] || core_resend) &&
          (a < 16 ? ring_scale[a] !== core_scale[a] : ring_shift[a - 16] !== core_shift[a - 16]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // CASE FILES
  // Lines: # comment, T tile, C ring write, W load word, P parent beat, O expected
  // row, S pairs of a slice in the tile, R pairs of a slice in one pass of the tile.
  function automatic void read_case(input string name);
    int file;
    int code;
    string line;
    string note;
    int tile;
    int row;
    int last;
    int slice;
    int pairs;
    int pass_number;
    int pass_index;
    logic [159:0] data;
    logic [143:0] out_word;
    logic [63:0] word;
    logic [7:0] address;
    logic [15:0] value;
    int words_left;
    logic [1:0] target;

    case_load.delete();
    case_par.delete();
    case_expect.delete();
    case_tile_numbers.delete();
    case_tile_rows.delete();
    case_tile_pairs.delete();
    case_pass_pairs.delete();
    case_pass_beats.delete();
    case_pass_known.delete();
    case_tile_notes.delete();
    case_tile_parents.delete();
    case_key_lists = 0;
    file = $fopen({case_folder, "/", name, ".txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/%s.txt", case_folder, name));
      return;
    end
    tile = -1;
    row = 0;
    pass_index = 0;
    words_left = 0;
    target = 2'd0;
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code <= 0)
        break;
      if (line.len() < 1)
        continue;
      code = 1;
      case (line.getc(0))
        "#": begin
          if (tile >= 0 && case_tile_notes[tile] == "")
            case_tile_notes[tile] = line.substr(2, line.len() - 2);
        end
        "T": begin
          code = $sscanf(line, "T %d", tile);
          case_tile_numbers.push_back(tile);
          case_tile_rows.push_back(0);
          case_tile_notes.push_back("");
          case_tile_parents.push_back(0);
          for (int s = 0; s < 8; s++)
            case_tile_pairs.push_back(0);
          for (int i = 0; i < 72; i++)
            case_pass_pairs.push_back(0);
          for (int i = 0; i < 9; i++)
            case_pass_beats.push_back(0);
          case_pass_known.push_back(1'b0);
          tile = case_tile_numbers.size() - 1;
          row = 0;
          pass_index = 0;
        end
        "C": begin
          code = $sscanf(line, "C %h %h", address, value);
          case_par.push_back('{WRITE, 1'b0, 160'd0, address, value});
        end
        "W": begin
          code = $sscanf(line, "W %h", word);
          case_load.push_back(word);
          if (words_left == 0) begin
            target = word[1:0];
            if (word[1:0] == 2'd0) begin
              words_left = 2 * int'(word[25:16]);
            end else if (word[1:0] == 2'd1) begin
              words_left = (int'(word[43:32]) + 1) / 2;
              case_key_lists++;
            end
          end else begin
            words_left--;
          end
        end
        "P": begin
          code = $sscanf(line, "P %d %h", last, data);
          case_par.push_back('{BEAT, last != 0, data, 8'h00, 16'h0000});
          if (tile >= 0 && last == 0)
            case_tile_parents[tile]++;
          if (tile >= 0 && pass_index < 9)
            case_pass_beats[9 * tile + pass_index]++;
          if (last != 0)
            pass_index++;
        end
        "O": begin
          code = $sscanf(line, "O %h", out_word);
          case_expect.push_back('{out_word, tile >= 0 ? case_tile_numbers[tile] : -1, row});
          row++;
          if (tile >= 0)
            case_tile_rows[tile] = row;
        end
        "S": begin
          code = $sscanf(line, "S %d %d", slice, pairs);
          if (tile >= 0 && slice >= 0 && slice < 8)
            case_tile_pairs[8 * tile + slice] = pairs;
        end
        "R": begin
          code = $sscanf(line, "R %d %d %d", pass_number, slice, pairs);
          if (code == 3 && tile >= 0 && pass_number >= 0 && pass_number < 9 && slice >= 0 && slice < 8) begin
            case_pass_pairs[72 * tile + 8 * pass_number + slice] = pairs;
            case_pass_known[tile] = 1'b1;
          end else begin
            code = 0;
          end
        end
        default: ;
      endcase
      if (code <= 0)
        fail($sformatf("cannot read the line '%s' of %s.txt", line, name));
    end
    $fclose(file);
    $display("case %s: %0d load words, %0d parent items, %0d rows, %0d tiles", name,
             case_load.size(), case_par.size(), case_expect.size(), case_tile_numbers.size());
  endfunction

  // Hands the case to the drivers; the streams start at once.
  function automatic void start_case();
    foreach (case_load[i])
      load_queue.push_back(case_load[i]);
    foreach (case_par[i])
      par_queue.push_back(case_par[i]);
    foreach (case_expect[i])
      expect_queue.push_back(case_expect[i]);
    key_lists_pushed += case_key_lists;
  endfunction

  function automatic bit streams_idle();
    return tile_requests.size() == 0 && load_queue.size() == 0 && !ld_valid && par_queue.size() == 0 && !par_valid &&
           !parent_config_busy && expect_queue.size() == 0 && draining.size() == 0 &&
           !tile_keyed && load_words_left == 0;
  endfunction

  function automatic void check_stall(input string label);
    if (cycle - last_transfer_cycle > STALL_CYCLES && !parent_config_busy)
      fail($sformatf("%s stalled: no transfer for %0d cycles (%0d load words, %0d parent items, %0d rows left, tile keyed %b, %0d end beats)",
                     label, STALL_CYCLES, load_queue.size() + ld_valid, par_queue.size() + par_valid,
                     expect_queue.size(), tile_keyed, end_beats));
  endfunction

  task automatic wait_idle(input string label);
    last_transfer_cycle = cycle;
    while (!streams_idle()) begin
      @(posedge clk);
      check_stall(label);
    end
    repeat (20)
      @(posedge clk);
  endtask

  // Runs a case from a reset state and checks every row and the transfer counts.
  task automatic run_case(input string name);
    longint loads;
    longint parents;
    longint rows;
    int beats;
    loads = load_transfers;
    parents = parent_transfers;
    rows = row_transfers;
    beats = 0;
    foreach (case_par[i])
      if (case_par[i].kind == BEAT)
        beats++;
    start_case();
    wait_idle(name);
    if (load_transfers - loads != case_load.size() || parent_transfers - parents != beats ||
        row_transfers - rows != case_expect.size())
      fail($sformatf("%s: %0d load words, %0d parent beats and %0d rows taken, the case has %0d, %0d and %0d",
                     name, load_transfers - loads, parent_transfers - parents, row_transfers - rows,
                     case_load.size(), beats, case_expect.size()));
    $display("%s: %0d tiles, %0d rows checked", name, case_tile_numbers.size(), case_expect.size());
  endtask

  task automatic run_generated(input int tiles, input int parent_count, input int extra_keys);
    for (int i = 0; i < tiles; i++)
      push_tile(parent_count, extra_keys, chance(30));
    wait_idle("generated tiles");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // TESTS
  task automatic test_directed();
    ring_traffic_percent = 0;
    ring_basic_checks();
    read_case("directed");
    ring_traffic_percent = 15;
    run_case("directed");
  endtask

  task automatic test_saturate();
    read_case("saturate");
    ring_traffic_percent = 5;
    run_case("saturate");
  endtask

  task automatic test_random();
    read_case($sformatf("random_%0d", seed));
    load_gap_percent = 25;
    parent_gap_percent = 25;
    out_mode = 2;
    out_percent = 60;
    idle_junk = 1'b1;
    ring_traffic_percent = 30;
    run_case($sformatf("random_%0d", seed));
  endtask

  task automatic test_out_ready();
    read_case("directed");
    out_mode = 1;
    ring_traffic_percent = 10;
    fork
      begin
        longint rows_before;
        rows_before = row_transfers;
        while (row_transfers - rows_before < case_expect.size() / 2)
          @(posedge clk);
        out_mode = 2;
        out_percent = 40;
      end
    join_none
    run_case("directed");
  endtask

  // Core reset alone at three points of a tile, the next tile offered while in reset.
  task automatic test_core_reset();
    logic [15:0] value;
    int rows_before;
    longint loads_before;
    ring_traffic_percent = 10;

    // load
    run_generated(1, 12, 6);
    loads_before = load_transfers;
    push_tile(30, 20, 1'b1);
    last_transfer_cycle = cycle;
    while (!(load_transfers > loads_before + 20)) begin
      @(posedge clk);
      check_stall("tile progress");
    end
    #(random_phase());
    core_reset(40.0 + real'(random_range(0, 40)));
    push_tile(10, 4, 1'b1);
    wait_idle("tile after a reset in the load phase");

    // passes
    push_tile(30, 20, 1'b0);
    last_transfer_cycle = cycle;
    while (!(tiles_started > 0 && tile_keyed && end_beats >= 4)) begin
      @(posedge clk);
      check_stall("tile progress");
    end
    #(random_phase());
    core_reset(40.0);
    push_tile(10, 4, 1'b1);
    wait_idle("tile after a reset in the passes");

    // readout
    push_tile(30, 40, 1'b0);
    rows_before = row_transfers;
    last_transfer_cycle = cycle;
    while (!(row_transfers > rows_before + 5)) begin
      @(posedge clk);
      check_stall("tile progress");
    end
    #(random_phase());
    core_reset(40.0 + real'(random_range(0, 20)));
    push_tile(10, 4, 1'b1);
    wait_idle("tile after a reset in the readout");

    // ring side across a long core reset: registers kept, STATUS follows the core
    ring_random_config(6);
    push_tile(20, 10, 1'b0);
    last_transfer_cycle = cycle;
    while (!(draining.size() > 0 && draining[0].rows_out > 2)) begin
      @(posedge clk);
      check_stall("tile progress");
    end
    #(random_phase());
    fork
      core_reset(400.0);
      begin
        #200.0;
        ring_read(8'h20, value);
        if (value !== 16'h0002)
          fail($sformatf("STATUS reads %h while the core is in reset, expected 0002", value));
        for (int a = 0; a < 32; a += 7)
          ring_expect(8'(a), register_value(8'(a)));
      end
    join
    ring_read(8'h20, value);
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS reads %h just after the core reset, before the registers were sent", value));
    ring_wait_synced();
    push_tile(20, 10, 1'b1);
    wait_idle("tile after the registers were sent again");

    // checked case, offered from inside the reset
    ring_restore_defaults();
    read_case("reset");
    #(random_phase());
    fork
      core_reset(40.0);
      begin
        while (!(reset_low_edges >= 2))
          @(posedge clk);
        @(negedge clk);
        @(negedge clk);
        run_case("reset");
      end
    join
  endtask

  // Ring reset alone mid-traffic, and the cases of one and two writes before it.
  task automatic test_ring_reset();
    int rows_before;
    ring_traffic_percent = 10;
    ring_random_config(32);

    // ring reset during the passes and during the readout
    push_tile(30, 10, 1'b1);
    push_tile(20, 10, 1'b0);
    last_transfer_cycle = cycle;
    while (!(tiles_started > 0 && end_beats >= 3)) begin
      @(posedge clk);
      check_stall("tile progress");
    end
    align_ring();
    ring_reset(RESET_RING_CYCLES + random_range(0, 4), 1'b1);
    for (int a = 0; a < 32; a += 5)
      ring_expect(8'(a), a < 16 ? 16'd1 : 16'd0);
    ring_expect(8'h21, 16'h7C01);
    wait_idle("tiles across a ring reset in the passes");

    push_tile(30, 40, 1'b0);
    rows_before = row_transfers;
    last_transfer_cycle = cycle;
    while (!(row_transfers > rows_before + 3)) begin
      @(posedge clk);
      check_stall("tile progress");
    end
    ring_write(8'(random_range(0, 15)), 16'(random_range(300, 60000)));
    ring_drain();
    align_ring();
    ring_reset(RESET_RING_CYCLES, 1'b1);
    wait_idle("tile across a ring reset in the readout");

    // the write in flight above is lost or applied: write it again
    for (int a = 0; a < 32; a++)
      if (core_unknown[a])
        ring_write(8'(a), a < 16 ? 16'(random_range(300, 60000)) : 16'(random_range(14, 24)));
    ring_wait_synced();
    push_tile(12, 6, 1'b0);
    wait_idle("tile after rewriting the lost register");

    // one write, then a ring reset alone
    ring_random_config(1);
    align_ring();
    ring_reset(RESET_RING_CYCLES, 1'b0);
    push_tile(12, 6, 1'b0);
    wait_idle("tile after one write and a ring reset");
    ring_random_config(1);
    push_tile(12, 6, 1'b0);
    wait_idle("tile after a write following a ring reset");

    // two writes, then a ring reset alone
    ring_random_config(2);
    align_ring();
    ring_reset(RESET_RING_CYCLES, 1'b1);
    push_tile(12, 6, 1'b0);
    wait_idle("tile after two writes and a ring reset");
    ring_random_config(1);
    push_tile(12, 6, 1'b0);
    wait_idle("tile after a write following a ring reset");

    // writes, then a core reset alone: the ring sends everything again
    ring_random_config(3);
    #(random_phase());
    core_reset(40.0);
    ring_wait_synced();
    push_tile(12, 6, 1'b1);
    wait_idle("tile after writes and a core reset");

    // writes still crossing when the core reset comes
    for (int i = 0; i < 3; i++)
      ring_write(8'(random_range(0, 15)), 16'(random_range(300, 60000)));
    ring_drain();
    #(random_phase());
    core_reset(40.0);
    ring_wait_synced();
    push_tile(12, 6, 1'b1);
    wait_idle("tile after writes cut by a core reset");
  endtask

  // Minimum resets from random states, and at each ring cycle of one register crossing.
  task automatic test_both_resets();
    int mark;
    int register;
    ring_traffic_percent = 10;

    for (int round = 0; round < 2; round++) begin
      ring_random_config(8);
      push_tile(20, 10, 1'b1);
      push_tile(20, 10, 1'b0);
      wait_cycles(random_range(50, 900));
      for (int i = 0; i < 2; i++)
        ring_write(8'(random_range(0, 31)), 16'(random_word()));
      ring_drain();
      align_ring();
      both_resets();
      ring_wait_synced();
      for (int a = 0; a < 32; a += 3)
        ring_expect(8'(a), a < 16 ? 16'd1 : 16'd0);
      push_tile(10, 4, 1'b1);
      wait_idle("tile after both resets");
    end

    ring_traffic_percent = 0;
    for (int step = 0; step < CROSSING_CYCLES + 2; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        ring_random_config(2);
        register = random_range(1, 31);

        // the write's fourth flit is sampled five ring edges after it is queued
        while (!(ring_queue.size() == 0))
          @(posedge ring_clk);
        @(posedge ring_clk);
        #1.0;
        mark = ring_edges;
        push_flits({2'b01, 4'h0, 1'b1, 3'b000}, {2'b11, 8'(register)}, {2'b11, 8'(random_word())},
                   {2'b11, register < 16 ? 8'(random_word()) : 8'h00}, -1);
        while (ring_edges < mark + 5 + step)
          @(posedge ring_clk);
        #1.0;
        if (kind == 0) begin
          ring_reset(RESET_RING_CYCLES, 1'b0);
          ring_write(8'(register), register < 16 ? 16'(random_range(300, 60000)) : 16'(random_range(14, 24)));
          ring_wait_synced();
        end else if (kind == 1) begin
          #(real'(random_range(0, 90)) / 100.0);
          core_reset(40.0);
          ring_wait_synced();
        end else begin
          both_resets();
          ring_wait_synced();
        end
        push_tile(6, 2, kind != 0);
        wait_idle($sformatf("tile after reset kind %0d at ring cycle %0d of a crossing", kind, step));
      end
    end
  endtask

  // rst_n asserted at random phases of clk with traffic on every port.
  task automatic test_reset_phase();
    real phase;
    ring_traffic_percent = 20;
    load_gap_percent = 10;
    parent_gap_percent = 10;
    out_mode = 2;
    out_percent = 70;
    for (int round = 0; round < 8; round++) begin
      push_tile(16, 8, 1'b1);
      push_tile(16, 8, 1'b0);
      wait_cycles(random_range(20, 700));
      @(posedge clk);
      case (round % 4)
        0: phase = 0.001;
        1: phase = period_ns - 0.001;
        default: phase = random_phase();
      endcase
      #(phase);
      fork
        core_reset(40.0 + real'(random_range(0, 80)));
        begin
          while (!(reset_low_edges >= 2))
            @(posedge clk);
          @(negedge clk);
          @(negedge clk);
          push_tile(8, 4, 1'b1);
        end
      join
      wait_idle("tile after a reset at a random phase");
    end

    read_case("reset_default");
    #(random_phase());
    fork
      core_reset(40.0);
      begin
        while (!(reset_low_edges >= 2))
          @(posedge clk);
        @(negedge clk);
        @(negedge clk);
        run_case("reset_default");
      end
    join
  endtask

  task automatic test_config();
    int started;
    ring_basic_checks();
    read_case("config");
    ring_traffic_percent = 20;
    run_case("config");

    // writes that cross during the passes apply from the next tile, whose weights wait at the port
    for (int round = 0; round < 2; round++) begin
      started = tiles_started;
      push_tile(60, 20, 1'b0);
      last_transfer_cycle = cycle;
      while (!(tiles_started > started && end_beats >= 1)) begin
        @(posedge clk);
        check_stall("tile progress");
      end
      ring_random_config(4);
      if (!tile_keyed)
        fail("bench error: the writes crossed after the passes");
      push_tile(20, 10, 1'b1);
      push_tile(20, 10, 1'b0);
      wait_idle("tiles around writes crossing during the passes");
    end
  endtask

  // Pair rate of the dense tiles and merge rate of the sparse tile. The pair rate is
  // timed at the parent port from the middle beat of pass (1,2) to the same beat of
  // pass (2,2), over the pairs of passes 5 to 7. The dense block sends the same
  // parents in every pass, and in these two passes their children lie one plane
  // apart inside the key block, so both passes give the same pairs beat for beat.
  // In mid-pass the slices' credits hold the port, so both edges find the same work
  // queued. Pass boundaries do not give this, because the queues there hold what is
  // left after a tail of parents without pairs, which differs from pass to pass.
  task automatic test_workload();
    int first;
    real worst;
    real tile_worst;
    real dense_start;
    real dense_end;
    longint dense_cycles;
    longint steady_cycles;
    int dense_pairs [8];
    int steady_pairs [8];
    bit dense_seen;
    read_case("workload");
    ring_traffic_percent = 3;
    out_mode = 2;
    out_percent = 95;
    first = tile_log.size();
    run_case("workload");

    dense_cycles = 0;
    steady_cycles = 0;
    dense_seen = 1'b0;
    dense_start = 0.0;
    dense_end = 0.0;
    for (int s = 0; s < 8; s++) begin
      dense_pairs[s] = 0;
      steady_pairs[s] = 0;
    end
    for (int t = 0; t < case_tile_numbers.size(); t++) begin
      tile_track_t track;
      longint cycles;
      int pairs;
      track = tile_log[first + t];
      cycles = track.first_valid_cycle - track.first_parent_cycle;
      pairs = 0;
      for (int s = 0; s < 8; s++)
        pairs += case_tile_pairs[8 * t + s];
      $display("tile %0d: %0d keys, %0d pairs, pass phase %0d cycles (%s)", case_tile_numbers[t],
               case_tile_rows[t], pairs, cycles, case_tile_notes[t]);
      if (is_sparse(t)) begin
        real per_key;
        per_key = real'(cycles) / (9.0 * real'((case_tile_rows[t] + 7) / 8));
        $display("merge rate of tile %0d: %0.2f cycles per key per pass, %0.2f cycles per merge step (keys and parents)",
                 case_tile_numbers[t], per_key,
                 real'(cycles) / real'(9 * ((case_tile_rows[t] + 7) / 8) + case_tile_parents[t]));
        $display("FIGURE merge_cycles %0.2f", per_key);
      end else if (pairs > 0) begin
        int middle;
        int opening;
        int closing;
        longint window_start;
        longint window_end;
        if (!case_pass_known[t]) begin
          fail($sformatf("dense tile %0d has no R lines", case_tile_numbers[t]));
          return;
        end
        middle = case_pass_beats[9 * t + 5] / 2;
        if (case_pass_beats[9 * t + 8] != case_pass_beats[9 * t + 5]) begin
          fail($sformatf("dense tile %0d: passes 5 and 8 have %0d and %0d beats, so the window has no matching edges",
                         case_tile_numbers[t], case_pass_beats[9 * t + 5], case_pass_beats[9 * t + 8]));
          return;
        end
        for (int s = 0; s < 8; s++) begin
          if (case_pass_pairs[72 * t + 40 + s] != case_pass_pairs[72 * t + 64 + s]) begin
            fail($sformatf("dense tile %0d: slice %0d has %0d pairs in pass 5 and %0d in pass 8, so the window has no matching edges",
                           case_tile_numbers[t], s, case_pass_pairs[72 * t + 40 + s], case_pass_pairs[72 * t + 64 + s]));
            return;
          end
        end
        if (!pass_first_beat.exists(9 * track.serial + 5) || !pass_first_beat.exists(9 * track.serial + 8)) begin
          fail($sformatf("dense tile %0d: passes 5 and 8 not seen", case_tile_numbers[t]));
          return;
        end
        opening = pass_first_beat[9 * track.serial + 5] + middle;
        closing = pass_first_beat[9 * track.serial + 8] + middle;
        if (closing >= parent_cycle.size()) begin
          fail($sformatf("dense tile %0d: beat %0d of pass 8 not seen", case_tile_numbers[t], middle));
          return;
        end
        window_start = parent_cycle[opening];
        window_end = parent_cycle[closing];
        $display("tile %0d: beat %0d of pass 5 at cycle %0d, of pass 8 at cycle %0d", case_tile_numbers[t],
                 middle, window_start, window_end);
        if (!dense_seen)
          dense_start = track.first_parent_ns;
        dense_seen = 1'b1;
        dense_end = track.first_valid_ns;
        dense_cycles += cycles;
        steady_cycles += window_end - window_start;
        for (int s = 0; s < 8; s++) begin
          dense_pairs[s] += case_tile_pairs[8 * t + s];
          for (int p = 5; p < 8; p++)
            steady_pairs[s] += case_pass_pairs[72 * t + 8 * p + s];
        end
      end
    end
    if (!dense_seen) begin
      fail("the workload has no dense tile");
      return;
    end
    worst = 0.0;
    tile_worst = 0.0;
    for (int s = 0; s < 8; s++) begin
      real per_pair;
      real tile_per_pair;
      if (steady_pairs[s] == 0) begin
        fail($sformatf("slice %0d has no pair in passes 5 to 7 of the dense tiles", s));
        return;
      end
      per_pair = real'(steady_cycles) / real'(steady_pairs[s]);
      tile_per_pair = real'(dense_cycles) / real'(dense_pairs[s]);
      $display("slice %0d: %0d pairs in the window, %0.2f cycles per pair; %0d pairs in the tile, %0.2f cycles per pair",
               s, steady_pairs[s], per_pair, dense_pairs[s], tile_per_pair);
      if (per_pair > worst)
        worst = per_pair;
      if (tile_per_pair > tile_worst)
        tile_worst = tile_per_pair;
    end
    $display("FIGURE pair_cycles %0.2f", worst);
    $display("FIGURE tile_pair_cycles %0.2f", tile_worst);
    $display("FIGURE dense_start_ns %0.1f", dense_start);
    $display("FIGURE dense_end_ns %0.1f", dense_end);

    // A slice with 32 multipliers needs 8 cycles a pair, so a faster reading means
    // that the queues were still filling at the first edge and the port did not wait
    // on the MAC.
    if (worst < 7.995)
      fail($sformatf("pair_cycles reads %0.2f, below the MAC's 8 cycles a pair, so the window missed the slice rate", worst));
    if (worst > 8.005)
      fail($sformatf("pair_cycles reads %0.2f, above the 8.0 that every slice must reach", worst));
  endtask

  // REVIEW RUNS
  // Tiles of the review of the slice throughput change, one case each, run
  // one after another behind a core reset, or one of them with +part=NAME.
  string review_part = "";
  int    review_first = 0;                  // first entry of the case in tile_log

  function automatic int slice_keys(input int n, input int s);
    int count;
    count = 0;
    for (int k = 0; k < n; k++)
      if ((k + k / 8) % 8 == s)
        count++;
    return count;
  endfunction

  function automatic int most_keys(input int n);
    int most;
    most = 0;
    for (int s = 0; s < 8; s++)
      if (slice_keys(n, s) > most)
        most = slice_keys(n, s);
    return most;
  endfunction

  function automatic int pass_pairs_most(input int t, input int pass_index);
    int most;
    most = 0;
    for (int s = 0; s < 8; s++)
      if (case_pass_pairs[72 * t + 8 * pass_index + s] > most)
        most = case_pass_pairs[72 * t + 8 * pass_index + s];
    return most;
  endfunction

  function automatic int tile_pairs_most(input int t);
    int most;
    most = 0;
    for (int s = 0; s < 8; s++)
      if (case_tile_pairs[8 * t + s] > most)
        most = case_tile_pairs[8 * t + s];
    return most;
  endfunction

  // Cycle at which beat number beat of a pass of tile t was taken.
  function automatic longint beat_cycle(input int t, input int pass_index, input int beat);
    tile_track_t track;
    int index;
    track = tile_log[review_first + t];
    if (!pass_first_beat.exists(9 * track.serial + pass_index)) begin
      fail($sformatf("tile %0d: pass %0d not seen", case_tile_numbers[t], pass_index));
      return 0;
    end
    index = pass_first_beat[9 * track.serial + pass_index] + beat;
    if (index >= parent_cycle.size()) begin
      fail($sformatf("tile %0d: beat %0d of pass %0d not seen", case_tile_numbers[t], beat, pass_index));
      return 0;
    end
    return parent_cycle[index];
  endfunction

  // From the first beat to the first output row.
  function automatic longint tile_cycles(input int t);
    tile_track_t track;
    track = tile_log[review_first + t];
    return track.first_valid_cycle - track.first_parent_cycle;
  endfunction

  task automatic review_case(input string name);
    read_case(name);
    review_first = tile_log.size();
    run_case(name);
    if (tile_log.size() - review_first != case_tile_numbers.size())
      fail($sformatf("%s: %0d tiles ended, the case has %0d", name, tile_log.size() - review_first,
                     case_tile_numbers.size()));
  endtask

  function automatic void show_passes(input int t);
    for (int p = 0; p < 9; p++)
      $display("tile %0d pass %0d: %0d beats, first taken at cycle %0d, end beat at cycle %0d, most pairs of a slice %0d",
               case_tile_numbers[t], p, case_pass_beats[9 * t + p], beat_cycle(t, p, 0),
               beat_cycle(t, p, case_pass_beats[9 * t + p] - 1), pass_pairs_most(t, p));
  endfunction

  // U1 and U5: a second end marker behind a flagged pair, and credits of
  // dropped parents. Passes 1 to 8 of the dense line end at their first
  // parent, and the rest of each pass is dropped with its credit returned
  // at once. Pass 1 may still wait on the tail of pass 0 in the merge, but
  // from beat 16 of pass 2 on the port must take one beat a cycle, which
  // fails as soon as two credits of a slice are lost.
  task automatic review_marker();
    longint start;
    longint finish;
    int beats;
    review_case("review_marker");
    show_passes(0);
    start = beat_cycle(0, 2, 16);
    finish = beat_cycle(0, 8, case_pass_beats[8] - 1);
    beats = -16;
    for (int p = 2; p < 9; p++)
      beats += case_pass_beats[p];
    $display("FIGURE dropped_beats %0d", beats);
    $display("FIGURE dropped_cycles %0d", finish - start + 1);
    if (finish - start + 1 > beats + 2 * 7)
      fail($sformatf("the %0d dropped beats of passes 2 to 8 took %0d cycles at the parent port, more than one a cycle and 2 a pass boundary",
                     beats, finish - start + 1));
    $display("FIGURE line_tile_cycles %0d", tile_cycles(0));
  endtask

  // U2: every slice ends pass (2,2) at its second parent, 1,999 beats before
  // the end beat, and the next tile is offered at once.
  task automatic review_early();
    tile_track_t track;
    review_case("review_early");
    track = tile_log[review_first];
    show_passes(0);
    $display("tile %0d: ninth end beat at cycle %0d, first row at cycle %0d", case_tile_numbers[0],
             track.last_parent_cycle, track.first_valid_cycle);
    if (track.first_valid_cycle <= track.last_parent_cycle)
      fail($sformatf("tile %0d: first row at cycle %0d, before its ninth end beat at cycle %0d",
                     case_tile_numbers[0], track.first_valid_cycle, track.last_parent_cycle));
    $display("FIGURE early_end_beat_to_row %0d", track.first_valid_cycle - track.last_parent_cycle);
  endtask

  // U4: SHIFT[0] is written during tile A's passes, and out_ready is low
  // from before A's first row until tile B's first beat has been taken.
  task automatic review_config();
    int passed;
    int started;
    bit reached;
    read_case("review_config");
    passed = tiles_passed;
    started = tiles_started;
    reached = 1'b0;
    fork
      begin
        int waited;
        while (tiles_passed == passed)
          @(posedge clk);
        out_hold = 1'b1;
        waited = 0;
        while (tiles_started < started + 2 && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        reached = tiles_started >= started + 2 && draining.size() > 0 && draining[0].rows_out == 0;
        wait_cycles(40);
        out_hold = 1'b0;
      end
    join_none
    review_first = tile_log.size();
    run_case("review_config");
    if (reached)
      $display("the next tile's first beat was taken while every row of tile %0d was held", case_tile_numbers[0]);
    else
      $display("the next tile's first beat was not taken while the rows of tile %0d were held", case_tile_numbers[0]);
  endtask

  // U3 and U6: pairs of each slice against the tile's cycles, and the cycles
  // above the MAC's 8 a pair of the busiest slice.
  task automatic review_deal();
    string names [2];
    names[0] = "lines";
    names[1] = "block";
    review_case("review_deal");
    for (int t = 0; t < 2; t++) begin
      real worst;
      real best;
      longint cycles;
      show_passes(t);
      cycles = tile_cycles(t);
      worst = 0.0;
      best = 1.0e9;
      for (int s = 0; s < 8; s++) begin
        real per_pair;
        per_pair = real'(cycles) / real'(case_tile_pairs[8 * t + s]);
        $display("tile %0d slice %0d: %0d pairs, %0.2f cycles per pair", case_tile_numbers[t], s,
                 case_tile_pairs[8 * t + s], per_pair);
        if (per_pair > worst)
          worst = per_pair;
        if (per_pair < best)
          best = per_pair;
      end
      $display("FIGURE %s_tile_cycles %0d", names[t], cycles);
      $display("FIGURE %s_mac_cycles %0d", names[t], 8 * tile_pairs_most(t));
      $display("FIGURE %s_pair_cycles_fewest %0.2f", names[t], worst);
      $display("FIGURE %s_pair_cycles_most %0.2f", names[t], best);
    end
  endtask

  // The pass bounds of the specification. An empty tile on the same keys
  // gives the latency from the first beat to the first row. A pass then
  // takes at most parents + keys + 1 merge cycles without returns, and at
  // most 8 cycles for each pair of its busiest slice, plus one pair time for
  // the first pair's way through the merge.
  task automatic review_bounds();
    longint latency;
    int keys;
    string miss;
    string name;
    miss = "";
    review_case("review_bounds");
    latency = tile_cycles(0);
    keys = most_keys(case_tile_rows[0]);
    $display("FIGURE empty_tile_cycles %0d", latency);
    for (int t = 1; t < 3; t++) begin
      longint bound;
      longint merge;
      longint mac;
      merge = 0;
      mac = 0;
      bound = latency;
      for (int p = 0; p < 9; p++) begin
        int parents;
        parents = case_pass_beats[9 * t + p] - 1;
        if (parents == 0)
          continue;
        merge += parents + keys + 1;
        mac += 8 * pass_pairs_most(t, p) + 8;
        bound += parents + keys + 1 > 8 * pass_pairs_most(t, p) + 8 ?
                 parents + keys + 1 : 8 * pass_pairs_most(t, p) + 8;
      end
      $display("tile %0d: %0d cycles, bound %0d (latency %0d, merge %0d, MAC %0d)", case_tile_numbers[t],
               tile_cycles(t), bound, latency, merge, mac);
      if (t == 1)
        name = "merge_bound";
      else
        name = "mac_bound";
      $display("FIGURE %s_cycles %0d", name, tile_cycles(t));
      $display("FIGURE %s_limit %0d", name, bound);
      if (tile_cycles(t) > bound && miss == "")
        miss = $sformatf("tile %0d took %0d cycles from its first beat to its first row, above the bound of %0d",
                         case_tile_numbers[t], tile_cycles(t), bound);
    end
    if (miss != "")
      fail(miss);
  endtask

  // The first parent of pass (1,2) has y child -1 in pass (2,0), and par_valid
  // is then low for 400 cycles, in which the merge must walk plane 0. The 200
  // parents of pass (2,0) miss every key and are queued in every slice, so the
  // port must take them one a cycle.
  task automatic review_walk();
    localparam int IDLE_CYCLES = 400;
    localparam int WALK_PASS = 6;           // (2,0)
    int index;
    int ends;
    int parents;
    longint first;
    longint last;
    read_case("review_walk");

    index = 0;
    ends = 0;
    while (index < case_par.size() && ends < WALK_PASS) begin
      if (case_par[index].kind == BEAT && case_par[index].last)
        ends++;
      index++;
    end
    case_par.insert(index, '{GAP, 1'b0, 160'd0, 8'h00, 16'(IDLE_CYCLES)});

    review_first = tile_log.size();
    run_case("review_walk");
    if (tile_log.size() - review_first != case_tile_numbers.size())
      fail($sformatf("review_walk: %0d tiles ended, the case has %0d", tile_log.size() - review_first,
                     case_tile_numbers.size()));
    show_passes(0);

    parents = case_pass_beats[WALK_PASS] - 1;
    first = beat_cycle(0, WALK_PASS, 0);
    last = beat_cycle(0, WALK_PASS, parents - 1);
    $display("tile %0d: end beat of pass (1,2) at cycle %0d, first parent of pass (2,0) at cycle %0d",
             case_tile_numbers[0], beat_cycle(0, WALK_PASS - 1, case_pass_beats[WALK_PASS - 1] - 1), first);
    $display("FIGURE walk_parent_cycles %0d", last - first + 1);
    if (last - first + 1 != parents)
      fail($sformatf("the %0d parents of pass (2,0) took %0d cycles at the parent port, not one a cycle",
                     parents, last - first + 1));
  endtask

  task automatic test_review();
    string parts [$];
    bit found;
    parts = '{"config", "early", "marker", "deal", "bounds", "walk"};
    found = 1'b0;
    foreach (parts[i]) begin
      if (review_part != "" && review_part != parts[i])
        continue;
      if (found) begin
        ring_restore_defaults();
        #(random_phase());
        core_reset(40.0);
        ring_wait_synced();
      end
      found = 1'b1;
      $display("review part %s", parts[i]);
      case (parts[i])
        "config": review_config();
        "early": review_early();
        "marker": review_marker();
        "bounds": review_bounds();
        "walk": review_walk();
        default: review_deal();
      endcase
    end
    if (!found)
      fail($sformatf("unknown review part %s", review_part));
  endtask

  function automatic bit is_sparse(input int t);
    string note;
    note = case_tile_notes[t];
    for (int i = 0; i + 6 <= note.len(); i++)
      if (note.substr(i, i + 5) == "sparse")
        return 1'b1;
    return 1'b0;
  endfunction

  // MAIN
  initial begin
    real limit_ns;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("cases=%s", case_folder)) begin
    end
    if ($value$plusargs("part=%s", review_part)) begin
    end
    trace_ring = $test$plusargs("trace_ring");
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    current_tile.serial = 0;
    current_tile.rows = 0;
    current_tile.rows_out = 0;
    current_tile.first_parent_cycle = -1;
    current_tile.first_valid_cycle = -1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // the saturation case alone takes about 410,000 cycles
    limit_ns = period_ns * (test_name == "saturate" ? 800000.0 : 420000.0);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
      end
    join_none

    run_clocks();
    power_on();
    case (test_name)
      "directed": test_directed();
      "saturate": test_saturate();
      "random": test_random();
      "out_ready": test_out_ready();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "reset_phase": test_reset_phase();
      "config": test_config();
      "workload": test_workload();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    if (!failed) begin
      $display("%0d load words, %0d parent beats, %0d rows, %0d ring responses, %0d flits passed, %0d cycles",
               load_transfers, parent_transfers, row_transfers, ring_responses, ring_passed, cycle);
      if (weight_span_least < 0)
        $display("no %0d weight words in a row, so the load credit rate was not judged", LOAD_CREDIT_WORDS);
      else
        $display("fewest cycles over %0d weight words in a row: %0d (at least %0d)", LOAD_CREDIT_WORDS,
                 weight_span_least + 1, LOAD_CREDIT_CYCLES + 1);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
