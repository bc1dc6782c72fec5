// ======================================================================
// rfe_tile_tb.sv  Self-checking testbench of the tile
// ======================================================================

`timescale 1ns/1ps

module rfe_tile_tb;

  import rfe_pkg::*;

  // ----------------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------------
  localparam int  MAX_BLK_BEATS     = 65536;
  localparam int  MAX_PIX_BEATS     = 65536;
  localparam int  MAX_HALO_BEATS    = 65536;
  localparam int  MAX_BLOCKS        = 16384;
  localparam int  META_LINES        = 7;

  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.37;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  LATENCY_LIMIT     = 24;
  localparam int  STANDBY_CYCLES    = 2100;
  localparam int  PROGRESS_CYCLES   = 4000;
  localparam int  PRESSURE_HOLD     = 60;
  localparam int  PRESSURE_OPEN     = 16;
  localparam int  PRESSURE_LIMIT    = 1000;
  localparam int  HALO_PAUSE        = 48;
  localparam real WATCHDOG_NS       = 4.0e6;

  localparam logic [7:0] ADDR_STRIPE_COLS = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h02;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  real         core_period_ns = 1.0;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  longint      core_cycle = 0;
  int          ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      fail("no +period_ns plusarg");
      $finish;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at a fraction of a core cycle so that the two
  // domains never share an edge.
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Reset as the tile register sees it, at the last two sampling edges
  logic core_rst_seen_1 = 1'b1;
  logic core_rst_seen_2 = 1'b1;
  logic ring_rst_seen_1 = 1'b1;
  logic ring_rst_seen_2 = 1'b1;
  wire  core_in_reset = !core_rst_seen_1 && !core_rst_seen_2;
  wire  ring_in_reset = !ring_rst_seen_1 && !ring_rst_seen_2;

  // Outputs are judged only once the first reset has acted, because
  // netlist runs start from random flop states.
  logic core_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    core_cycle      <= core_cycle + 1;
    core_rst_seen_1 <= core_rst_n;
    core_rst_seen_2 <= core_rst_seen_1;
    if (core_in_reset) core_reset_acted <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle      <= ring_cycle + 1;
    ring_rst_seen_1 <= ring_rst_n;
    ring_rst_seen_2 <= ring_rst_seen_1;
  end

  // ----------------------------------------------------------------------
  // Tile
  // ----------------------------------------------------------------------
  logic [7:0]                  ring_in_data = '0;
  logic                        ring_in_valid = 1'b0;
  logic [63:0]                 blk_in_data;
  logic                        blk_in_valid;
  logic                        blk_in_last;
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
  logic                        pix_out_ready;
  logic                        tile_idle;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [7:0]                  ring_out_data;
  logic                        ring_out_valid;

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
    .pix_out_ready   (pix_out_ready),
    .tile_idle       (tile_idle),
    .ring_pending    (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({TILE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  // ----------------------------------------------------------------------
  // Case vectors
  // ----------------------------------------------------------------------
  logic [67:0]  blk_beats   [MAX_BLK_BEATS];
  logic [123:0] pix_beats   [MAX_PIX_BEATS];
  logic [43:0]  halo_beats  [MAX_HALO_BEATS];
  logic [31:0]  block_list  [MAX_BLOCKS];
  logic [31:0]  meta        [META_LINES + 1];

  string        case_name;
  int           blk_count;
  int           pix_count;
  int           halo_count;
  int           block_count;
  int           row_count;
  logic [31:0]  case_stripe_cols;
  logic [8:0]   case_cols = 9'd256;
  logic [31:0]  case_status;

  // Beat after which each block is held, and pixel beats due by its end
  int           block_received [MAX_BLOCKS];
  int           block_pix_end  [MAX_BLOCKS];

  task automatic load_case(input string name);
    string directory;
    int    last_received;
    int    next_pix;

    directory = {"tests/cases/tile_", name, "/"};
    case_name = name;
    stream_live = 1'b0;

    foreach (meta[i]) meta[i] = '1;
    foreach (blk_beats[i]) blk_beats[i] = '1;
    foreach (pix_beats[i]) pix_beats[i] = '1;
    foreach (halo_beats[i]) halo_beats[i] = '1;
    foreach (block_list[i]) block_list[i] = '1;

    $readmemh({directory, "meta.hex"}, meta);
    for (int line = 0; line < META_LINES; line++) begin
      if (meta[line] === '1) begin
        fail($sformatf("%smeta.hex is missing or has fewer than %0d lines", directory, META_LINES));
        $finish;
      end
    end
    if (meta[META_LINES] !== '1) begin
      fail($sformatf("%smeta.hex has more than %0d lines", directory, META_LINES));
      $finish;
    end

    blk_count        = int'(meta[0]);
    pix_count        = int'(meta[1]);
    halo_count       = int'(meta[2]);
    case_stripe_cols = meta[3];
    case_status      = meta[4];
    block_count      = int'(meta[5]);
    row_count        = int'(meta[6]);
    case_cols        = (case_stripe_cols < 4) ? 9'd4 :
                       (case_stripe_cols > 256) ? 9'd256 : case_stripe_cols[8:0];

    if (blk_count < 1 || blk_count >= MAX_BLK_BEATS || pix_count >= MAX_PIX_BEATS ||
        halo_count >= MAX_HALO_BEATS || block_count < 1 || block_count >= MAX_BLOCKS ||
        halo_count != 4 * block_count || row_count < 1) begin
      fail($sformatf("%smeta.hex holds counts the bench cannot take", directory));
      $finish;
    end

    $readmemh({directory, "blk_in.hex"}, blk_beats);
    $readmemh({directory, "pix_out.hex"}, pix_beats);
    $readmemh({directory, "halo_wr.hex"}, halo_beats);
    $readmemh({directory, "blocks.hex"}, block_list);

    // Line counts and the last digit
    for (int i = 0; i <= blk_count; i++) begin
      if ((i < blk_count) != (blk_beats[i][67:64] <= 4'd1)) begin
        fail($sformatf("%sblk_in.hex does not hold %0d beats", directory, blk_count));
        $finish;
      end
    end
    for (int i = 0; i <= pix_count; i++) begin
      if ((i < pix_count) != (pix_beats[i][123:120] <= 4'd1)) begin
        fail($sformatf("%spix_out.hex does not hold %0d beats", directory, pix_count));
        $finish;
      end
    end
    for (int i = 0; i <= halo_count; i++) begin
      if ((i < halo_count) != (halo_beats[i][43:40] <= 4'd1)) begin
        fail($sformatf("%shalo_wr.hex does not hold %0d beats", directory, halo_count));
        $finish;
      end
    end
    for (int i = 0; i <= block_count; i++) begin
      if ((i < block_count) == (block_list[i] === '1)) begin
        fail($sformatf("%sblocks.hex does not hold %0d blocks", directory, block_count));
        $finish;
      end
    end

    // Holding points of each block for the idle check
    last_received = -1;
    for (int block = 0; block < block_count; block++) begin
      if (block_list[block][31:16] != 16'hffff) begin
        last_received = int'(block_list[block][31:16]);
      end
      block_received[block] = last_received;
    end
    next_pix = pix_count;
    for (int block = block_count - 1; block >= 0; block--) begin
      block_pix_end[block] = next_pix;
      if (block_list[block][15:0] != 16'hffff) begin
        next_pix = int'(block_list[block][15:0]);
      end
    end

    $display("case tile_%s: %0d input beats, %0d pixel beats, %0d blocks, %0d rows, STRIPE_COLS %0d",
             name, blk_count, pix_count, block_count, row_count, case_stripe_cols);
  endtask

  // ----------------------------------------------------------------------
  // Stream control
  // ----------------------------------------------------------------------
  // The main process writes these on falling edges only. A change of
  // epoch restarts every index at the next rising edge.
  int          epoch = 0;
  logic        stream_live = 1'b0;
  logic        feed_on = 1'b0;
  logic        row_stop = 1'b0;
  logic        stalls = 1'b0;
  logic        feed_gaps = 1'b0;
  logic        pressure = 1'b0;
  logic        late_halo = 1'b0;
  logic [31:0] seed = 32'd1;

  // ----------------------------------------------------------------------
  // Block input
  // ----------------------------------------------------------------------
  int          blk_index = 0;
  int          blk_epoch = 0;
  int          blk_last_count = 0;
  logic        blk_shown = 1'b0;
  logic        blk_gap = 1'b0;
  logic        row_stopped = 1'b0;
  logic [31:0] blk_random = 32'h3c6e_f372;
  longint      blk_accept_cycle [MAX_BLK_BEATS];

  assign blk_in_valid = feed_on && !row_stopped && blk_index < blk_count && (blk_shown || !blk_gap);
  assign blk_in_data  = blk_beats[blk_index][63:0];
  assign blk_in_last  = blk_beats[blk_index][64];

  always @(posedge core_clk) begin
    blk_random <= next_random(blk_random ^ seed);
    blk_gap    <= (stalls || feed_gaps) && (blk_random[7:0] < 8'd77);

    if (core_in_reset || !core_reset_acted || blk_epoch != epoch) begin
      blk_epoch      <= epoch;
      blk_index      <= 0;
      blk_last_count <= 0;
      blk_shown      <= 1'b0;
      row_stopped    <= 1'b0;
    end else if (blk_in_valid && blk_in_ready) begin
      blk_accept_cycle[blk_index] <= core_cycle;
      blk_index <= blk_index + 1;
      blk_shown <= 1'b0;
      if (blk_in_last) begin
        blk_last_count <= blk_last_count + 1;
        row_stopped    <= row_stop;
      end
    end else if (blk_in_valid) begin
      blk_shown <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Halo memory of the top
  // ----------------------------------------------------------------------
  int halo_words_read;
  int halo_words_written;
  int halo_failures;

  rfe_tile_tb_halo #(.HALO_PAUSE(HALO_PAUSE)) halo_model (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .stripe_cols   (case_cols),
    .stalls        (stalls),
    .pauses        (pressure || late_halo),
    .seed          (seed),
    .rd_data       (halo_rd_data),
    .rd_valid      (halo_rd_valid),
    .rd_ready      (halo_rd_ready),
    .rd_restart    (halo_rd_restart),
    .wr_data       (halo_wr_data),
    .wr_valid      (halo_wr_valid),
    .wr_last       (halo_wr_last),
    .wr_ready      (halo_wr_ready),
    .words_read    (halo_words_read),
    .words_written (halo_words_written),
    .failures      (halo_failures)
  );

  // ----------------------------------------------------------------------
  // Pixel output check
  // ----------------------------------------------------------------------
  int          pix_index = 0;
  int          pix_epoch = 0;
  int          pix_last_count = 0;
  logic        pix_shown = 1'b0;
  logic [120:0] pix_shown_beat;
  logic        pix_ready_gap = 1'b0;
  logic [31:0] pix_random = 32'h9e37_79b9;
  longint      pix_valid_cycle [MAX_PIX_BEATS];
  longint      pix_first_cycle;
  longint      pix_final_cycle;

  // Under pressure the sink raises ready only after a beat has waited
  // PRESSURE_HOLD cycles, which a valid/ready source must allow. A valid
  // that waits for ready never rises then. Ready stays high for 1 to
  // PRESSURE_OPEN cycles, so the tile stalls at many different points.
  logic        pressure_ready = 1'b0;
  int          pressure_held = 0;
  int          pressure_open = 0;
  int          pressure_span = 1;
  int          pressure_wait = 0;

  assign pix_out_ready = pressure ? pressure_ready : !pix_ready_gap;

  always @(posedge core_clk) begin
    if (!pressure || core_in_reset) begin
      pressure_ready <= 1'b0;
      pressure_held  <= 0;
      pressure_open  <= 0;
      pressure_wait  <= 0;
    end else if (pressure_ready) begin
      pressure_open  <= pressure_open + 1;
      pressure_ready <= pressure_open < pressure_span - 1;
    end else if (pix_out_valid === 1'b1) begin
      pressure_open  <= 0;
      pressure_wait  <= 0;
      pressure_span  <= 1 + int'(pix_random[31:24]) % PRESSURE_OPEN;
      pressure_held  <= (pressure_held < PRESSURE_HOLD - 1) ? pressure_held + 1 : 0;
      pressure_ready <= pressure_held == PRESSURE_HOLD - 1;
    end else begin
      pressure_wait <= (stream_live && pix_index < pix_count) ? pressure_wait + 1 : 0;
      if (pressure_wait == PRESSURE_LIMIT) begin
        fail($sformatf("tile_%s: pix_out_valid low for %0d cycles while pix_out_ready waits for it (beat %0d of %0d)",
                       case_name, PRESSURE_LIMIT, pix_index, pix_count));
      end
    end
  end

  always @(posedge core_clk) begin
    pix_random    <= next_random(pix_random ^ seed);
    pix_ready_gap <= stalls && (pix_random[7:0] < 8'd77);

    if (core_in_reset || !core_reset_acted || pix_epoch != epoch) begin
      pix_epoch      <= epoch;
      pix_index      <= 0;
      pix_last_count <= 0;
      pix_shown      <= 1'b0;
    end else begin
      // A beat once offered stays until it is taken
      if (pix_shown && core_rst_seen_1) begin
        if (pix_out_valid !== 1'b1 || {pix_out_last, pix_out_data} !== pix_shown_beat) begin
          fail($sformatf("pix_out beat %0d changed or was withdrawn before it was taken", pix_index));
        end
      end

      if (pix_out_valid === 1'b1 && !pix_shown && pix_index < MAX_PIX_BEATS) begin
        pix_valid_cycle[pix_index] <= core_cycle;
      end

      if (pix_out_valid === 1'b1 && pix_out_ready) begin
        pix_shown <= 1'b0;
        if (pix_index >= pix_count) begin
          fail($sformatf("tile_%s: pix_out beat %0d is more than the %0d expected",
                         case_name, pix_index, pix_count));
        end else if ({pix_out_last, pix_out_data} !== {pix_beats[pix_index][120], pix_beats[pix_index][119:0]}) begin
          fail($sformatf("tile_%s: pix_out beat %0d is last %b data %h, expected last %b data %h",
                         case_name, pix_index, pix_out_last, pix_out_data,
                         pix_beats[pix_index][120], pix_beats[pix_index][119:0]));
        end
        if (pix_index == 0) begin
          pix_first_cycle <= core_cycle;
        end
        pix_final_cycle <= core_cycle;
        pix_index <= pix_index + 1;
        if (pix_out_last) begin
          pix_last_count <= pix_last_count + 1;
        end
      end else if (pix_out_valid === 1'b1) begin
        pix_shown      <= 1'b1;
        pix_shown_beat <= {pix_out_last, pix_out_data};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Halo write check
  // ----------------------------------------------------------------------
  int          halo_index = 0;
  int          halo_epoch = 0;
  int          halo_last_count = 0;
  logic        halo_shown = 1'b0;
  logic [40:0] halo_shown_beat;

  always @(posedge core_clk) begin
    if (core_in_reset || !core_reset_acted || halo_epoch != epoch) begin
      halo_epoch      <= epoch;
      halo_index      <= 0;
      halo_last_count <= 0;
      halo_shown      <= 1'b0;
    end else begin
      if (halo_shown && core_rst_seen_1) begin
        if (halo_wr_valid !== 1'b1 || {halo_wr_last, halo_wr_data} !== halo_shown_beat) begin
          fail($sformatf("halo_wr beat %0d changed or was withdrawn before it was taken", halo_index));
        end
      end

      if (halo_wr_valid === 1'b1 && halo_wr_ready) begin
        halo_shown <= 1'b0;
        if (halo_index >= halo_count) begin
          fail($sformatf("tile_%s: halo_wr beat %0d is more than the %0d expected",
                         case_name, halo_index, halo_count));
        end else if ({halo_wr_last, halo_wr_data} !== {halo_beats[halo_index][40], halo_beats[halo_index][39:0]}) begin
          fail($sformatf("tile_%s: halo_wr beat %0d is last %b data %h, expected last %b data %h",
                         case_name, halo_index, halo_wr_last, halo_wr_data,
                         halo_beats[halo_index][40], halo_beats[halo_index][39:0]));
        end
        halo_index <= halo_index + 1;
        if (halo_wr_last) begin
          halo_last_count <= halo_last_count + 1;
        end
      end else if (halo_wr_valid === 1'b1) begin
        halo_shown      <= 1'b1;
        halo_shown_beat <= {halo_wr_last, halo_wr_data};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port rules
  // ----------------------------------------------------------------------
  logic   restart_seen = 1'b0;
  int     restart_count = 0;
  int     restart_epoch = 0;
  int     quiet_cycles = 0;
  int     held_block = 0;
  int     blk_index_1 = 0;
  int     blk_index_2 = 0;

  always @(posedge core_clk) begin
    // Nothing moves while the tile's reset register holds reset
    if (core_in_reset) begin
      if (blk_in_ready !== 1'b0 || halo_rd_ready !== 1'b0 ||
          pix_out_valid !== 1'b0 || halo_wr_valid !== 1'b0) begin
        fail($sformatf("port active in core reset: blk_in_ready %b halo_rd_ready %b pix_out_valid %b halo_wr_valid %b",
                       blk_in_ready, halo_rd_ready, pix_out_valid, halo_wr_valid));
      end
    end

    // halo_rd_restart is a one-cycle pulse while halo_rd_ready is low
    restart_seen <= (halo_rd_restart === 1'b1);
    if (core_in_reset || !core_reset_acted || restart_epoch != epoch) begin
      restart_epoch <= epoch;
      restart_count <= 0;
    end else if (halo_rd_restart === 1'b1) begin
      restart_count <= restart_count + 1;
    end
    if (core_reset_acted && halo_rd_restart === 1'b1 && halo_rd_ready !== 1'b0) begin
      fail("halo_rd_restart pulsed while halo_rd_ready is high");
    end
    if (core_reset_acted && halo_rd_restart === 1'b1 && restart_seen) begin
      fail("halo_rd_restart held for more than one cycle");
    end

    // An idle tile holds no block and asserts no valid
    if (core_reset_acted && tile_idle === 1'b1 && (pix_out_valid === 1'b1 || halo_wr_valid === 1'b1)) begin
      fail("tile_idle high while an output valid is asserted");
    end

    // Two cycles are allowed for the idle flag to follow an accepted beat
    blk_index_1 <= blk_index;
    blk_index_2 <= blk_index_1;
    if (core_in_reset || !core_reset_acted || !stream_live || blk_epoch != epoch || blk_index < blk_index_2) begin
      held_block <= 0;
    end else begin
      int block;
      block = held_block;
      while (block < block_count && block_received[block] < blk_index_2) begin
        block++;
      end
      held_block <= block;
      if (tile_idle === 1'b1 && block > 0 && !core_in_reset && core_rst_seen_1 &&
          (pix_index < block_pix_end[block - 1] || halo_index < 4 * block)) begin
        fail($sformatf("tile_idle high while block %0d of tile_%s is held (input beats %0d, pixel beats %0d of %0d, halo beats %0d of %0d)",
                       block - 1, case_name, blk_index_2, pix_index, block_pix_end[block - 1],
                       halo_index, 4 * block));
      end
      if (tile_idle === 1'b1 && case_status == 0 && blk_index_2 > 0 &&
          (block == 0 || block_received[block - 1] != blk_index_2 - 1) && blk_index_2 < blk_count) begin
        fail($sformatf("tile_idle high with input beat %0d of a block accepted", blk_index_2 - 1));
      end
    end

    // Any transfer counts as progress for the watchdog
    if ((blk_in_valid && blk_in_ready) || (pix_out_valid && pix_out_ready) ||
        (halo_wr_valid && halo_wr_ready) || (halo_rd_valid && halo_rd_ready)) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Ring log
  // ----------------------------------------------------------------------
  logic       ring_log_valid [64];
  logic [7:0] ring_log_data  [64];

  always @(posedge ring_clk) begin
    ring_log_valid[ring_cycle % 64] <= ring_out_valid;
    ring_log_data[ring_cycle % 64]  <= ring_out_data;
    if (ring_in_reset && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high in ring reset");
    end
  end

  // ----------------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------------
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic check_progress(input string waiting_for);
    if (quiet_cycles > PROGRESS_CYCLES) begin
      fail($sformatf("tile_%s: no transfer for %0d cycles waiting for %s (input %0d/%0d, pixels %0d/%0d, halo %0d/%0d)",
                     case_name, quiet_cycles, waiting_for, blk_index, blk_count,
                     pix_index, pix_count, halo_index, halo_count));
      $finish;
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring access
  // ----------------------------------------------------------------------
  // Each entry is {valid, byte} for one ring cycle. The reply holds what
  // ring_out carried one cycle after each entry.
  task automatic ring_drive(input logic [8:0] cycles [$], output logic [8:0] reply [$]);
    int slots [$];
    foreach (cycles[i]) begin
      @(negedge ring_clk);
      ring_in_valid = cycles[i][8];
      ring_in_data  = cycles[i][7:0];
      slots.push_back(ring_cycle + 1);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(negedge ring_clk);
    reply = {};
    foreach (slots[i]) begin
      reply.push_back({ring_log_valid[slots[i] % 64], ring_log_data[slots[i] % 64]});
    end
  endtask

  function automatic logic [47:0] ring_frame(input logic [1:0] op, input logic [1:0] spare,
                                             input logic [3:0] hop, input logic [7:0] address,
                                             input logic [31:0] data);
    return {data, address, op, spare, hop};
  endfunction

  task automatic ring_send(input logic [47:0] frame, output logic [47:0] reply_frame,
                           output logic [5:0] reply_valid);
    logic [8:0] cycles [$];
    logic [8:0] reply [$];
    for (int i = 0; i < 6; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    ring_drive(cycles, reply);
    for (int i = 0; i < 6; i++) begin
      reply_valid[i]          = reply[i][8];
      reply_frame[8*i +: 8]   = reply[i][7:0];
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] frame;
    logic [47:0] reply;
    logic [5:0]  reply_valid;
    frame = ring_frame(OP_WRITE, 2'b00, 4'd0, address, data);
    ring_send(frame, reply, reply_valid);
    if (reply_valid !== 6'h3f || reply[7:6] !== OP_DONE || reply[47:8] !== frame[47:8]) begin
      fail($sformatf("ring write of %h to address %h came back as %h (valid %b)",
                     data, address, reply, reply_valid));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] frame;
    logic [47:0] reply;
    logic [5:0]  reply_valid;
    seed = next_random(seed);
    frame = ring_frame(OP_READ, 2'b00, 4'd0, address, seed);
    ring_send(frame, reply, reply_valid);
    if (reply_valid !== 6'h3f || reply[7:6] !== OP_DONE || reply[15:8] !== address) begin
      fail($sformatf("ring read of address %h came back as %h (valid %b)", address, reply, reply_valid));
    end
    data = reply[47:16];
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // A frame that this node must not take
  task automatic ring_pass(input logic [47:0] frame, input bit check_hop, input string what);
    logic [47:0] reply;
    logic [5:0]  reply_valid;
    logic [47:0] expected;
    ring_send(frame, reply, reply_valid);
    expected = frame;
    expected[3:0] = frame[3:0] - 4'd1;
    if (reply_valid !== 6'h3f || reply[47:4] !== expected[47:4] ||
        (check_hop && reply[3:0] !== expected[3:0])) begin
      fail($sformatf("%s: frame %h came back as %h (valid %b)", what, frame, reply, reply_valid));
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    feed_on    = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(RING_RESET_CYCLES + 2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(2);
  endtask

  // ----------------------------------------------------------------------
  // Case flow
  // ----------------------------------------------------------------------
  // STRIPE_COLS reaches the core at most 8 ring cycles after its frame and
  // is taken at the next block-row start, so the stream waits 10.
  // The feed is stopped before the vectors are replaced, because a longer
  // case would otherwise reopen blk_in_valid at the old beat index.
  task automatic configure_case(input string name);
    @(negedge core_clk);
    feed_on = 1'b0;
    load_case(name);
    ring_write(ADDR_STRIPE_COLS, case_stripe_cols);
    ring_wait(10);
  endtask

  task automatic start_stream();
    @(negedge core_clk);
    feed_on  = 1'b0;
    row_stop = 1'b0;
    epoch++;
    @(negedge core_clk);
    stream_live = 1'b1;
    feed_on     = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (blk_index < blk_count || pix_index < pix_count || halo_index < halo_count) begin
      @(negedge core_clk);
      check_progress("the end of the stream");
    end

    // Nothing further may leave, and the tile must go idle once two status
    // rounds of the ring node have passed (at most 7 ring_clk cycles)
    core_wait(int'($ceil(7.0 * RING_PERIOD_NS / core_period_ns)));
    if (tile_idle !== 1'b1) begin
      fail($sformatf("tile_%s: tile_idle low 7 ring_clk cycles after the last output", case_name));
    end
    if (pix_last_count != row_count || halo_last_count != row_count || blk_last_count != row_count) begin
      fail($sformatf("tile_%s: %0d rows in, %0d pix_out_last, %0d halo_wr_last, expected %0d",
                     case_name, blk_last_count, pix_last_count, halo_last_count, row_count));
    end
    if (restart_count != row_count) begin
      fail($sformatf("tile_%s: %0d halo_rd_restart pulses for %0d rows", case_name, restart_count, row_count));
    end
    if (halo_words_written != halo_words_read) begin
      fail($sformatf("tile_%s: %0d halo words read and %0d written", case_name,
                     halo_words_read, halo_words_written));
    end
  endtask

  task automatic run_case(input string name);
    int words_before;
    configure_case(name);
    words_before = halo_words_read;
    start_stream();
    wait_stream_done();
    if (halo_words_read - words_before != block_count) begin
      fail($sformatf("tile_%s: %0d halo words taken for %0d blocks", name,
                     halo_words_read - words_before, block_count));
    end
  endtask

  // ----------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------
  task automatic check_latency(input bit print_figure);
    int worst = -1;
    int worst_block = -1;
    for (int block = 0; block < block_count; block++) begin
      int last_beat;
      int first_pix;
      int latency;
      last_beat = int'(block_list[block][31:16]);
      first_pix = int'(block_list[block][15:0]);
      if (last_beat == 'hffff || first_pix == 'hffff) continue;
      latency = int'(pix_valid_cycle[first_pix] - blk_accept_cycle[last_beat]);
      if (latency > worst) begin
        worst = latency;
        worst_block = block;
      end
    end
    if (worst < 0) begin
      fail($sformatf("tile_%s: no block emits pixels, so latency cannot be measured", case_name));
      return;
    end
    if (print_figure) begin
      $display("FIGURE latency_cycles %0d", worst);
    end
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("tile_%s: block %0d has a latency of %0d cycles, limit %0d",
                     case_name, worst_block, worst, LATENCY_LIMIT));
    end
  endtask

  task automatic print_block_cycles();
    real span;
    if (pix_count < 16) begin
      fail("workload emits fewer than 16 pixel beats");
      return;
    end
    span = real'(pix_final_cycle - pix_first_cycle + 1);
    $display("FIGURE block_cycles %0.2f", span / (real'(pix_count) / 16.0));
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------
  task automatic test_plain(input string name, input bit measure_latency);
    run_case(name);
    if (measure_latency) check_latency(1'b0);
  endtask

  task automatic test_workload();
    run_case("workload");
    print_block_cycles();
    check_latency(1'b0);
  endtask

  task automatic test_latency();
    run_case("latency");
    check_latency(1'b1);
    run_case("holds");
    check_latency(1'b0);

    // Gaps in the input alone leave the latency limit in force
    feed_gaps = 1'b1;
    run_case("holds");
    check_latency(1'b0);
    run_case("latency");
    check_latency(1'b0);
  endtask

  task automatic test_stalls();
    stalls = 1'b1;
    run_case("stalls");

    // Late halo words at row ends, with every other port ready
    stalls    = 1'b0;
    late_halo = 1'b1;
    run_case("small");
    run_case("holds");
    run_case("tags");
  endtask

  // Row tags count from 0 after the power-on reset, so tile_tags runs first
  // and its rows 12 and 13 carry tags 12 and 13.
  task automatic test_errors();
    int aborted;

    run_case("tags");
    ring_wait(12);
    ring_expect(ADDR_STATUS, case_status, "STATUS after tile_tags");

    ring_write(ADDR_STATUS, 32'h0000_0107);
    ring_wait(12);
    ring_expect(ADDR_STATUS, 32'h0, "STATUS cleared after tile_tags");
    run_case("errors");
    ring_wait(12);
    ring_expect(ADDR_STATUS, case_status, "STATUS after tile_errors");

    // ROWS_ABORTED saturates at 255
    aborted = case_status[15:8];
    while (aborted + case_status[15:8] < 255) begin
      run_case("errors");
      aborted += case_status[15:8];
    end
    ring_wait(12);
    ring_expect(ADDR_STATUS, {16'h0, 8'(aborted), case_status[7:0]}, "STATUS below the ROWS_ABORTED limit");
    run_case("errors");
    ring_wait(12);
    ring_expect(ADDR_STATUS, {16'h0, 8'hff, case_status[7:0]}, "STATUS with ROWS_ABORTED saturated");
    run_case("errors");
    ring_wait(12);
    ring_expect(ADDR_STATUS, {16'h0, 8'hff, case_status[7:0]}, "STATUS with ROWS_ABORTED saturated");
  endtask

  // Long back pressure on pix_out and late halo words at row ends
  task automatic test_pressure();
    pressure = 1'b1;
    run_case("dense");
    run_case("escapes");
    run_case("holds");
    run_case("tags");
  endtask

  // Random point in mid-traffic, counted in accepted input beats
  task automatic wait_mid_traffic();
    int target;
    seed = next_random(seed);
    target = 1 + int'(seed % (blk_count - 1));
    while (blk_index < target) begin
      @(negedge core_clk);
      check_progress("a mid-traffic start");
    end
    core_wait(int'(seed[31:28]));
  endtask

  task automatic wait_row_outputs();
    while (pix_last_count < blk_last_count || halo_last_count < blk_last_count) begin
      @(negedge core_clk);
      check_progress("the outputs of the interrupted row");
    end
    core_wait(32);
  endtask

  task automatic test_resets();
    logic [31:0] other_cols;
    logic [47:0] frame;
    logic [8:0]  cycles [$];
    logic [8:0]  reply [$];
    real         write_end;

    run_case("small");
    other_cols = (case_cols == 9'd256) ? 32'd255 : 32'd256;

    // Core reset alone, then a beat in the first cycle after release
    $display("resets: core reset alone");
    start_stream();
    wait_mid_traffic();
    core_reset_pulse();
    @(negedge core_clk);
    feed_on = 1'b1;
    wait_stream_done();

    // Ring reset alone. The row in flight is finished with its own width,
    // then the stream restarts once STRIPE_COLS is written again.
    $display("resets: ring reset alone");
    start_stream();
    wait_mid_traffic();
    row_stop = 1'b1;
    frame = ring_frame(OP_WRITE, 2'b00, 4'd0, ADDR_STRIPE_COLS, other_cols);
    cycles = {};
    for (int i = 0; i < 6; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    fork
      begin
        ring_reset_pulse();
        ring_expect(ADDR_STRIPE_COLS, 32'h0000_0100, "STRIPE_COLS after a ring reset");
        ring_write(ADDR_STRIPE_COLS, case_stripe_cols);
      end
      begin
        ring_wait(2);
        ring_drive(cycles, reply);
      end
    join
    ring_expect(ADDR_STRIPE_COLS, case_stripe_cols, "STRIPE_COLS written after a ring reset");
    wait_row_outputs();
    ring_wait(4);
    start_stream();
    wait_stream_done();

    // Both resets from the same point. The stream waits for the new
    // STRIPE_COLS write, since a row started earlier would take the reset
    // width of 256.
    $display("resets: core and ring reset together");
    start_stream();
    wait_mid_traffic();
    fork
      core_reset_pulse();
      begin
        ring_reset_pulse();
        ring_expect(ADDR_STRIPE_COLS, 32'h0000_0100, "STRIPE_COLS after both resets");
        ring_write(ADDR_STRIPE_COLS, case_stripe_cols);
      end
    join
    ring_wait(4);
    @(negedge core_clk);
    feed_on = 1'b1;
    wait_stream_done();

    // Core reset across the crossing of a STRIPE_COLS write, one start
    // cycle after another. The frame's last byte is taken at write_end.
    $display("resets: core reset across the STRIPE_COLS crossing");
    for (int offset = -CORE_RESET_CYCLES; offset <= CORE_RESET_CYCLES - 2; offset++) begin
      ring_write(ADDR_STRIPE_COLS, other_cols);
      ring_wait(4);
      @(negedge ring_clk);
      write_end = $realtime + 6.5 * RING_PERIOD_NS;
      fork
        ring_write(ADDR_STRIPE_COLS, case_stripe_cols);
        begin
          #(write_end + offset * core_period_ns - $realtime);
          core_reset_pulse();
        end
      join
      ring_wait(4);
      start_stream();
      wait_stream_done();
    end
    ring_expect(ADDR_STRIPE_COLS, case_stripe_cols, "STRIPE_COLS after the crossing sweep");
  endtask

  task automatic test_ring();
    logic [8:0]  cycles [$];
    logic [8:0]  reply [$];
    logic [47:0] frame;
    logic [31:0] status;
    logic [31:0] blocks_small;
    logic [31:0] status_small;

    // Reset values
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0100, "STRIPE_COLS after reset");
    ring_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    ring_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");

    // Write and read back
    ring_write(ADDR_STRIPE_COLS, 32'h0000_00a5);
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_00a5, "STRIPE_COLS read back");
    ring_write(ADDR_STRIPE_COLS, 32'hffff_fe03);
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0003, "STRIPE_COLS holds bits 8:0");

    // Unlisted addresses
    for (int i = 0; i < 5; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h03 : (i == 1) ? 8'h04 : (i == 2) ? 8'h10 : (i == 3) ? 8'h80 : 8'hff;
      ring_write(address, 32'hdead_beef);
      ring_expect(address, 32'h0, "unlisted address");
    end
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0003, "STRIPE_COLS after writes to unlisted addresses");

    // Frames for other nodes
    ring_pass(ring_frame(OP_WRITE, 2'b10, 4'd1, ADDR_STRIPE_COLS, 32'h0000_0055), 1'b1, "write for hop 1");
    ring_pass(ring_frame(OP_READ, 2'b01, 4'd5, ADDR_STATUS, 32'h1234_5678), 1'b1, "read for hop 5");
    ring_pass(ring_frame(OP_WRITE, 2'b00, 4'd15, ADDR_STRIPE_COLS, 32'h0000_0066), 1'b1, "write for hop 15");
    ring_pass(ring_frame(OP_DONE, 2'b00, 4'd0, ADDR_STRIPE_COLS, 32'h0000_0077), 1'b0, "done frame at hop 0");
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0003, "STRIPE_COLS after frames for other nodes");

    // Frames broken by a valid gap
    for (int gap = 1; gap < 6; gap++) begin
      frame = ring_frame(OP_WRITE, 2'b00, 4'd0, ADDR_STRIPE_COLS, 32'h0000_00c0 + gap);
      cycles = {};
      for (int i = 0; i < 6; i++) begin
        if (i == gap) cycles.push_back(9'h0);
        cycles.push_back({1'b1, frame[8*i +: 8]});
      end
      ring_drive(cycles, reply);
    end
    cycles = {};
    frame = ring_frame(OP_WRITE, 2'b00, 4'd0, ADDR_STRIPE_COLS, 32'h0000_00d5);
    for (int i = 0; i < 5; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    ring_drive(cycles, reply);
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0003, "STRIPE_COLS after broken frames");

    // Back-to-back frames
    cycles = {};
    frame = ring_frame(OP_WRITE, 2'b00, 4'd0, ADDR_STRIPE_COLS, 32'h0000_00b4);
    for (int i = 0; i < 6; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    frame = ring_frame(OP_READ, 2'b00, 4'd0, ADDR_STRIPE_COLS, 32'h5a5a_5a5a);
    for (int i = 0; i < 6; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    ring_drive(cycles, reply);
    for (int i = 0; i < 12; i++) begin
      if (reply[i][8] !== 1'b1) fail($sformatf("back-to-back frames: no ring_out byte %0d", i));
    end
    if (reply[0][7:6] !== OP_DONE || reply[6][7:6] !== OP_DONE ||
        {reply[11][7:0], reply[10][7:0], reply[9][7:0], reply[8][7:0]} !== 32'h0000_00b4) begin
      fail("back-to-back frames: the read does not return the write before it");
    end

    // Counters after a case
    run_case("small");
    blocks_small = block_count;
    status_small = case_status;
    ring_wait(12);
    ring_expect(ADDR_BLOCK_COUNT, blocks_small, "BLOCK_COUNT after tile_small");
    ring_expect(ADDR_STATUS, status_small, "STATUS after tile_small");

    run_case("errors");
    ring_wait(12);
    ring_expect(ADDR_BLOCK_COUNT, blocks_small + block_count, "BLOCK_COUNT after tile_errors");
    status = {16'h0, (status_small[15:8] + case_status[15:8] > 255) ? 8'hff :
                     status_small[15:8] + case_status[15:8],
              5'h0, status_small[2:0] | case_status[2:0]};
    ring_expect(ADDR_STATUS, status, "STATUS after tile_errors");
    if (status[2:0] == 3'b0 || status[15:8] == 8'h0) begin
      fail("tile_errors sets no STATUS bit, so the clear cannot be checked");
    end

    // STATUS clear, one field at a time
    ring_write(ADDR_STATUS, 32'h0);
    ring_wait(12);
    ring_expect(ADDR_STATUS, status, "STATUS after a write of zero");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (!status[bit_index]) continue;
      ring_write(ADDR_STATUS, 32'h1 << bit_index);
      ring_wait(12);
      status[bit_index] = 1'b0;
      ring_expect(ADDR_STATUS, status, $sformatf("STATUS after clearing bit %0d", bit_index));
    end
    ring_write(ADDR_STATUS, 32'h0000_0100);
    ring_wait(12);
    ring_expect(ADDR_STATUS, 32'h0, "STATUS after clearing ROWS_ABORTED");

    // Frame cut by the end of a ring reset. The run of valid bytes starts in
    // reset, so the cut frame and the three bytes after it must be dropped.
    // Taken from the first byte after the reset, bytes 9 to 14 would write
    // STRIPE_COLS.
    ring_write(ADDR_STRIPE_COLS, 32'h0000_0011);
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0011, "STRIPE_COLS before a ring reset");
    frame  = ring_frame(OP_READ, 2'b00, 4'd3, ADDR_STATUS, 32'h0000_0000);
    cycles = {};
    for (int i = 0; i < 6; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    frame  = ring_frame(OP_READ, 2'b00, 4'd5, ADDR_STATUS, 32'h3500_4000);
    for (int i = 0; i < 6; i++) cycles.push_back({1'b1, frame[8*i +: 8]});
    for (int i = 0; i < 3; i++) cycles.push_back(9'h100);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    foreach (cycles[i]) begin
      if (i > 0) @(negedge ring_clk);
      ring_in_valid = cycles[i][8];
      ring_in_data  = cycles[i][7:0];
      if (i == RING_RESET_CYCLES) ring_rst_n = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_wait(2);
    ring_expect(ADDR_STRIPE_COLS, 32'h0000_0100, "STRIPE_COLS after a frame cut by the end of a ring reset");
  endtask

  // Streams of different widths back to back, with no reset between
  task automatic test_widths();
    run_case("small");
    run_case("escapes");
    run_case("latency");
    run_case("escapes");
    run_case("small");
  endtask

  task automatic test_standby();
    real start_ns;
    real end_ns;

    run_case("small");
    while (tile_idle !== 1'b1) begin
      @(negedge core_clk);
      check_progress("tile_idle");
    end
    core_wait(16);

    @(posedge core_clk);
    start_ns = $realtime;
    repeat (STANDBY_CYCLES) begin
      @(negedge core_clk);
      if (tile_idle !== 1'b1 || pix_out_valid !== 1'b0 || halo_wr_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("standby: tile_idle %b pix_out_valid %b halo_wr_valid %b ring_out_valid %b at %0.1f ns",
                       tile_idle, pix_out_valid, halo_wr_valid, ring_out_valid, $realtime));
      end
    end
    @(posedge core_clk);
    end_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(start_ns) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi(end_ns));
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    string test_name;
    int    seed_value;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test plusarg");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      seed = seed_value;
    end

    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "stalls":   test_stalls();
      "pressure": test_pressure();
      "escapes":  test_plain("escapes", 1'b1);
      "edges":    test_plain("edges", 1'b1);
      "errors":   test_errors();
      "resets":   test_resets();
      "ring":     test_ring();
      "standby":  test_standby();
      "widths":   test_widths();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    core_wait(4);
    if (failures + halo_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures + halo_failures);
    end
    $finish;
  end

endmodule
