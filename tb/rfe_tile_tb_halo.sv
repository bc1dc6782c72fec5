// ======================================================================
// rfe_tile_tb_halo.sv  Halo memory and controller model for the tile
// ======================================================================

`timescale 1ns/1ps

module rfe_tile_tb_halo #(
  parameter int HALO_PAUSE = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  stripe_cols,
  input  logic        stalls,
  input  logic        pauses,
  input  logic [31:0] seed,
  output logic [39:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  input  logic        rd_restart,
  input  logic [39:0] wr_data,
  input  logic        wr_valid,
  input  logic        wr_last,
  output logic        wr_ready,
  output int          words_read,
  output int          words_written,
  output int          failures
);

  // ----------------------------------------------------------------------
  // Memory
  // ----------------------------------------------------------------------
  logic [159:0] memory [256];
  int           writes_done [256];
  int           reads_done  [256];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Words of the first block row are never read by the tile, so random
  // contents make any use of them show up as a pixel mismatch.
  initial begin
    logic [31:0] fill;
    fill = 32'h2545_f491;
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 5; part++) begin
        fill = next_random(fill);
        memory[word][32*part +: 32] = fill;
      end
      writes_done[word] = 0;
      reads_done[word]  = 0;
    end
    failures = 0;
  end

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endtask

  // ----------------------------------------------------------------------
  // Controller state
  // ----------------------------------------------------------------------
  logic [31:0]  random;
  logic [7:0]   read_column;
  logic         read_due;
  logic         capture_due;
  logic [159:0] macro_data;
  int           macro_writes;
  logic [159:0] read_word;
  int           read_word_writes;
  logic         word_held;
  logic [1:0]   read_beat;
  logic         read_shown;
  logic         read_gap;
  int           words_in_row;
  int           pause_left;

  logic [7:0]   write_column;
  logic [119:0] write_collect;
  logic [1:0]   write_beat;
  logic         write_due;
  logic [159:0] write_word;
  logic [7:0]   write_target;
  logic         write_gap;

  assign rd_valid = word_held && pause_left == 0 && (read_shown || !read_gap);
  assign rd_data  = read_word[40*read_beat +: 40];
  assign wr_ready = rst_n && !write_gap;

  initial begin
    random = 32'h1;
    read_gap = 1'b0;
    write_gap = 1'b0;
    word_held = 1'b0;
    read_shown = 1'b0;
    read_beat = '0;
    pause_left = 0;
  end

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      write_column  <= '0;
      write_beat    <= '0;
      write_due     <= 1'b0;
      words_written <= 0;
      for (int word = 0; word < 256; word++) begin
        writes_done[word] <= 0;
      end
    end else begin
      if (wr_valid && wr_ready) begin
        write_beat <= write_beat + 2'd1;
        if (write_beat == 2'd3) begin
          write_due    <= 1'b1;
          write_word   <= {wr_data, write_collect};
          write_target <= write_column;
          write_column <= wr_last ? 8'd0 : write_column + 8'd1;
        end else begin
          write_collect[40*write_beat +: 40] <= wr_data;
          if (wr_last) begin
            fail($sformatf("halo_wr_last on beat %0d of a halo word", write_beat));
          end
        end
      end

      // Write access, one cycle after the last beat
      if (write_due) begin
        memory[write_target] <= write_word;
        writes_done[write_target] <= writes_done[write_target] + 1;
        words_written <= words_written + 1;
        write_due <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------
  always @(posedge clk) begin
    random    <= next_random(random ^ seed);
    read_gap  <= stalls && (random[7:0] < 8'd77);
    write_gap <= stalls && (random[15:8] < 8'd77);

    if (!rst_n) begin
      read_column  <= '0;
      read_due     <= 1'b1;
      capture_due  <= 1'b0;
      word_held    <= 1'b0;
      read_beat    <= '0;
      read_shown   <= 1'b0;
      words_in_row <= 0;
      words_read   <= 0;
      pause_left   <= 0;
      for (int word = 0; word < 256; word++) begin
        reads_done[word] = 0;
      end
    end else if (rd_restart) begin
      pause_left <= 0;
      if (read_beat != 2'd0) begin
        fail($sformatf("halo_rd_restart after beat %0d of a halo word", read_beat));
      end
      if (words_in_row != 0 && words_in_row != int'(stripe_cols)) begin
        fail($sformatf("halo_rd_restart after %0d halo words of a row of %0d blocks",
                       words_in_row, stripe_cols));
      end
      read_column  <= '0;
      read_due     <= 1'b1;
      capture_due  <= 1'b0;
      word_held    <= 1'b0;
      read_shown   <= 1'b0;
      words_in_row <= 0;
    end else begin
      // Macro read, after any write due in the same cycle
      if (read_due && !write_due) begin
        macro_data   <= memory[read_column];
        macro_writes <= writes_done[read_column];
        read_due     <= 1'b0;
        capture_due  <= 1'b1;
      end

      // Under pressure the word before the last of a row is held back, so
      // the row end meets a late halo word
      if (capture_due) begin
        read_word        <= macro_data;
        read_word_writes <= macro_writes;
        word_held        <= 1'b1;
        capture_due      <= 1'b0;
        if (pauses && int'(read_column) == int'(stripe_cols) - 2) begin
          pause_left <= HALO_PAUSE;
        end
      end else if (pause_left > 0) begin
        pause_left <= pause_left - 1;
      end

      // Beats to the tile
      if (rd_valid && rd_ready) begin
        read_shown <= 1'b0;
        read_beat  <= read_beat + 2'd1;
        if (read_beat == 2'd0 && words_in_row >= int'(stripe_cols)) begin
          fail($sformatf("halo word %0d of a row of %0d blocks taken without halo_rd_restart",
                         words_in_row + 1, stripe_cols));
        end
        if (read_beat == 2'd3) begin
          if (reads_done[read_column] > 0 && read_word_writes < reads_done[read_column]) begin
            fail($sformatf("halo word of column %0d read before the row above wrote it",
                           read_column));
          end
          reads_done[read_column] = reads_done[read_column] + 1;
          word_held    <= 1'b0;
          read_column  <= read_column + 8'd1;
          read_due     <= 1'b1;
          words_in_row <= words_in_row + 1;
          words_read   <= words_read + 1;
        end
      end else if (rd_valid) begin
        read_shown <= 1'b1;
      end
    end
  end

endmodule
