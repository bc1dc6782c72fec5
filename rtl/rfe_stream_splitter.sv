// ======================================================================
// rfe_stream_splitter.sv  Input link split into tile block beats
// ======================================================================

module rfe_stream_splitter
  import rfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [TILES-1:0]     tile_clk,
  input  logic [TILES-1:0]     tile_open,

  // Input link
  input  logic [255:0]         s_axis_tdata,
  input  logic [31:0]          s_axis_tkeep,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  input  logic [2:0]           s_axis_tdest,

  // Tile block links
  output logic [TILES*64-1:0]  blk_data,
  output logic [TILES-1:0]     blk_valid,
  output logic [TILES-1:0]     blk_last,
  input  logic [TILES-1:0]     blk_ready,

  // Control and status
  input  logic [TILES-1:0]     tile_enable,
  input  logic                 config_valid,
  input  logic [TILES-1:0]     discard_clear,
  input  logic                 keep_error_clear,
  output logic [TILES-1:0]     tile_running,
  output logic [TILES-1:0]     tile_stopped,
  output logic [TILES-1:0]     buffer_busy,
  output logic [TILES*32-1:0]  discarded,
  output logic                 keep_error
);

  typedef enum logic [1:0] {
    RUN      = 2'd0,
    STOPPING = 2'd1,
    STOPPED  = 2'd2,
    STARTING = 2'd3
  } tile_state_t;

  // ----------------------------------------------------------------------
  // Input slice
  // ----------------------------------------------------------------------
  // Two entries, so that s_axis_tready can come from a flip-flop while
  // TDEST is routed a cycle later.
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [2:0]   dest;
  } link_beat_t;

  link_beat_t head;
  link_beat_t spare;
  link_beat_t in_beat;
  logic       head_valid;
  logic       spare_valid;
  logic       link_accept;
  logic       head_pop;
  logic       head_free;

  assign in_beat     = {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tdest};
  assign link_accept = s_axis_tvalid && s_axis_tready;
  assign head_free   = !head_valid || head_pop;

  // The entries load on registered state alone (head_free, and
  // s_axis_tready for the spare) and their valid flags say whether they
  // hold a beat, so s_axis_tvalid reaches no clock gate's enable. The
  // spare loads only while s_axis_tready is high, which means empty.
  always_ff @(posedge core_clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : in_beat;
    end
    if (s_axis_tready && !head_free) begin
      spare <= in_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid    <= spare_valid || link_accept;
        spare_valid   <= 1'b0;
        s_axis_tready <= config_valid;
      end else if (link_accept) begin
        spare_valid   <= 1'b1;
        s_axis_tready <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Word count from TKEEP
  // ----------------------------------------------------------------------
  logic [3:0] word_full;
  logic [3:0] word_null;
  logic       keep_bad;
  logic [1:0] last_word;

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign word_full[w] = &head.keep[8*w +: 8];
    assign word_null[w] = ~|head.keep[8*w +: 8];
  end

  // Null words are legal only as a whole trailing run on a TLAST beat
  always_comb begin
    keep_bad  = 1'b0;
    last_word = 2'd3;
    if ((word_full | word_null) != 4'b1111) begin
      keep_bad = 1'b1;
    end else if (word_null != 4'b0000) begin
      if (!head.last) begin
        keep_bad = 1'b1;
      end else begin
        case (word_null)
          4'b1110: last_word = 2'd0;
          4'b1100: last_word = 2'd1;
          4'b1000: last_word = 2'd2;
          default: keep_bad  = 1'b1;
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------
  // Routing
  // ----------------------------------------------------------------------
  tile_state_t      state [TILES];
  logic [TILES-1:0] row_start;
  logic [TILES-1:0] can_push;
  logic [TILES-1:0] push;
  logic [TILES-1:0] beat_here;
  logic [TILES-1:0] discard;
  logic             frame_start;
  logic             route_ok;
  logic             forward;
  tile_state_t      head_state;

  assign head_state = state[head.dest];

  assign frame_start = row_start[head.dest]
                    && (head.data[HDR_SYNC_LSB +: 8] == HEADER_SYNC)
                    && head.data[HDR_FIRST_ROW];

  always_comb begin
    case (head_state)
      RUN, STOPPING: forward = 1'b1;
      STARTING:      forward = frame_start;
      default:       forward = 1'b0;
    endcase
  end

  // A beat for a tile with a full buffer holds the link for every tile
  assign route_ok = !forward || can_push[head.dest];
  assign head_pop = head_valid && route_ok;

  for (genvar t = 0; t < TILES; t++) begin : g_route
    assign beat_here[t] = head_pop && (head.dest == t);
    assign push[t]      = beat_here[t] && forward;
    assign discard[t]   = beat_here[t] && !forward;
  end

  // ----------------------------------------------------------------------
  // Tile states
  // ----------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_state

    logic        next_row_start;
    tile_state_t next_state;

    assign next_row_start = beat_here[t] ? head.last : row_start[t];

    // A disable between block rows stops at once, so a tile that gets
    // no more beats can still close its clock gate.
    always_comb begin
      next_state = state[t];
      case (state[t])
        RUN: begin
          if (!tile_enable[t] && next_row_start) begin
            next_state = STOPPED;
          end else if (!tile_enable[t]) begin
            next_state = STOPPING;
          end
        end
        STOPPING: begin
          if (tile_enable[t]) begin
            next_state = RUN;
          end else if (next_row_start) begin
            next_state = STOPPED;
          end
        end
        STOPPED: begin
          if (tile_enable[t]) begin
            next_state = STARTING;
          end
        end
        default: begin
          if (push[t] && tile_enable[t]) begin
            next_state = RUN;
          end else if (push[t] && !head.last) begin
            next_state = STOPPING;
          end else if (push[t] || !tile_enable[t]) begin
            next_state = STOPPED;
          end
        end
      endcase
    end

    // After a core reset every tile waits for a frame start
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state[t]     <= STOPPED;
        row_start[t] <= 1'b1;
      end else begin
        state[t]     <= next_state;
        row_start[t] <= next_row_start;
      end
    end

    assign tile_running[t] = (state[t] == RUN);
    assign tile_stopped[t] = (state[t] == STOPPED);

  end

  // ----------------------------------------------------------------------
  // Discard counters and link status
  // ----------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_count

    logic [31:0] count;

    // A clear meeting a discard counts that beat
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (discard_clear[t]) begin
        count <= {31'd0, discard[t]};
      end else if (discard[t] && (count != 32'hFFFF_FFFF)) begin
        count <= count + 32'd1;
      end
    end

    assign discarded[32*t +: 32] = count;

  end

  // A new error meeting a clear leaves the bit set
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      keep_error <= 1'b0;
    end else if (head_pop && keep_bad) begin
      keep_error <= 1'b1;
    end else if (keep_error_clear) begin
      keep_error <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Tile buffers
  // ----------------------------------------------------------------------
  // One link beat for each tile, on the tile's gated clock, shifting one
  // 64-bit word out for each word the tile's block link slice takes, and
  // one parking entry on core_clk that all tiles share. A routed beat goes
  // to its tile's buffer when that is free, and else to the parking entry,
  // which passes it on once the buffer frees. With the parking entry full,
  // a beat is routed only to an empty buffer of another tile. can_push
  // therefore comes from registers alone, and the slices' ready reaches
  // only the buffers, the parking entry's flag and its exit.
  logic [1:0]   push_last_word;
  logic         push_row_end;
  logic [255:0] park_words;
  logic [1:0]   park_left;
  logic         park_row_end;
  logic [2:0]   park_tile;
  logic         park_valid;
  logic         park_load;
  logic         park_leave;
  logic [TILES-1:0] to_park;
  logic [TILES-1:0] from_park;

  assign push_last_word = keep_bad ? 2'd3 : last_word;
  assign push_row_end   = head.last;

  for (genvar t = 0; t < TILES; t++) begin : g_buffer

    logic [255:0] out_words;
    logic [1:0]   out_left;
    logic         out_row_end;
    logic         out_valid;
    logic         take;
    logic         out_done;
    logic         out_free;

    // A full parking entry still lets a beat through to an empty buffer
    // of another tile, which cannot overtake a parked beat.
    assign can_push[t] = (!park_valid || ((park_tile != 3'(t)) && !out_valid)) && tile_open[t];

    assign take      = out_valid && blk_ready[t];
    assign out_done  = take && (out_left == 2'd0);
    assign out_free  = !out_valid || out_done;
    assign from_park[t] = out_free && park_valid && (park_tile == 3'(t));
    assign to_park[t]   = push[t] && !out_free;

    always_ff @(posedge tile_clk[t]) begin
      if (from_park[t]) begin
        out_words   <= park_words;
        out_left    <= park_left;
        out_row_end <= park_row_end;
      end else if (out_free && push[t]) begin
        out_words   <= head.data;
        out_left    <= push_last_word;
        out_row_end <= push_row_end;
      end else if (take) begin
        out_words <= {out_words[63:0], out_words[255:64]};
        out_left  <= out_left - 2'd1;
      end
    end

    always_ff @(posedge tile_clk[t]) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (out_free) begin
        out_valid <= from_park[t] || push[t];
      end
    end

    assign blk_data[64*t +: 64] = out_words[63:0];
    assign blk_valid[t]         = out_valid;
    assign blk_last[t]          = out_row_end && (out_left == 2'd0);
    assign buffer_busy[t]       = out_valid || (park_valid && (park_tile == 3'(t)));

  end

  // The parking entry is filled only while empty, by a beat whose buffer
  // is still shifting, and left when that buffer frees.
  assign park_load  = |to_park;
  assign park_leave = |from_park;

  always_ff @(posedge core_clk) begin
    if (!park_valid) begin
      park_words   <= head.data;
      park_left    <= push_last_word;
      park_row_end <= push_row_end;
      park_tile    <= head.dest;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (park_valid) begin
      park_valid <= !park_leave;
    end else begin
      park_valid <= park_load;
    end
  end

endmodule
