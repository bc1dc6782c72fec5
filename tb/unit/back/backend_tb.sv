// ======================================================================
// backend_tb.sv  Window network, lanes, pixel out and halo port
// ======================================================================

// Plusargs: +cols=W +rows=N +first_col +last_col +seed=S and +mode=M, where
// mode 0 decodes a block in 16 cycles with every port ready, mode 1 adds
// random decode gaps and port stalls, and mode 2 stores each block at once
// and offers its descriptor after a random gap, to check drain_cycles.
module backend_tb;
  import rfe_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #1 core_clk = ~core_clk;

  int stripe_cols = 6;
  int block_rows = 3;
  int mode = 0;
  bit first_col_flag = 1'b0;
  bit last_col_flag = 1'b0;
  int seed = 1;

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------
  logic                        desc_valid = 1'b0;
  logic                        desc_ready;
  logic [SLOT_BITS-1:0]        desc_slot = '0;
  logic                        desc_first_row = 1'b0;
  logic                        desc_first_col = 1'b0;
  logic                        desc_last_col = 1'b0;
  logic                        desc_col_zero = 1'b0;
  logic                        desc_row_end = 1'b0;
  logic [STORE_BLOCKS*4-1:0]   slot_rows_ready = '0;
  logic                        desc_done;
  logic [5:0]                  drain_cycles;
  logic                        back_idle;
  logic                        rd_en;
  logic [SLOT_BITS-1:0]        rd_slot;
  logic [2:0]                  rd_row;
  logic                        rd_half;
  logic [4*SAMPLE_BITS-1:0]    rd_data;
  logic                        halo_req_valid;
  logic                        halo_req_row_end;
  logic                        halo_req_ready;
  logic                        halo_word_valid;
  logic [16*SAMPLE_BITS-1:0]   halo_word_data;
  logic                        halo_word_take;
  logic                        halo_row_valid;
  logic [8*SAMPLE_BITS-1:0]    halo_row_data;
  logic                        halo_row_last;
  logic                        halo_row_ready;
  logic                        advance;
  logic [3:0]                  lane_valid;
  logic [4*25*SAMPLE_BITS-1:0] lane_window;
  logic                        lane_row_odd;
  logic [3:0]                  lane_col_odd;
  logic                        lane_last;
  logic                        halo_idle;
  logic                        pixel_idle;
  logic [3:0]                  lane_idle;
  logic [3:0]                  lane_out_valid;
  logic [4*PIXEL_BITS-1:0]     lane_out_pixel;
  logic [3:0]                  lane_out_last;
  logic [HALO_BITS-1:0]        halo_rd_data = '0;
  logic                        halo_rd_valid = 1'b0;
  logic                        halo_rd_ready;
  logic                        halo_rd_restart;
  logic [HALO_BITS-1:0]        halo_wr_data;
  logic                        halo_wr_valid;
  logic                        halo_wr_last;
  logic                        halo_wr_ready = 1'b0;
  logic [PIX_BEAT_BITS-1:0]    pix_out_data;
  logic                        pix_out_valid;
  logic                        pix_out_last;
  logic                        pix_out_ready = 1'b0;

  rfe_window_network u_network (.*);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rfe_demosaic_lane u_lane (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .enable     (advance),
      .in_valid   (lane_valid[lane]),
      .in_window  (lane_window[25*SAMPLE_BITS*lane +: 25*SAMPLE_BITS]),
      .in_row_odd (lane_row_odd),
      .in_col_odd (lane_col_odd[lane]),
      .in_last    (lane_last),
      .out_valid  (lane_out_valid[lane]),
      .out_pixel  (lane_out_pixel[PIXEL_BITS*lane +: PIXEL_BITS]),
      .out_last   (lane_out_last[lane]),
      .idle       (lane_idle[lane])
    );
  end

  rfe_pixel_out u_pixel_out (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_valid    (lane_out_valid),
    .lane_pixel    (lane_out_pixel),
    .lane_last     (lane_out_last[0]),
    .advance       (advance),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_ready (pix_out_ready),
    .idle          (pixel_idle)
  );

  rfe_halo_port u_halo_port (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .halo_rd_data    (halo_rd_data),
    .halo_rd_valid   (halo_rd_valid),
    .halo_rd_ready   (halo_rd_ready),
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

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // ----------------------------------------------------------------------
  // Stripe image and reference
  // ----------------------------------------------------------------------
  int image [];

  function automatic int pixel_at(input int row, input int col);
    return image[row * 8 * stripe_cols + col];
  endfunction

  // Sample at block-local row y (-2 to 9) of block row br and stripe column x
  function automatic int window_sample(input int br, input int y, input int x);
    if (x < 0) x = -x;
    if (x >= 8 * stripe_cols) x = 2 * (8 * stripe_cols - 1) - x;
    if (y >= 8) y = 14 - y;
    if (y < 0) begin
      if (br == 0) y = -y;
      else return pixel_at(8 * (br - 1) + 8 + y, x);
    end
    return pixel_at(8 * br + y, x);
  endfunction

  function automatic int to_sample(input int sum);
    int value;
    value = (sum + 8) >>> 4;
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return value;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] reference_pixel(input int br, input int y, input int x);
    int p, n4, f4, d4, h2, v2, fh2, fv2;
    int green, same_row, same_col, diagonal;
    int r, g, b;
    p   = window_sample(br, y, x);
    h2  = window_sample(br, y, x - 1) + window_sample(br, y, x + 1);
    v2  = window_sample(br, y - 1, x) + window_sample(br, y + 1, x);
    fh2 = window_sample(br, y, x - 2) + window_sample(br, y, x + 2);
    fv2 = window_sample(br, y - 2, x) + window_sample(br, y + 2, x);
    d4  = window_sample(br, y - 1, x - 1) + window_sample(br, y - 1, x + 1)
        + window_sample(br, y + 1, x - 1) + window_sample(br, y + 1, x + 1);
    n4  = h2 + v2;
    f4  = fh2 + fv2;
    green    = to_sample(8 * p + 4 * n4 - 2 * f4);
    same_row = to_sample(10 * p + 8 * h2 - 2 * d4 - 2 * fh2 + fv2);
    same_col = to_sample(10 * p + 8 * v2 - 2 * d4 - 2 * fv2 + fh2);
    diagonal = to_sample(12 * p + 4 * d4 - 3 * f4);
    case ({y[0], x[0]})
      2'b00: begin r = p;        g = green; b = diagonal; end
      2'b01: begin r = same_row; g = p;     b = same_col; end
      2'b10: begin r = same_col; g = p;     b = same_row; end
      default: begin r = diagonal; g = green; b = p;    end
    endcase
    return {10'(r), 10'(g), 10'(b)};
  endfunction

  logic [PIX_BEAT_BITS:0] expected_beats [$];
  logic [HALO_BITS:0]     expected_halo [$];
  int                     block_first_beat [$];

  task automatic build_expected();
    logic [PIXEL_BITS-1:0] pixels [$];
    for (int br = 0; br < block_rows; br++) begin
      for (int k = 0; k < stripe_cols; k++) begin
        int first_col, last_col;
        if (k == 0) begin
          first_col = 0;
          last_col = first_col_flag ? 5 : -1;
        end else begin
          first_col = 8 * k - 2;
          last_col = (k == stripe_cols - 1 && last_col_flag) ? 8 * k + 7 : 8 * k + 5;
        end
        block_first_beat.push_back((last_col < first_col) ? -1 : expected_beats.size());
        for (int y = 0; y < 8; y++) begin
          for (int x = first_col; x <= last_col; x++) begin
            pixels.push_back(reference_pixel(br, y, x));
            if (pixels.size() == 4) begin
              logic last;
              last = (k == stripe_cols - 1) && (y == 7) && (x == last_col);
              expected_beats.push_back({last, pixels[3], pixels[2], pixels[1], pixels[0]});
              pixels.delete();
            end
          end
        end
        for (int j = 0; j < 4; j++) begin
          logic [HALO_BITS-1:0] beat;
          for (int c = 0; c < 4; c++) begin
            beat[10*c +: 10] = 10'(pixel_at(8 * br + 6 + j / 2, 8 * k + 4 * (j % 2) + c));
          end
          expected_halo.push_back({(k == stripe_cols - 1) && (j == 3), beat});
        end
      end
    end
    if (pixels.size() != 0) fail("reference region is not a whole number of beats");
  endtask

  // ----------------------------------------------------------------------
  // Front end stand-in: store, rows ready and descriptors
  // ----------------------------------------------------------------------
  int blocks;
  int next_decode = 0;
  int next_offer = 0;
  int released = 0;
  int decode_timer = 0;
  int decoding = -1;
  int offer_gap = 0;
  int slot_block [STORE_BLOCKS];
  int slot_rows [STORE_BLOCKS];
  int store [STORE_BLOCKS][8][8];
  int offer_cycle [$];
  int offer_drain [$];
  int row2_cycle [];

  function automatic void write_rows(input int slot, input int rows);
    int block, br, k;
    block = slot_block[slot];
    br = block / stripe_cols;
    k = block % stripe_cols;
    for (int y = slot_rows[slot]; y < rows; y++) begin
      for (int x = 0; x < 8; x++) begin
        store[slot][y][x] = pixel_at(8 * br + y, 8 * k + x);
      end
    end
    slot_rows[slot] = rows;
  endfunction

  // Blocks are decoded one at a time into slots in turn. A block needs its
  // slot released by desc_done and is offered once its decoding starts.
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (desc_valid && desc_ready) begin
        next_offer++;
        offer_gap = (mode == 2) ? $urandom_range(0, 40) : 0;
      end else if (offer_gap > 0) begin
        offer_gap--;
      end

      if (desc_done) begin
        slot_block[released % STORE_BLOCKS] = -1;
        slot_rows[released % STORE_BLOCKS] = 0;
        released++;
      end

      if (decoding >= 0) begin
        int slot;
        slot = decoding % STORE_BLOCKS;
        if (decode_timer > 0) begin
          decode_timer--;
        end else begin
          write_rows(slot, slot_rows[slot] + 2);
          if (slot_rows[slot] >= 3 && row2_cycle[decoding] < 0) row2_cycle[decoding] = cycle + 1;
          decode_timer = (mode == 1) ? $urandom_range(3, 9) : 3;
          if (slot_rows[slot] == 8) decoding = -1;
        end
      end

      if (decoding < 0 && next_decode < blocks && slot_block[next_decode % STORE_BLOCKS] < 0
          && (mode != 1 || $urandom_range(0, 3) != 0)) begin
        int slot;
        slot = next_decode % STORE_BLOCKS;
        slot_block[slot] = next_decode;
        slot_rows[slot] = 0;
        if (mode == 2) begin
          write_rows(slot, 8);
          row2_cycle[next_decode] = cycle + 1;
        end else begin
          decoding = next_decode;
          decode_timer = 3;
        end
        next_decode++;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int s = 0; s < STORE_BLOCKS; s++) begin
      slot_rows_ready[4*s +: 4] = 4'(slot_rows[s]);
    end
    desc_valid = core_rst_n && next_offer < next_decode && offer_gap == 0;
    if (desc_valid) begin
      int br, k;
      br = next_offer / stripe_cols;
      k = next_offer % stripe_cols;
      desc_slot      = SLOT_BITS'(next_offer % STORE_BLOCKS);
      desc_first_row = (br == 0);
      desc_first_col = (k == 0) && first_col_flag;
      desc_last_col  = (k == stripe_cols - 1) && last_col_flag;
      desc_col_zero  = (k == 0);
      desc_row_end   = (k == stripe_cols - 1);
    end
  end

  // Drain estimate when a descriptor is first offered
  logic offered_before = 1'b0;

  always @(posedge core_clk) begin
    if (desc_valid && !offered_before) begin
      offer_cycle.push_back(cycle);
      offer_drain.push_back(int'(drain_cycles));
    end
    offered_before = desc_valid && !desc_ready;
  end

  // Store read port, with a check that the row is complete and the slot held
  always @(posedge core_clk) begin
    if (rd_en) begin
      int block;
      block = slot_block[rd_slot];
      if (block < 0 || block < released) fail($sformatf("read of released slot %0d", rd_slot));
      if (slot_rows[rd_slot] <= int'(rd_row)) fail($sformatf("read of slot %0d row %0d with %0d rows ready",
                                                              rd_slot, rd_row, slot_rows[rd_slot]));
      for (int j = 0; j < 4; j++) begin
        rd_data[10*j +: 10] <= 10'(store[rd_slot][rd_row][4*rd_half + j]);
      end
    end else begin
      rd_data <= 'x;
    end
  end

  // ----------------------------------------------------------------------
  // Halo memory stand-in
  // ----------------------------------------------------------------------
  logic [4*HALO_BITS-1:0] halo_memory [256];
  int read_column = 0;
  int read_beat = 0;
  int write_column = 0;
  int write_beat = 0;
  logic [4*HALO_BITS-1:0] write_word;
  int halo_checked = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (halo_rd_restart) begin
        if (read_beat != 0) fail("halo restart inside a word");
        read_column = 0;
        read_beat = 0;
      end else if (halo_rd_valid && halo_rd_ready) begin
        read_beat++;
        if (read_beat == 4) begin
          read_beat = 0;
          read_column++;
        end
      end
      if (halo_wr_valid && halo_wr_ready) begin
        logic [HALO_BITS:0] want;
        write_word[HALO_BITS*write_beat +: HALO_BITS] = halo_wr_data;
        if (expected_halo.size() == 0) begin
          fail("halo write with nothing expected");
        end else begin
          want = expected_halo.pop_front();
          if ({halo_wr_last, halo_wr_data} !== want) begin
            fail($sformatf("halo write %0d: %h last %b, expected %h last %b", halo_checked,
                           halo_wr_data, halo_wr_last, want[HALO_BITS-1:0], want[HALO_BITS]));
          end
          halo_checked++;
        end
        write_beat++;
        if (write_beat == 4) begin
          halo_memory[write_column] = write_word;
          write_beat = 0;
          write_column = halo_wr_last ? 0 : write_column + 1;
        end
      end
    end
  end

  // Mode 1 also holds halo_wr_ready low for up to 40 cycles at a time, and
  // pix_out_ready for up to 20. Halo writes are held only on stripes of five or more blocks,
  // because on narrower stripes the next row reads the same column sooner.
  int halo_wr_hold = 0;
  int pix_hold = 0;

  always @(negedge core_clk) begin
    halo_rd_valid = core_rst_n && (mode != 1 || $urandom_range(0, 4) != 0);
    halo_rd_data  = halo_memory[read_column][HALO_BITS*read_beat +: HALO_BITS];
    if (mode == 1 && halo_wr_hold == 0 && stripe_cols >= 5 && $urandom_range(0, 49) == 0) begin
      halo_wr_hold = $urandom_range(10, 40);
    end
    if (mode == 1 && pix_hold == 0 && $urandom_range(0, 99) == 0) begin
      pix_hold = $urandom_range(5, 20);
    end
    halo_wr_ready = (mode != 1 || (halo_wr_hold == 0 && $urandom_range(0, 9) != 0));
    pix_out_ready = (mode != 1 || (pix_hold == 0 && $urandom_range(0, 3) != 0));
    if (halo_wr_hold > 0) halo_wr_hold--;
    if (pix_hold > 0) pix_hold--;
  end

  // The network takes a descriptor only after starting the block before it,
  // so a halo request never meets another one still waiting for its word
  int halo_request_overlaps = 0;

  always @(posedge core_clk) begin
    if (halo_req_valid && u_halo_port.req_count != 2'd0) halo_request_overlaps++;
  end

  // ----------------------------------------------------------------------
  // Pixel sink
  // ----------------------------------------------------------------------
  int beats_checked = 0;
  int beat_cycle [$];

  always @(posedge core_clk) begin
    if (pix_out_valid && pix_out_ready) begin
      logic [PIX_BEAT_BITS:0] want;
      beat_cycle.push_back(cycle);
      if (expected_beats.size() == 0) begin
        fail("pixel beat with nothing expected");
      end else begin
        want = expected_beats.pop_front();
        if ({pix_out_last, pix_out_data} !== want) begin
          fail($sformatf("beat %0d: %h last %b, expected %h last %b", beats_checked,
                         pix_out_data, pix_out_last, want[PIX_BEAT_BITS-1:0], want[PIX_BEAT_BITS]));
        end
        beats_checked++;
      end
    end
  end

  // Valid held until taken
  logic                   held_valid = 1'b0;
  logic [PIX_BEAT_BITS:0] held_beat;

  always @(posedge core_clk) begin
    if (held_valid && (!pix_out_valid || {pix_out_last, pix_out_data} !== held_beat)) begin
      fail("pixel beat changed before it was taken");
    end
    held_valid = pix_out_valid && !pix_out_ready;
    held_beat  = {pix_out_last, pix_out_data};
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
    int total_beats;
    int total_halo;
    void'($value$plusargs("cols=%d", stripe_cols));
    void'($value$plusargs("rows=%d", block_rows));
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("seed=%d", seed));
    first_col_flag = $test$plusargs("first_col");
    last_col_flag = $test$plusargs("last_col");
    void'($urandom(seed));

    blocks = stripe_cols * block_rows;
    image = new[64 * blocks];
    foreach (image[i]) begin
      case ($urandom_range(0, 7))
        0:       image[i] = 0;
        1:       image[i] = 1023;
        default: image[i] = $urandom_range(0, 1023);
      endcase
    end
    foreach (halo_memory[i]) begin
      halo_memory[i] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
    row2_cycle = new[blocks];
    foreach (row2_cycle[i]) row2_cycle[i] = -1;
    for (int s = 0; s < STORE_BLOCKS; s++) begin
      slot_block[s] = -1;
      slot_rows[s] = 0;
    end
    build_expected();
    total_beats = expected_beats.size();
    total_halo = expected_halo.size();

    repeat (20) @(posedge core_clk);
    if (pix_out_valid !== 1'b0 || halo_wr_valid !== 1'b0 || halo_rd_ready !== 1'b0) begin
      fail("valid or ready high in reset");
    end
    core_rst_n <= 1'b1;

    fork
      wait (beats_checked == total_beats && halo_checked == total_halo && released == blocks);
      begin
        repeat (200 * blocks + 1000) @(posedge core_clk);
        fail($sformatf("timeout: %0d of %0d beats, %0d of %0d halo beats, %0d of %0d blocks released",
                       beats_checked, total_beats, halo_checked, total_halo, released, blocks));
      end
    join_any
    disable fork;
    repeat (30) @(posedge core_clk);
    if (!back_idle) fail("back end not idle at the end");
    if (expected_beats.size() != 0 || expected_halo.size() != 0) fail("expected output left over");

    report();
    $display("halo requests meeting a waiting request: %0d", halo_request_overlaps);
    $display("backend_tb cols=%0d rows=%0d mode=%0d first_col=%0d last_col=%0d seed=%0d: %0d beats, %0d halo beats, %0d errors",
             stripe_cols, block_rows, mode, first_col_flag, last_col_flag, seed, beats_checked, halo_checked, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Rate, latency and drain estimate
  // ----------------------------------------------------------------------
  task automatic report();
    int gap_min = 1000, gap_max = 0, gap_sum = 0, gap_count = 0;
    int latency_max = 0;
    int drain_low = 0, drain_slack_max = 0;
    int previous = -1;
    for (int b = 0; b < blocks; b++) begin
      int first;
      first = block_first_beat[b];
      if (first < 0) begin
        previous = -1;
        continue;
      end
      if (row2_cycle[b] >= 0) begin
        int latency;
        latency = beat_cycle[first] - row2_cycle[b];
        if (latency > latency_max) latency_max = latency;
      end
      // Block-to-block rate between two blocks of 16 beats in one row
      if (previous >= 0 && b % stripe_cols != stripe_cols - 1 && b % stripe_cols >= 2) begin
        int gap;
        gap = beat_cycle[first] - beat_cycle[previous];
        gap_sum += gap;
        gap_count++;
        if (gap < gap_min) gap_min = gap;
        if (gap > gap_max) gap_max = gap;
      end
      previous = first;
      if (mode == 2) begin
        int actual;
        actual = beat_cycle[first] - offer_cycle[b];
        if (actual > offer_drain[b]) begin
          drain_low++;
          if (drain_low <= 5) fail($sformatf("block %0d: first beat %0d cycles after offer, drain_cycles was %0d",
                                             b, actual, offer_drain[b]));
        end else if (offer_drain[b] - actual > drain_slack_max) begin
          drain_slack_max = offer_drain[b] - actual;
        end
      end
    end
    if (gap_count > 0) begin
      $display("block rate: %0d to %0d cycles, mean %0.2f over %0d blocks", gap_min, gap_max,
               real'(gap_sum) / gap_count, gap_count);
    end
    $display("row 2 stored to first beat: at most %0d cycles", latency_max);
    if (mode == 2) begin
      $display("drain_cycles: %0d blocks under, at most %0d cycles over", drain_low, drain_slack_max);
    end
    if (mode == 0 && gap_count > 0 && gap_max > 16) fail($sformatf("block rate %0d cycles", gap_max));
  endtask

endmodule
