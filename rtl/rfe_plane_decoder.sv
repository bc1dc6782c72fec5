// ======================================================================
// rfe_plane_decoder.sv  Rice and DPCM decoder of one plane
// ======================================================================

module rfe_plane_decoder
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [BEAT_BITS-1:0]   word_data,
  input  logic                   word_valid,
  output logic                   word_pop,

  input  logic                   start,
  input  logic [LEN_BITS-1:0]    start_len,
  input  logic [K_BITS-1:0]      start_k,
  input  logic                   start_subst,
  input  logic [SLOT_BITS-1:0]   start_slot,
  input  logic                   cancel,
  output logic                   start_ready,

  output logic                   step_ready,
  input  logic                   step,

  output logic                   check_valid,
  output logic                   check_error,

  output logic                   wr_valid,
  output logic [SLOT_BITS-1:0]   wr_slot,
  output logic [3:0]             wr_index,
  output logic [SAMPLE_BITS-1:0] wr_data,

  output logic                   idle
);

  // ----------------------------------------------------------------------
  // Block state
  // ----------------------------------------------------------------------
  logic                   active;
  logic                   subst;
  logic [3:0]             index;
  logic [K_BITS-1:0]      header_k;
  logic [LEN_BITS-1:0]    plane_len;
  logic [SLOT_BITS-1:0]   slot;
  logic [2:0]             words_left;
  logic [2:0]             word_count;
  logic [5:0]             pos;

  logic [BEAT_BITS-1:0]   window_low;
  logic [BEAT_BITS-1:0]   window_high;
  logic [BEAT_BITS-1:0]   window_next;
  logic                   low_valid;
  logic                   high_valid;
  logic                   next_valid;

  // ----------------------------------------------------------------------
  // Locate stage
  // ----------------------------------------------------------------------
  logic                   locate;
  logic                   last_step;
  logic [86:0]            window_bits;
  logic [23:0]            code;
  logic                   escape;
  logic [ESCAPE_PREFIX-1:0] first_zero;
  logic [3:0]             prefix;
  logic [K_BITS-1:0]      k_used;
  logic [6:0]             base_pos;
  logic                   carry;

  // Context stage registers
  logic                   ctx_valid;
  logic                   ctx_zero;
  logic [3:0]             ctx_index;
  logic [SLOT_BITS-1:0]   ctx_slot;
  logic [23:0]            ctx_code;
  logic [3:0]             ctx_prefix;
  logic [ESCAPE_PREFIX-1:0] ctx_first_zero;
  logic                   ctx_escape;
  logic [K_BITS-1:0]      ctx_k;

  // Context loop
  logic [9:0]             context_m;
  logic [K_BITS-1:0]      k_now;
  logic [K_BITS-1:0]      k_before;

  assign locate    = step & active & ~subst;
  assign last_step = step & active & (index == 4'd15);

  // Samples 0 and 1 take the header parameter. Later samples take K of the
  // context two samples back, which is k_before when the previous sample
  // has already left the context stage.
  always_comb begin
    if (index < 4'd2) begin
      k_used = header_k;
    end else if (ctx_valid) begin
      k_used = k_now;
    end else begin
      k_used = k_before;
    end
  end

  assign window_bits = {window_high[22:0], window_low};
  assign code        = 24'(window_bits >> pos);
  assign escape      = &code[ESCAPE_PREFIX-1:0];

  // One-hot position of the first zero bit of the prefix
  always_comb begin
    for (int bit_index = 0; bit_index < ESCAPE_PREFIX; bit_index++) begin
      first_zero[bit_index] = ~code[bit_index] & (&(code | ~(24'hFFFFFF >> (24 - bit_index))));
    end
  end

  always_comb begin
    prefix = 4'd0;
    for (int bit_index = 0; bit_index < ESCAPE_PREFIX; bit_index++) begin
      if (first_zero[bit_index]) begin
        prefix = prefix | 4'(bit_index);
      end
    end
  end

  // Every prefix length has its next position ready before the prefix is
  // known, and the one-hot first zero picks one. This keeps an adder out of
  // the locate loop.
  logic [14:0]            length_select;
  logic [5:0]             length_pos [15];
  logic [5:0]             located_pos;

  assign base_pos      = {1'b0, pos} + 7'(k_used) + 7'd1;
  assign length_select = {escape, first_zero};

  always_comb begin
    for (int length = 0; length < ESCAPE_PREFIX; length++) begin
      length_pos[length] = 6'(base_pos + 7'(length));
    end
    length_pos[ESCAPE_PREFIX] = pos + 6'(MAX_CODE_BITS);
  end

  always_comb begin
    located_pos = 6'd0;
    for (int length = 0; length < 15; length++) begin
      located_pos = located_pos | ({6{length_select[length]}} & length_pos[length]);
    end
  end

  // The carry into the next word is decided on the low word itself, not on
  // the shifted code. A codeword that is not an escape crosses the word end
  // when every bit from pos up to bit 62 - k is a one. An escape crosses it
  // from pos 40 on, and below pos 49 - k its 14 ones all lie in the low word.
  logic [63:0]            below_pos;
  logic [63:0]            from_k_limit;
  logic [63:0]            from_escape_limit;
  logic [6:0]             escape_limit;
  logic                   near_end;
  logic                   normal_carry;
  logic                   escape_carry;

  assign escape_limit = {1'b0, pos} + 7'(ESCAPE_PREFIX);
  assign near_end     = ({1'b0, pos} + 7'(k_used)) >= 7'd49;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      below_pos[bit_index]         = 6'(bit_index) < pos;
      from_k_limit[bit_index]      = 7'(bit_index) >= (7'd63 - 7'(k_used));
      from_escape_limit[bit_index] = 7'(bit_index) >= escape_limit;
    end
  end

  assign normal_carry = near_end & (&(window_low | below_pos | from_k_limit));
  assign escape_carry = (pos >= 6'd40) & (&(window_low | below_pos | from_escape_limit));
  assign carry        = normal_carry | escape_carry;

  // ----------------------------------------------------------------------
  // Word supply
  // ----------------------------------------------------------------------
  logic [2:0]             start_words;
  logic [2:0]             supply_left;
  logic                   supply_valid;
  logic [BEAT_BITS-1:0]   supply_data;
  logic                   fill;
  logic                   dropping;
  logic                   shift;
  logic [1:0]             held_words;
  logic                   fill_word;

  assign start_words  = start_len[8:6] + 3'(|start_len[5:0]);
  assign supply_left  = start ? start_words : words_left;
  assign supply_valid = (supply_left == 3'd0) | word_valid;
  assign supply_data  = (supply_left == 3'd0) ? '0 : word_data;

  // Words of a substituted block and words left after a short plane are
  // popped without use.
  assign dropping = start ? start_subst : (subst | ~active);

  // The window is a three-word queue. It is refilled whenever its last
  // word is free, so the pop never waits for the locate carry.
  assign fill       = start ? ~start_subst : (active & ~subst & ~cancel & ~next_valid);
  assign shift      = locate & carry & ~start;
  assign held_words = start ? 2'd0 : (2'(low_valid) + 2'(high_valid) + 2'(next_valid));

  assign fill_word = fill & supply_valid;
  assign word_pop  = (supply_left != 3'd0) & word_valid & (fill | dropping);

  // ----------------------------------------------------------------------
  // Block and window registers
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      subst      <= 1'b0;
      index      <= 4'd0;
      words_left <= 3'd0;
      word_count <= 3'd0;
      pos        <= 6'd0;
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (start) begin
        active     <= 1'b1;
        subst      <= start_subst;
        index      <= 4'd0;
        word_count <= 3'd0;
        pos        <= 6'd0;
      end else begin
        if (cancel) begin
          subst <= 1'b1;
        end
        if (last_step) begin
          active <= 1'b0;
        end
        if (step & active) begin
          index <= index + 4'd1;
        end
        if (locate) begin
          pos <= located_pos;
        end
        if (shift) begin
          word_count <= word_count + 3'd1;
        end
      end
      if ((cancel | last_step) & ~start) begin
        low_valid  <= 1'b0;
        high_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (shift) begin
        low_valid  <= 1'b1;
        high_valid <= next_valid | fill_word;
        next_valid <= 1'b0;
      end else begin
        low_valid  <= (held_words > 2'd0) | (fill_word & (held_words == 2'd0));
        high_valid <= (held_words > 2'd1) | (fill_word & (held_words == 2'd1));
        next_valid <= (held_words > 2'd2) | (fill_word & (held_words == 2'd2));
      end
      if (word_pop) begin
        words_left <= supply_left - 3'd1;
      end else begin
        words_left <= supply_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_k  <= start_k;
      plane_len <= start_len;
      slot      <= start_slot;
    end
    if (shift) begin
      window_low <= window_high;
    end else if (fill_word & (held_words == 2'd0)) begin
      window_low <= supply_data;
    end
    if (shift) begin
      window_high <= next_valid ? window_next : supply_data;
    end else if (fill_word & (held_words == 2'd1)) begin
      window_high <= supply_data;
    end
    if (fill_word & (held_words == 2'd2)) begin
      window_next <= supply_data;
    end
  end

  assign step_ready  = active & (subst | (low_valid & high_valid));
  assign start_ready = (words_left == 3'd0) & (~active | last_step);

  // ----------------------------------------------------------------------
  // Length check
  // ----------------------------------------------------------------------
  logic                   check_pending;
  logic [LEN_BITS-1:0]    end_pos;
  logic [LEN_BITS-1:0]    check_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= last_step & ~subst;
    end
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      end_pos   <= {word_count + 3'(carry), located_pos};
      check_len <= plane_len;
    end
  end

  assign check_valid = check_pending;
  assign check_error = check_pending & (end_pos != check_len);

  // ----------------------------------------------------------------------
  // Context stage
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
    end else begin
      ctx_valid <= step & active;
    end
  end

  always_ff @(posedge clk) begin
    if (step & active) begin
      ctx_zero   <= subst;
      ctx_index  <= index;
      ctx_slot   <= slot;
      ctx_code   <= code;
      ctx_prefix     <= prefix;
      ctx_first_zero <= first_zero;
      ctx_escape     <= escape;
      ctx_k      <= k_used;
    end
  end

  logic [9:0]             remainder_bits;
  logic [9:0]             remainder_mask;
  logic [9:0]             mapped;
  logic [9:0]             context_base;
  logic [11:0]            context_sum;
  logic [9:0]             context_next;
  logic [K_BITS-1:0]      k_next;

  // The remainder follows the first zero, which is kept one-hot so that
  // its selection is a single AND-OR level.
  always_comb begin
    remainder_bits = 10'd0;
    for (int length = 0; length < ESCAPE_PREFIX; length++) begin
      remainder_bits = remainder_bits | ({10{ctx_first_zero[length]}} & ctx_code[length + 1 +: 10]);
    end
  end

  assign remainder_mask = ~(10'h3FF << ctx_k);

  // A corrupt code can give q << k above 1023. The mapped value keeps its
  // low 10 bits, and the length check reports the plane.
  always_comb begin
    if (ctx_escape) begin
      mapped = ctx_code[MAX_CODE_BITS-1:ESCAPE_PREFIX];
    end else begin
      mapped = (10'(ctx_prefix) << ctx_k) | (remainder_bits & remainder_mask);
    end
  end

  assign context_base = (ctx_index == 4'd0) ? (10'd1 << ctx_k) : context_m;
  assign context_sum  = {2'b00, context_base} + {1'b0, context_base, 1'b0} + {2'b00, mapped} + 12'd2;
  assign context_next = 10'(context_sum >> 2);

  always_comb begin
    if (context_next[9:7] != 3'd0) begin
      k_next = 3'd7;
    end else if (context_next[6]) begin
      k_next = 3'd6;
    end else if (context_next[5]) begin
      k_next = 3'd5;
    end else if (context_next[4]) begin
      k_next = 3'd4;
    end else if (context_next[3]) begin
      k_next = 3'd3;
    end else if (context_next[2]) begin
      k_next = 3'd2;
    end else if (context_next[1]) begin
      k_next = 3'd1;
    end else begin
      k_next = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_m <= 10'd0;
      k_now     <= 3'd0;
      k_before  <= 3'd0;
    end else if (ctx_valid & ~ctx_zero) begin
      context_m <= context_next;
      k_now     <= k_next;
      if (ctx_index == 4'd0) begin
        k_before <= ctx_k;
      end else begin
        k_before <= k_now;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Rebuild stage
  // ----------------------------------------------------------------------
  logic                   rebuild_valid;
  logic                   rebuild_zero;
  logic [3:0]             rebuild_index;
  logic [SLOT_BITS-1:0]   rebuild_slot;
  logic [9:0]             rebuild_mapped;
  logic [SAMPLE_BITS-1:0] left_sample;
  logic [SAMPLE_BITS-1:0] row_first;
  logic [SAMPLE_BITS-1:0] prediction;
  logic [SAMPLE_BITS-1:0] residual;
  logic [SAMPLE_BITS-1:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_valid <= 1'b0;
    end else begin
      rebuild_valid <= ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_valid) begin
      rebuild_zero   <= ctx_zero;
      rebuild_index  <= ctx_index;
      rebuild_slot   <= ctx_slot;
      rebuild_mapped <= ctx_zero ? 10'd0 : mapped;
    end
  end

  always_comb begin
    if (rebuild_index == 4'd0) begin
      prediction = 10'd512;
    end else if (rebuild_index[1:0] == 2'd0) begin
      prediction = row_first;
    end else begin
      prediction = left_sample;
    end
  end

  // Odd mapped values are negative residuals: -(u + 1) / 2 is the complement of u / 2.
  assign residual = {rebuild_mapped[0], rebuild_mapped[9:1] ^ {9{rebuild_mapped[0]}}};
  assign sample   = rebuild_zero ? '0 : prediction + residual;

  always_ff @(posedge clk) begin
    if (rebuild_valid) begin
      left_sample <= sample;
      if (rebuild_index[1:0] == 2'd0) begin
        row_first <= sample;
      end
    end
  end

  assign wr_valid = rebuild_valid;
  assign wr_slot  = rebuild_slot;
  assign wr_index = rebuild_index;
  assign wr_data  = sample;

  assign idle = ~active & ~ctx_valid & ~rebuild_valid & ~check_pending & (words_left == 3'd0);

endmodule
