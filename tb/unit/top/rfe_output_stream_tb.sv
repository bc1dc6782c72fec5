// ======================================================================
// rfe_output_stream_tb.sv  Unit testbench of the output stream
// ======================================================================

module rfe_output_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------
  logic [119:0] pix_data;
  logic         pix_valid;
  logic         pix_last;
  logic         pix_ready;
  logic [127:0] m_data;
  logic         m_valid;
  logic         m_last;
  logic         m_ready;
  logic         busy;

  rfe_output_stream dut (
    .tile_clk  (clk),
    .rst_n     (rst_n),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_last  (pix_last),
    .pix_ready (pix_ready),
    .m_data    (m_data),
    .m_valid   (m_valid),
    .m_last    (m_last),
    .m_ready   (m_ready),
    .busy      (busy)
  );

  // ----------------------------------------------------------------------
  // Source, sink and scoreboard
  // ----------------------------------------------------------------------
  int           errors;
  int           sent;
  int           received;
  int           source_pct;
  int           sink_pct;
  logic [120:0] queue [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [127:0] repack(input logic [119:0] pixels);
    logic [127:0] word;
    for (int j = 0; j < 4; j++) begin
      word[32*j +: 32] = {2'b00, pixels[30*j +: 30]};
    end
    return word;
  endfunction

  // A valid beat stays unchanged until it is taken
  bit taken;

  always @(negedge clk) begin
    if (!rst_n) begin
      pix_valid = 1'b0;
      taken     = 1'b0;
    end else begin
      if (taken) begin
        queue.push_back({pix_last, pix_data});
        sent++;
        pix_valid = 1'b0;
      end
      if (!pix_valid && ($urandom_range(99) < source_pct)) begin
        pix_valid = 1'b1;
        pix_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
        pix_last  = ($urandom_range(15) == 0);
      end
      taken = pix_valid && pix_ready;
    end
  end

  logic [127:0] held_data;
  logic         held_last;
  logic         held;

  always @(negedge clk) begin
    if (!rst_n) begin
      m_ready = 1'b0;
      held    = 1'b0;
    end else begin
      if (held && !m_valid) fail("m_axis_tvalid dropped before the beat was taken");
      if (held && m_valid && (m_data !== held_data || m_last !== held_last)) fail("beat changed while not taken");
      m_ready = ($urandom_range(99) < sink_pct);
      if (m_valid && m_ready) begin
        logic [120:0] want;
        if (queue.size() == 0) begin
          fail("beat out with none sent");
        end else begin
          want = queue.pop_front();
          if (m_data !== repack(want[119:0]) || m_last !== want[120]) begin
            fail($sformatf("beat %0d: got %h last %b, want %h last %b", received, m_data, m_last, repack(want[119:0]), want[120]));
          end
        end
        received++;
        held = 1'b0;
      end else begin
        held      = m_valid;
        held_data = m_data;
        held_last = m_last;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------
  int start_count;

  initial begin
    errors     = 0;
    sent       = 0;
    received   = 0;
    source_pct = 100;
    sink_pct   = 100;
    pix_data   = '0;
    pix_last   = 1'b0;

    repeat (16) begin
      @(negedge clk);
      if (pix_ready || m_valid) fail("stream ready or valid in reset");
    end
    rst_n = 1'b1;

    // Full rate with a ready sink
    repeat (5) @(negedge clk);
    start_count = received;
    repeat (200) @(negedge clk);
    if (received - start_count < 199) fail($sformatf("only %0d beats in 200 cycles at full rate", received - start_count));

    // Random source and sink
    for (int phase = 0; phase < 4; phase++) begin
      source_pct = 30 + 20 * phase;
      sink_pct   = 90 - 20 * phase;
      repeat (2000) @(negedge clk);
    end

    // Sink held not ready: the stages fill and the tile is stopped
    sink_pct = 0;
    repeat (20) @(negedge clk);
    if (pix_ready) fail("pix_out_ready still high with a stalled stream");
    if (sent - received != 4) fail($sformatf("%0d beats held in a stalled stream, want 4", sent - received));
    sink_pct   = 100;
    source_pct = 0;
    repeat (20) @(negedge clk);
    if (busy || queue.size() != 0) fail("stream not empty after draining");

    $display("%0d beats sent, %0d received", sent, received);
    if (errors == 0) begin
      $display("UNIT PASS rfe_output_stream");
    end else begin
      $display("UNIT FAIL rfe_output_stream: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL rfe_output_stream: watchdog");
    $finish;
  end

endmodule
