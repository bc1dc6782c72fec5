// ======================================================================
// rfe_top.sv  Front end top level with eight tiles
// ======================================================================

module rfe_top
  import rfe_pkg::*;
(
  input  logic [255:0]                s_axis_tdata,
  input  logic [31:0]                 s_axis_tkeep,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic                        s_axis_tlast,
  input  logic [2:0]                  s_axis_tdest,
  output logic [1023:0]               m_axis_tdata,
  output logic [7:0]                  m_axis_tvalid,
  input  logic [7:0]                  m_axis_tready,
  output logic [7:0]                  m_axis_tlast,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_valid,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_valid,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // The top's own scan inputs are unused until chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_PORTS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_PORTS-1:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  rfe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_sync)
  );

  rfe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n_sync)
  );

  // ----------------------------------------------------------------------
  // Top ring node
  // ----------------------------------------------------------------------
  localparam int TOP_REGS = 16;

  logic [7:0]             ring_data  [TILES+1];
  logic                   ring_valid [TILES+1];
  logic [TOP_REGS*32-1:0] status_core;
  logic                   ring_write_valid;
  logic                   config_valid;
  logic [7:0]             ring_write_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_REGS*32-1:0] config_core;
  logic [31:0]            ring_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  rfe_ring_node #(
    .REGS     (TOP_REGS),
    .RW_MASK  (16'h0001),
    .RW_RESET ('0),
    .RW_BITS  ({{(TOP_REGS-1)*32{1'b0}}, 32'h0000_00FF})
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .cfg_core       (config_core),
    .cfg_valid      (config_valid),
    .status_core    (status_core),
    .wr_core_valid  (ring_write_valid),
    .wr_core_addr   (ring_write_addr),
    .wr_core_data   (ring_write_data),
    // The top's node is on the free-running core_clk
    .status_quiet   (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .core_synced    (),
    .ring_pending   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign ring_out_data  = ring_data[TILES];
  assign ring_out_valid = ring_valid[TILES];

  // ----------------------------------------------------------------------
  // Top registers
  // ----------------------------------------------------------------------
  logic [TILES-1:0]    tile_enable;
  logic [TILES-1:0]    tile_open;
  logic [TILES-1:0]    tile_running;
  logic [TILES-1:0]    tile_stopped;
  logic [TILES-1:0]    discard_clear;
  logic [TILES*32-1:0] discarded;
  logic                keep_error;
  logic                keep_error_clear;

  assign tile_enable = config_core[TILES-1:0];

  always_comb begin
    status_core           = '0;
    status_core[32 +: 32] = {16'd0, tile_running, tile_open};
    status_core[64 +: 32] = {31'd0, keep_error};
    for (int t = 0; t < TILES; t++) begin
      status_core[32*(8+t) +: 32] = discarded[32*t +: 32];
    end
  end

  assign keep_error_clear = ring_write_valid && (ring_write_addr == 8'h02) && ring_write_data[0];

  for (genvar t = 0; t < TILES; t++) begin : g_clear
    assign discard_clear[t] = ring_write_valid && (ring_write_addr == 8'(8 + t));
  end

  // ----------------------------------------------------------------------
  // Stream splitter
  // ----------------------------------------------------------------------
  logic [TILES-1:0]    tile_clk;
  logic [TILES*64-1:0] blk_data;
  logic [TILES-1:0]    blk_valid;
  logic [TILES-1:0]    blk_last;
  logic [TILES-1:0]    blk_ready;
  logic [TILES-1:0]    buffer_busy;

  rfe_stream_splitter u_splitter (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n_sync),
    .tile_clk         (tile_clk),
    .tile_open        (tile_open),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .blk_data         (blk_data),
    .blk_valid        (blk_valid),
    .blk_last         (blk_last),
    .blk_ready        (blk_ready),
    .tile_enable      (tile_enable),
    .config_valid     (config_valid),
    .discard_clear    (discard_clear),
    .keep_error_clear (keep_error_clear),
    .tile_running     (tile_running),
    .tile_stopped     (tile_stopped),
    .buffer_busy      (buffer_busy),
    .discarded        (discarded),
    .keep_error       (keep_error)
  );

  // ----------------------------------------------------------------------
  // Tile slices
  // ----------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_tile

    logic          open;
    logic          gate_enable;
    logic          halo_busy;
    logic          stream_busy;
    logic          tile_idle;
    logic          ring_pending;
    logic          ring_pending_sync1;
    logic          ring_pending_sync2;
    logic [64:0]   slice_data;
    logic          slice_valid;
    logic          slice_ready;
    logic          slice_busy;
    logic          tile_blk_valid;
    logic          tile_blk_ready;
    logic [39:0]   halo_rd_data;
    logic          halo_rd_valid;
    logic          halo_rd_ready;
    logic          halo_rd_restart;
    logic [39:0]   halo_wr_data;
    logic          halo_wr_valid;
    logic          halo_wr_last;
    logic          halo_wr_ready;
    logic          tile_halo_rd_valid;
    logic          tile_halo_rd_ready;
    logic          tile_halo_wr_valid;
    logic          tile_halo_wr_ready;
    logic          ram_ce;
    logic          ram_we;
    logic [7:0]    ram_addr;
    logic [159:0]  ram_wdata;
    logic [159:0]  ram_rdata;
    logic [119:0]  pix_data;
    logic          pix_valid;
    logic          pix_last;
    logic          pix_ready;
    logic          tile_pix_valid;
    logic          tile_pix_ready;

    // Clock gate
    // The core reset sets the gate's enable register, so the gate opens at
    // the first clock edge of a core reset and every flip-flop behind it
    // sees edges for the rest of the reset. The synchronizer at the spine's
    // foot then reaches the gates through this register only, since the
    // gate beside the tile's clock pin is clocked about 350 ps early.
    // The gate also opens while the tile's ring node has a configuration or
    // write event to carry to the core, and stays open until the node
    // reports that the core copy and the ring's status have caught up.
    always_ff @(posedge core_clk) begin
      ring_pending_sync1 <= ring_pending;
    end

    always_ff @(posedge core_clk) begin
      ring_pending_sync2 <= ring_pending_sync1;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        open <= 1'b1;
      end else begin
        open <= !tile_stopped[t] || buffer_busy[t] || slice_busy || halo_busy || stream_busy || !tile_idle
             || ring_pending_sync2;
      end
    end

    assign tile_open[t] = open;
    assign gate_enable  = open;

    rfe_clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (gate_enable),
      .test_en   (scan_en),
      .gated_clk (tile_clk[t])
    );

    // Block link slice
    // The splitter's buffers stand at the spine's foot. A slice with
    // registered ready beside each tile keeps blk_in_ready, which the tile
    // drives late in the cycle, off the wire down the spine.
    rfe_link_slice #(.WIDTH(65)) u_block_slice (
      .clk       (tile_clk[t]),
      .rst_n     (core_rst_n_sync),
      .in_data   ({blk_last[t], blk_data[64*t +: 64]}),
      .in_valid  (blk_valid[t]),
      .in_ready  (blk_ready[t]),
      .out_data  (slice_data),
      .out_valid (slice_valid),
      .out_ready (slice_ready),
      .busy      (slice_busy)
    );

    // Tile-side handshakes masked with the gate state
    assign tile_blk_valid     = slice_valid && open;
    assign slice_ready        = tile_blk_ready && open;
    assign tile_halo_rd_valid = halo_rd_valid && open;
    assign halo_rd_ready      = tile_halo_rd_ready && open;
    assign halo_wr_valid      = tile_halo_wr_valid && open;
    assign tile_halo_wr_ready = halo_wr_ready && open;
    assign pix_valid          = tile_pix_valid && open;
    assign tile_pix_ready     = pix_ready && open;

    // Halo controller and memory
    rfe_halo_controller u_halo_controller (
      .tile_clk   (tile_clk[t]),
      .rst_n      (core_rst_n_sync),
      .core_clk   (core_clk),
      .tile_open  (open),
      .rd_data    (halo_rd_data),
      .rd_valid   (halo_rd_valid),
      .rd_ready   (halo_rd_ready),
      .rd_restart (halo_rd_restart),
      .wr_data    (halo_wr_data),
      .wr_valid   (halo_wr_valid),
      .wr_last    (halo_wr_last),
      .wr_ready   (halo_wr_ready),
      .ram_ce     (ram_ce),
      .ram_we     (ram_we),
      .ram_addr   (ram_addr),
      .ram_wdata  (ram_wdata),
      .ram_rdata  (ram_rdata),
      .busy       (halo_busy)
    );

    rfe_halo_ram u_halo_ram (
      .clk   (tile_clk[t]),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );

    // Output stream
    rfe_output_stream u_output_stream (
      .tile_clk  (tile_clk[t]),
      .rst_n     (core_rst_n_sync),
      .pix_data  (pix_data),
      .pix_valid (pix_valid),
      .pix_last  (pix_last),
      .pix_ready (pix_ready),
      .m_data    (m_axis_tdata[128*t +: 128]),
      .m_valid   (m_axis_tvalid[t]),
      .m_last    (m_axis_tlast[t]),
      .m_ready   (m_axis_tready[t]),
      .busy      (stream_busy)
    );

    // Tile
    rfe_tile u_tile (
      .ring_in_data    (ring_data[t]),
      .ring_in_valid   (ring_valid[t]),
      .blk_in_data     (slice_data[63:0]),
      .blk_in_valid    (tile_blk_valid),
      .blk_in_last     (slice_data[64]),
      .blk_in_ready    (tile_blk_ready),
      .core_clk        (tile_clk[t]),
      .core_rst_n      (core_rst_n_sync),
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n_sync),
      .halo_rd_data    (halo_rd_data),
      .halo_rd_valid   (tile_halo_rd_valid),
      .halo_rd_ready   (tile_halo_rd_ready),
      .halo_rd_restart (halo_rd_restart),
      .halo_wr_data    (halo_wr_data),
      .halo_wr_valid   (tile_halo_wr_valid),
      .halo_wr_last    (halo_wr_last),
      .halo_wr_ready   (tile_halo_wr_ready),
      .pix_out_data    (pix_data),
      .pix_out_valid   (tile_pix_valid),
      .pix_out_last    (pix_last),
      .pix_out_ready   (tile_pix_ready),
      .tile_idle       (tile_idle),
      .ring_pending    (ring_pending),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .ring_out_data   (ring_data[t+1]),
      .ring_out_valid  (ring_valid[t+1])
    );

  end

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------
  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_PORTS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
