// Queue of matched pairs and end markers between merge and MAC.
module tcu_pair_queue #(
  parameter int DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_marker,
  input  logic [127:0] push_features,
  input  logic [7:0]   push_row,
  input  logic [4:0]   push_offset,
  output logic         ready,
  output logic         marker_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_marker,
  output logic         head_pass_end,
  output logic [127:0] head_features,
  output logic [7:0]   head_row,
  output logic [4:0]   head_offset
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] last_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [DEPTH-1:0]       pass_end;
  logic [141:0]           storage [DEPTH];
  logic                   last_pair;
  logic                   last_open;
  logic                   close_last;
  logic                   allocate;

  // An end marker behind a queued pair is kept as a flag on that pair, so that
  // it takes neither an entry nor a MAC cycle. The pair must not be the head,
  // which the MAC may take in the same cycle.
  assign last_open  = count >= COUNT_WIDTH'(2) && last_pair;
  assign close_last = push_marker && last_open;
  assign allocate   = push || push_marker && !last_open;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [141:0] entry;

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && write_index == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_marker, push_features, push_row, push_offset};
    end

    assign storage[i] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pass_end[i] <= 1'b0;
      else if (pop && read_index == INDEX_WIDTH'(i))
        pass_end[i] <= 1'b0;
      else if (close_last && last_index == INDEX_WIDTH'(i))
        pass_end[i] <= 1'b1;
    end
  end

  assign head_features = storage[read_index][140:13];
  assign head_row      = storage[read_index][12:5];
  assign head_pass_end = pass_end[read_index];

  // HEAD REGISTER
  // The marker bit and offset of the head are also kept in a register,
  // because they select the first weight address of a pair, and the entry
  // select of a deep queue must stay off the path into the weight memories.
  logic [INDEX_WIDTH-1:0] read_after;
  logic [5:0]             head_control;

  assign read_after = read_index == INDEX_WIDTH'(DEPTH - 1) ? '0 : read_index + 1'b1;

  always_ff @(posedge clk) begin
    if (pop && count != COUNT_WIDTH'(1))
      head_control <= {storage[read_after][141], storage[read_after][4:0]};
    else if (allocate && (count == '0 || pop))
      head_control <= {push_marker, push_offset};
  end

  assign {head_marker, head_offset} = head_control;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      last_index  <= '0;
      last_pair   <= 1'b0;
      count       <= '0;
    end else begin
      if (allocate)
        last_pair <= push;
      else if (close_last)
        last_pair <= 1'b0;

      if (allocate) begin
        last_index  <= write_index;
        write_index <= write_index == INDEX_WIDTH'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end

      if (pop)
        read_index <= read_after;

      if (allocate && !pop)
        count <= count + 1'b1;
      else if (!allocate && pop)
        count <= count - 1'b1;
    end
  end

  assign head_valid   = count != '0;
  assign ready        = count != COUNT_WIDTH'(DEPTH);
  assign marker_ready = ready || last_open;

endmodule
