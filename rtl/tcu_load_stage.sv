// One stage of the load command chain at a slice's pins, with the credit registers of the slices it drives.
module tcu_load_stage #(
  parameter int SLICES = 1,              // valid bits held: own slice and those further out
  parameter int DRIVEN = 1               // slices driven from this stage
) (
  input  logic                   clk,
  input  logic                   rst_n,  // reset of this stage

  input  logic [SLICES-1:0]      in_valid,
  input  logic [SLICES-1:0]      in_select,
  input  logic [1:0]             in_kind,
  input  logic [9:0]             in_addr,
  input  logic [63:0]            in_data,

  output logic [SLICES-1:0]      valid,  // bit 0 own slice, then outward
  output logic [SLICES-1:0]      select,
  output logic [1:0]             kind,
  output logic [9:0]             addr,
  output logic [63:0]            data,

  output logic [DRIVEN-1:0]      slice_valid,
  output logic [DRIVEN-1:0][1:0] slice_kind,
  output logic [DRIVEN-1:0][9:0] slice_addr,
  output logic [DRIVEN-1:0][63:0] slice_data,
  input  logic [DRIVEN-1:0]      slice_credit,
  output logic [DRIVEN-1:0]      credit
);

  // COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= in_valid;
  end

  // The command register at the centre changes only when a command is
  // issued, so the stage copies it in every cycle.
  always_ff @(posedge clk) begin
    select <= in_select;
    kind <= in_kind;
    addr <= in_addr;
    data <= in_data;
  end

  // SLICE PORTS
  // The upper key of a word is steered to bits 31:0 behind the register.
  for (genvar j = 0; j < DRIVEN; j++) begin : gen_slice
    assign slice_valid[j] = valid[j];
    assign slice_kind[j] = kind;
    assign slice_addr[j] = addr;
    assign slice_data[j][63:32] = data[63:32];
    assign slice_data[j][31:0] = select[j] ? data[63:32] : data[31:0];
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= '0;
    else
      credit <= slice_credit;
  end

endmodule
