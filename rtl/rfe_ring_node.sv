// ======================================================================
// rfe_ring_node.sv  Register ring node with core crossings
// ======================================================================

module rfe_ring_node #(
  parameter int                 REGS     = 16,
  parameter logic [REGS-1:0]    RW_MASK  = '0,
  parameter logic [REGS*32-1:0] RW_RESET = '0,
  parameter logic [REGS*32-1:0] RW_BITS  = '1
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic [REGS*32-1:0]   cfg_core,
  output logic                 cfg_valid,
  // Status of a read/write address is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REGS*32-1:0]   status_core,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 wr_core_valid,
  output logic [7:0]           wr_core_addr,
  output logic [31:0]          wr_core_data,
  // Crossing state for a stoppable core clock. status_quiet is high while
  // status_core can change only through a write event or a core reset.
  // core_synced says that the core copy is valid and that the ring holds
  // the status present since status_quiet rose. ring_pending, a ring_clk
  // register, says that a configuration or write event has yet to reach
  // the core.
  input  logic                 status_quiet,
  output logic                 core_synced,
  output logic                 ring_pending
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  // ======================================================================
  // Ring domain
  // ======================================================================
  logic ring_reset_n;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // ----------------------------------------------------------------------
  // Frame alignment
  // ----------------------------------------------------------------------
  // Bytes are dropped in reset and, if a frame was arriving when the reset
  // ended, until the next idle cycle, because a cut frame cannot be aligned.
  logic       aligned;
  logic [2:0] byte_index;
  logic       in_frame;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      aligned    <= ~ring_in_valid;
      byte_index <= '0;
    end else if (!ring_in_valid) begin
      aligned    <= 1'b1;
      byte_index <= '0;
    end else if (aligned) begin
      byte_index <= (byte_index == 3'd5) ? 3'd0 : byte_index + 3'd1;
    end
  end

  assign in_frame = aligned & ring_in_valid & ring_reset_n;

  // ----------------------------------------------------------------------
  // Frame decode
  // ----------------------------------------------------------------------
  logic [1:0]  op_in;
  logic [3:0]  hop_in;
  logic        take_frame;
  logic        frame_taken;
  logic        frame_read;
  logic [7:0]  frame_addr;
  logic [23:0] write_low;
  logic [31:0] read_value;
  logic        write_fire;
  logic [31:0] write_value;
  logic [REGS*32-1:0] reg_view;

  assign op_in      = ring_in_data[7:6];
  assign hop_in     = ring_in_data[3:0];
  assign take_frame = in_frame & (byte_index == 3'd0) & (hop_in == 4'd0) & (op_in == OP_WRITE || op_in == OP_READ);

  function automatic logic [31:0] register_value(input logic [7:0] addr);
    if (int'(addr) < REGS) begin
      return reg_view[32*int'(addr) +: 32];
    end
    return '0;
  endfunction

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      frame_taken <= 1'b0;
    end else if (in_frame && byte_index == 3'd0) begin
      frame_taken <= take_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_frame) begin
      unique case (byte_index)
        3'd0: frame_read <= (op_in == OP_READ);
        3'd1: begin
          frame_addr <= ring_in_data;
          read_value <= register_value(ring_in_data);
        end
        3'd2: write_low[7:0]   <= ring_in_data;
        3'd3: write_low[15:8]  <= ring_in_data;
        3'd4: write_low[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign write_fire  = in_frame & (byte_index == 3'd5) & frame_taken & ~frame_read;
  assign write_value = {ring_in_data, write_low};

  // ----------------------------------------------------------------------
  // Forwarding
  // ----------------------------------------------------------------------
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (byte_index == 3'd0) begin
      out_byte[7:6] = take_frame ? OP_DONE : op_in;
      out_byte[3:0] = hop_in - 4'd1;
    end else if (byte_index >= 3'd2 && frame_taken && frame_read) begin
      out_byte = read_value[8*(byte_index-3'd2) +: 8];
    end
  end

  logic ring_out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  assign ring_out_valid = ring_out_valid_q & ring_reset_n;

  // ======================================================================
  // Crossings
  // ======================================================================
  // All three are toggle handshakes over a bus that is held from the toggle
  // until the acknowledge. Configuration and status circulate continuously,
  // so a round lost to a reset of one side is repeated within a few cycles.

  // ----------------------------------------------------------------------
  // Core presence
  // ----------------------------------------------------------------------
  // After a core reset the core stays down until the ring domain has seen it
  // down, so a reset of any length is seen. While the ring domain sees the
  // core down, or is itself in reset, it starts no configuration round and
  // holds the toggle at 0; core_down_seen rises a ring cycle after the
  // toggle is 0. A copy captured after core_up is therefore from a round
  // that the ring domain started after it had seen the core leave reset.
  logic core_up;
  logic core_up_sync1;
  logic core_up_sync2;
  logic core_down_seen;
  logic down_seen_sync1;
  logic down_seen_sync2;
  logic ring_sees_down;

  always_ff @(posedge core_clk) begin
    down_seen_sync1 <= core_down_seen;
  end

  always_ff @(posedge core_clk) begin
    down_seen_sync2 <= down_seen_sync1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else if (down_seen_sync2) begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    core_up_sync1 <= core_up;
  end

  always_ff @(posedge ring_clk) begin
    core_up_sync2 <= core_up_sync1;
  end

  assign ring_sees_down = ~core_up_sync2;

  // ----------------------------------------------------------------------
  // Configuration to core
  // ----------------------------------------------------------------------
  logic cfg_req;
  logic cfg_req_sync1;
  logic cfg_req_sync2;
  logic cfg_seen;
  logic cfg_ack_sync1;
  logic cfg_ack_sync2;
  logic cfg_load;
  logic cfg_capture;

  // ring_rst_n is asserted asynchronously, so no round is loaded at the
  // edge at which the registered reset takes effect
  assign cfg_load    = ring_rst_n & ring_reset_n & core_up_sync2 & (cfg_ack_sync2 == cfg_req);
  assign cfg_capture = core_up & (cfg_req_sync2 != cfg_seen);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_sees_down) begin
      cfg_req <= 1'b0;
    end else if (cfg_load) begin
      cfg_req <= ~cfg_req;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      core_down_seen <= 1'b0;
    end else begin
      core_down_seen <= ring_sees_down & ~cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_req_sync1 <= cfg_req;
  end

  always_ff @(posedge core_clk) begin
    cfg_req_sync2 <= cfg_req_sync1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_seen <= 1'b0;
    end else if (cfg_capture) begin
      cfg_seen <= cfg_req_sync2;
    end
  end

  // The copy keeps its reset values until the first capture after core_up
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_capture) begin
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    cfg_ack_sync1 <= cfg_seen;
  end

  always_ff @(posedge ring_clk) begin
    cfg_ack_sync2 <= cfg_ack_sync1;
  end

  // ----------------------------------------------------------------------
  // Status to ring
  // ----------------------------------------------------------------------
  logic st_req;
  logic st_req_sync1;
  logic st_req_sync2;
  logic st_seen;
  logic st_ack_sync1;
  logic st_ack_sync2;
  logic st_load;
  logic st_capture;

  // The ring side keeps capturing through a ring reset, so that a read right
  // after the reset still returns recent status
  assign st_load    = core_rst_n & (st_ack_sync2 == st_req);
  assign st_capture = (st_req_sync2 != st_seen);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_req <= 1'b0;
    end else if (st_load) begin
      st_req <= ~st_req;
    end
  end

  always_ff @(posedge ring_clk) begin
    st_req_sync1 <= st_req;
  end

  always_ff @(posedge ring_clk) begin
    st_req_sync2 <= st_req_sync1;
  end

  always_ff @(posedge ring_clk) begin
    st_seen <= st_req_sync2;
  end

  always_ff @(posedge core_clk) begin
    st_ack_sync1 <= st_seen;
  end

  always_ff @(posedge core_clk) begin
    st_ack_sync2 <= st_ack_sync1;
  end

  // ----------------------------------------------------------------------
  // Registers, held buses and mirrors
  // ----------------------------------------------------------------------
  logic [REGS*32-1:0] rw_regs;
  logic [REGS*32-1:0] status_mirror;

  for (genvar i = 0; i < REGS; i++) begin : g_reg
    if (RW_MASK[i]) begin : g_rw
      logic [31:0] stored;
      logic [31:0] value;
      logic [31:0] hold;
      logic [31:0] core_value;

      // Bits outside RW_BITS read 0, and their flops are left without a load
      always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
          stored <= RW_RESET[32*i +: 32];
        end else if (write_fire && frame_addr == 8'(i)) begin
          stored <= write_value;
        end
      end

      assign value = stored & RW_BITS[32*i +: 32];

      // A ring reset loads the reset value, because the core may capture the
      // held bus when the reset returns the toggle to 0.
      always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
          hold <= RW_RESET[32*i +: 32] & RW_BITS[32*i +: 32];
        end else if (cfg_load) begin
          hold <= value;
        end
      end

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          core_value <= RW_RESET[32*i +: 32];
        end else if (cfg_capture) begin
          core_value <= hold;
        end
      end

      assign rw_regs[32*i +: 32]       = value;
      assign status_mirror[32*i +: 32] = '0;
      assign cfg_core[32*i +: 32]      = core_value & RW_BITS[32*i +: 32];
    end else begin : g_status
      logic [31:0] hold;
      logic [31:0] mirror;

      always_ff @(posedge core_clk) begin
        if (st_load) begin
          hold <= status_core[32*i +: 32];
        end
      end

      always_ff @(posedge ring_clk) begin
        if (st_capture) begin
          mirror <= hold;
        end
      end

      assign rw_regs[32*i +: 32]       = '0;
      assign status_mirror[32*i +: 32] = mirror;
      assign cfg_core[32*i +: 32]      = '0;
    end
  end

  assign reg_view = rw_regs | status_mirror;

  // ----------------------------------------------------------------------
  // Write events to core
  // ----------------------------------------------------------------------
  // A write that meets a busy handshake waits in one pending slot, and a later
  // one replaces it. That only happens while core_clk is stopped or in reset,
  // since a handshake takes about three ring cycles and a frame six.
  logic        wr_req;
  logic        wr_req_sync1;
  logic        wr_req_sync2;
  logic        wr_seen;
  logic        wr_ack_sync1;
  logic        wr_ack_sync2;
  logic        wr_busy;
  logic        wr_send;
  logic        wr_pending;
  logic [39:0] wr_pending_event;
  logic [39:0] wr_event;
  logic        wr_hold_valid;
  logic [39:0] wr_hold;
  logic        wr_capture;

  assign wr_event = {frame_addr, write_value};
  assign wr_busy  = (wr_ack_sync2 != wr_req);
  assign wr_send  = ~wr_busy & (wr_pending | write_fire);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      wr_req        <= 1'b0;
      wr_hold_valid <= 1'b0;
      wr_pending    <= 1'b0;
    end else begin
      if (wr_send) begin
        wr_req        <= ~wr_req;
        wr_hold_valid <= 1'b1;
      end
      if (write_fire && (wr_busy || wr_pending)) begin
        wr_pending <= 1'b1;
      end else if (wr_send) begin
        wr_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (wr_send) begin
      wr_hold <= wr_pending ? wr_pending_event : wr_event;
    end
    if (write_fire && (wr_busy || wr_pending)) begin
      wr_pending_event <= wr_event;
    end
  end

  always_ff @(posedge core_clk) begin
    wr_req_sync1 <= wr_req;
  end

  always_ff @(posedge core_clk) begin
    wr_req_sync2 <= wr_req_sync1;
  end

  // The core follows the request in reset, so that a core reset alone does not
  // replay the last write
  assign wr_capture = (wr_req_sync2 != wr_seen);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_seen       <= wr_req_sync2;
      wr_core_valid <= 1'b0;
    end else begin
      wr_seen       <= wr_req_sync2;
      wr_core_valid <= wr_capture & wr_hold_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_capture) begin
      wr_core_addr <= wr_hold[39:32];
      wr_core_data <= wr_hold[31:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    wr_ack_sync1 <= wr_seen;
  end

  always_ff @(posedge ring_clk) begin
    wr_ack_sync2 <= wr_ack_sync1;
  end

  // ======================================================================
  // Crossings outstanding
  // ======================================================================
  // A configuration round loaded after a write is the second load after it,
  // counted from the edge of the write; the third load follows the core's
  // capture of that round. A ring reset counts as a write.
  logic [1:0] cfg_rounds;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || write_fire) begin
      cfg_rounds <= 2'd0;
    end else if (cfg_load && cfg_rounds != 2'd2) begin
      cfg_rounds <= cfg_rounds + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_pending <= (cfg_rounds != 2'd2) | wr_busy | wr_pending | write_fire;
  end

  // Status: a round loaded after the last change is acknowledged when the
  // next one is loaded. The counter restarts while status can change, and
  // in the cycle of a write event, whose effect on status_core comes at the
  // next edge.
  logic [1:0] st_rounds;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !status_quiet || wr_core_valid) begin
      st_rounds <= 2'd0;
    end else if (st_load && st_rounds != 2'd2) begin
      st_rounds <= st_rounds + 2'd1;
    end
  end

  assign core_synced = core_up & cfg_valid & (st_rounds == 2'd2);

endmodule
