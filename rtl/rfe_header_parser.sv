// ======================================================================
// rfe_header_parser.sv  Header check, plane realigners and plane FIFOs
// ======================================================================

module rfe_header_parser
  import rfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [BEAT_BITS-1:0]                   in_data,
  input  logic                                   in_valid,
  input  logic                                   in_last,
  output logic                                   in_ready,
  input  logic                                   hold_last,
  output logic                                   port_last,
  output logic                                   input_empty,

  input  logic [LEN_BITS-1:0]                    stripe_cols,

  output logic [PLANES-1:0][BEAT_BITS-1:0]       word_data,
  output logic [PLANES-1:0]                      word_valid,
  input  logic [PLANES-1:0]                      word_pop,

  output logic                                   desc_valid,
  input  logic                                   desc_pop,
  output logic [PLANES-1:0][LEN_BITS-1:0]        desc_len,
  output logic [PLANES-1:0][K_BITS-1:0]          desc_k,
  output logic                                   desc_first_row,
  output logic                                   desc_first_col,
  output logic                                   desc_last_col,
  output logic                                   desc_col_zero,
  output logic                                   desc_row_end,
  output logic [ROW_TAG_BITS-1:0]                desc_tag,
  output logic                                   desc_subst,
  output logic [$clog2(DESC_FIFO_BLOCKS+1)-1:0]  desc_count,

  input  logic                                   len_abort,
  input  logic [ROW_TAG_BITS-1:0]                len_abort_tag,
  output logic                                   header_error,
  output logic                                   row_error,
  output logic                                   row_abort,
  output logic                                   row_start,
  output logic [ROW_TAG_BITS-1:0]                row_tag,

  output logic                                   idle
);

  localparam int FIFO_PTR_BITS   = $clog2(PLANE_FIFO_WORDS);
  localparam int FIFO_COUNT_BITS = $clog2(PLANE_FIFO_WORDS + 1);
  localparam int DESC_PTR_BITS   = (DESC_FIFO_BLOCKS > 1) ? $clog2(DESC_FIFO_BLOCKS) : 1;
  localparam int DESC_COUNT_BITS = $clog2(DESC_FIFO_BLOCKS + 1);
  localparam int DESC_BITS       = PLANES * (LEN_BITS + K_BITS) + 6 + ROW_TAG_BITS;

  // ----------------------------------------------------------------------
  // Port tracking
  // ----------------------------------------------------------------------
  // The last beat of a block must be known while it waits at the port. The
  // header's lengths are added in two halves as it is taken, and the beat
  // count follows a cycle later. Only a block of four 16-bit planes ends on
  // the beat after its header, and that case is decoded from the port.
  logic                   accept;
  logic                   port_in_block;
  logic                   port_first;
  logic                   port_short;
  logic [9:0]             port_sum_low;
  logic [9:0]             port_sum_high;
  logic [5:0]             port_left;
  logic [10:0]            port_code_bits;
  logic [5:0]             port_body_beats;

  assign accept = in_valid & in_ready;

  assign port_code_bits  = 11'(port_sum_low) + 11'(port_sum_high);
  assign port_body_beats = 6'((port_code_bits + 11'd63) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_block <= 1'b0;
      port_first    <= 1'b0;
    end else if (accept) begin
      if (in_last) begin
        port_in_block <= 1'b0;
      end else if (!port_in_block) begin
        port_in_block <= 1'b1;
        port_first    <= 1'b1;
      end else if (port_first) begin
        port_in_block <= ~port_short;
        port_first    <= 1'b0;
      end else begin
        port_in_block <= port_left != 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !port_in_block) begin
      port_short    <= in_data[35:0] == {4{LEN_BITS'(MIN_PLANE_LEN)}};
      port_sum_low  <= 10'(in_data[8:0]) + 10'(in_data[17:9]);
      port_sum_high <= 10'(in_data[26:18]) + 10'(in_data[35:27]);
    end
    if (accept && port_in_block) begin
      port_left <= port_first ? (port_body_beats - 6'd1) : (port_left - 6'd1);
    end
  end

  assign port_last = port_in_block & (port_first ? port_short : (port_left == 6'd1));

  // ----------------------------------------------------------------------
  // Input queue
  // ----------------------------------------------------------------------
  logic [1:0][BEAT_BITS:0] queue_entry;
  logic [1:0]             queue_count;
  logic                   queue_read;
  logic                   queue_write;
  logic [BEAT_BITS-1:0]   head_data;
  logic                   head_last;
  logic                   head_valid;
  logic                   consume;

  assign in_ready    = (queue_count != 2'd2) & ~(port_last & hold_last);
  assign queue_write = accept;
  assign head_valid  = queue_count != 2'd0;
  assign head_data   = queue_entry[0][BEAT_BITS-1:0];
  assign head_last   = queue_entry[0][BEAT_BITS];
  assign queue_read  = consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_write) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_read)) begin
        queue_entry[0] <= {in_last, in_data};
      end else begin
        queue_entry[1] <= {in_last, in_data};
      end
    end
  end

  assign input_empty = queue_count == 2'd0;

  // ----------------------------------------------------------------------
  // Parser state
  // ----------------------------------------------------------------------
  typedef enum logic [2:0] {
    EXPECT_HEADER,
    BLOCK_BODY,
    ZERO_FLUSH,
    DISCARD,
    SUBST_FILL
  } parse_state_t;

  parse_state_t           state;
  logic                   row_open;
  logic                   row_aborted;
  logic                   discard_rest;
  logic                   row_ended;
  logic [LEN_BITS-1:0]    row_width;
  logic [LEN_BITS-1:0]    row_blocks;
  logic                   row_first_row;
  logic                   stripe_first_col;
  logic                   stripe_last_col;
  logic [4:0]             beat_index;
  logic [4:0]             last_beat;

  logic [PLANES-1:0][FIFO_PTR_BITS-1:0]                   fifo_write_ptr;
  logic [PLANES-1:0][FIFO_PTR_BITS-1:0]                   fifo_read_ptr;
  logic [PLANES-1:0][FIFO_COUNT_BITS-1:0]                 fifo_count;
  logic                   fifo_room;
  logic                   desc_room;
  logic                   desc_push;
  logic [DESC_BITS-1:0]   desc_push_data;
  logic                   process_beat;
  logic [BEAT_BITS-1:0]   beat_data;

  // ----------------------------------------------------------------------
  // Header check
  // ----------------------------------------------------------------------
  logic [PLANES-1:0][LEN_BITS-1:0] header_len;
  logic [PLANES-1:0][K_BITS-1:0]   header_k;
  logic                   header_valid;
  logic                   lengths_valid;
  logic [LEN_BITS-1:0]    clamped_width;
  logic [LEN_BITS-1:0]    width_now;
  logic                   column_zero;
  logic                   column_last;

  always_comb begin
    lengths_valid = 1'b1;
    for (int plane = 0; plane < PLANES; plane++) begin
      header_len[plane] = head_data[HDR_LEN_LSB + LEN_BITS * plane +: LEN_BITS];
      header_k[plane]   = head_data[HDR_K_LSB + K_BITS * plane +: K_BITS];
      if (header_len[plane] < LEN_BITS'(MIN_PLANE_LEN) || header_len[plane] > LEN_BITS'(MAX_PLANE_LEN)) begin
        lengths_valid = 1'b0;
      end
    end
  end

  assign header_valid = lengths_valid
                      & (head_data[HDR_SYNC_LSB +: 8] == HEADER_SYNC)
                      & (head_data[55:52] == 4'd0);

  always_comb begin
    if (stripe_cols < LEN_BITS'(MIN_STRIPE_COLS)) begin
      clamped_width = LEN_BITS'(MIN_STRIPE_COLS);
    end else if (stripe_cols > LEN_BITS'(MAX_STRIPE_COLS)) begin
      clamped_width = LEN_BITS'(MAX_STRIPE_COLS);
    end else begin
      clamped_width = stripe_cols;
    end
  end

  assign width_now   = row_open ? row_width : clamped_width;
  assign column_zero = row_blocks == '0;
  assign column_last = row_blocks == width_now - LEN_BITS'(1);

  // ----------------------------------------------------------------------
  // Plane bit ranges
  // ----------------------------------------------------------------------
  logic [PLANES-1:0][10:0] plane_start;
  logic [PLANES-1:0][10:0] plane_end;
  logic [PLANES-1:0][5:0]  range_offset;
  logic [PLANES-1:0][4:0]  range_first;
  logic [PLANES-1:0][4:0]  range_last;
  logic [PLANES-1:0][2:0]  range_words;
  logic [PLANES-1:0][5:0]  range_tail_bits;

  always_comb begin
    logic [10:0] bit_position;
    bit_position = 11'd64;
    for (int plane = 0; plane < PLANES; plane++) begin
      plane_start[plane] = bit_position;
      bit_position       = bit_position + 11'(header_len[plane]);
      plane_end[plane]   = bit_position;
    end
  end

  logic                   header_taken;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_range
    always_ff @(posedge clk) begin
      if (header_taken) begin
        range_offset[plane]    <= plane_start[plane][5:0];
        range_first[plane]     <= plane_start[plane][10:6];
        range_last[plane]      <= 5'((plane_end[plane] - 11'd1) >> 6);
        range_words[plane]     <= header_len[plane][8:6] + 3'(|header_len[plane][5:0]);
        range_tail_bits[plane] <= header_len[plane][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      last_beat <= 5'((plane_end[PLANES-1] - 11'd1) >> 6);
    end
  end

  // ----------------------------------------------------------------------
  // State machine
  // ----------------------------------------------------------------------
  // A descriptor is pushed when the last beat of its block has been
  // realigned. A block cut short by blk_in_last is thereby known before its
  // decoding can start, and goes out as a substituted block.
  logic [PLANES-1:0][LEN_BITS-1:0] pending_len;
  logic [PLANES-1:0][K_BITS-1:0]   pending_k;
  logic                   pending_first_row;
  logic                   pending_first_col;
  logic                   pending_last_col;
  logic                   pending_col_zero;
  logic                   pending_col_last;
  logic                   abort_here;
  logic                   block_done;
  logic                   new_row;
  logic                   push_block;
  logic                   push_cut;
  logic                   push_fill;
  logic                   beat_is_last;
  logic                   row_full;
  logic                   row_full_after;

  assign abort_here = len_abort & row_open & (len_abort_tag == row_tag);

  // A beat may push one word into a plane FIFO and leave a tail word for
  // the next cycle, so two free words are kept.
  always_comb begin
    fifo_room = 1'b1;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (fifo_count[plane] > FIFO_COUNT_BITS'(PLANE_FIFO_WORDS - 2)) begin
        fifo_room = 1'b0;
      end
    end
  end

  assign desc_room = desc_count != DESC_COUNT_BITS'(DESC_FIFO_BLOCKS);

  always_comb begin
    consume      = 1'b0;
    process_beat = 1'b0;
    header_taken = 1'b0;
    push_fill    = 1'b0;
    case (state)
      EXPECT_HEADER: begin
        if (head_valid) begin
          consume      = 1'b1;
          header_taken = ~discard_rest & header_valid;
        end
      end
      BLOCK_BODY: begin
        if (head_valid & fifo_room & desc_room) begin
          consume      = 1'b1;
          process_beat = 1'b1;
        end
      end
      ZERO_FLUSH: begin
        process_beat = fifo_room & desc_room;
      end
      DISCARD: begin
        consume = head_valid;
      end
      SUBST_FILL: begin
        push_fill = desc_room;
      end
      default: begin
      end
    endcase
  end

  assign beat_data      = (state == ZERO_FLUSH) ? '0 : head_data;
  assign block_done     = process_beat & (beat_index == last_beat);
  assign push_block     = (state == BLOCK_BODY) & block_done;
  assign push_cut       = (state == ZERO_FLUSH) & block_done;
  assign desc_push      = push_block | push_cut | push_fill;
  assign beat_is_last   = consume & head_last;
  assign row_full       = row_blocks == row_width;
  assign row_full_after = (row_blocks + LEN_BITS'(1)) == row_width;

  always_comb begin
    header_error = 1'b0;
    row_error    = 1'b0;
    new_row      = 1'b0;
    case (state)
      EXPECT_HEADER: begin
        if (consume && !discard_rest && !header_valid) begin
          header_error = 1'b1;
        end
        if (header_taken && head_last) begin
          row_error = 1'b1;
        end
        if (consume && (discard_rest || !header_valid) && head_last && row_full) begin
          new_row = 1'b1;
        end
      end
      BLOCK_BODY: begin
        if (consume && head_last && !block_done) begin
          row_error = 1'b1;
        end
        if (block_done && head_last && !row_full_after) begin
          row_error = 1'b1;
        end
        if (block_done && !head_last && row_full_after && !discard_rest && !abort_here) begin
          row_error = 1'b1;
        end
        if (block_done && head_last && row_full_after) begin
          new_row = 1'b1;
        end
      end
      ZERO_FLUSH: begin
        if (block_done && row_ended && row_full_after) begin
          new_row = 1'b1;
        end
      end
      DISCARD: begin
        if (beat_is_last && row_full) begin
          new_row = 1'b1;
        end
      end
      SUBST_FILL: begin
        if (push_fill && row_full_after) begin
          new_row = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign row_start = consume & ~row_open & (state == EXPECT_HEADER);
  assign row_abort = (header_error | row_error) & ~(row_open & row_aborted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= EXPECT_HEADER;
      row_open         <= 1'b0;
      row_aborted      <= 1'b0;
      discard_rest     <= 1'b0;
      row_ended        <= 1'b0;
      row_width        <= LEN_BITS'(MAX_STRIPE_COLS);
      row_blocks       <= '0;
      row_tag          <= '0;
      row_first_row    <= 1'b0;
      stripe_first_col <= 1'b0;
      stripe_last_col  <= 1'b0;
      beat_index       <= 5'd0;
    end else begin
      if (row_start) begin
        row_open      <= 1'b1;
        row_width     <= clamped_width;
        row_aborted   <= 1'b0;
        row_first_row <= 1'b0;
      end
      if (row_abort) begin
        row_aborted <= 1'b1;
      end
      if (abort_here) begin
        discard_rest <= 1'b1;
      end
      if (desc_push) begin
        row_blocks <= row_blocks + LEN_BITS'(1);
      end
      if (push_block && pending_col_zero) begin
        row_first_row <= pending_first_row;
      end
      if (header_taken) begin
        if (column_zero) begin
          stripe_first_col <= head_data[HDR_FIRST_COL];
        end
        if (column_last) begin
          stripe_last_col <= head_data[HDR_LAST_COL];
        end
      end
      if (header_taken) begin
        beat_index <= 5'd1;
      end else if (process_beat) begin
        beat_index <= beat_index + 5'd1;
      end

      case (state)
        EXPECT_HEADER: begin
          if (consume) begin
            if (!header_taken) begin
              if (head_last) begin
                if (row_full) begin
                  state <= EXPECT_HEADER;
                end else begin
                  state <= SUBST_FILL;
                end
              end else begin
                state <= DISCARD;
              end
            end else if (head_last) begin
              row_ended <= 1'b1;
              state     <= ZERO_FLUSH;
            end else begin
              state <= BLOCK_BODY;
            end
          end
        end
        BLOCK_BODY: begin
          if (block_done) begin
            if (head_last) begin
              if (row_full_after) begin
                state <= EXPECT_HEADER;
              end else begin
                state <= SUBST_FILL;
              end
            end else if (row_full_after || discard_rest || abort_here) begin
              state <= DISCARD;
            end else begin
              state <= EXPECT_HEADER;
            end
          end else if (consume && head_last) begin
            row_ended <= 1'b1;
            state     <= ZERO_FLUSH;
          end else if (discard_rest || abort_here) begin
            state <= ZERO_FLUSH;
          end
        end
        ZERO_FLUSH: begin
          if (block_done) begin
            if (!row_ended) begin
              state <= DISCARD;
            end else begin
              if (row_full_after) begin
                state <= EXPECT_HEADER;
              end else begin
                state <= SUBST_FILL;
              end
            end
          end
        end
        DISCARD: begin
          if (beat_is_last) begin
            if (row_full) begin
              state <= EXPECT_HEADER;
            end else begin
              state <= SUBST_FILL;
            end
          end
        end
        SUBST_FILL: begin
          if (new_row) begin
            state <= EXPECT_HEADER;
          end
        end
        default: begin
          state <= EXPECT_HEADER;
        end
      endcase

      if (new_row) begin
        row_open     <= 1'b0;
        row_blocks   <= '0;
        row_tag      <= row_tag + ROW_TAG_BITS'(1);
        discard_rest <= 1'b0;
        row_ended    <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Descriptor FIFO
  // ----------------------------------------------------------------------
  logic                   subst_first_col;
  logic                   subst_last_col;

  always_ff @(posedge clk) begin
    if (header_taken) begin
      pending_len       <= header_len;
      pending_k         <= header_k;
      pending_first_row <= head_data[HDR_FIRST_ROW];
      pending_first_col <= head_data[HDR_FIRST_COL];
      pending_last_col  <= head_data[HDR_LAST_COL];
      pending_col_zero  <= column_zero;
      pending_col_last  <= column_last;
    end
  end

  // Substituted blocks take FIRST_ROW from block 0 of their row and the
  // column flags from the last valid header at the same stripe edge.
  assign subst_first_col = column_zero & stripe_first_col;
  assign subst_last_col  = column_last & stripe_last_col;

  logic [DESC_FIFO_BLOCKS-1:0][DESC_BITS-1:0] desc_entry;
  logic [DESC_PTR_BITS-1:0]                   desc_write_ptr;
  logic [DESC_PTR_BITS-1:0]                   desc_read_ptr;
  logic [DESC_BITS-1:0]                       desc_head;

  always_comb begin
    if (push_block) begin
      desc_push_data = {pending_len, pending_k,
                        pending_first_row, pending_first_col, pending_last_col,
                        pending_col_zero, pending_col_last, row_tag, 1'b0};
    end else if (push_cut) begin
      desc_push_data = {pending_len, pending_k,
                        row_first_row, subst_first_col, subst_last_col,
                        column_zero, column_last, row_tag, 1'b1};
    end else begin
      desc_push_data = {{(PLANES * (LEN_BITS + K_BITS)){1'b0}},
                        row_first_row, subst_first_col, subst_last_col,
                        column_zero, column_last, row_tag, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_ptr <= '0;
      desc_read_ptr  <= '0;
      desc_count     <= '0;
    end else begin
      if (desc_push) begin
        desc_write_ptr <= (desc_write_ptr == DESC_PTR_BITS'(DESC_FIFO_BLOCKS - 1)) ? '0 : desc_write_ptr + DESC_PTR_BITS'(1);
      end
      if (desc_pop) begin
        desc_read_ptr <= (desc_read_ptr == DESC_PTR_BITS'(DESC_FIFO_BLOCKS - 1)) ? '0 : desc_read_ptr + DESC_PTR_BITS'(1);
      end
      desc_count <= desc_count + DESC_COUNT_BITS'(desc_push) - DESC_COUNT_BITS'(desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_entry[desc_write_ptr] <= desc_push_data;
    end
  end

  assign desc_head  = desc_entry[desc_read_ptr];
  assign desc_valid = desc_count != '0;
  assign {desc_len, desc_k, desc_first_row, desc_first_col, desc_last_col,
          desc_col_zero, desc_row_end, desc_tag, desc_subst} = desc_head;

  // ----------------------------------------------------------------------
  // Plane realigners
  // ----------------------------------------------------------------------
  logic [BEAT_BITS-1:0]                    previous_beat;
  logic [PLANES-1:0]                       tail_pending;
  logic [PLANES-1:0][2:0]                  words_sent;
  logic [PLANES-1:0]                       emit;
  logic [PLANES-1:0]                       emit_final;
  logic [PLANES-1:0][6:0]                  emit_shift;
  logic [PLANES-1:0][BEAT_BITS-1:0]        emit_upper;
  logic [PLANES-1:0][BEAT_BITS-1:0]        emit_word;
  logic [PLANES-1:0][BEAT_BITS-1:0]        emit_mask;
  logic [PLANES-1:0]                       tail_next;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      emit[plane]       = 1'b0;
      emit_final[plane] = 1'b0;
      emit_shift[plane] = {1'b0, range_offset[plane]};
      emit_upper[plane] = beat_data;
      tail_next[plane]  = 1'b0;
      if (tail_pending[plane]) begin
        emit[plane]       = 1'b1;
        emit_final[plane] = 1'b1;
        emit_upper[plane] = '0;
      end else if (process_beat) begin
        if (range_offset[plane] == 6'd0) begin
          emit[plane]       = (beat_index >= range_first[plane]) && (beat_index <= range_last[plane]);
          emit_final[plane] = beat_index == range_last[plane];
          emit_shift[plane] = 7'd64;
        end else if (range_first[plane] == range_last[plane]) begin
          emit[plane]       = beat_index == range_first[plane];
          emit_final[plane] = 1'b1;
          emit_shift[plane] = 7'd64 + {1'b0, range_offset[plane]};
        end else begin
          emit[plane]       = (beat_index > range_first[plane]) && (beat_index <= range_last[plane]);
          emit_final[plane] = (beat_index == range_last[plane]) && (words_sent[plane] == range_words[plane] - 3'd1);
          tail_next[plane]  = (beat_index == range_last[plane]) && (words_sent[plane] == range_words[plane] - 3'd2);
        end
      end
      emit_word[plane] = 64'({emit_upper[plane], previous_beat} >> emit_shift[plane]);
      if (emit_final[plane] && range_tail_bits[plane] != 6'd0) begin
        emit_mask[plane] = ~(64'hFFFF_FFFF_FFFF_FFFF << range_tail_bits[plane]);
      end else begin
        emit_mask[plane] = 64'hFFFF_FFFF_FFFF_FFFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= '0;
      words_sent   <= '0;
    end else begin
      tail_pending <= tail_next;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (header_taken) begin
          words_sent[plane] <= 3'd0;
        end else if (emit[plane]) begin
          words_sent[plane] <= words_sent[plane] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume | process_beat) begin
      previous_beat <= beat_data;
    end
  end

  // ----------------------------------------------------------------------
  // Plane FIFOs
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (emit[plane]) begin
          fifo_write_ptr[plane] <= fifo_write_ptr[plane] + FIFO_PTR_BITS'(1);
        end
        if (word_pop[plane]) begin
          fifo_read_ptr[plane] <= fifo_read_ptr[plane] + FIFO_PTR_BITS'(1);
        end
        fifo_count[plane] <= fifo_count[plane] + FIFO_COUNT_BITS'(emit[plane]) - FIFO_COUNT_BITS'(word_pop[plane]);
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_fifo
    logic [BEAT_BITS-1:0] entry [PLANE_FIFO_WORDS];

    always_ff @(posedge clk) begin
      if (emit[plane]) begin
        entry[fifo_write_ptr[plane]] <= emit_word[plane] & emit_mask[plane];
      end
    end

    assign word_data[plane]  = entry[fifo_read_ptr[plane]];
    assign word_valid[plane] = fifo_count[plane] != '0;
  end

  assign idle = (queue_count == 2'd0)
              & ((state == EXPECT_HEADER) | (state == DISCARD))
              & (tail_pending == '0)
              & (fifo_count == '0)
              & (desc_count == '0);

endmodule
