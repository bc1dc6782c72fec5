// ======================================================================
// rfe_top_x_tb.sv  Four-state reset check of the top
// ======================================================================

`timescale 1ns / 1ps

module rfe_top_x_tb;

  import rfe_pkg::*;

  // ======================================================================
  // Timing
  // ======================================================================
  localparam real CORE_PERIOD       = 1.0;
  localparam real RING_PERIOD       = 10.0;
  localparam real RING_OFFSET       = 3.3;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  RESET_GRACE       = 3;
  localparam int  RUN_CORE_CYCLES   = 3000;
  localparam int  RING_SETTLE       = 20;
  localparam int  LINK_DEPTH        = 4096;
  localparam      CASE_DIR          = "tests/cases/top_edges";

  // ======================================================================
  // Ports and design
  // ======================================================================
  reg                       core_clk      = 1'b0;
  reg                       ring_clk      = 1'b0;
  reg                       core_rst_n    = 1'b1;
  reg                       ring_rst_n    = 1'b1;
  reg  [255:0]              s_axis_tdata  = 256'h0;
  reg  [31:0]               s_axis_tkeep  = 32'h0;
  reg                       s_axis_tvalid = 1'b0;
  wire                      s_axis_tready;
  reg                       s_axis_tlast  = 1'b0;
  reg  [2:0]                s_axis_tdest  = 3'h0;
  wire [1023:0]             m_axis_tdata;
  wire [7:0]                m_axis_tvalid;
  reg  [7:0]                m_axis_tready = 8'hff;
  wire [7:0]                m_axis_tlast;
  reg  [7:0]                ring_in_data  = 8'h0;
  reg                       ring_in_valid = 1'b0;
  wire [7:0]                ring_out_data;
  wire                      ring_out_valid;
  reg                       scan_en       = 1'b0;
  reg                       test_mode     = 1'b0;
  reg  [TOP_SCAN_PORTS-1:0] scan_in       = {TOP_SCAN_PORTS{1'b0}};
  wire [TOP_SCAN_PORTS-1:0] scan_out;

  rfe_top dut (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ======================================================================
  // Clocks
  // ======================================================================
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ======================================================================
  // Unknown checks
  // ======================================================================
  // Handshake outputs are checked from three edges into the reset, and
  // m_axis_tlast once the minimum reset length has passed, because its
  // output registers clear only as the pipeline behind them flushes.
  reg core_check = 1'b0;
  reg last_check = 1'b0;
  reg ring_check = 1'b0;
  integer unknowns = 0;

  always @(negedge core_clk) begin
    if ((core_check && (^{s_axis_tready, m_axis_tvalid} === 1'bx)) ||
        (last_check && (^m_axis_tlast === 1'bx))) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) begin
        $display("%0.1f ns: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check && (ring_out_valid === 1'bx || ring_out_valid === 1'bz)) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) begin
        $display("%0.1f ns: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  // ======================================================================
  // Link traffic
  // ======================================================================
  reg [291:0] link_mem [0:LINK_DEPTH-1];
  reg [31:0]  meta_mem [0:18];
  reg         link_run    = 1'b0;
  integer     link_next   = 0;
  integer     pixel_beats = 0;
  integer     tile;
  integer     stream;

  initial begin
    $readmemh({CASE_DIR, "/meta.hex"}, meta_mem);
    $readmemh({CASE_DIR, "/link.hex"}, link_mem, 0, meta_mem[0] - 1);
  end

  // Beats change on the falling edge and are counted a quarter period
  // later, ahead of the rising edge that takes them.
  always @(negedge core_clk) begin
    if (link_run && link_next < meta_mem[0]) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdest, s_axis_tkeep, s_axis_tdata} = link_mem[link_next];
    end else begin
      s_axis_tvalid = 1'b0;
    end
    #(CORE_PERIOD / 4.0);
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      link_next = link_next + 1;
    end
    for (stream = 0; stream < TILES; stream = stream + 1) begin
      if (m_axis_tvalid[stream] === 1'b1) begin
        pixel_beats = pixel_beats + 1;
      end
    end
  end

  // ======================================================================
  // Ring write
  // ======================================================================
  task ring_write(input [3:0] hop, input [7:0] address, input [31:0] data);
    reg [47:0] frame;
    integer    i;
    begin
      frame = {data, address, 2'b01, 2'b00, hop};
      for (i = 0; i < 6; i = i + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = frame[8 * i +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h0;
    end
  endtask

  // ======================================================================
  // Sequence
  // ======================================================================
  // Both resets start released, so every flip-flop holds X until the
  // asynchronous assertion.
  initial begin
    repeat (4) @(posedge ring_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        repeat (RESET_GRACE) @(posedge core_clk);
        core_check = 1'b1;
        repeat (CORE_RESET_CYCLES - RESET_GRACE) @(posedge core_clk);
        #(CORE_PERIOD / 8.0);
        core_rst_n = 1'b1;
        last_check = 1'b1;
      end
      begin
        repeat (RESET_GRACE) @(posedge ring_clk);
        ring_check = 1'b1;
        repeat (RING_RESET_CYCLES - RESET_GRACE) @(posedge ring_clk);
        #(RING_PERIOD / 8.0);
        ring_rst_n = 1'b1;
      end
    join

    // configuration of the case, every tile enabled
    repeat (4) @(posedge ring_clk);
    for (tile = 0; tile < TILES; tile = tile + 1) begin
      ring_write(tile + 1, 8'h00, meta_mem[10 + tile]);
    end
    ring_write(4'd0, 8'h00, 32'h0000_00ff);
    repeat (RING_SETTLE) @(posedge ring_clk);

    // one pass of the link, then the streams drain
    link_run = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("%0d of %0d link beats taken, %0d pixel beats out", link_next, meta_mem[0], pixel_beats);
    if (link_next != meta_mem[0]) begin
      unknowns = unknowns + 1;
      $display("FAIL: link stopped at beat %0d", link_next);
    end

    if (unknowns == 0) begin
      $display("PASS: control outputs known after reset");
      $finish;
    end else begin
      $display("FAIL: %0d samples with unknown control outputs", unknowns);
      $fatal(1, "control outputs unknown after reset");
    end
  end

endmodule
