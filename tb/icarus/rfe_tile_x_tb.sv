// ======================================================================
// rfe_tile_x_tb.sv  Four-state check of tile control outputs
// ======================================================================

`timescale 1ns/1ps

module rfe_tile_x_tb;

  import rfe_pkg::*;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------
  localparam real CORE_PERIOD_NS    = 1.0;
  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.37;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  RUN_CYCLES        = 3000;
  localparam int  MAX_BEATS         = 4096;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_check = 1'b0;
  logic ring_check = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------
  // Tile
  // ----------------------------------------------------------------------
  logic [7:0]                  ring_in_data = 8'h00;
  logic                        ring_in_valid = 1'b0;
  logic [63:0]                 blk_in_data;
  logic                        blk_in_valid;
  logic                        blk_in_last;
  wire                         blk_in_ready;
  wire                         halo_rd_ready;
  wire                         halo_rd_restart;
  wire  [39:0]                 halo_wr_data;
  wire                         halo_wr_valid;
  wire                         halo_wr_last;
  wire  [119:0]                pix_out_data;
  wire                         pix_out_valid;
  wire                         pix_out_last;
  wire                         tile_idle;
  wire                         ring_pending;
  wire  [TILE_SCAN_CHAINS-1:0] scan_out;
  wire  [7:0]                  ring_out_data;
  wire                         ring_out_valid;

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
    .halo_rd_data    (40'h0_1234_5678),
    .halo_rd_valid   (1'b1),
    .halo_rd_ready   (halo_rd_ready),
    .halo_rd_restart (halo_rd_restart),
    .halo_wr_data    (halo_wr_data),
    .halo_wr_valid   (halo_wr_valid),
    .halo_wr_last    (halo_wr_last),
    .halo_wr_ready   (1'b1),
    .pix_out_data    (pix_out_data),
    .pix_out_valid   (pix_out_valid),
    .pix_out_last    (pix_out_last),
    .pix_out_ready   (1'b1),
    .tile_idle       (tile_idle),
    .ring_pending    (ring_pending),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({TILE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  // ----------------------------------------------------------------------
  // Block stream
  // ----------------------------------------------------------------------
  logic [67:0] beats [MAX_BEATS];
  integer      beat_count;
  integer      beat_index;
  logic        feed_on = 1'b0;

  initial begin
    for (beat_count = 0; beat_count < MAX_BEATS; beat_count = beat_count + 1) begin
      beats[beat_count] = {68{1'b1}};
    end
    $readmemh("tests/cases/tile_small/blk_in.hex", beats);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count][67:64] <= 4'd1) begin
      beat_count = beat_count + 1;
    end
    if (beat_count == 0) begin
      $display("FAIL tests/cases/tile_small/blk_in.hex is missing or empty");
      $fatal(1);
    end
  end

  initial beat_index = 0;

  always @(*) begin
    blk_in_valid = feed_on && beat_index < beat_count;
    blk_in_data  = beats[beat_index][63:0];
    blk_in_last  = beats[beat_index][64];
  end

  always @(posedge core_clk) begin
    if (blk_in_valid && blk_in_ready === 1'b1) begin
      beat_index <= beat_index + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  localparam int SIGNALS     = 10;
  localparam int RING_SIGNAL = 9;

  wire [SIGNALS-1:0] core_controls = {1'b0, blk_in_ready, halo_rd_ready, halo_rd_restart, halo_wr_valid,
                                      halo_wr_last, pix_out_valid, pix_out_last, tile_idle, 1'b0};
  wire [SIGNALS-1:0] ring_controls = {ring_pending, 8'h00, ring_out_valid};

  integer unknown_cycles [SIGNALS];
  real    first_unknown  [SIGNALS];
  integer unknown_count;

  initial begin
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown_cycles[signal] = 0;
    end
  end

  task note_unknown(input integer signal);
    begin
      if (unknown_cycles[signal] == 0) begin
        first_unknown[signal] = $realtime;
      end
      unknown_cycles[signal] = unknown_cycles[signal] + 1;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_check) begin
      for (int signal = 1; signal < RING_SIGNAL; signal++) begin
        if (core_controls[signal] !== 1'b0 && core_controls[signal] !== 1'b1) note_unknown(signal);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_check && ring_controls[0] !== 1'b0 && ring_controls[0] !== 1'b1) note_unknown(0);
    if (ring_check && ring_controls[RING_SIGNAL] !== 1'b0 && ring_controls[RING_SIGNAL] !== 1'b1) begin
      note_unknown(RING_SIGNAL);
    end
  end

  function [8*16-1:0] signal_name(input integer signal);
    case (signal)
      9:       signal_name = "ring_pending";
      8:       signal_name = "blk_in_ready";
      7:       signal_name = "halo_rd_ready";
      6:       signal_name = "halo_rd_restart";
      5:       signal_name = "halo_wr_valid";
      4:       signal_name = "halo_wr_last";
      3:       signal_name = "pix_out_valid";
      2:       signal_name = "pix_out_last";
      1:       signal_name = "tile_idle";
      default: signal_name = "ring_out_valid";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  task ring_byte(input [7:0] value);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = value;
    end
  endtask

  initial begin
    // Each reset is held for its minimum length from time zero
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_check = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_check = 1'b1;
      end
    join

    // STRIPE_COLS write and STATUS read on the ring
    repeat (2) @(negedge ring_clk);
    ring_byte(8'h40);
    ring_byte(8'h00);
    ring_byte(8'h04);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h80);
    ring_byte(8'h01);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h00);
    ring_byte(8'h00);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // The stream starts once the width has crossed to core_clk
    repeat (4) @(negedge ring_clk);
    feed_on = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    unknown_count = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_cycles[signal] > 0) begin
        $display("%0s unknown in %0d cycles, first at %0.1f ns", signal_name(signal),
                 unknown_cycles[signal], first_unknown[signal]);
      end
      unknown_count = unknown_count + unknown_cycles[signal];
    end

    if (unknown_count == 0 && beat_index > 0) begin
      $display("PASS %0d input beats taken, no unknown control output", beat_index);
      $finish;
    end else begin
      $display("FAIL %0d unknown control output cycles, %0d input beats taken", unknown_count, beat_index);
      $fatal(1);
    end
  end

endmodule
