// ======================================================================
// rfe_halo_controller.sv  Halo word read prefetch and write
// ======================================================================

module rfe_halo_controller (
  input  logic         tile_clk,
  input  logic         rst_n,

  // Free-running clock and gate state, read only by the assertions
  input  logic         core_clk,
  input  logic         tile_open,

  // Tile halo links
  output logic [39:0]  rd_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  input  logic         rd_restart,
  input  logic [39:0]  wr_data,
  input  logic         wr_valid,
  input  logic         wr_last,
  output logic         wr_ready,

  // Halo memory
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [159:0] ram_wdata,
  input  logic [159:0] ram_rdata,

  output logic         busy
);

  // ----------------------------------------------------------------------
  // Write collection
  // ----------------------------------------------------------------------
  logic [159:0] write_word;
  logic [1:0]   write_beat;
  logic [7:0]   write_column;
  logic         write_accept;
  logic         write_issue;

  assign write_accept = wr_valid && wr_ready;
  assign write_issue  = write_accept && (write_beat == 2'd3);

  always_ff @(posedge tile_clk) begin
    if (write_accept) begin
      write_word <= {wr_data, write_word[159:40]};
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      wr_ready     <= 1'b0;
      write_beat   <= 2'd0;
      write_column <= 8'd0;
    end else begin
      wr_ready <= 1'b1;
      if (write_accept) begin
        write_beat <= write_beat + 2'd1;
      end
      if (write_issue) begin
        write_column <= wr_last ? 8'd0 : write_column + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read prefetch
  // ----------------------------------------------------------------------
  logic [159:0] read_word;
  logic [1:0]   read_beat;
  logic [7:0]   read_column;
  logic         read_capture;
  logic         read_on_pins;
  logic         read_due;
  logic         read_issue;
  logic         read_take;

  assign read_on_pins = ram_ce && !ram_we;
  assign read_take    = rd_valid && rd_ready;
  assign read_due     = !rd_valid && !read_on_pins && !read_capture;

  // A write collected in this cycle goes to the macro first
  assign read_issue = read_due && !rd_restart && !write_issue;

  always_ff @(posedge tile_clk) begin
    if (read_capture && !rd_restart) begin
      read_word <= ram_rdata;
    end else if (read_take) begin
      read_word <= {read_word[39:0], read_word[159:40]};
    end
  end

  // A restart drops the offered word and any read still in flight
  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      read_beat    <= 2'd0;
      read_column  <= 8'd0;
      read_capture <= 1'b0;
    end else if (rd_restart) begin
      rd_valid     <= 1'b0;
      read_beat    <= 2'd0;
      read_column  <= 8'd0;
      read_capture <= 1'b0;
    end else begin
      read_capture <= read_on_pins;
      if (read_capture) begin
        rd_valid <= 1'b1;
      end else if (read_take && (read_beat == 2'd3)) begin
        rd_valid    <= 1'b0;
        read_column <= read_column + 8'd1;
      end
      if (read_take) begin
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  assign rd_data = read_word[39:0];

  // ----------------------------------------------------------------------
  // Macro access
  // ----------------------------------------------------------------------
  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      ram_ce   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_ce <= write_issue || read_issue;
      ram_we <= write_issue;
      if (write_issue) begin
        ram_addr <= write_column;
      end else if (read_issue) begin
        ram_addr <= read_column;
      end
    end
  end

  assign ram_wdata = write_word;

  assign busy = (write_beat != 2'd0) || ram_ce || read_capture || !rd_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------
  macro_idle_when_stopped: assert property (
    @(posedge core_clk) disable iff (!rst_n) !ram_ce || tile_open
  );

  one_access_a_cycle: assert property (
    @(posedge tile_clk) disable iff (!rst_n) !(read_issue && write_issue)
  );

endmodule
