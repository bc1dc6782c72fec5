// ======================================================================
// rfe_header_parser_tb.sv  Header parser rows, errors and plane words
// ======================================================================

`timescale 1ns/1ps

module rfe_header_parser_tb;

  import rfe_pkg::*;

  localparam int ROWS       = 400;
  localparam int TIMEOUT_NS = 4_000_000;
  localparam int MAX_BITS   = 1600;

  logic                                  clk = 1'b0;
  logic                                  rst_n = 1'b0;
  logic [BEAT_BITS-1:0]                  in_data = '0;
  logic                                  in_valid = 1'b0;
  logic                                  in_last = 1'b0;
  logic                                  in_ready;
  logic                                  hold_last = 1'b0;
  logic                                  port_last;
  logic                                  input_empty;
  logic [LEN_BITS-1:0]                   stripe_cols = '0;
  logic [PLANES-1:0][BEAT_BITS-1:0]      word_data;
  logic [PLANES-1:0]                     word_valid;
  logic [PLANES-1:0]                     word_pop = '0;
  logic                                  desc_valid;
  logic                                  desc_pop = 1'b0;
  logic [PLANES-1:0][LEN_BITS-1:0]       desc_len;
  logic [PLANES-1:0][K_BITS-1:0]         desc_k;
  logic                                  desc_first_row;
  logic                                  desc_first_col;
  logic                                  desc_last_col;
  logic                                  desc_col_zero;
  logic                                  desc_row_end;
  logic [ROW_TAG_BITS-1:0]               desc_tag;
  logic                                  desc_subst;
  logic [$clog2(DESC_FIFO_BLOCKS+1)-1:0] desc_count;
  logic                                  header_error;
  logic                                  row_error;
  logic                                  row_abort;
  logic                                  row_start;
  logic [ROW_TAG_BITS-1:0]               row_tag;
  logic                                  idle;

  int failures = 0;
  int seed = 7;

  always #0.5 clk = ~clk;

  rfe_header_parser dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .hold_last      (hold_last),
    .port_last      (port_last),
    .input_empty    (input_empty),
    .stripe_cols    (stripe_cols),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .word_pop       (word_pop),
    .desc_valid     (desc_valid),
    .desc_pop       (desc_pop),
    .desc_len       (desc_len),
    .desc_k         (desc_k),
    .desc_first_row (desc_first_row),
    .desc_first_col (desc_first_col),
    .desc_last_col  (desc_last_col),
    .desc_col_zero  (desc_col_zero),
    .desc_row_end   (desc_row_end),
    .desc_tag       (desc_tag),
    .desc_subst     (desc_subst),
    .desc_count     (desc_count),
    .len_abort      (1'b0),
    .len_abort_tag  ('0),
    .header_error   (header_error),
    .row_error      (row_error),
    .row_abort      (row_abort),
    .row_start      (row_start),
    .row_tag        (row_tag),
    .idle           (idle)
  );

  function automatic int random_below(input int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7FFF_FFFF) % limit;
  endfunction

  // ----------------------------------------------------------------------
  // Expected outputs
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic [PLANES-1:0][LEN_BITS-1:0] len;
    logic [PLANES-1:0][K_BITS-1:0]   k;
    logic                            first_row;
    logic                            first_col;
    logic                            last_col;
    logic                            col_zero;
    logic                            row_end;
    logic [ROW_TAG_BITS-1:0]         tag;
    logic                            subst;
  } desc_t;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    logic                 block_last;
    logic                 check_last;
  } beat_t;

  beat_t                beats [$];
  desc_t                expected_desc [$];
  logic [BEAT_BITS-1:0] expected_word [PLANES][$];
  int                   expected_header_errors = 0;
  int                   expected_row_errors = 0;
  int                   expected_row_aborts = 0;

  logic stripe_first_col = 1'b0;
  logic stripe_last_col  = 1'b0;

  // Kinds of block: 0 good, 1 bad SYNC, 2 row cut inside the block
  task automatic add_block(input int kind, input int width, input int column, input logic [ROW_TAG_BITS-1:0] tag,
                           input logic row_first_row, input logic subst_first_row,
                           input bit expect_block, input bit check_last,
                           output int body_beats);
    logic [PLANES-1:0][LEN_BITS-1:0] len;
    logic [PLANES-1:0][K_BITS-1:0]   k;
    logic                            stream [MAX_BITS];
    logic [BEAT_BITS-1:0]            header;
    logic                            first_col;
    logic                            last_col;
    int                              total;
    int                              beat_count;
    int                              cut_beat;
    int                              start;
    desc_t                           desc;

    total = 64;
    for (int plane = 0; plane < PLANES; plane++) begin
      len[plane] = (random_below(4) == 0) ? LEN_BITS'(MIN_PLANE_LEN) : LEN_BITS'(16 + random_below(369));
      k[plane]   = K_BITS'(random_below(8));
      total += int'(len[plane]);
    end
    first_col = random_below(2) == 0;
    last_col  = random_below(2) == 0;
    header = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      header[LEN_BITS*plane +: LEN_BITS] = len[plane];
      header[36 + K_BITS*plane +: K_BITS] = k[plane];
    end
    header[HDR_FIRST_ROW] = row_first_row;
    header[HDR_FIRST_COL] = first_col;
    header[HDR_LAST_COL]  = last_col;
    header[HDR_SYNC_LSB +: 8] = (kind == 1) ? 8'hB6 : HEADER_SYNC;

    for (int b = 0; b < MAX_BITS; b++) begin
      stream[b] = (b < 64) ? header[b % 64] : ((b < total) ? 1'(random_below(2)) : 1'b0);
    end
    beat_count = (total + 63) / 64;
    cut_beat   = (kind == 2) ? random_below(beat_count - 1) : beat_count - 1;
    body_beats = cut_beat + 1;

    for (int beat = 0; beat <= cut_beat; beat++) begin
      beat_t entry;
      for (int b = 0; b < 64; b++) begin
        entry.data[b] = stream[64 * beat + b];
      end
      entry.last       = 1'b0;
      entry.block_last = beat == beat_count - 1;
      entry.check_last = check_last;
      beats.push_back(entry);
    end

    if (!expect_block || kind == 1) begin
      return;
    end

    // The column flags of later substituted blocks follow this header
    if (column == 0) begin
      stripe_first_col = first_col;
    end
    if (column == width - 1) begin
      stripe_last_col = last_col;
    end

    desc.len      = len;
    desc.k        = k;
    desc.col_zero = column == 0;
    desc.row_end  = column == width - 1;
    desc.tag      = tag;
    if (kind == 2) begin
      desc.first_row = subst_first_row;
      desc.first_col = desc.col_zero & stripe_first_col;
      desc.last_col  = desc.row_end & stripe_last_col;
      desc.subst     = 1'b1;
    end else begin
      desc.first_row = row_first_row;
      desc.first_col = first_col;
      desc.last_col  = last_col;
      desc.subst     = 1'b0;
    end
    expected_desc.push_back(desc);

    // Plane words carry the bits that arrived, and zeros after a cut
    start = 64;
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int word = 0; word < (int'(len[plane]) + 63) / 64; word++) begin
        logic [BEAT_BITS-1:0] value;
        for (int b = 0; b < 64; b++) begin
          int position;
          position = start + 64 * word + b;
          value[b] = (64 * word + b < int'(len[plane]) && position < 64 * (cut_beat + 1)) ? stream[position] : 1'b0;
        end
        expected_word[plane].push_back(value);
      end
      start += int'(len[plane]);
    end
  endtask

  task automatic add_substitute(input int width, input int column, input logic [ROW_TAG_BITS-1:0] tag,
                                input logic first_row);
    desc_t desc;
    desc.len       = '0;
    desc.k         = '0;
    desc.col_zero  = column == 0;
    desc.row_end   = column == width - 1;
    desc.first_row = first_row;
    desc.first_col = desc.col_zero & stripe_first_col;
    desc.last_col  = desc.row_end & stripe_last_col;
    desc.tag       = tag;
    desc.subst     = 1'b1;
    expected_desc.push_back(desc);
  endtask

  // A row is sent with a planned number of blocks. At most one block is
  // bad or cut, and a cut ends the row.
  task automatic add_row(input int row, input int width);
    int   sent;
    int   bad_at;
    int   bad_kind;
    int   pushed;
    int   body_beats;
    bit   aborted;
    bit   error_seen;
    logic first_row;
    logic row_first_row;
    logic [ROW_TAG_BITS-1:0] tag;

    tag       = ROW_TAG_BITS'(row);
    first_row = row % 7 == 0;
    case (random_below(6))
      0:       sent = width - 1 - random_below(width - 1);
      1:       sent = width + 1 + random_below(2);
      default: sent = width;
    endcase
    bad_at   = (random_below(3) == 0) ? random_below(sent) : -1;
    bad_kind = 1 + random_below(2);

    pushed        = 0;
    aborted       = 1'b0;
    error_seen    = 1'b0;
    row_first_row = 1'b0;
    for (int column = 0; column < sent; column++) begin
      int kind;
      kind = (column == bad_at && !aborted) ? bad_kind : 0;
      add_block(kind, width, pushed, tag, first_row, row_first_row, !aborted, 1'b1, body_beats);
      if (aborted) begin
        continue;
      end
      if (kind == 1) begin
        expected_header_errors++;
        aborted    = 1'b1;
        error_seen = 1'b1;
      end else if (kind == 2) begin
        expected_row_errors++;
        error_seen = 1'b1;
        pushed++;
        break;
      end else begin
        pushed++;
        if (pushed == 1) begin
          row_first_row = first_row;
        end
        if (column == sent - 1) begin
          if (pushed < width) begin
            expected_row_errors++;
            error_seen = 1'b1;
          end
        end else if (pushed == width) begin
          expected_row_errors++;
          aborted    = 1'b1;
          error_seen = 1'b1;
        end
      end
    end
    beats[beats.size() - 1].last = 1'b1;

    for (int column = pushed; column < width; column++) begin
      add_substitute(width, column, tag, row_first_row);
    end
    if (error_seen) begin
      expected_row_aborts++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------
  int row_width_setting [ROWS];
  int row_first_beat [ROWS];
  int beats_sent = 0;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      int setting;
      int width;
      case (row % 50)
        3:       setting = 0;
        4:       setting = 3;
        5:       setting = 300;
        default: setting = MIN_STRIPE_COLS + random_below(6);
      endcase
      width = (setting < MIN_STRIPE_COLS) ? MIN_STRIPE_COLS : (setting > MAX_STRIPE_COLS) ? MAX_STRIPE_COLS : setting;
      row_width_setting[row] = setting;
      row_first_beat[row]    = beats.size();
      add_row(row, width);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int row = 0; row < ROWS; row++) begin
      // A new width is set only once the previous row has been taken in
      while (!input_empty) begin
        @(negedge clk);
      end
      stripe_cols = LEN_BITS'(row_width_setting[row]);
      for (int index = row_first_beat[row]; index < ((row == ROWS - 1) ? beats.size() : row_first_beat[row + 1]); index++) begin
        while (random_below(5) == 0) begin
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_data  = beats[index].data;
        in_last  = beats[index].last;
        @(posedge clk);
        if (beats[index].check_last && port_last !== beats[index].block_last) begin
          failures++;
          $display("BENCH FAIL beat %0d: port_last %0d, expected %0d", index, port_last, beats[index].block_last);
          for (int back = (index > 4) ? index - 4 : 0; back <= index; back++) begin
            $display("  beat %0d last %0d block_last %0d data %h", back, beats[back].last, beats[back].block_last, beats[back].data);
          end
        end
        while (!in_ready) begin
          @(posedge clk);
        end
        @(negedge clk);
        in_valid = 1'b0;
        beats_sent++;
      end
    end
  end

  always @(negedge clk) begin
    hold_last = random_below(3) == 0;
    desc_pop  = desc_valid && random_below(3) != 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      word_pop[plane] = word_valid[plane] && random_below(4) != 0;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  int header_errors = 0;
  int row_errors = 0;
  int row_aborts = 0;
  int descriptors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      header_errors += int'(header_error);
      row_errors    += int'(row_error);
      row_aborts    += int'(row_abort);
      if (desc_pop) begin
        if (expected_desc.size() == 0) begin
          failures++;
          $display("BENCH FAIL descriptor with none expected");
        end else begin
          desc_t seen;
          seen = {desc_len, desc_k, desc_first_row, desc_first_col, desc_last_col,
                  desc_col_zero, desc_row_end, desc_tag, desc_subst};
          if (seen !== expected_desc[0]) begin
            failures++;
            if (failures < 20) begin
              $display("BENCH FAIL descriptor %0d: %h, expected %h", descriptors, seen, expected_desc[0]);
            end
          end
          void'(expected_desc.pop_front());
          descriptors++;
        end
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        if (word_pop[plane]) begin
          if (expected_word[plane].size() == 0) begin
            failures++;
            $display("BENCH FAIL plane %0d word with none expected", plane);
          end else begin
            if (word_data[plane] !== expected_word[plane][0]) begin
              failures++;
              if (failures < 20) begin
                $display("BENCH FAIL plane %0d word: %h, expected %h", plane, word_data[plane], expected_word[plane][0]);
              end
            end
            void'(expected_word[plane].pop_front());
          end
        end
      end
    end
  end

  initial begin
    wait (rst_n);
    wait (beats_sent == beats.size());
    while (expected_desc.size() != 0 || !idle
           || expected_word[0].size() != 0 || expected_word[1].size() != 0
           || expected_word[2].size() != 0 || expected_word[3].size() != 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (header_errors != expected_header_errors || row_errors != expected_row_errors || row_aborts != expected_row_aborts) begin
      failures++;
      $display("BENCH FAIL errors: header %0d row %0d aborts %0d, expected %0d %0d %0d",
               header_errors, row_errors, row_aborts, expected_header_errors, expected_row_errors, expected_row_aborts);
    end
    $display("parser: %0d rows, %0d beats, %0d descriptors, %0d header errors, %0d row errors",
             ROWS, beats.size(), descriptors, header_errors, row_errors);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("BENCH FAIL watchdog: %0d of %0d beats sent, %0d descriptors left", beats_sent, beats.size(), expected_desc.size());
    $finish;
  end

endmodule
