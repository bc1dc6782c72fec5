// ======================================================================
// ring_tb.sv  Chain of three ring nodes with core crossings
// ======================================================================

module ring_tb;

  localparam int NODES = 3;
  localparam int TOP_REGS = 16;
  localparam int TILE_REGS = 4;
  localparam logic [31:0] STRIPE_RESET = 32'd256;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [NODES-1:0] core_rst_n = '0;
  logic core_run = 1'b1;

  always #5000 ring_clk = ~ring_clk;
  always #487 if (core_run) core_clk = ~core_clk;

  logic [7:0] link_data [NODES+1];
  logic       link_valid [NODES+1];
  logic [7:0] drive_data = '0;
  logic       drive_valid = 1'b0;

  assign link_data[0]  = drive_data;
  assign link_valid[0] = drive_valid;

  // ----------------------------------------------------------------------
  // Nodes: one like the top's, two like a tile's
  // ----------------------------------------------------------------------
  logic [TOP_REGS*32-1:0]  top_cfg;
  logic [TOP_REGS*32-1:0]  top_status = '0;
  logic [TILE_REGS*32-1:0] tile_cfg [2];
  logic [TILE_REGS*32-1:0] tile_status [2];
  logic                    wr_valid [NODES];
  logic [7:0]              wr_addr [NODES];
  logic [31:0]             wr_data [NODES];

  rfe_ring_node #(
    .REGS     (TOP_REGS),
    .RW_MASK  (16'h0001),
    .RW_RESET ('0)
  ) u_top_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (link_data[0]),
    .ring_in_valid  (link_valid[0]),
    .ring_out_data  (link_data[1]),
    .ring_out_valid (link_valid[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n[0]),
    .cfg_core       (top_cfg),
    .status_core    (top_status),
    .wr_core_valid  (wr_valid[0]),
    .wr_core_addr   (wr_addr[0]),
    .wr_core_data   (wr_data[0]),
    .status_quiet   (1'b1),
    .core_synced    (),
    .ring_pending   ()
  );

  for (genvar t = 0; t < 2; t++) begin : g_tile
    rfe_ring_node #(
      .REGS     (TILE_REGS),
      .RW_MASK  (4'b0001),
      .RW_RESET ({96'b0, STRIPE_RESET}),
      .RW_BITS  ({96'b0, 32'h0000_01FF})
    ) u_tile_node (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_data   (link_data[t+1]),
      .ring_in_valid  (link_valid[t+1]),
      .ring_out_data  (link_data[t+2]),
      .ring_out_valid (link_valid[t+2]),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n[t+1]),
      .cfg_core       (tile_cfg[t]),
      .status_core    (tile_status[t]),
      .wr_core_valid  (wr_valid[t+1]),
      .wr_core_addr   (wr_addr[t+1]),
      .wr_core_data   (wr_data[t+1]),
      .status_quiet   (1'b1),
      .core_synced    (),
      .ring_pending   ()
    );
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // ----------------------------------------------------------------------
  // Write events seen by each core
  // ----------------------------------------------------------------------
  logic [39:0] events [NODES][$];

  for (genvar n = 0; n < NODES; n++) begin : g_events
    always @(posedge core_clk) begin
      if (wr_valid[n]) begin
        events[n].push_back({wr_addr[n], wr_data[n]});
      end
    end
  end

  task automatic expect_events(input int node, input logic [39:0] wanted [$]);
    if (events[node].size() != wanted.size()) begin
      fail($sformatf("node %0d: %0d write events, expected %0d", node, events[node].size(), wanted.size()));
    end else begin
      for (int i = 0; i < wanted.size(); i++) begin
        if (events[node][i] !== wanted[i]) begin
          fail($sformatf("node %0d event %0d: %h, expected %h", node, i, events[node][i], wanted[i]));
        end
      end
    end
    events[node].delete();
    checks++;
  endtask

  task automatic no_events(input int node);
    if (events[node].size() != 0) begin
      fail($sformatf("node %0d: %0d unexpected write events, first %h", node, events[node].size(), events[node][0]));
    end
    events[node].delete();
    checks++;
  endtask

  task automatic expect_no_events();
    for (int n = 0; n < NODES; n++) begin
      no_events(n);
    end
  endtask

  // ----------------------------------------------------------------------
  // No valid byte leaves a node in reset
  // ----------------------------------------------------------------------
  always @(posedge ring_clk) begin
    if ((!u_top_node.ring_reset_n && link_valid[1] !== 1'b0)
        || (!g_tile[0].u_tile_node.ring_reset_n && link_valid[2] !== 1'b0)
        || (!g_tile[1].u_tile_node.ring_reset_n && link_valid[3] !== 1'b0)) begin
      fail("ring_out_valid high in ring reset");
    end
  end

  // ----------------------------------------------------------------------
  // Status age
  // ----------------------------------------------------------------------
  // Register 15 of the top node changes every few ring cycles, and its ring
  // mirror must always equal one of the values of the last 8 ring cycles.
  // The check pauses while the core clock is stopped.
  logic [31:0] status_history [$];
  int          age_checks = 0;
  int          age_hold = 16;

  always @(negedge ring_clk) begin
    if ($urandom_range(0, 3) == 0) begin
      top_status[32*15 +: 32] = $urandom;
    end
  end

  always @(posedge ring_clk) begin
    status_history.push_back(top_status[32*15 +: 32]);
    if (status_history.size() > 9) begin
      void'(status_history.pop_front());
    end
    age_hold = core_run ? ((age_hold > 0) ? age_hold - 1 : 0) : 16;
    if (age_hold == 0 && core_rst_n[0]) begin
      logic [31:0] mirror;
      mirror = u_top_node.g_reg[15].g_status.mirror;
      if (!(mirror inside {status_history})) begin
        fail($sformatf("status mirror %h older than 8 ring cycles", mirror));
      end
      age_checks++;
    end
  end

  // ----------------------------------------------------------------------
  // Ring output monitor
  // ----------------------------------------------------------------------
  // Bytes are collected into frames of up to six, and an idle cycle closes a
  // frame early.
  typedef logic [7:0] frame_t [$];
  frame_t seen_frames [$];
  frame_t current;

  always @(posedge ring_clk) begin
    if (link_valid[NODES] === 1'b1) begin
      current.push_back(link_data[NODES]);
      if (current.size() == 6) begin
        seen_frames.push_back(current);
        current = {};
      end
    end else if (current.size() != 0) begin
      seen_frames.push_back(current);
      current = {};
    end
  end

  // ----------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------
  task automatic send_bytes(input frame_t bytes, input bit gap_after);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      drive_valid = 1'b1;
      drive_data  = bytes[i];
    end
    if (gap_after) begin
      @(negedge ring_clk);
      drive_valid = 1'b0;
      drive_data  = 8'hxx;
    end
  endtask

  function automatic frame_t make_frame(input logic [1:0] op, input logic [3:0] hop,
                                        input logic [7:0] addr, input logic [31:0] data);
    frame_t bytes;
    logic [7:0] head;
    head  = {op, 2'b00, hop};
    bytes = {head, addr, data[7:0], data[15:8], data[23:16], data[31:24]};
    return bytes;
  endfunction

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      drive_valid = 1'b0;
    end
  endtask

  task automatic expect_frame(input frame_t wanted, input string what);
    frame_t got;
    if (seen_frames.size() == 0) begin
      fail($sformatf("%s: no frame at the ring output", what));
      return;
    end
    got = seen_frames.pop_front();
    if (got != wanted) begin
      fail($sformatf("%s: frame %p, expected %p", what, got, wanted));
    end
    checks++;
  endtask

  task automatic expect_no_frame(input string what);
    if (seen_frames.size() != 0) begin
      fail($sformatf("%s: %0d unexpected frames, first %p", what, seen_frames.size(), seen_frames[0]));
      seen_frames.delete();
    end
    checks++;
  endtask

  // One access through the whole chain: the frame is sent, and the frame at
  // the end of the chain must carry the new operation, the hop count less
  // three and, for a read, the value given
  task automatic access(input logic [1:0] op, input int node, input logic [7:0] addr,
                        input logic [31:0] data, input logic [31:0] read_value, input string what);
    frame_t wanted;
    send_bytes(make_frame(op, 4'(node), addr, data), 1'b1);
    idle_cycles(NODES + 1);
    wanted = make_frame(OP_DONE, 4'(node - NODES), addr, (op == OP_READ) ? read_value : data);
    expect_frame(wanted, what);
  endtask

  function automatic logic [31:0] tile_stripe(input int t);
    return tile_cfg[t][31:0];
  endfunction

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  logic [31:0] value;

  initial begin
    tile_status[0] = '0;
    tile_status[1] = '0;
    core_rst_n = '0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    core_rst_n = '1;
    ring_rst_n = 1'b1;
    idle_cycles(10);

    // Reset values reach the core
    if (tile_stripe(0) !== STRIPE_RESET || tile_stripe(1) !== STRIPE_RESET || top_cfg !== '0) begin
      fail("configuration after reset");
    end
    checks++;

    // Write and read back a read/write register, whose bits past 8 read 0
    access(OP_WRITE, 1, 8'h00, 32'hFFFF_FEF1, '0, "write tile 0 stripe");
    idle_cycles(8);
    if (tile_stripe(0) !== 32'hF1 || tile_stripe(1) !== STRIPE_RESET) begin
      fail($sformatf("stripe after write: %h %h", tile_stripe(0), tile_stripe(1)));
    end
    checks++;
    expect_events(1, '{{8'h00, 32'hFFFF_FEF1}});
    no_events(0);
    no_events(2);
    access(OP_READ, 1, 8'h00, 32'hDEAD_BEEF, 32'h0000_00F1, "read tile 0 stripe");
    access(OP_READ, 2, 8'h00, 32'h0, STRIPE_RESET, "read tile 1 stripe");
    access(OP_WRITE, 0, 8'h00, 32'hA5A5_0003, '0, "write top enable");
    idle_cycles(8);
    if (top_cfg[31:0] !== 32'hA5A5_0003 || top_cfg[TOP_REGS*32-1:32] !== '0) begin
      fail("top configuration after write");
    end
    checks++;
    access(OP_READ, 0, 8'h00, 32'h0, 32'hA5A5_0003, "read top enable");
    expect_events(0, '{{8'h00, 32'hA5A5_0003}});

    // Status registers and their age
    tile_status[1][63:32] = 32'h1234_5678;
    top_status[32*9 +: 32] = 32'hCAFE_0009;
    idle_cycles(8);
    access(OP_READ, 2, 8'h01, 32'h0, 32'h1234_5678, "read tile 1 status");
    access(OP_READ, 0, 8'h09, 32'h0, 32'hCAFE_0009, "read top counter 1");
    access(OP_READ, 2, 8'h02, 32'h0, 32'h0, "read tile 1 register 2");
    for (int trial = 0; trial < 8; trial++) begin
      // The address byte reaches the node 8 ring cycles after the change
      @(negedge ring_clk);
      value = $urandom;
      tile_status[0][95:64] = value;
      repeat (5 + trial % 2) @(negedge ring_clk);
      send_bytes(make_frame(OP_READ, 4'd1, 8'h02, 32'h0), 1'b1);
      idle_cycles(NODES + 1);
      expect_frame(make_frame(OP_DONE, 4'(1 - NODES), 8'h02, value), $sformatf("status age trial %0d", trial));
    end

    // Writes to read-only and absent addresses reach the core only
    access(OP_WRITE, 2, 8'h01, 32'h0000_0100, '0, "write tile 1 status");
    access(OP_WRITE, 2, 8'h40, 32'h7777_8888, '0, "write tile 1 absent address");
    access(OP_READ, 2, 8'h40, 32'h5555_5555, 32'h0, "read tile 1 absent address");
    access(OP_READ, 2, 8'h01, 32'h0, 32'h1234_5678, "read tile 1 status after write");
    idle_cycles(4);
    expect_events(2, '{{8'h01, 32'h0000_0100}, {8'h40, 32'h7777_8888}});
    if (tile_stripe(1) !== STRIPE_RESET) fail("tile 1 stripe changed by other writes");
    checks++;

    // Frames that no node takes, done frames and other operations pass on
    send_bytes(make_frame(OP_WRITE, 4'd5, 8'h00, 32'h1111_2222), 1'b1);
    idle_cycles(NODES + 1);
    expect_frame(make_frame(OP_WRITE, 4'd2, 8'h00, 32'h1111_2222), "write past the chain");
    send_bytes(make_frame(OP_DONE, 4'd0, 8'h00, 32'h3333_4444), 1'b1);
    idle_cycles(NODES + 1);
    expect_frame(make_frame(OP_DONE, 4'd13, 8'h00, 32'h3333_4444), "done frame at hop 0");
    send_bytes(make_frame(2'b00, 4'd1, 8'h00, 32'h5555_6666), 1'b1);
    idle_cycles(NODES + 1);
    expect_frame(make_frame(2'b00, 4'd14, 8'h00, 32'h5555_6666), "operation 00");
    if (tile_stripe(0) !== 32'hF1) fail("stripe changed by a frame not taken");
    checks++;
    expect_no_events();

    // A frame cut by an idle cycle is not performed and the next one aligns
    send_bytes({8'h41, 8'h00, 8'h99, 8'h00, 8'h00}, 1'b1);
    idle_cycles(NODES + 1);
    expect_frame({8'hCE, 8'h00, 8'h99, 8'h00, 8'h00}, "cut frame");
    access(OP_READ, 1, 8'h00, 32'h0, 32'h0000_00F1, "read after cut frame");
    idle_cycles(8);
    if (tile_stripe(0) !== 32'hF1) fail("cut frame reached the core");
    checks++;
    expect_no_events();

    // Back-to-back frames without idle cycles
    send_bytes(make_frame(OP_WRITE, 4'd2, 8'h00, 32'h0000_0033), 1'b0);
    send_bytes(make_frame(OP_READ, 4'd2, 8'h00, 32'h0), 1'b0);
    send_bytes(make_frame(OP_READ, 4'd1, 8'h00, 32'h0), 1'b0);
    send_bytes(make_frame(OP_WRITE, 4'd1, 8'h00, 32'h0000_0044), 1'b1);
    idle_cycles(NODES + 2);
    expect_frame(make_frame(OP_DONE, 4'(2 - NODES), 8'h00, 32'h0000_0033), "train 1");
    expect_frame(make_frame(OP_DONE, 4'(2 - NODES), 8'h00, 32'h0000_0033), "train 2");
    expect_frame(make_frame(OP_DONE, 4'(1 - NODES), 8'h00, 32'h0000_00F1), "train 3");
    expect_frame(make_frame(OP_DONE, 4'(1 - NODES), 8'h00, 32'h0000_0044), "train 4");
    idle_cycles(8);
    if (tile_stripe(0) !== 32'h44 || tile_stripe(1) !== 32'h33) fail("stripes after train");
    checks++;
    expect_events(1, '{{8'h00, 32'h0000_0044}});
    expect_events(2, '{{8'h00, 32'h0000_0033}});

    // Ring reset alone, in the middle of a frame train
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send_bytes(make_frame(OP_WRITE, 4'd1, 8'h00, 32'h0000_0700 + i), 1'b0);
        end
        idle_cycles(1);
      end
      begin
        repeat (12) @(posedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    idle_cycles(NODES + 8);
    // The first frame passes and the second is cut by the reset. Nothing
    // follows, because the train has no idle cycle until its end.
    expect_frame(make_frame(OP_DONE, 4'(1 - NODES), 8'h00, 32'h0000_0700), "frame before ring reset");
    if (seen_frames.size() != 1 || seen_frames[0].size() >= 6 || seen_frames[0][0] != 8'hCE) begin
      fail($sformatf("frames around ring reset: %p", seen_frames));
    end
    seen_frames.delete();
    checks++;
    if (tile_stripe(0) !== STRIPE_RESET || tile_stripe(1) !== STRIPE_RESET || top_cfg !== '0) begin
      fail($sformatf("configuration after ring reset: %h %h %h", tile_stripe(0), tile_stripe(1), top_cfg[31:0]));
    end
    checks++;
    expect_events(1, '{{8'h00, 32'h0000_0700}});
    no_events(0);
    no_events(2);
    access(OP_READ, 1, 8'h00, 32'h0, STRIPE_RESET, "read right after ring reset");
    access(OP_READ, 2, 8'h01, 32'h0, 32'h1234_5678, "status after ring reset");

    // Core reset alone: the core copy returns to reset and is refreshed
    access(OP_WRITE, 1, 8'h00, 32'h0000_0055, '0, "write before core reset");
    idle_cycles(8);
    expect_events(1, '{{8'h00, 32'h0000_0055}});
    @(posedge core_clk);
    core_rst_n[1] = 1'b0;
    repeat (16) @(posedge core_clk);
    if (tile_stripe(0) !== STRIPE_RESET) fail("core copy in core reset");
    checks++;
    core_rst_n[1] = 1'b1;
    idle_cycles(8);
    if (tile_stripe(0) !== 32'h55) fail($sformatf("core copy after core reset: %h", tile_stripe(0)));
    checks++;
    expect_no_events();
    access(OP_WRITE, 1, 8'h03, 32'h0000_0066, '0, "write right after core reset");
    idle_cycles(4);
    expect_events(1, '{{8'h03, 32'h0000_0066}});

    // Writes while the core clock is stopped: the first and the last arrive
    core_run = 1'b0;
    access(OP_WRITE, 2, 8'h01, 32'h0000_0001, '0, "write with core stopped 1");
    access(OP_WRITE, 2, 8'h01, 32'h0000_0002, '0, "write with core stopped 2");
    access(OP_WRITE, 2, 8'h01, 32'h0000_0003, '0, "write with core stopped 3");
    core_run = 1'b1;
    idle_cycles(12);
    expect_events(2, '{{8'h01, 32'h0000_0001}, {8'h01, 32'h0000_0003}});

    // A read in the first frame after a ring reset returns current status
    idle_cycles(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    tile_status[0][63:32] = 32'h0BAD_F00D;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    access(OP_READ, 1, 8'h01, 32'h0, 32'h0BAD_F00D, "first read after ring reset");
    expect_no_events();
    expect_no_frame("end");

    if (age_checks < 500) fail($sformatf("only %0d status age checks", age_checks));
    $display("ring_tb: %0d checks, %0d status age checks, %0d errors", checks, age_checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
