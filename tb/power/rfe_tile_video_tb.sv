// ======================================================================
// rfe_tile_video_tb.sv  Tile at the 4K video rate, or disabled
// ======================================================================

`timescale 1ns/1ps

module rfe_tile_video_tb;

  import rfe_pkg::*;

  // ----------------------------------------------------------------------
  // Rate and sizes
  // ----------------------------------------------------------------------
  // 4K at 60 fps merged four frames deep is 240 frames a second. Tile 0
  // takes 241 x 270 blocks a frame, one block per 64.03 cycles at 1 GHz.
  localparam int    CYCLES_PER_BLOCK  = 64;
  localparam int    DISABLED_CYCLES   = 2000;
  localparam int    MAX_BEATS         = 65536;
  localparam int    META_LINES        = 7;
  localparam real   CORE_PERIOD_NS    = 1.0;
  localparam real   RING_PERIOD_NS    = 10.0;
  localparam real   RING_PHASE_NS     = 3.37;
  localparam int    CORE_RESET_CYCLES = 16;
  localparam int    RING_RESET_CYCLES = 8;
  localparam int    PROGRESS_CYCLES   = 4000;

  localparam logic [1:0] OP_WRITE         = 2'b01;
  localparam logic [7:0] ADDR_STRIPE_COLS = 8'h00;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  // The top closes a disabled tile's gate once the tile is idle. The gate
  // here opens and closes only while the free clock is low.
  logic free_clk   = 1'b0;
  logic gate_open  = 1'b1;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire  core_clk   = free_clk & gate_open;

  initial forever #(CORE_PERIOD_NS / 2.0) free_clk = ~free_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge free_clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Tile and halo memory
  // ----------------------------------------------------------------------
  logic [7:0]                  ring_in_data  = '0;
  logic                        ring_in_valid = 1'b0;
  logic [63:0]                 blk_in_data   = '0;
  logic                        blk_in_valid  = 1'b0;
  logic                        blk_in_last   = 1'b0;
  logic                        blk_in_ready;
  logic [39:0]                 halo_rd_data;
  logic                        halo_rd_valid;
  logic                        halo_rd_ready;
  logic                        halo_rd_restart;
  logic [39:0]                 halo_wr_data;
  logic                        halo_wr_valid;
  logic                        halo_wr_last;
  logic                        halo_wr_ready;
  logic [119:0]                pix_out_data;
  logic                        pix_out_valid;
  logic                        pix_out_last;
  logic                        tile_idle;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [7:0]                  ring_out_data;
  logic                        ring_out_valid;
  logic [8:0]                  stripe_cols = 9'd256;
  int                          halo_read;
  int                          halo_written;
  int                          halo_failures;

  rfe_tile dut (
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .blk_in_data     (blk_in_data),
    .blk_in_valid    (blk_in_valid),
    .blk_in_last     (blk_in_last),
    .blk_in_ready    (blk_in_ready),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .halo_rd_data    (halo_rd_data),
    .halo_rd_valid   (halo_rd_valid),
    .halo_rd_ready   (halo_rd_ready),
    .halo_rd_restart (halo_rd_restart),
    .halo_wr_data    (halo_wr_data),
    .halo_wr_valid   (halo_wr_valid),
    .halo_wr_last    (halo_wr_last),
    .halo_wr_ready   (halo_wr_ready),
    .pix_out_data    (pix_out_data),
    .pix_out_valid   (pix_out_valid),
    .pix_out_last    (pix_out_last),
    .pix_out_ready   (1'b1),
    .tile_idle       (tile_idle),
    .ring_pending    (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({TILE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  rfe_tile_tb_halo halo_model (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .stripe_cols   (stripe_cols),
    .stalls        (1'b0),
    .pauses        (1'b0),
    .seed          (32'd1),
    .rd_data       (halo_rd_data),
    .rd_valid      (halo_rd_valid),
    .rd_ready      (halo_rd_ready),
    .rd_restart    (halo_rd_restart),
    .wr_data       (halo_wr_data),
    .wr_valid      (halo_wr_valid),
    .wr_last       (halo_wr_last),
    .wr_ready      (halo_wr_ready),
    .words_read    (halo_read),
    .words_written (halo_written),
    .failures      (halo_failures)
  );

  // ----------------------------------------------------------------------
  // Case
  // ----------------------------------------------------------------------
  logic [67:0]  blk_beats [MAX_BEATS];
  logic [123:0] pix_beats [MAX_BEATS];
  logic [31:0]  meta      [META_LINES];
  string        case_dir = "tests/cases/tile_workload/";
  int           blk_count;
  int           pix_count;
  int           block_count;
  int           errors = 0;

  task automatic error(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  task automatic load_case();
    foreach (meta[i]) meta[i] = '1;
    $readmemh({case_dir, "meta.hex"}, meta);
    blk_count   = int'(meta[0]);
    pix_count   = int'(meta[1]);
    block_count = int'(meta[5]);
    stripe_cols = (meta[3] < 4) ? 9'd4 : (meta[3] > 256) ? 9'd256 : meta[3][8:0];
    if (meta[META_LINES - 1] === '1 || blk_count < 1 || blk_count >= MAX_BEATS ||
        pix_count < 1 || pix_count >= MAX_BEATS || block_count < 1) begin
      error($sformatf("%smeta.hex is missing or holds counts the bench cannot take", case_dir));
      $finish;
    end
    $readmemh({case_dir, "blk_in.hex"}, blk_beats);
    $readmemh({case_dir, "pix_out.hex"}, pix_beats);
    $display("case %s: %0d input beats, %0d pixel beats, %0d blocks, %0d cycles a block",
             case_dir, blk_count, pix_count, block_count, CYCLES_PER_BLOCK);
  endtask

  // ----------------------------------------------------------------------
  // Paced input
  // ----------------------------------------------------------------------
  // A beat is offered whenever the credit allows, so the tile receives
  // blk_count beats in every block_count x CYCLES_PER_BLOCK cycles.
  int     blk_index     = 0;
  longint credit        = 0;
  bit     feed_on       = 1'b0;
  real    first_beat_ns = -1.0;

  // The transfer is taken at the rising edge, since ready is registered
  // and may change before the falling edge.
  bit taken = 1'b0;
  always @(posedge core_clk) taken <= blk_in_valid && blk_in_ready;

  always @(negedge free_clk) begin
    if (feed_on) begin
      if (taken) begin
        if (first_beat_ns < 0.0) first_beat_ns = $realtime - CORE_PERIOD_NS / 2.0;
        blk_index++;
      end
      credit += blk_count;
      if (!blk_in_valid || taken) begin
        blk_in_valid = 1'b0;
        if (blk_index < blk_count && credit >= longint'(block_count) * CYCLES_PER_BLOCK) begin
          credit -= longint'(block_count) * CYCLES_PER_BLOCK;
          blk_in_data  = blk_beats[blk_index][63:0];
          blk_in_last  = blk_beats[blk_index][64];
          blk_in_valid = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------------
  int  pix_index    = 0;
  real last_pix_ns  = -1.0;
  longint last_move = 0;

  always @(posedge free_clk) begin
    if (core_rst_n && pix_out_valid === 1'b1 && gate_open) begin
      if (pix_index >= pix_count) begin
        error($sformatf("pix_out beat %0d is past the %0d expected", pix_index, pix_count));
      end else if ({pix_out_last, pix_out_data} !== {pix_beats[pix_index][120], pix_beats[pix_index][119:0]}) begin
        error($sformatf("pix_out beat %0d is last %b data %h, expected last %b data %h", pix_index,
                        pix_out_last, pix_out_data, pix_beats[pix_index][120], pix_beats[pix_index][119:0]));
      end
      pix_index++;
      last_pix_ns = $realtime;
      last_move   = cycle;
    end
  end

  // ----------------------------------------------------------------------
  // Ring write
  // ----------------------------------------------------------------------
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] frame;
    frame = {data, address, OP_WRITE, 2'b00, 4'd0};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (10) @(negedge ring_clk);
  endtask

  // ----------------------------------------------------------------------
  // Modes
  // ----------------------------------------------------------------------
  task automatic run_active();
    load_case();
    ring_write(ADDR_STRIPE_COLS, 32'(stripe_cols));
    @(negedge free_clk);
    last_move = cycle;
    feed_on   = 1'b1;
    while (pix_index < pix_count && cycle - last_move < PROGRESS_CYCLES) @(negedge free_clk);
    if (pix_index != pix_count) error($sformatf("%0d of %0d pixel beats out", pix_index, pix_count));
    repeat (16) @(negedge free_clk);
    if (halo_written != block_count || halo_read != block_count) begin
      error($sformatf("%0d halo words read and %0d written for %0d blocks", halo_read, halo_written, block_count));
    end
    $display("%0d pixel beats checked", pix_index);
    $display("FIGURE video_start_ns %0.1f", first_beat_ns);
    $display("FIGURE video_end_ns %0.1f", last_pix_ns);
  endtask

  // The top stops a disabled tile's clock in the first cycle in which it
  // reports tile_idle, and only ring_clk runs on.
  task automatic run_disabled();
    real start_ns;
    while (tile_idle !== 1'b1 && cycle < PROGRESS_CYCLES) @(negedge free_clk);
    if (tile_idle !== 1'b1) error("tile_idle never rose after reset");
    gate_open = 1'b0;
    @(posedge free_clk);
    start_ns = $realtime;
    repeat (DISABLED_CYCLES) begin
      @(negedge free_clk);
      if (pix_out_valid !== 1'b0 || halo_wr_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
        error($sformatf("disabled tile raised a valid at %0.1f ns", $realtime));
      end
    end
    @(posedge free_clk);
    $display("FIGURE disabled_start_ns %0.1f", start_ns);
    $display("FIGURE disabled_end_ns %0.1f", $realtime);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------
  string dump_path;
  string mode;

  initial begin
    if (!$value$plusargs("dump=%s", dump_path) || !$value$plusargs("mode=%s", mode)) begin
      error("needs +dump and +mode");
      $finish;
    end
    if ($value$plusargs("case=%s", case_dir)) case_dir = {case_dir, "/"};
    $dumpfile(dump_path);
    $dumpvars(0, dut);

    repeat (CORE_RESET_CYCLES) @(posedge free_clk);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge free_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);

    case (mode)
      "active":   run_active();
      "disabled": run_disabled();
      default:    error($sformatf("unknown mode %s", mode));
    endcase

    if (errors + halo_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + halo_failures);
    end
    $finish;
  end

endmodule
