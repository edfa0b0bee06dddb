// Tile phase sequencer: load, passes, drain and readout.
module tcu_tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       load_credits_full,
  output logic       load_open,
  input  logic       list_written,
  output logic       parent_open,
  input  logic       passes_done,
  input  logic [7:0] slice_done,      // rd_done from the registers at the slices' pins
  output logic       readout_start,
  input  logic       readout_done,
  output logic [2:0] tile_count
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_LOAD,
    STATE_PASSES,
    STATE_DRAIN,
    STATE_READOUT
  } state_t;

  state_t     state;
  logic [7:0] done_seen;
  logic       all_done;

  assign all_done = &done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      done_seen <= 8'd0;
      load_open <= 1'b0;
      parent_open <= 1'b0;
      readout_start <= 1'b0;
      tile_count <= 3'd0;
    end else begin
      load_open <= 1'b0;
      parent_open <= 1'b0;
      readout_start <= 1'b0;

      if (state == STATE_READOUT)
        done_seen <= 8'd0;
      else
        done_seen <= done_seen | slice_done;

      case (state)
        // Slices clear their rows after a reset and then return credits.
        STATE_CLEAR: begin
          if (load_credits_full) begin
            state <= STATE_LOAD;
            load_open <= 1'b1;
          end
        end
        STATE_LOAD: begin
          if (list_written) begin
            state <= STATE_PASSES;
            parent_open <= 1'b1;
          end
        end
        STATE_PASSES: begin
          if (passes_done)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (all_done) begin
            state <= STATE_READOUT;
            readout_start <= 1'b1;
          end
        end
        default: begin
          if (readout_done) begin
            state <= STATE_LOAD;
            load_open <= 1'b1;
            tile_count <= tile_count + 3'd1;
          end
        end
      endcase
    end
  end

endmodule
