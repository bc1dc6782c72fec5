// ======================================================================
// rfe_tile.sv  Decode and demosaic tile
// ======================================================================

module rfe_tile
  import rfe_pkg::*;
(
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_valid,
  input  logic [BEAT_BITS-1:0]        blk_in_data,
  input  logic                        blk_in_valid,
  input  logic                        blk_in_last,
  output logic                        blk_in_ready,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [HALO_BITS-1:0]        halo_rd_data,
  input  logic                        halo_rd_valid,
  output logic                        halo_rd_ready,
  output logic                        halo_rd_restart,
  output logic [HALO_BITS-1:0]        halo_wr_data,
  output logic                        halo_wr_valid,
  output logic                        halo_wr_last,
  input  logic                        halo_wr_ready,
  output logic [PIX_BEAT_BITS-1:0]    pix_out_data,
  output logic                        pix_out_valid,
  output logic                        pix_out_last,
  input  logic                        pix_out_ready,
  output logic                        tile_idle,
  output logic                        ring_pending,
  input  logic                        scan_en,
  // Scan chains are stitched after synthesis, and test_mode has no user
  // in the tile because the tile has no synchronizer of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_valid
);

  localparam int                      RING_REGS     = 3;
  localparam logic [RING_REGS-1:0]    RING_RW_MASK  = 3'b001;
  localparam logic [RING_REGS*32-1:0] RING_RW_RESET = {32'd0, 32'd0, 32'(MAX_STRIPE_COLS)};
  localparam logic [RING_REGS*32-1:0] RING_RW_BITS  = {32'd0, 32'd0, 32'h0000_01FF};

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------
  logic rst_n;
  logic front_clk;
  logic back_clk;
  logic back_on;

  // ----------------------------------------------------------------------
  // Ring node
  // ----------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RING_REGS*32-1:0] cfg_core;
  logic [31:0]             wr_core_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RING_REGS*32-1:0] status_core;
  logic                    wr_core_valid;
  logic                    config_valid;
  logic                    blk_in_offer;
  logic                    control_ready;
  logic [7:0]              wr_core_addr;
  logic [31:0]             status;
  logic [31:0]             blocks_done;
  logic                    control_idle;
  logic                    node_synced;

  assign status_core = {blocks_done, status, 32'd0};

  // The top's gate stays open until the node's crossings have caught up,
  // and ring_pending opens it again for a write on the ring.
  assign tile_idle = control_idle & node_synced;

  // No beat is taken until the core copy of STRIPE_COLS is valid again
  assign blk_in_offer = blk_in_valid & config_valid;
  assign blk_in_ready = control_ready & config_valid;

  rfe_ring_node #(
    .REGS     (RING_REGS),
    .RW_MASK  (RING_RW_MASK),
    .RW_RESET (RING_RW_RESET),
    .RW_BITS  (RING_RW_BITS)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .cfg_core       (cfg_core),
    .cfg_valid      (config_valid),
    .status_core    (status_core),
    .wr_core_valid  (wr_core_valid),
    .wr_core_addr   (wr_core_addr),
    .wr_core_data   (wr_core_data),
    .status_quiet   (control_idle),
    .core_synced    (node_synced),
    .ring_pending   (ring_pending)
  );

  // ----------------------------------------------------------------------
  // Header parser
  // ----------------------------------------------------------------------
  logic                                   parser_ready;
  logic                                   hold_last;
  logic                                   input_empty;
  logic [PLANES-1:0][BEAT_BITS-1:0]       word_data;
  logic [PLANES-1:0]                      word_valid;
  logic [PLANES-1:0]                      word_pop;
  logic                                   block_valid;
  logic                                   block_pop;
  logic [PLANES-1:0][LEN_BITS-1:0]        block_len;
  logic [PLANES-1:0][K_BITS-1:0]          block_k;
  logic                                   block_first_row;
  logic                                   block_first_col;
  logic                                   block_last_col;
  logic                                   block_col_zero;
  logic                                   block_row_end;
  logic [ROW_TAG_BITS-1:0]                block_tag;
  logic                                   block_subst;
  logic [$clog2(DESC_FIFO_BLOCKS+1)-1:0]  block_count;
  logic                                   len_abort;
  logic [ROW_TAG_BITS-1:0]                len_abort_tag;
  logic                                   header_error;
  logic                                   row_error;
  logic                                   row_abort;
  logic                                   row_start;
  logic [ROW_TAG_BITS-1:0]                row_tag;
  logic                                   parser_idle;

  /* verilator lint_off PINCONNECTEMPTY */
  rfe_header_parser u_parser (
    .clk            (front_clk),
    .rst_n          (rst_n),
    .in_data        (blk_in_data),
    .in_valid       (blk_in_offer),
    .in_last        (blk_in_last),
    .in_ready       (parser_ready),
    .hold_last      (hold_last),
    .port_last      (),
    .input_empty    (input_empty),
    .stripe_cols    (cfg_core[LEN_BITS-1:0]),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .word_pop       (word_pop),
    .desc_valid     (block_valid),
    .desc_pop       (block_pop),
    .desc_len       (block_len),
    .desc_k         (block_k),
    .desc_first_row (block_first_row),
    .desc_first_col (block_first_col),
    .desc_last_col  (block_last_col),
    .desc_col_zero  (block_col_zero),
    .desc_row_end   (block_row_end),
    .desc_tag       (block_tag),
    .desc_subst     (block_subst),
    .desc_count     (block_count),
    .len_abort      (len_abort),
    .len_abort_tag  (len_abort_tag),
    .header_error   (header_error),
    .row_error      (row_error),
    .row_abort      (row_abort),
    .row_start      (row_start),
    .row_tag        (row_tag),
    .idle           (parser_idle)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------------
  // Plane decoders
  // ----------------------------------------------------------------------
  logic                                   start;
  logic                                   start_subst;
  logic [SLOT_BITS-1:0]                   start_slot;
  logic                                   cancel;
  logic [PLANES-1:0]                      start_ready;
  logic [PLANES-1:0]                      step_ready;
  logic                                   step;
  logic [PLANES-1:0]                      check_error;
  logic [PLANES-1:0]                      decoder_idle;
  logic [PLANES-1:0][SAMPLE_BITS-1:0]     sample_data;
  // The four decoders run in lockstep, so the write address and the check
  // strobe are taken from the R decoder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PLANES-1:0]                      check_valid;
  logic [PLANES-1:0]                      sample_write;
  logic [PLANES-1:0][SLOT_BITS-1:0]       sample_slot;
  logic [PLANES-1:0][3:0]                 sample_index;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_decoder
    rfe_plane_decoder u_decoder (
      .clk         (front_clk),
      .rst_n       (rst_n),
      .word_data   (word_data[plane]),
      .word_valid  (word_valid[plane]),
      .word_pop    (word_pop[plane]),
      .start       (start),
      .start_len   (block_len[plane]),
      .start_k     (block_k[plane]),
      .start_subst (start_subst),
      .start_slot  (start_slot),
      .cancel      (cancel),
      .start_ready (start_ready[plane]),
      .step_ready  (step_ready[plane]),
      .step        (step),
      .check_valid (check_valid[plane]),
      .check_error (check_error[plane]),
      .wr_valid    (sample_write[plane]),
      .wr_slot     (sample_slot[plane]),
      .wr_index    (sample_index[plane]),
      .wr_data     (sample_data[plane]),
      .idle        (decoder_idle[plane])
    );
  end

  // ----------------------------------------------------------------------
  // Sample store
  // ----------------------------------------------------------------------
  logic                     rd_en;
  logic [SLOT_BITS-1:0]     rd_slot;
  logic [2:0]               rd_row;
  logic                     rd_half;
  logic [4*SAMPLE_BITS-1:0] rd_data;

  rfe_sample_store u_store (
    .wr_clk   (front_clk),
    .rd_clk   (back_clk),
    .rst_n    (rst_n),
    .wr_en    (sample_write[0]),
    .wr_slot  (sample_slot[0]),
    .wr_index (sample_index[0]),
    .wr_data  (sample_data),
    .rd_en    (rd_en),
    .rd_slot  (rd_slot),
    .rd_row   (rd_row),
    .rd_half  (rd_half),
    .rd_data  (rd_data)
  );

  // ----------------------------------------------------------------------
  // Tile control
  // ----------------------------------------------------------------------
  logic                        desc_valid;
  logic                        desc_ready;
  logic [SLOT_BITS-1:0]        desc_slot;
  logic                        desc_first_row;
  logic                        desc_first_col;
  logic                        desc_last_col;
  logic                        desc_col_zero;
  logic                        desc_row_end;
  logic [STORE_BLOCKS*4-1:0]   slot_rows_ready;
  logic                        desc_done;
  logic [5:0]                  drain_cycles;
  logic                        back_idle;

  rfe_tile_control u_control (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .front_clk       (front_clk),
    .back_clk        (back_clk),
    .back_on         (back_on),
    .blk_in_valid    (blk_in_offer),
    .parser_ready    (parser_ready),
    .blk_in_ready    (control_ready),
    .hold_last       (hold_last),
    .input_empty     (input_empty),
    .block_valid     (block_valid),
    .block_pop       (block_pop),
    .block_subst     (block_subst),
    .block_tag       (block_tag),
    .block_first_row (block_first_row),
    .block_first_col (block_first_col),
    .block_last_col  (block_last_col),
    .block_col_zero  (block_col_zero),
    .block_row_end   (block_row_end),
    .block_count     (block_count),
    .header_error    (header_error),
    .row_error       (row_error),
    .row_abort       (row_abort),
    .row_start       (row_start),
    .row_tag         (row_tag),
    .len_abort       (len_abort),
    .len_abort_tag   (len_abort_tag),
    .parser_idle     (parser_idle),
    .start           (start),
    .start_subst     (start_subst),
    .start_slot      (start_slot),
    .cancel          (cancel),
    .start_ready     (start_ready),
    .step_ready      (step_ready),
    .step            (step),
    .check_valid     (check_valid[0]),
    .check_error     (check_error),
    .decoder_idle    (decoder_idle),
    .sample_write    (sample_write[0]),
    .sample_slot     (sample_slot[0]),
    .sample_index    (sample_index[0][1:0]),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_slot       (desc_slot),
    .desc_first_row  (desc_first_row),
    .desc_first_col  (desc_first_col),
    .desc_last_col   (desc_last_col),
    .desc_col_zero   (desc_col_zero),
    .desc_row_end    (desc_row_end),
    .slot_rows_ready (slot_rows_ready),
    .desc_done       (desc_done),
    .drain_cycles    (drain_cycles),
    .back_idle       (back_idle),
    .wr_core_valid   (wr_core_valid),
    .wr_core_addr    (wr_core_addr),
    .clear_flags     (wr_core_data[2:0]),
    .clear_count     (wr_core_data[8]),
    .status          (status),
    .blocks_done     (blocks_done),
    .tile_idle       (control_idle)
  );

  // ----------------------------------------------------------------------
  // Window network
  // ----------------------------------------------------------------------
  logic                          halo_req_valid;
  logic                          halo_req_row_end;
  logic                          halo_req_ready;
  logic                          halo_word_valid;
  logic [16*SAMPLE_BITS-1:0]     halo_word_data;
  logic                          halo_word_take;
  logic                          halo_row_valid;
  logic [8*SAMPLE_BITS-1:0]      halo_row_data;
  logic                          halo_row_last;
  logic                          halo_row_ready;
  logic                          advance;
  logic [3:0]                    window_valid;
  logic [4*25*SAMPLE_BITS-1:0]   window_data;
  logic                          window_row_odd;
  logic [3:0]                    window_col_odd;
  logic                          window_last;
  logic                          halo_idle;
  logic                          pixel_idle;
  logic [3:0]                    lane_idle;

  rfe_window_network u_window (
    .core_clk         (back_clk),
    .core_rst_n       (rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_slot        (desc_slot),
    .desc_first_row   (desc_first_row),
    .desc_first_col   (desc_first_col),
    .desc_last_col    (desc_last_col),
    .desc_col_zero    (desc_col_zero),
    .desc_row_end     (desc_row_end),
    .slot_rows_ready  (slot_rows_ready),
    .desc_done        (desc_done),
    .drain_cycles     (drain_cycles),
    .back_idle        (back_idle),
    .rd_en            (rd_en),
    .rd_slot          (rd_slot),
    .rd_row           (rd_row),
    .rd_half          (rd_half),
    .rd_data          (rd_data),
    .halo_req_valid   (halo_req_valid),
    .halo_req_row_end (halo_req_row_end),
    .halo_req_ready   (halo_req_ready),
    .halo_word_valid  (halo_word_valid),
    .halo_word_data   (halo_word_data),
    .halo_word_take   (halo_word_take),
    .halo_row_valid   (halo_row_valid),
    .halo_row_data    (halo_row_data),
    .halo_row_last    (halo_row_last),
    .halo_row_ready   (halo_row_ready),
    .advance          (advance),
    .lane_valid       (window_valid),
    .lane_window      (window_data),
    .lane_row_odd     (window_row_odd),
    .lane_col_odd     (window_col_odd),
    .lane_last        (window_last),
    .halo_idle        (halo_idle),
    .pixel_idle       (pixel_idle),
    .lane_idle        (lane_idle)
  );

  // ----------------------------------------------------------------------
  // Demosaic lanes
  // ----------------------------------------------------------------------
  logic [3:0]              pixel_valid;
  logic [4*PIXEL_BITS-1:0] pixel_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              pixel_last;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rfe_demosaic_lane u_lane (
      .core_clk   (back_clk),
      .core_rst_n (rst_n),
      .enable     (advance),
      .in_valid   (window_valid[lane]),
      .in_window  (window_data[lane*25*SAMPLE_BITS +: 25*SAMPLE_BITS]),
      .in_row_odd (window_row_odd),
      .in_col_odd (window_col_odd[lane]),
      .in_last    (window_last),
      .out_valid  (pixel_valid[lane]),
      .out_pixel  (pixel_data[lane*PIXEL_BITS +: PIXEL_BITS]),
      .out_last   (pixel_last[lane]),
      .idle       (lane_idle[lane])
    );
  end

  // ----------------------------------------------------------------------
  // Output port
  // ----------------------------------------------------------------------
  rfe_pixel_out u_pixel_out (
    .core_clk      (back_clk),
    .core_rst_n    (rst_n),
    .lane_valid    (pixel_valid),
    .lane_pixel    (pixel_data),
    .lane_last     (pixel_last[0]),
    .advance       (advance),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_ready (pix_out_ready),
    .idle          (pixel_idle)
  );

  // ----------------------------------------------------------------------
  // Halo interface
  // ----------------------------------------------------------------------
  // A halo beat is only taken in a cycle in which the back end is clocked.
  logic halo_port_ready;

  assign halo_rd_ready = halo_port_ready & back_on;

  rfe_halo_port u_halo_port (
    .core_clk        (back_clk),
    .core_rst_n      (rst_n),
    .halo_rd_data    (halo_rd_data),
    .halo_rd_valid   (halo_rd_valid),
    .halo_rd_ready   (halo_port_ready),
    .halo_rd_restart (halo_rd_restart),
    .halo_wr_data    (halo_wr_data),
    .halo_wr_valid   (halo_wr_valid),
    .halo_wr_last    (halo_wr_last),
    .halo_wr_ready   (halo_wr_ready),
    .req_valid       (halo_req_valid),
    .req_row_end     (halo_req_row_end),
    .req_ready       (halo_req_ready),
    .word_valid      (halo_word_valid),
    .word_data       (halo_word_data),
    .word_take       (halo_word_take),
    .row_valid       (halo_row_valid),
    .row_data        (halo_row_data),
    .row_last        (halo_row_last),
    .row_ready       (halo_row_ready),
    .idle            (halo_idle)
  );

endmodule
