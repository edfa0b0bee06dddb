// One slice of the TCU: merge, multiply and row accumulation over 256 fine keys.
module tcu_slice #(
  parameter int MULTIPLIERS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         par_valid,
  input  logic         par_last,
  input  logic [159:0] par_data,
  output logic         par_credit,
  input  logic         ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [9:0]   ld_addr,
  input  logic [63:0]  ld_data,
  output logic         ld_credit,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  input  logic [1:0]   rd_group,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,
  output logic         rd_done,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The pair queue holds the MAC's work for a run of 96 cycles without new
  // pairs. Between two passes of a dense tile that is the rest of a line, a
  // plane of 81 parents past the slice's keys, the end beat and the first
  // line of the next pass, about 100 beats at one a cycle, and the pair in
  // the MAC covers the rest.
  localparam int SLOTS      = (256 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int PAIR_DEPTH = (96 + SLOTS - 1) / SLOTS;

  // Chains are stitched in the flow.
  assign scan_out = 8'd0;

  logic scan_unused;
  assign scan_unused = ^scan_in;

  // INGRESS
  logic         clear_done;
  logic         parent_valid;
  logic         parent_last;
  logic [159:0] parent_data;
  logic         parent_pop;
  logic         key_read;
  logic [7:0]   key_read_address;
  logic [31:0]  key_read_data;
  logic         key_write;
  logic [7:0]   key_write_address;
  logic [31:0]  key_write_data;
  logic         weight_read;
  logic [7:0]   weight_read_address;
  logic [255:0] weight_read_data;
  logic [1:0]   weight_write;
  logic [7:0]   weight_write_address;
  logic [127:0] weight_write_data;
  logic [8:0]   key_count;
  logic         load_idle;

  tcu_slice_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear_done     (clear_done),
    .par_valid      (par_valid),
    .par_last       (par_last),
    .par_data       (par_data),
    .par_credit     (par_credit),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .ld_credit      (ld_credit),
    .parent_valid   (parent_valid),
    .parent_last    (parent_last),
    .parent_data    (parent_data),
    .parent_pop     (parent_pop),
    .key_read       (key_read),
    .key_write      (key_write),
    .key_address    (key_write_address),
    .key_data       (key_write_data),
    .weight_read    (weight_read),
    .weight_write   (weight_write),
    .weight_address (weight_write_address),
    .weight_data    (weight_write_data),
    .key_count      (key_count),
    .load_idle      (load_idle)
  );

  // MERGE
  logic         pair_ready;
  logic         marker_ready;
  logic         pair_push;
  logic         marker_push;
  logic [127:0] pair_features;
  logic [7:0]   pair_row;
  logic [4:0]   pair_offset;

  tcu_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .parent_valid  (parent_valid),
    .parent_last   (parent_last),
    .parent_data   (parent_data),
    .parent_pop    (parent_pop),
    .key_count     (key_count),
    .load_idle     (load_idle),
    .key_read      (key_read),
    .key_address   (key_read_address),
    .key_data      (key_read_data),
    .pair_ready    (pair_ready),
    .marker_ready  (marker_ready),
    .pair_push     (pair_push),
    .marker_push   (marker_push),
    .pair_features (pair_features),
    .pair_row      (pair_row),
    .pair_offset   (pair_offset)
  );

  // PAIR QUEUE
  logic         queue_valid;
  logic         queue_marker;
  logic         queue_pass_end;
  logic [127:0] queue_features;
  logic [7:0]   queue_row;
  logic [4:0]   queue_offset;
  logic         queue_pop;

  tcu_pair_queue #(
    .DEPTH (PAIR_DEPTH)
  ) u_pair_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (pair_push),
    .push_marker   (marker_push),
    .push_features (pair_features),
    .push_row      (pair_row),
    .push_offset   (pair_offset),
    .ready         (pair_ready),
    .marker_ready  (marker_ready),
    .pop           (queue_pop),
    .head_valid    (queue_valid),
    .head_marker   (queue_marker),
    .head_pass_end (queue_pass_end),
    .head_features (queue_features),
    .head_row      (queue_row),
    .head_offset   (queue_offset)
  );

  // MAC
  logic         row_read;
  logic [7:0]   row_read_address;
  logic         sums_valid;
  logic         sums_marker;
  logic [319:0] sums;

  tcu_mac #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_valid       (queue_valid),
    .pair_marker      (queue_marker),
    .pair_pass_end    (queue_pass_end),
    .pair_features    (queue_features),
    .pair_row         (queue_row),
    .pair_offset      (queue_offset),
    .pair_pop         (queue_pop),
    .weight_read      (weight_read),
    .weight_address   (weight_read_address),
    .weight_data      (weight_read_data),
    .row_read         (row_read),
    .row_read_address (row_read_address),
    .sums_valid       (sums_valid),
    .sums_marker      (sums_marker),
    .sums             (sums)
  );

  // ROW UPDATE
  logic [3:0]   row_enable;
  logic [3:0]   row_write;
  logic [7:0]   row_address;
  logic [511:0] row_write_data;
  logic [511:0] row_read_data;

  tcu_row_update u_row_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_read         (row_read),
    .row_read_address (row_read_address),
    .sums_valid       (sums_valid),
    .sums_marker      (sums_marker),
    .sums             (sums),
    .rd_valid         (rd_valid),
    .rd_row           (rd_row),
    .rd_group         (rd_group),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .rd_done          (rd_done),
    .clear_done       (clear_done),
    .row_enable       (row_enable),
    .row_write        (row_write),
    .row_address      (row_address),
    .row_write_data   (row_write_data),
    .row_read_data    (row_read_data)
  );

  // KEY MEMORY
  // Reads win; the ingress holds a write while the merge reads.
  tcu_sram_256x32 u_key (
    .clk          (clk),
    .enable       (key_read || key_write),
    .write_enable (key_write),
    .address      (key_write ? key_write_address : key_read_address),
    .write_data   (key_write_data),
    .read_data    (key_read_data)
  );

  // WEIGHT MEMORIES
  // W0 holds the even output channels, W1 the odd ones.
  tcu_sram_256x128 u_weight0 (
    .clk          (clk),
    .enable       (weight_read || weight_write[0]),
    .write_enable (weight_write[0]),
    .address      (weight_read ? weight_read_address : weight_write_address),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data[127:0])
  );

  tcu_sram_256x128 u_weight1 (
    .clk          (clk),
    .enable       (weight_read || weight_write[1]),
    .write_enable (weight_write[1]),
    .address      (weight_read ? weight_read_address : weight_write_address),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data[255:128])
  );

  // ROW MEMORIES
  // Rj holds channels 4j to 4j+3 of each row.
  tcu_sram_256x128 u_row0 (
    .clk          (clk),
    .enable       (row_enable[0]),
    .write_enable (row_write[0]),
    .address      (row_address),
    .write_data   (row_write_data[127:0]),
    .read_data    (row_read_data[127:0])
  );

  tcu_sram_256x128 u_row1 (
    .clk          (clk),
    .enable       (row_enable[1]),
    .write_enable (row_write[1]),
    .address      (row_address),
    .write_data   (row_write_data[255:128]),
    .read_data    (row_read_data[255:128])
  );

  tcu_sram_256x128 u_row2 (
    .clk          (clk),
    .enable       (row_enable[2]),
    .write_enable (row_write[2]),
    .address      (row_address),
    .write_data   (row_write_data[383:256]),
    .read_data    (row_read_data[383:256])
  );

  tcu_sram_256x128 u_row3 (
    .clk          (clk),
    .enable       (row_enable[3]),
    .write_enable (row_write[3]),
    .address      (row_address),
    .write_data   (row_write_data[511:384]),
    .read_data    (row_read_data[511:384])
  );

endmodule
