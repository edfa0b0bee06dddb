// Ring node 0 with the ring register file, in the ring clock domain.
module tcu_ring_node (
  input  logic             ring_clk,
  input  logic             ring_rst_n,       // synchronized

  input  logic [9:0]       ring_in,
  output logic [9:0]       ring_out,

  input  logic [1:0]       status,           // [0] synced, [1] core in reset
  output logic             config_write,
  output logic [4:0]       config_index,     // SCALE 0 to 15, SHIFT 16 to 31
  output logic [15:0][15:0] scale,
  output logic [15:0][5:0] shift
);

  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_PAYLOAD = 2'd3;

  localparam logic [7:0] ADDRESS_STATUS = 8'h20;
  localparam logic [7:0] ADDRESS_ID = 8'h21;
  localparam logic [15:0] ID_VALUE = 16'h7C01;

  // INPUT REGISTER
  // Nothing is sampled in reset, so a header seen then is dropped.
  logic [9:0] flit;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      flit <= 10'd0;
    else
      flit <= ring_in;
  end

  // REQUEST TRACKING
  // Position counts the payloads of the current request (0: none open).
  // A request header that comes while another request is open ends that
  // request without a write and starts its own.
  logic [1:0] kind;
  logic [1:0] position;
  logic       served;
  logic       write;
  logic [7:0] address;
  logic [7:0] data_low;

  assign kind = flit[9:8];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
      served <= 1'b0;
      write <= 1'b0;
    end else begin
      case (kind)
        KIND_REQUEST: begin
          position <= 2'd1;
          served <= flit[7:4] == 4'd0;
          write <= flit[3];
        end
        KIND_RESPONSE: begin
          position <= 2'd0;
        end
        KIND_PAYLOAD: begin
          if (position != 2'd0)
            position <= position + 2'd1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (kind == KIND_PAYLOAD && position == 2'd1)
      address <= flit[7:0];
    if (kind == KIND_PAYLOAD && position == 2'd2)
      data_low <= flit[7:0];
  end

  // REGISTER FILE
  logic        writable;
  logic        is_shift;
  logic [15:0] read_value;
  logic [15:0] write_value;

  assign writable = address[7:5] == 3'd0;
  assign is_shift = address[4];

  always_comb begin
    read_value = 16'd0;
    if (writable && !is_shift)
      read_value = scale[address[3:0]];
    else if (writable)
      read_value = {10'd0, shift[address[3:0]]};
    else if (address == ADDRESS_STATUS)
      read_value = {14'd0, status};
    else if (address == ADDRESS_ID)
      read_value = ID_VALUE;
  end

  // Value the register holds after a write of data_low and the flit.
  always_comb begin
    if (!writable)
      write_value = read_value;
    else if (is_shift)
      write_value = {10'd0, data_low[5:0]};
    else
      write_value = {flit[7:0], data_low};
  end

  assign config_write = kind == KIND_PAYLOAD && position == 2'd3 && served && write && writable;
  assign config_index = address[4:0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int c = 0; c < 16; c++) begin
        scale[c] <= 16'd1;
        shift[c] <= 6'd0;
      end
    end else if (config_write) begin
      if (is_shift)
        shift[address[3:0]] <= write_value[5:0];
      else
        scale[address[3:0]] <= write_value;
    end
  end

  // OUTPUT REGISTER
  // The response replaces the request flit for flit: kind 2 in the
  // header, the address, then the two bytes of the value after the request.
  logic [9:0] flit_next;
  logic [9:0] out_flit;

  always_comb begin
    flit_next = flit;
    if (kind == KIND_REQUEST && flit[7:4] == 4'd0) begin
      flit_next = {KIND_RESPONSE, flit[7:0]};
    end else if (kind == KIND_PAYLOAD && served && position == 2'd2) begin
      if (write && writable && is_shift)
        flit_next = {KIND_PAYLOAD, 2'd0, flit[5:0]};
      else if (write && writable)
        flit_next = {KIND_PAYLOAD, flit[7:0]};
      else
        flit_next = {KIND_PAYLOAD, read_value[7:0]};
    end else if (kind == KIND_PAYLOAD && served && position == 2'd3) begin
      if (write)
        flit_next = {KIND_PAYLOAD, write_value[15:8]};
      else
        flit_next = {KIND_PAYLOAD, read_value[15:8]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      out_flit <= 10'd0;
    else
      out_flit <= flit_next;
  end

  assign ring_out = ring_rst_n ? out_flit : 10'd0;

endmodule
