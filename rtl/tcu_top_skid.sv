// Two-entry input buffer at a port, with a registered ready.
module tcu_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             allow,      // port may be ready in the next cycle
  output logic             in_take,

  output logic             out_valid,
  output logic             out_pair,   // both entries held
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_q;

  assign in_take = in_valid & ready_q;
  assign in_ready = ready_q;

  always_comb begin
    count_next = count;
    if (in_take && !out_pop)
      count_next = count + 2'd1;
    else if (!in_take && out_pop)
      count_next = count - 2'd1;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (in_take)
        write_pointer <= ~write_pointer;
      if (out_pop)
        read_pointer <= ~read_pointer;
      count <= count_next;
      ready_q <= allow && (count_next != 2'd2);
    end
  end

  // An entry loads whenever the port is ready, so the data pins see a
  // registered enable alone. Data loaded without a transfer is overwritten
  // by the next one.
  always_ff @(posedge clk) begin
    if (ready_q && !write_pointer)
      entry[0] <= in_data;
    if (ready_q && write_pointer)
      entry[1] <= in_data;
  end

  assign out_valid = count != 2'd0;
  assign out_pair = count == 2'd2;
  assign out_data = entry[read_pointer];

endmodule
