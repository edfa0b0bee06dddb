// Top level of the TCU: eight slices on a spine of port, readout and ring logic.
module tcu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         par_valid,
  output logic         par_ready,
  input  logic         par_last,
  input  logic [159:0] par_data,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [63:0]  ld_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [143:0] out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [9:0]   ring_in,
  output logic [9:0]   ring_out,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // A row slot returns at most 21 cycles after its row's first request, so
  // six slots keep one row every four cycles.
  localparam int OUTPUT_ROWS = 6;

  // RESETS
  logic core_rst_n;
  logic ring_domain_rst_n;

  tcu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  logic [7:0] slice_rst_n;

  tcu_spine_reset u_spine_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  tcu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_domain_rst_n)
  );

  // SLICE PORTS
  logic [7:0]          slice_par_valid;
  logic [7:0]          slice_par_last;
  logic [7:0][159:0]   slice_par_data;
  logic [7:0]          slice_par_credit;
  logic [7:0]          slice_ld_valid;
  logic [7:0][1:0]     slice_ld_kind;
  logic [7:0][9:0]     slice_ld_addr;
  logic [7:0][63:0]    slice_ld_data;
  logic [7:0]          slice_ld_credit;
  logic [7:0]          slice_rd_valid;
  logic [7:0][7:0]     slice_rd_row;
  logic [7:0][1:0]     slice_rd_group;
  logic [7:0]          slice_rd_data_valid;
  logic [7:0][127:0]   slice_rd_data;
  logic [7:0]          slice_rd_done;
  logic [7:0]          slice_done;
  logic [7:0][7:0]     slice_scan_in;
  logic [7:0][7:0]     slice_scan_out;

  // TILE CONTROL
  logic        load_open;
  logic        list_written;
  logic        load_credits_full;
  logic [11:0] key_count;
  logic        parent_open;
  logic        first_beat;
  logic        passes_done;
  logic        readout_start;
  logic        readout_done;
  logic [2:0]  tile_count;

  tcu_tile_ctrl u_tile_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .load_credits_full (load_credits_full),
    .load_open         (load_open),
    .list_written      (list_written),
    .parent_open       (parent_open),
    .passes_done       (passes_done),
    .slice_done        (slice_done),
    .readout_start     (readout_start),
    .readout_done      (readout_done),
    .tile_count        (tile_count)
  );

  // PARENT PORT
  tcu_parent_broadcast u_parent_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .par_valid    (par_valid),
    .par_ready    (par_ready),
    .par_last     (par_last),
    .par_data     (par_data),
    .open_request (parent_open),
    .first_beat   (first_beat),
    .passes_done  (passes_done),
    .stage_rst_n  (slice_rst_n[6:1]),
    .slice_valid  (slice_par_valid),
    .slice_last   (slice_par_last),
    .slice_data   (slice_par_data),
    .slice_credit (slice_par_credit)
  );

  // LOAD PORT
  tcu_load_dist u_load_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .open_request (load_open),
    .list_written (list_written),
    .credits_full (load_credits_full),
    .key_count    (key_count),
    .stage_rst_n  (slice_rst_n[6:1]),
    .slice_valid  (slice_ld_valid),
    .slice_kind   (slice_ld_kind),
    .slice_addr   (slice_ld_addr),
    .slice_data   (slice_ld_data),
    .slice_credit (slice_ld_credit)
  );

  // READOUT AND OUTPUT
  logic         row_valid;
  logic [10:0]  row_key;
  logic         row_last;
  logic [2:0]   row_tile;
  logic         row_free;
  logic         word_valid;
  logic [127:0] word_data;
  logic         result_valid;
  logic [1:0]   result_group;
  logic [31:0]  result_data;
  logic [3:0]   result_clip;

  tcu_readout #(
    .ROWS (OUTPUT_ROWS)
  ) u_readout (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start               (readout_start),
    .key_count           (key_count),
    .tile_count          (tile_count),
    .done                (readout_done),
    .stage_rst_n         (slice_rst_n[6:1]),
    .slice_rd_valid      (slice_rd_valid),
    .slice_rd_row        (slice_rd_row),
    .slice_rd_group      (slice_rd_group),
    .slice_rd_data_valid (slice_rd_data_valid),
    .slice_rd_data       (slice_rd_data),
    .slice_rd_done       (slice_rd_done),
    .slice_done          (slice_done),
    .row_valid           (row_valid),
    .row_key             (row_key),
    .row_last            (row_last),
    .row_tile            (row_tile),
    .row_free            (row_free),
    .word_valid          (word_valid),
    .word_data           (word_data)
  );

  logic [15:0][15:0] received_scale;
  logic [15:0][5:0]  received_shift;

  tcu_requant u_requant (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_load    (first_beat),
    .received_scale (received_scale),
    .received_shift (received_shift),
    .in_valid       (word_valid),
    .in_data        (word_data),
    .out_valid      (result_valid),
    .out_group      (result_group),
    .out_data       (result_data),
    .out_clip       (result_clip)
  );

  tcu_out_stage #(
    .ROWS (OUTPUT_ROWS)
  ) u_out_stage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .row_valid  (row_valid),
    .row_key    (row_key),
    .row_last   (row_last),
    .row_tile   (row_tile),
    .row_free   (row_free),
    .word_valid (result_valid),
    .word_group (result_group),
    .word_data  (result_data),
    .word_clip  (result_clip),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  // RING AND CONFIGURATION
  logic              config_write;
  logic [4:0]        config_index;
  logic [15:0][15:0] ring_scale;
  logic [15:0][5:0]  ring_shift;
  logic [1:0]        status;

  tcu_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_domain_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .status       (status),
    .config_write (config_write),
    .config_index (config_index),
    .scale        (ring_scale),
    .shift        (ring_shift)
  );

  tcu_cdc u_cdc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_write   (config_write),
    .config_index   (config_index),
    .ring_scale     (ring_scale),
    .ring_shift     (ring_shift),
    .status         (status),
    .received_scale (received_scale),
    .received_shift (received_shift)
  );

  // SLICES
  // Slice 0 is at the west end. Scan chains 0 to 7 run from slice 0 to
  // slice 7, with a lockup latch at each slice boundary.
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    if (s == 0) begin : gen_scan_entry
      assign slice_scan_in[s] = scan_in[7:0];
    end else begin : gen_scan_lockup
      for (genvar k = 0; k < 8; k++) begin : gen_chain
        tcu_lockup_latch u_lockup (
          .clk (clk),
          .d   (slice_scan_out[s-1][k]),
          .q   (slice_scan_in[s][k])
        );
      end
    end

    tcu_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_rst_n[s]),
      .par_valid     (slice_par_valid[s]),
      .par_last      (slice_par_last[s]),
      .par_data      (slice_par_data[s]),
      .par_credit    (slice_par_credit[s]),
      .ld_valid      (slice_ld_valid[s]),
      .ld_kind       (slice_ld_kind[s]),
      .ld_addr       (slice_ld_addr[s]),
      .ld_data       (slice_ld_data[s]),
      .ld_credit     (slice_ld_credit[s]),
      .rd_valid      (slice_rd_valid[s]),
      .rd_row        (slice_rd_row[s]),
      .rd_group      (slice_rd_group[s]),
      .rd_data_valid (slice_rd_data_valid[s]),
      .rd_data       (slice_rd_data[s]),
      .rd_done       (slice_rd_done[s]),
      .scan_en       (scan_en),
      .scan_in       (slice_scan_in[s]),
      .scan_out      (slice_scan_out[s])
    );
  end

  // The top's own chains 8 to 11 are stitched in the flow.
  assign scan_out[7:0] = slice_scan_out[7];
  assign scan_out[11:8] = 4'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in[11:8];

endmodule
