// ======================================================================
// rfe_plane_decoder_tb.sv  Plane decoder against a bench-side encoder
// ======================================================================

`timescale 1ns/1ps

module rfe_plane_decoder_tb;

  import rfe_pkg::*;

  localparam int BLOCKS       = 3000;
  localparam int TIMEOUT_NS   = 2_000_000;
  localparam int MAX_WORDS    = 8;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [BEAT_BITS-1:0]   word_data;
  logic                   word_valid;
  logic                   word_pop;
  logic                   start = 1'b0;
  logic [LEN_BITS-1:0]    start_len = '0;
  logic [K_BITS-1:0]      start_k = '0;
  logic                   start_subst = 1'b0;
  logic [SLOT_BITS-1:0]   start_slot = '0;
  logic                   cancel = 1'b0;
  logic                   start_ready;
  logic                   step_ready;
  logic                   check_valid;
  logic                   check_error;
  logic                   wr_valid;
  logic [SLOT_BITS-1:0]   wr_slot;
  logic [3:0]             wr_index;
  logic [SAMPLE_BITS-1:0] wr_data;
  logic                   idle;

  int failures = 0;
  int seed = 1;

  always #0.5 clk = ~clk;

  rfe_plane_decoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_pop    (word_pop),
    .start       (start),
    .start_len   (start_len),
    .start_k     (start_k),
    .start_subst (start_subst),
    .start_slot  (start_slot),
    .cancel      (cancel),
    .start_ready (start_ready),
    .step_ready  (step_ready),
    .step        (step_ready),
    .check_valid (check_valid),
    .check_error (check_error),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .idle        (idle)
  );

  function automatic int random_below(input int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7FFF_FFFF) % limit;
  endfunction

  // ----------------------------------------------------------------------
  // Encoder
  // ----------------------------------------------------------------------
  function automatic int k_of(input int context_value);
    int k;
    k = 0;
    while (k < 7 && context_value >= (2 << k)) begin
      k++;
    end
    return k;
  endfunction

  typedef struct {
    int                     len;
    int                     k;
    bit                     subst;
    bit                     cancel;
    bit                     length_error;
    bit                     short_length;
    logic [SAMPLE_BITS-1:0] sample [16];
    int                     words;
    logic [BEAT_BITS-1:0]   word [MAX_WORDS];
  } block_t;

  block_t blocks [$];
  block_t expect_queue [$];
  bit     length_queue [$];

  // Residual sizes are drawn from a few ranges so that escapes, long
  // prefixes at every k and runs of small values all occur.
  function automatic block_t make_block();
    block_t block;
    int     bits;
    int     context_value [16];
    logic   stream [512];
    int     shape;

    block.k = random_below(8);
    block.subst = random_below(16) == 0;
    block.cancel = !block.subst && random_below(24) == 0;
    shape = random_below(4);
    for (int i = 0; i < 16; i++) begin
      int spread;
      int base;
      spread = (shape == 0) ? 4 : (shape == 1) ? 64 : (shape == 2) ? 1024 : ((i % 5 == 0) ? 1024 : 8);
      base   = (i == 0) ? 512 : int'(block.sample[i - 1]);
      block.sample[i] = SAMPLE_BITS'(base + random_below(spread) - spread / 2);
    end

    bits = 0;
    for (int i = 0; i < 512; i++) begin
      stream[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      int prediction;
      int residual;
      int mapped;
      int k;
      int previous;
      prediction = (i == 0) ? 512 : (i % 4 == 0) ? int'(block.sample[i - 4]) : int'(block.sample[i - 1]);
      residual   = (int'(block.sample[i]) - prediction) & 1023;
      if (residual >= 512) begin
        residual = residual - 1024;
      end
      mapped = (residual >= 0) ? 2 * residual : -2 * residual - 1;
      k = (i < 2) ? block.k : k_of(context_value[i - 2]);
      if ((mapped >> k) < ESCAPE_PREFIX) begin
        for (int j = 0; j < (mapped >> k); j++) begin
          stream[bits++] = 1'b1;
        end
        stream[bits++] = 1'b0;
        for (int j = 0; j < k; j++) begin
          stream[bits++] = mapped[j];
        end
      end else begin
        for (int j = 0; j < ESCAPE_PREFIX; j++) begin
          stream[bits++] = 1'b1;
        end
        for (int j = 0; j < SAMPLE_BITS; j++) begin
          stream[bits++] = mapped[j];
        end
      end
      previous = (i == 0) ? (1 << block.k) : context_value[i - 1];
      context_value[i] = (3 * previous + mapped + 2) >> 2;
    end

    // A wrong length keeps the same words, so the decoder must flag it
    block.length_error = !block.subst && !block.cancel && random_below(10) == 0;
    block.len = bits;
    block.short_length = 1'b0;
    if (block.length_error) begin
      block.short_length = random_below(2) == 0;
      block.len = block.short_length ? bits - 1 - random_below(8) : bits + 1 + random_below(8);
    end
    block.words = (block.len + 63) / 64;
    for (int w = 0; w < MAX_WORDS; w++) begin
      for (int b = 0; b < 64; b++) begin
        block.word[w][b] = (w * 64 + b < block.len && w * 64 + b < 512) ? stream[w * 64 + b] : 1'b0;
      end
    end
    if (block.subst || block.cancel) begin
      for (int i = 0; i < 16; i++) begin
        block.sample[i] = '0;
      end
    end
    return block;
  endfunction

  // ----------------------------------------------------------------------
  // Plane FIFO with random arrival gaps
  // ----------------------------------------------------------------------
  // Words reach the FIFO at a random rate, down to one every eight cycles,
  // so that the decoder also runs dry in the middle of a block.
  logic [BEAT_BITS-1:0] fifo [$];
  logic [BEAT_BITS-1:0] pending_words [$];
  logic                 arrival_gap;
  int                   feed_wait = 0;

  always @(posedge clk) begin
    if (feed_wait > 0) begin
      feed_wait <= feed_wait - 1;
    end else if (pending_words.size() != 0) begin
      fifo.push_back(pending_words.pop_front());
      feed_wait <= (random_below(3) == 0) ? random_below(8) : 0;
    end
  end

  assign word_valid = (fifo.size() != 0) && !arrival_gap;
  assign word_data  = (fifo.size() != 0) ? fifo[0] : '0;

  always @(posedge clk) begin
    if (word_pop) begin
      if (!word_valid) begin
        failures++;
        $display("BENCH FAIL pop of an empty FIFO");
      end else begin
        void'(fifo.pop_front());
      end
    end
    arrival_gap <= random_below(5) == 0;
  end

  // ----------------------------------------------------------------------
  // Block starts
  // ----------------------------------------------------------------------
  int started = 0;
  int checked = 0;
  int length_errors_seen = 0;

  initial begin
    arrival_gap = 1'b0;
    for (int n = 0; n < BLOCKS; n++) begin
      blocks.push_back(make_block());
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < BLOCKS; n++) begin
      // Every other block has its words sent only once it has started
      if (n % 2 == 0) begin
        for (int w = 0; w < blocks[n].words; w++) begin
          pending_words.push_back(blocks[n].word[w]);
        end
      end
      while (!start_ready) begin
        @(negedge clk);
      end
      if (n % 2 == 1) begin
        for (int w = 0; w < blocks[n].words; w++) begin
          pending_words.push_back(blocks[n].word[w]);
        end
      end
      start       = 1'b1;
      start_len   = LEN_BITS'(blocks[n].len);
      start_k     = K_BITS'(blocks[n].k);
      start_subst = blocks[n].subst;
      start_slot  = SLOT_BITS'(n % STORE_BLOCKS);
      expect_queue.push_back(blocks[n]);
      if (!blocks[n].subst && !blocks[n].cancel) begin
        length_queue.push_back(blocks[n].length_error);
      end
      started++;
      @(negedge clk);
      start       = 1'b0;
      start_subst = 1'b0;
      if (blocks[n].cancel) begin
        cancel = 1'b1;
        @(negedge clk);
        cancel = 1'b0;
      end
    end
    while (checked < BLOCKS) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (!idle || fifo.size() != 0 || pending_words.size() != 0 || length_queue.size() != 0) begin
      failures++;
      $display("BENCH FAIL decoder not idle at the end, %0d words left", fifo.size());
    end
    $display("decoder: %0d blocks, %0d length errors flagged, %0d locates after a stall", checked, length_errors_seen, bubbles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  // ----------------------------------------------------------------------
  // Sample and length checks
  // ----------------------------------------------------------------------
  // Samples of a block whose length was cut short come from the zeros that
  // replace its last code bits, so only its length flag is checked.
  int sample_number = 0;
  int bubbles = 0;

  // Locates that follow a stall inside a block take the older context
  always @(posedge clk) begin
    if (rst_n && dut.locate && dut.index >= 4'd2 && !dut.ctx_valid) begin
      bubbles++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && wr_valid) begin
      if (expect_queue.size() == 0) begin
        failures++;
        $display("BENCH FAIL sample written with no block started");
      end else begin
        if (wr_index != 4'(sample_number)
            || (!expect_queue[0].short_length && wr_data !== expect_queue[0].sample[sample_number])
            || wr_slot != SLOT_BITS'(checked % STORE_BLOCKS)) begin
          failures++;
          if (failures < 20) begin
            $display("BENCH FAIL block %0d sample %0d: index %0d data %0d slot %0d, expected %0d (k %0d, len %0d)",
                     checked, sample_number, wr_index, wr_data, wr_slot,
                     expect_queue[0].sample[sample_number], expect_queue[0].k, expect_queue[0].len);
          end
        end
        sample_number++;
        if (sample_number == 16) begin
          sample_number = 0;
          void'(expect_queue.pop_front());
          checked++;
        end
      end
    end
    if (rst_n && check_valid) begin
      if (length_queue.size() == 0) begin
        failures++;
        $display("BENCH FAIL length check with no decoded block");
      end else begin
        if (check_error != length_queue[0]) begin
          failures++;
          $display("BENCH FAIL length check %0d, expected %0d, near block %0d", check_error, length_queue[0], checked);
        end
        void'(length_queue.pop_front());
      end
      if (check_error) begin
        length_errors_seen++;
      end
    end
  end

  initial begin
    #(TIMEOUT_NS);
    $display("BENCH FAIL watchdog: %0d of %0d blocks checked", checked, BLOCKS);
    $finish;
  end

endmodule
