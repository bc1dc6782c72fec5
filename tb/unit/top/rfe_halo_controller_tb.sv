// ======================================================================
// rfe_halo_controller_tb.sv  Unit testbench of the halo controller
// ======================================================================

module rfe_halo_controller_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Clock, reset and clock gate
  // ----------------------------------------------------------------------
  logic core_clk    = 1'b0;
  logic rst_n       = 1'b0;
  logic tile_active = 1'b1;
  logic tile_open;
  logic gate_latch;
  logic tile_clk;
  logic busy;

  always #0.5 core_clk = !core_clk;

  // Same rule as the top, with the tile's activity driven by the testbench
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_open <= 1'b1;
    end else begin
      tile_open <= tile_active || busy;
    end
  end

  always_latch begin
    if (!core_clk) begin
      gate_latch = tile_open || !rst_n;
    end
  end

  assign tile_clk = core_clk && gate_latch;

  // ----------------------------------------------------------------------
  // Device under test and halo memory
  // ----------------------------------------------------------------------
  logic [39:0]  rd_data;
  logic         rd_valid;
  logic         rd_ready;
  logic         rd_restart;
  logic [39:0]  wr_data;
  logic         wr_valid;
  logic         wr_last;
  logic         wr_ready;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [159:0] ram_wdata;
  logic [159:0] ram_rdata;

  rfe_halo_controller dut (
    .tile_clk   (tile_clk),
    .rst_n      (rst_n),
    .core_clk   (core_clk),
    .tile_open  (tile_open),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_restart (rd_restart),
    .wr_data    (wr_data),
    .wr_valid   (wr_valid),
    .wr_last    (wr_last),
    .wr_ready   (wr_ready),
    .ram_ce     (ram_ce),
    .ram_we     (ram_we),
    .ram_addr   (ram_addr),
    .ram_wdata  (ram_wdata),
    .ram_rdata  (ram_rdata),
    .busy       (busy)
  );

  rfe_halo_ram u_ram (
    .clk   (tile_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ----------------------------------------------------------------------
  // Model and monitors
  // ----------------------------------------------------------------------
  int           errors;
  logic [159:0] model_word    [256];
  bit           model_written [256];
  int           words_taken;
  int           words_written;
  int           restarts;
  int           ram_writes;
  int           ram_reads;
  int           closed_cycles;
  int           collisions;
  int           read_after_collision;
  bit           collision_pending;
  int           ready_pct;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Macro pins on every free-running edge
  always @(posedge core_clk) begin
    if (rst_n && ram_ce) begin
      if (ram_we) ram_writes++;
      else        ram_reads++;
    end
    if (rst_n && !tile_open) begin
      closed_cycles++;
    end
    if (collision_pending) begin
      if (!dut.read_issue) fail("the read delayed by a write did not follow in the next cycle");
      else read_after_collision++;
    end
    collision_pending = rst_n && dut.read_due && dut.write_issue && !rd_restart;
    if (collision_pending) collisions++;
  end

  // ----------------------------------------------------------------------
  // Tile model
  // ----------------------------------------------------------------------
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic take_word(input int column);
    for (int beat = 0; beat < 4; beat++) begin
      rd_ready = 1'b0;
      while (!($urandom_range(99) < ready_pct)) @(negedge core_clk);
      rd_ready = 1'b1;
      while (!rd_valid) @(negedge core_clk);
      if (model_written[column] && (rd_data !== model_word[column][40*beat +: 40])) begin
        fail($sformatf("column %0d beat %0d: got %h, want %h", column, beat, rd_data, model_word[column][40*beat +: 40]));
      end
      @(negedge core_clk);
      rd_ready = 1'b0;
    end
    words_taken++;
  endtask

  task automatic send_word(input int column, input bit last);
    logic [159:0] word;
    word = {5{$urandom()}};
    for (int beat = 0; beat < 4; beat++) begin
      wr_valid = 1'b0;
      while (!($urandom_range(99) < ready_pct)) @(negedge core_clk);
      wr_valid = 1'b1;
      wr_data  = word[40*beat +: 40];
      wr_last  = last && (beat == 3);
      while (!wr_ready) @(negedge core_clk);
      @(negedge core_clk);
      wr_valid = 1'b0;
      wr_data  = {$urandom(), 8'h00};
      wr_last  = 1'b0;
    end
    model_word[column]    = word;
    model_written[column] = 1'b1;
    words_written++;
  endtask

  task automatic restart();
    rd_ready   = 1'b0;
    rd_restart = 1'b1;
    @(negedge core_clk);
    rd_restart = 1'b0;
    restarts++;
  endtask

  // One block row in the tile's order: take word k, send word k
  task automatic block_row(input int width);
    for (int k = 0; k < width; k++) begin
      take_word(k);
      if (k == width - 1) begin
        if ($urandom_range(1) == 0) begin
          restart();
          send_word(k, 1'b1);
        end else begin
          send_word(k, 1'b1);
          idle($urandom_range(3));
          restart();
        end
      end else begin
        idle($urandom_range(2));
        send_word(k, 1'b0);
      end
    end
  endtask

  // Every halo word lies in the two macros as bits 127:0 and 159:128
  task automatic check_memory(input int width);
    idle(3);
    for (int k = 0; k < width; k++) begin
      if (model_written[k]) begin
        if (u_ram.u_low.mem[k] !== model_word[k][127:0] || u_ram.u_high.mem[k] !== model_word[k][159:128]) begin
          fail($sformatf("column %0d in the macros: %h %h, want %h", k, u_ram.u_high.mem[k], u_ram.u_low.mem[k], model_word[k]));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------
  int widths [6] = '{2, 3, 5, 2, 256, 7};
  int reads_before;

  initial begin
    errors            = 0;
    rd_ready          = 1'b0;
    rd_restart        = 1'b0;
    wr_valid          = 1'b0;
    wr_data           = '0;
    wr_last           = 1'b0;
    ready_pct         = 100;
    collision_pending = 1'b0;
    for (int k = 0; k < 256; k++) model_written[k] = 1'b0;

    // Nothing offered or accepted in reset
    repeat (16) begin
      @(negedge core_clk);
      if (rd_valid || wr_ready) fail("halo link ready or valid in reset");
    end
    rst_n = 1'b1;

    // Prefetch of column 0 after reset
    idle(4);
    if (!rd_valid) fail("no prefetched word 4 cycles after reset");

    // Block rows at full rate, then with random stalls
    for (int row = 0; row < 6; row++) begin
      if (row >= 3) ready_pct = 40;
      block_row(widths[row]);
      check_memory(widths[row]);
    end

    // Write of column 0 meeting its own read after a restart
    ready_pct = 100;
    begin
      logic [159:0] word;
      word = {5{$urandom()}};
      take_word(0);
      take_word(1);
      for (int beat = 0; beat < 3; beat++) begin
        wr_valid = 1'b1;
        wr_data  = word[40*beat +: 40];
        @(negedge core_clk);
      end
      wr_valid = 1'b0;
      restart();
      wr_valid = 1'b1;
      wr_data  = word[159:120];
      @(negedge core_clk);
      wr_valid = 1'b0;
      model_word[0]    = word;
      model_written[0] = 1'b1;
      words_written++;
      if (collisions == 0) fail("the write of column 0 did not meet its read");
      send_word(1, 1'b1);
      take_word(0);
      send_word(0, 1'b0);
      take_word(1);
      send_word(1, 1'b1);
      restart();
    end

    // Restart before, during and after the prefetch of the next column
    for (int delay = 0; delay < 5; delay++) begin
      take_word(0);
      send_word(0, 1'b0);
      take_word(1);
      idle(delay);
      restart();
      send_word(1, 1'b1);
    end

    // Stopped tile: the gate closes after the prefetch and the macro stays idle
    take_word(0);
    send_word(0, 1'b0);
    take_word(1);
    send_word(1, 1'b1);
    tile_active = 1'b0;
    restart();
    idle(10);
    reads_before = ram_reads + ram_writes;
    idle(40);
    if (tile_open) fail("gate still open with an idle controller");
    if (!rd_valid) fail("gate closed before the prefetch landed");
    if (ram_reads + ram_writes != reads_before) fail("macro accessed while the tile was stopped");
    tile_active = 1'b1;
    idle(2);
    block_row(4);

    // Core reset in mid-row
    take_word(0);
    wr_valid = 1'b1;
    wr_data  = '1;
    @(negedge core_clk);
    rst_n = 1'b0;
    wr_valid = 1'b0;
    repeat (16) begin
      @(negedge core_clk);
      if (rd_valid || wr_ready) fail("halo link ready or valid in reset");
    end
    rst_n = 1'b1;
    idle(4);
    if (!rd_valid) fail("no prefetched word after a reset in mid-row");
    block_row(3);
    block_row(3);
    check_memory(256);

    // Accesses on the macro pins
    if (ram_writes != words_written) begin
      fail($sformatf("%0d macro writes for %0d words", ram_writes, words_written));
    end
    if (ram_reads < words_taken || ram_reads > words_taken + restarts + 3) begin
      fail($sformatf("%0d macro reads for %0d words taken and %0d restarts", ram_reads, words_taken, restarts));
    end

    $display("%0d words taken, %0d written, %0d restarts, %0d reads, %0d writes, %0d collisions, %0d closed cycles",
             words_taken, words_written, restarts, ram_reads, ram_writes, collisions, closed_cycles);
    if (errors == 0) begin
      $display("UNIT PASS rfe_halo_controller");
    end else begin
      $display("UNIT FAIL rfe_halo_controller: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL rfe_halo_controller: watchdog");
    $finish;
  end

endmodule
