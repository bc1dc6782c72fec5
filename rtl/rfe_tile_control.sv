// ======================================================================
// rfe_tile_control.sv  Block sequencing, errors, status and unit gates
// ======================================================================

module rfe_tile_control
  import rfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,
  output logic                                   rst_n,
  output logic                                   front_clk,
  output logic                                   back_clk,
  output logic                                   back_on,

  input  logic                                   blk_in_valid,
  input  logic                                   parser_ready,
  output logic                                   blk_in_ready,
  output logic                                   hold_last,
  input  logic                                   input_empty,

  input  logic                                   block_valid,
  output logic                                   block_pop,
  input  logic                                   block_subst,
  input  logic [ROW_TAG_BITS-1:0]                block_tag,
  input  logic                                   block_first_row,
  input  logic                                   block_first_col,
  input  logic                                   block_last_col,
  input  logic                                   block_col_zero,
  input  logic                                   block_row_end,
  input  logic [$clog2(DESC_FIFO_BLOCKS+1)-1:0]  block_count,

  input  logic                                   header_error,
  input  logic                                   row_error,
  input  logic                                   row_abort,
  input  logic                                   row_start,
  input  logic [ROW_TAG_BITS-1:0]                row_tag,
  output logic                                   len_abort,
  output logic [ROW_TAG_BITS-1:0]                len_abort_tag,
  input  logic                                   parser_idle,

  output logic                                   start,
  output logic                                   start_subst,
  output logic [SLOT_BITS-1:0]                   start_slot,
  output logic                                   cancel,
  input  logic [PLANES-1:0]                      start_ready,
  input  logic [PLANES-1:0]                      step_ready,
  output logic                                   step,
  input  logic                                   check_valid,
  input  logic [PLANES-1:0]                      check_error,
  input  logic [PLANES-1:0]                      decoder_idle,
  input  logic                                   sample_write,
  input  logic [SLOT_BITS-1:0]                   sample_slot,
  input  logic [1:0]                             sample_index,

  output logic                                   desc_valid,
  input  logic                                   desc_ready,
  output logic [SLOT_BITS-1:0]                   desc_slot,
  output logic                                   desc_first_row,
  output logic                                   desc_first_col,
  output logic                                   desc_last_col,
  output logic                                   desc_col_zero,
  output logic                                   desc_row_end,
  output logic [STORE_BLOCKS*4-1:0]              slot_rows_ready,
  input  logic                                   desc_done,
  input  logic [5:0]                             drain_cycles,
  input  logic                                   back_idle,

  input  logic                                   wr_core_valid,
  input  logic [7:0]                             wr_core_addr,
  input  logic [2:0]                             clear_flags,
  input  logic                                   clear_count,
  output logic [31:0]                            status,
  output logic [31:0]                            blocks_done,

  output logic                                   tile_idle
);

  // Hold limits for the last beat of a block. A block is let in when the
  // decoder has at most HOLD_STEPS samples left of the block ahead of it,
  // and the window network reports at most HOLD_DRAIN cycles of work.
  localparam int HOLD_STEPS = 4;
  localparam int HOLD_DRAIN = 24;

  localparam int ADDR_STATUS = 1;

  // ----------------------------------------------------------------------
  // Reset register
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // ----------------------------------------------------------------------
  // Unit clock gates
  // ----------------------------------------------------------------------
  logic                   front_enable;
  logic                   back_enable;
  logic                   front_busy;
  logic                   back_busy;
  logic [STORE_BLOCKS-1:0] slot_offered;

  assign front_busy = ~parser_idle | ~(&decoder_idle) | blk_in_valid;
  assign back_busy  = ~back_idle | (|slot_offered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_enable <= 1'b0;
      back_enable  <= 1'b0;
    end else begin
      front_enable <= front_busy;
      back_enable  <= back_busy;
    end
  end

  rfe_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_enable | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (front_clk)
  );

  rfe_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (back_enable | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (back_clk)
  );

  // A beat is only taken in a cycle in which the parser is clocked.
  assign blk_in_ready = parser_ready & front_enable & rst_n;
  assign back_on      = back_enable & rst_n;

  // ----------------------------------------------------------------------
  // Store slots
  // ----------------------------------------------------------------------
  logic [SLOT_BITS-1:0]   alloc_slot;
  logic [SLOT_BITS-1:0]   release_slot;
  logic [SLOT_BITS-1:0]   offer_slot;
  logic [STORE_BLOCKS-1:0] slot_busy;
  logic [STORE_BLOCKS-1:0][3:0] rows_ready;
  logic [STORE_BLOCKS-1:0][4:0] slot_flags;
  logic                   offer_taken;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(STORE_BLOCKS - 1)) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  // Handshakes with a gated unit count only in cycles in which it is clocked.
  assign offer_taken = desc_valid & desc_ready & back_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot   <= '0;
      release_slot <= '0;
      offer_slot   <= '0;
      slot_busy    <= '0;
      slot_offered <= '0;
      rows_ready   <= '0;
    end else begin
      if (start) begin
        alloc_slot              <= next_slot(alloc_slot);
        slot_busy[alloc_slot]    <= 1'b1;
        slot_offered[alloc_slot] <= 1'b1;
        rows_ready[alloc_slot]   <= 4'd0;
      end
      if (offer_taken) begin
        offer_slot               <= next_slot(offer_slot);
        slot_offered[offer_slot] <= 1'b0;
      end
      if (desc_done) begin
        release_slot            <= next_slot(release_slot);
        slot_busy[release_slot] <= 1'b0;
      end
      if (sample_write && sample_index == 2'd3) begin
        rows_ready[sample_slot] <= rows_ready[sample_slot] + 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_flags[alloc_slot] <= {block_first_row, block_first_col, block_last_col, block_col_zero, block_row_end};
    end
  end

  assign desc_valid = slot_offered[offer_slot];
  assign desc_slot  = offer_slot;
  assign {desc_first_row, desc_first_col, desc_last_col, desc_col_zero, desc_row_end} = slot_flags[offer_slot];
  assign slot_rows_ready = rows_ready;

  // ----------------------------------------------------------------------
  // Block start and lockstep
  // ----------------------------------------------------------------------
  logic                   block_active;
  logic [3:0]             step_count;
  logic                   last_step;
  logic [ROW_TAG_BITS-1:0] active_tag;
  logic                   active_subst;
  logic [ROW_TAG_BITS-1:0] checked_tag;
  logic                   started_last;
  logic                   length_failed;
  logic                   abort_valid;
  logic [ROW_TAG_BITS-1:0] abort_tag;
  logic                   abort_match;

  assign step      = &step_ready;
  assign last_step = step & (step_count == 4'd15);

  assign length_failed = check_valid & (|check_error);
  assign len_abort     = length_failed;
  assign len_abort_tag = checked_tag;

  // A length error found in this cycle already turns the next block of its
  // row into a substituted block.
  assign abort_match = (abort_valid & (block_tag == abort_tag)) | (length_failed & (block_tag == checked_tag));

  assign start       = block_valid & (&start_ready) & ~slot_busy[alloc_slot] & front_enable;
  assign block_pop   = start;
  assign start_subst = block_subst | abort_match;
  assign start_slot  = alloc_slot;
  assign cancel      = length_failed & started_last & ~active_subst & (active_tag == checked_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      step_count   <= 4'd0;
      active_tag   <= '0;
      active_subst <= 1'b0;
      checked_tag  <= '0;
      started_last <= 1'b0;
      abort_valid  <= 1'b0;
      abort_tag    <= '0;
    end else begin
      started_last <= start;
      if (last_step) begin
        block_active <= 1'b0;
        checked_tag  <= active_tag;
      end
      if (step) begin
        step_count <= step_count + 4'd1;
      end
      if (start) begin
        block_active <= 1'b1;
        step_count   <= 4'd0;
        active_tag   <= block_tag;
        active_subst <= start_subst;
      end
      if (cancel) begin
        active_subst <= 1'b1;
      end
      if (start && block_tag != abort_tag) begin
        abort_valid <= 1'b0;
      end
      if (length_failed) begin
        abort_valid <= 1'b1;
        abort_tag   <= checked_tag;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Latency hold
  // ----------------------------------------------------------------------
  logic [4:0]             steps_left;
  logic [SLOT_BITS:0]     offers_pending;
  logic                   release_last;

  assign steps_left = block_active ? (5'd16 - 5'(step_count)) : 5'd0;

  always_comb begin
    offers_pending = '0;
    for (int slot = 0; slot < STORE_BLOCKS; slot++) begin
      offers_pending = offers_pending + (SLOT_BITS + 1)'(slot_offered[slot]);
    end
  end

  // The block at the port has every block ahead of it started, so only the
  // decoder and the window network can still delay its first beat.
  assign release_last = input_empty
                      & (block_count == '0)
                      & (offers_pending == '0)
                      & (steps_left <= 5'(HOLD_STEPS))
                      & (drain_cycles <= 6'(HOLD_DRAIN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_last <= 1'b1;
    end else begin
      hold_last <= ~release_last;
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  logic [(1 << ROW_TAG_BITS)-1:0] row_aborted;
  logic                   parser_new_abort;
  logic                   length_new_abort;
  logic [7:0]             rows_aborted;
  logic [2:0]             error_flags;
  logic                   status_write;
  logic [1:0]             abort_increment;
  logic [8:0]             rows_aborted_sum;

  assign parser_new_abort = row_abort & ~(row_aborted[row_tag] & ~row_start);
  assign length_new_abort = length_failed
                          & ~(row_aborted[checked_tag] & ~(row_start & (row_tag == checked_tag)))
                          & ~(row_abort & (row_tag == checked_tag));
  assign abort_increment  = 2'(parser_new_abort) + 2'(length_new_abort);
  assign rows_aborted_sum = {1'b0, rows_aborted} + 9'(abort_increment);
  assign status_write     = wr_core_valid & (wr_core_addr == 8'(ADDR_STATUS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_aborted  <= '0;
      rows_aborted <= 8'd0;
      error_flags  <= 3'd0;
    end else begin
      if (row_start) begin
        row_aborted[row_tag] <= 1'b0;
      end
      if (row_abort) begin
        row_aborted[row_tag] <= 1'b1;
      end
      if (length_failed) begin
        row_aborted[checked_tag] <= 1'b1;
      end

      if (status_write && clear_count) begin
        rows_aborted <= 8'(abort_increment);
      end else if (rows_aborted_sum[8]) begin
        rows_aborted <= 8'hFF;
      end else begin
        rows_aborted <= rows_aborted_sum[7:0];
      end

      // Only the first error of a row sets its sticky bit.
      error_flags <= (error_flags & ~({3{status_write}} & clear_flags))
                   | {row_error & parser_new_abort, length_new_abort, header_error & parser_new_abort};
    end
  end

  assign status = {16'd0, rows_aborted, 5'd0, error_flags};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_done <= 32'd0;
    end else if (desc_done) begin
      blocks_done <= blocks_done + 32'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_idle <= 1'b0;
    end else begin
      tile_idle <= parser_idle & (&decoder_idle) & ~blk_in_valid & (slot_busy == '0) & back_idle;
    end
  end

endmodule
