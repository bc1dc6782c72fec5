// ======================================================================
// rfe_window_network.sv  Strip walk feeding four demosaic lanes
// ======================================================================

module rfe_window_network
  import rfe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // Block descriptors
  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic [SLOT_BITS-1:0]       desc_slot,
  input  logic                       desc_first_row,
  input  logic                       desc_first_col,
  input  logic                       desc_last_col,
  input  logic                       desc_col_zero,
  input  logic                       desc_row_end,
  input  logic [STORE_BLOCKS*4-1:0]  slot_rows_ready,
  output logic                       desc_done,
  output logic [5:0]                 drain_cycles,
  output logic                       back_idle,

  // Sample store read port
  output logic                       rd_en,
  output logic [SLOT_BITS-1:0]       rd_slot,
  output logic [2:0]                 rd_row,
  output logic                       rd_half,
  input  logic [4*SAMPLE_BITS-1:0]   rd_data,

  // Halo port
  output logic                       halo_req_valid,
  output logic                       halo_req_row_end,
  input  logic                       halo_req_ready,
  input  logic                       halo_word_valid,
  input  logic [16*SAMPLE_BITS-1:0]  halo_word_data,
  output logic                       halo_word_take,
  output logic                       halo_row_valid,
  output logic [8*SAMPLE_BITS-1:0]   halo_row_data,
  output logic                       halo_row_last,
  input  logic                       halo_row_ready,

  // Lanes
  input  logic                       advance,
  output logic [3:0]                 lane_valid,
  output logic [4*25*SAMPLE_BITS-1:0] lane_window,
  output logic                       lane_row_odd,
  output logic [3:0]                 lane_col_odd,
  output logic                       lane_last,

  // Idle of the other back-end units
  input  logic                       halo_idle,
  input  logic                       pixel_idle,
  input  logic [3:0]                 lane_idle
);

  localparam int ROW_BITS   = 8 * SAMPLE_BITS;
  localparam int CARRY_BITS = 4 * SAMPLE_BITS;
  localparam int STRIP_COLS = 14;
  localparam int STRIP_BITS = STRIP_COLS * SAMPLE_BITS;
  localparam int QUEUE_ROWS = 4;

  typedef struct packed {
    logic first_row;
    logic first_col;
    logic last_col;
    logic col_zero;
    logic row_end;
  } block_flags_t;

  // ----------------------------------------------------------------------
  // Strip row assembly
  // ----------------------------------------------------------------------
  // Strip column x (-4 to 9) sits at bits 10(x+4)+9:10(x+4). A first-column
  // block 0 is placed two columns to the left, so that its six output columns
  // use the same lane phases as the other blocks.
  function automatic logic [STRIP_BITS-1:0] strip_row(
    input logic [ROW_BITS-1:0]   data,
    input logic [CARRY_BITS-1:0] carry,
    input logic                  shifted,
    input logic                  mirror_right
  );
    logic [STRIP_BITS-1:0] row;
    row = '0;
    if (shifted) begin
      row[SAMPLE_BITS-1:0]             = data[3*SAMPLE_BITS-1:2*SAMPLE_BITS];
      row[2*SAMPLE_BITS-1:SAMPLE_BITS] = data[2*SAMPLE_BITS-1:SAMPLE_BITS];
      row[10*SAMPLE_BITS-1:2*SAMPLE_BITS] = data;
    end else begin
      row[CARRY_BITS-1:0]            = carry;
      row[12*SAMPLE_BITS-1:CARRY_BITS] = data;
      if (mirror_right) begin
        row[13*SAMPLE_BITS-1:12*SAMPLE_BITS] = data[7*SAMPLE_BITS-1:6*SAMPLE_BITS];
        row[14*SAMPLE_BITS-1:13*SAMPLE_BITS] = data[6*SAMPLE_BITS-1:5*SAMPLE_BITS];
      end
    end
    return row;
  endfunction

  function automatic logic [4:0] walk_cycles(input logic last_col, input logic col_zero);
    return (last_col && !col_zero) ? 5'd24 : 5'd16;
  endfunction

  // ----------------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------------
  block_flags_t desc_flags;
  block_flags_t desc_queue [2];
  logic [1:0]   desc_count;
  logic         desc_take;
  logic         walk_finish;

  assign desc_flags = {desc_first_row, desc_first_col, desc_last_col, desc_col_zero, desc_row_end};

  // ----------------------------------------------------------------------
  // Store reads
  // ----------------------------------------------------------------------
  logic                 fetch_busy;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [2:0]           fetch_row;
  logic                 fetch_half;
  logic [4:0]           fetch_left;
  logic [2:0]           rows_held;
  logic [3:0]           slot_rows;
  logic                 issue_first;
  logic                 issue_second;
  logic                 fetch_last;
  logic                 fetch_free;
  logic [1:0]           row_pops;

  assign slot_rows    = slot_rows_ready[4*fetch_slot +: 4];
  assign issue_first  = fetch_busy & ~fetch_half & (slot_rows > {1'b0, fetch_row}) & (rows_held < 3'(QUEUE_ROWS));
  assign issue_second = fetch_busy & fetch_half;
  assign fetch_last   = issue_second & (fetch_row == 3'd7);

  // A new descriptor is taken while the last read of the previous block goes out
  assign fetch_free = ~fetch_busy | (fetch_half & (fetch_row == 3'd7));
  assign desc_ready = fetch_free & (desc_count != 2'd2) & halo_req_ready & core_rst_n;
  assign desc_take  = desc_valid & desc_ready;

  assign rd_en   = issue_first | issue_second;
  assign rd_slot = fetch_slot;
  assign rd_row  = fetch_row;
  assign rd_half = fetch_half;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_busy <= 1'b0;
      fetch_half <= 1'b0;
      fetch_row  <= '0;
      fetch_left <= '0;
    end else begin
      if (issue_first) begin
        fetch_half <= 1'b1;
      end
      if (issue_second) begin
        fetch_half <= 1'b0;
        fetch_row  <= fetch_row + 3'd1;
      end
      if (rd_en) begin
        fetch_left <= fetch_left - 5'd1;
      end
      if (fetch_last) begin
        fetch_busy <= 1'b0;
      end
      if (desc_take) begin
        fetch_busy <= 1'b1;
        fetch_row  <= '0;
        fetch_left <= 5'd16;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_take) begin
      fetch_slot <= desc_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_done <= 1'b0;
      rows_held <= '0;
    end else begin
      desc_done <= fetch_last;
      rows_held <= rows_held + {2'b0, issue_first} - {1'b0, row_pops};
    end
  end

  // ----------------------------------------------------------------------
  // Row queue
  // ----------------------------------------------------------------------
  // A row arrives in the cycle in which its second half is on rd_data, and
  // it can be used in that cycle. The queue holds rows fetched ahead of the
  // walk, up to three rows of the next block and one more.
  logic                   first_half_due;
  logic                   row_arriving;
  logic [ROW_BITS/2-1:0]  first_half;
  logic [ROW_BITS-1:0]    arriving_row;
  logic [ROW_BITS-1:0]    queue_row [QUEUE_ROWS];
  logic [2:0]             queue_count;
  logic [ROW_BITS-1:0]    next_row [QUEUE_ROWS];
  logic [2:0]             rows_available;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_half_due <= 1'b0;
      row_arriving   <= 1'b0;
    end else begin
      first_half_due <= issue_first;
      row_arriving   <= issue_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_half_due) begin
      first_half <= rd_data;
    end
  end

  assign arriving_row   = {rd_data, first_half};
  assign rows_available = queue_count + {2'b0, row_arriving};

  always_comb begin
    for (int i = 0; i < QUEUE_ROWS; i++) begin
      next_row[i] = (3'(i) < queue_count) ? queue_row[i] : arriving_row;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= rows_available - {1'b0, row_pops};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < QUEUE_ROWS; i++) begin
      if ((row_arriving || row_pops != 2'd0) && i + int'(row_pops) < QUEUE_ROWS) begin
        queue_row[i] <= next_row[i + int'(row_pops)];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Walk control
  // ----------------------------------------------------------------------
  logic                  walk_active;
  logic [2:0]            walk_row;
  logic [1:0]            walk_phase;
  logic                  walk_shifted;
  logic                  walk_emits;
  logic                  walk_three;
  logic                  walk_row_end;
  logic                  phase_last;
  logic                  step_ok;
  logic                  walk_go;
  logic                  row_step;
  block_flags_t          next_flags;
  logic                  next_known;
  logic                  start;
  logic                  next_shifted;
  logic                  next_mirror;
  logic [STRIP_BITS-1:0] strip [5];
  logic [CARRY_BITS-1:0] carry [10];
  logic [CARRY_BITS-1:0] carry_below;
  logic [ROW_BITS-1:0]   row_above_far;
  logic [ROW_BITS-1:0]   row_above_near;

  assign phase_last = (walk_phase == (walk_three ? 2'd2 : 2'd1));

  // Rows 0 to 4 step in a new store row, and rows 3 and 4 send it to the halo
  always_comb begin
    step_ok = 1'b1;
    if (walk_row <= 3'd4) begin
      step_ok = (rows_available != 3'd0);
      if (walk_row >= 3'd3) begin
        step_ok = step_ok & halo_row_ready;
      end
    end
  end

  assign walk_go     = walk_active & advance & (~phase_last | step_ok);
  assign row_step    = walk_go & phase_last & (walk_row != 3'd7);
  assign walk_finish = walk_go & phase_last & (walk_row == 3'd7);

  assign next_flags = walk_active ? desc_queue[1] : desc_queue[0];
  assign next_known = walk_active ? (desc_count == 2'd2) : (desc_count != 2'd0);
  assign start      = next_known & (~walk_active | walk_finish) & halo_word_valid & (rows_available >= 3'd3);

  assign next_shifted = next_flags.col_zero & next_flags.first_col;
  assign next_mirror  = next_flags.last_col & ~next_flags.col_zero;

  always_comb begin
    row_pops = 2'd0;
    if (start) begin
      row_pops = 2'd3;
    end else if (row_step && walk_row <= 3'd4) begin
      row_pops = 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_active <= 1'b0;
      walk_row    <= '0;
      walk_phase  <= '0;
    end else if (start) begin
      walk_active <= 1'b1;
      walk_row    <= '0;
      walk_phase  <= '0;
    end else if (walk_finish) begin
      walk_active <= 1'b0;
    end else if (row_step) begin
      walk_row   <= walk_row + 3'd1;
      walk_phase <= '0;
    end else if (walk_go) begin
      walk_phase <= walk_phase + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      walk_shifted <= next_shifted;
      walk_emits   <= ~next_flags.col_zero | next_flags.first_col;
      walk_three   <= next_mirror;
      walk_row_end <= next_flags.row_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + {1'b0, desc_take} - {1'b0, walk_finish};
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_finish) begin
      desc_queue[0] <= desc_queue[1];
    end
    if (desc_take) begin
      if (desc_count - {1'b0, walk_finish} == 2'd0) begin
        desc_queue[0] <= desc_flags;
      end else begin
        desc_queue[1] <= desc_flags;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Strip and carry
  // ----------------------------------------------------------------------
  // Rows -2 and -1 are halo rows 6 and 7, or rows 2 and 1 in the first block row
  assign row_above_far  = next_flags.first_row ? next_row[2] : halo_word_data[ROW_BITS-1:0];
  assign row_above_near = next_flags.first_row ? next_row[1] : halo_word_data[2*ROW_BITS-1:ROW_BITS];

  // Carry rows 5 to 9 by a bounded select, so that no row index can leave
  // the array and synthesis keeps no registers for rows that do not exist.
  always_comb begin
    unique case (walk_row)
      3'd0:    carry_below = carry[5];
      3'd1:    carry_below = carry[6];
      3'd2:    carry_below = carry[7];
      3'd3:    carry_below = carry[8];
      default: carry_below = carry[9];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      strip[0] <= strip_row(row_above_far, carry[0], next_shifted, next_mirror);
      strip[1] <= strip_row(row_above_near, carry[1], next_shifted, next_mirror);
      strip[2] <= strip_row(next_row[0], carry[2], next_shifted, next_mirror);
      strip[3] <= strip_row(next_row[1], carry[3], next_shifted, next_mirror);
      strip[4] <= strip_row(next_row[2], carry[4], next_shifted, next_mirror);
    end else if (row_step) begin
      for (int i = 0; i < 4; i++) begin
        strip[i] <= strip[i+1];
      end
      // Rows 8 and 9 mirror rows 6 and 5
      unique case (walk_row)
        3'd5:    strip[4] <= strip[3];
        3'd6:    strip[4] <= strip[1];
        default: strip[4] <= strip_row(next_row[0], carry_below, walk_shifted, walk_three);
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      carry[0] <= row_above_far[ROW_BITS-1:CARRY_BITS];
      carry[1] <= row_above_near[ROW_BITS-1:CARRY_BITS];
      carry[2] <= next_row[0][ROW_BITS-1:CARRY_BITS];
      carry[3] <= next_row[1][ROW_BITS-1:CARRY_BITS];
      carry[4] <= next_row[2][ROW_BITS-1:CARRY_BITS];
    end else if (row_step) begin
      for (int i = 5; i < 10; i++) begin
        if (walk_row == 3'(i - 5)) begin
          carry[i] <= next_row[0][ROW_BITS-1:CARRY_BITS];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Halo port requests
  // ----------------------------------------------------------------------
  assign halo_req_valid   = desc_take;
  assign halo_req_row_end = desc_row_end;
  assign halo_word_take   = start;

  assign halo_row_valid = walk_active & advance & phase_last & (walk_row == 3'd3 || walk_row == 3'd4) & (rows_available != 3'd0);
  assign halo_row_data  = next_row[0];
  assign halo_row_last  = walk_row_end & (walk_row == 3'd4);

  // ----------------------------------------------------------------------
  // Lane windows
  // ----------------------------------------------------------------------
  // Phase p hands strip columns 4p-4 to 4p+3 to the lanes, lane j centred on
  // column 4p-2+j. The columns past 9 in phase 2 feed only idle lanes.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int dy = 0; dy < 5; dy++) begin
        for (int dx = 0; dx < 5; dx++) begin
          int column;
          column = 4 * int'(walk_phase) + lane + dx;
          if (column > STRIP_COLS - 1) begin
            column = STRIP_COLS - 1;
          end
          lane_window[SAMPLE_BITS*(25*lane+5*dy+dx) +: SAMPLE_BITS] = strip[dy][SAMPLE_BITS*column +: SAMPLE_BITS];
        end
      end
    end
  end

  always_comb begin
    lane_valid = 4'b0000;
    if (walk_go && walk_emits) begin
      lane_valid = 4'b1111;
      if (walk_phase == 2'd2 || (walk_phase == 2'd1 && walk_shifted)) begin
        lane_valid = 4'b0011;
      end
    end
  end

  assign lane_row_odd = walk_row[0];
  assign lane_last    = walk_row_end & (walk_row == 3'd7) & phase_last;

  // Every phase starts on an even column, so column parity follows the lane
  assign lane_col_odd = 4'b1010;

  // ----------------------------------------------------------------------
  // Drain estimate and idle
  // ----------------------------------------------------------------------
  // A block offered now is taken after the reads in progress, needs seven
  // cycles of reads to its row 2 and then six more to its first beat. The walk
  // itself reaches the block after walk_left cycles, five before the beat.
  logic [6:0] walk_left;
  logic [6:0] fetch_wait;
  logic [6:0] drain_fetch;
  logic [6:0] drain_walk;
  logic [6:0] drain_total;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_left <= '0;
    end else begin
      walk_left <= walk_left + (desc_take ? {2'b0, walk_cycles(desc_last_col, desc_col_zero)} : 7'd0) - {6'b0, walk_go};
    end
  end

  assign fetch_wait  = (fetch_busy && fetch_left != 5'd0) ? 7'(fetch_left - 5'd1) : 7'd0;
  assign drain_fetch = fetch_wait + 7'd13;
  assign drain_walk  = walk_left + 7'd5;
  assign drain_total = (drain_fetch > drain_walk) ? drain_fetch : drain_walk;
  assign drain_cycles = (drain_total > 7'd63) ? 6'd63 : drain_total[5:0];

  assign back_idle = ~fetch_busy & (desc_count == 2'd0) & (rows_held == 3'd0) & ~first_half_due & ~row_arriving
                   & ~walk_active & ~desc_done & halo_idle & pixel_idle & (&lane_idle);

endmodule
