// First-in first-out queue with one clock gate per entry.
module tcu_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // The pointers carry a wrap bit, so that no count sits behind a late push or pop.
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [WIDTH-1:0]       storage [DEPTH];

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  assign head_data = storage[read_pointer[POINTER_WIDTH-1:0]];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  assign empty = write_pointer == read_pointer;
  assign full  = write_pointer == {!read_pointer[POINTER_WIDTH], read_pointer[POINTER_WIDTH-1:0]};

endmodule
