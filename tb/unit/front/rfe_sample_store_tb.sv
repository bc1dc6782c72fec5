// ======================================================================
// rfe_sample_store_tb.sv  Sample store write and read-back bench
// ======================================================================

`timescale 1ns/1ps

module rfe_sample_store_tb;

  import rfe_pkg::*;

  logic                               clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               wr_en = 1'b0;
  logic [SLOT_BITS-1:0]               wr_slot = '0;
  logic [3:0]                         wr_index = '0;
  logic [PLANES-1:0][SAMPLE_BITS-1:0] wr_data = '0;
  logic                               rd_en = 1'b0;
  logic [SLOT_BITS-1:0]               rd_slot = '0;
  logic [2:0]                         rd_row = '0;
  logic                               rd_half = 1'b0;
  logic [4*SAMPLE_BITS-1:0]           rd_data;

  int failures = 0;

  always #0.5 clk = ~clk;

  rfe_sample_store dut (
    .wr_clk   (clk),
    .rd_clk   (clk),
    .rst_n    (rst_n),
    .wr_en    (wr_en),
    .wr_slot  (wr_slot),
    .wr_index (wr_index),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_slot  (rd_slot),
    .rd_row   (rd_row),
    .rd_half  (rd_half),
    .rd_data  (rd_data)
  );

  // ----------------------------------------------------------------------
  // Reference block contents
  // ----------------------------------------------------------------------
  logic [SAMPLE_BITS-1:0] expected [STORE_BLOCKS][8][8];

  function automatic logic [SAMPLE_BITS-1:0] pattern(input int slot, input int row, input int column, input int round);
    return SAMPLE_BITS'((slot * 331 + row * 67 + column * 13 + round * 101) ^ (row << 5));
  endfunction

  // Writes one block as the four decoders do, sample i of every plane in
  // one cycle, while reads of the other slot go on.
  task automatic write_block(input int slot, input int round);
    for (int index = 0; index < 16; index++) begin
      @(negedge clk);
      wr_en    = 1'b1;
      wr_slot  = SLOT_BITS'(slot);
      wr_index = 4'(index);
      for (int plane = 0; plane < PLANES; plane++) begin
        int row;
        int column;
        row     = 2 * (index / 4) + plane / 2;
        column  = 2 * (index % 4) + plane % 2;
        wr_data[plane] = pattern(slot, row, column, round);
        expected[slot][row][column] = wr_data[plane];
      end
    end
    @(negedge clk);
    wr_en = 1'b0;
  endtask

  task automatic read_block(input int slot);
    for (int row = 0; row < 8; row++) begin
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        rd_en   = 1'b1;
        rd_slot = SLOT_BITS'(slot);
        rd_row  = 3'(row);
        rd_half = half[0];
        @(negedge clk);
        rd_en = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (rd_data[SAMPLE_BITS*lane +: SAMPLE_BITS] !== expected[slot][row][4*half+lane]) begin
            failures++;
            $display("BENCH FAIL slot %0d row %0d column %0d: read %h, expected %h", slot, row, 4*half+lane,
                     rd_data[SAMPLE_BITS*lane +: SAMPLE_BITS], expected[slot][row][4*half+lane]);
          end
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < STORE_BLOCKS; slot++) begin
        write_block(slot, round);
      end
      for (int slot = STORE_BLOCKS - 1; slot >= 0; slot--) begin
        read_block(slot);
      end
    end

    // Reads and writes of different slots in the same cycles
    fork
      write_block(0, 7);
      begin
        repeat (2) @(negedge clk);
        read_block(STORE_BLOCKS - 1);
      end
    join
    read_block(0);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
