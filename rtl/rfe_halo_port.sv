// ======================================================================
// rfe_halo_port.sv  Halo word reader and bottom-row writer
// ======================================================================

module rfe_halo_port
  import rfe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Halo links
  input  logic [HALO_BITS-1:0]   halo_rd_data,
  input  logic                   halo_rd_valid,
  output logic                   halo_rd_ready,
  output logic                   halo_rd_restart,
  output logic [HALO_BITS-1:0]   halo_wr_data,
  output logic                   halo_wr_valid,
  output logic                   halo_wr_last,
  input  logic                   halo_wr_ready,

  // One request for every block descriptor taken
  input  logic                   req_valid,
  input  logic                   req_row_end,
  output logic                   req_ready,

  // Word above the next block
  output logic                   word_valid,
  output logic [4*HALO_BITS-1:0] word_data,
  input  logic                   word_take,

  // Rows 6 and 7 of each block
  input  logic                   row_valid,
  input  logic [2*HALO_BITS-1:0] row_data,
  input  logic                   row_last,
  output logic                   row_ready,

  output logic                   idle
);

  // ----------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------
  logic [1:0] req_count;
  logic       req_head_row_end;
  logic       req_tail_row_end;
  logic       req_push;
  logic       req_pop;

  assign req_ready = (req_count != 2'd2);
  assign req_push  = req_valid & req_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_count <= '0;
    end else begin
      req_count <= req_count + {1'b0, req_push} - {1'b0, req_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_push && (req_count == 2'd0 || (req_count == 2'd1 && req_pop))) begin
      req_head_row_end <= req_row_end;
    end else if (req_pop) begin
      req_head_row_end <= req_tail_row_end;
    end
    if (req_push) begin
      req_tail_row_end <= req_row_end;
    end
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------
  logic       rd_ready;
  logic       rd_restart;
  logic       rd_fire;
  logic [1:0] rd_beat;
  logic       rd_word_done;
  logic       restart_next;
  logic       word_valid_next;
  logic       ready_next;

  assign rd_fire      = rd_ready & halo_rd_valid & core_rst_n;
  assign rd_word_done = rd_fire & (rd_beat == 2'd3);
  assign req_pop      = rd_word_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_beat <= '0;
    end else if (rd_fire) begin
      rd_beat <= rd_beat + 2'd1;
    end
  end

  // Beats are written through constant selects. Yosys turns a variable
  // part-select write into a shift by a negative offset, and the Verilog it
  // writes for that shift reads back as zero in Verilator.
  always_ff @(posedge core_clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      if (rd_fire && rd_beat == 2'(beat)) begin
        word_data[HALO_BITS*beat +: HALO_BITS] <= halo_rd_data;
      end
    end
  end

  // Ready is registered, so it is worked out from the next state
  assign restart_next    = rd_word_done & req_head_row_end;
  assign word_valid_next = rd_word_done | (word_valid & ~word_take);
  assign ready_next      = ~word_valid_next & ~restart_next & (req_count + {1'b0, req_push} > {1'b0, rd_word_done});

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      rd_ready   <= 1'b0;
      rd_restart <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      rd_ready   <= ready_next;
      rd_restart <= restart_next;
    end
  end

  assign halo_rd_ready   = rd_ready & core_rst_n;
  assign halo_rd_restart = rd_restart & core_rst_n;

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------
  // Four beats queue in a shift register, and a row takes two places.
  logic [HALO_BITS-1:0] wr_beat [4];
  logic [3:0]           wr_beat_last;
  logic [2:0]           wr_count;
  logic                 wr_pop;
  logic                 row_push;
  logic [2:0]           wr_base;

  assign row_ready = (wr_count <= 3'd2);
  assign row_push  = row_valid & row_ready;
  assign wr_pop    = halo_wr_valid & halo_wr_ready;
  assign wr_base   = wr_count - {2'b0, wr_pop};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_count <= '0;
    end else begin
      wr_count <= wr_count + {row_push, 1'b0} - {2'b0, wr_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (row_push && wr_base == 3'(i)) begin
        wr_beat[i] <= row_data[HALO_BITS-1:0];
      end else if (row_push && wr_base + 3'd1 == 3'(i)) begin
        wr_beat[i] <= row_data[2*HALO_BITS-1:HALO_BITS];
      end else if (wr_pop && i < 3) begin
        wr_beat[i] <= wr_beat[i+1];
      end
    end
  end

  // The last flags are reset, since halo_wr_last is a control output
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_beat_last <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (row_push && wr_base == 3'(i)) begin
          wr_beat_last[i] <= 1'b0;
        end else if (row_push && wr_base + 3'd1 == 3'(i)) begin
          wr_beat_last[i] <= row_last;
        end else if (wr_pop && i < 3) begin
          wr_beat_last[i] <= wr_beat_last[i+1];
        end
      end
    end
  end

  assign halo_wr_data  = wr_beat[0];
  assign halo_wr_last  = wr_beat_last[0];
  assign halo_wr_valid = (wr_count != 3'd0) & core_rst_n;

  assign idle = (req_count == 2'd0) & (rd_beat == 2'd0) & ~word_valid & ~rd_restart & (wr_count == 3'd0);

endmodule
