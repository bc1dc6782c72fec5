// ======================================================================
// rfe_sample_store.sv  Four-bank sample store of decoded blocks
// ======================================================================

module rfe_sample_store
  import rfe_pkg::*;
(
  input  logic                              wr_clk,
  input  logic                              rd_clk,
  input  logic                              rst_n,

  input  logic                              wr_en,
  input  logic [SLOT_BITS-1:0]              wr_slot,
  input  logic [3:0]                        wr_index,
  input  logic [PLANES-1:0][SAMPLE_BITS-1:0] wr_data,

  input  logic                              rd_en,
  input  logic [SLOT_BITS-1:0]              rd_slot,
  input  logic [2:0]                        rd_row,
  input  logic                              rd_half,
  output logic [4*SAMPLE_BITS-1:0]          rd_data
);

  localparam int BANKS      = 4;
  localparam int BANK_WORDS = STORE_BLOCKS * 16;
  localparam int ADDR_BITS  = $clog2(BANK_WORDS);

  function automatic logic [1:0] bank_of(input logic odd_row, input logic [1:0] column);
    return column + {odd_row, 1'b0};
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_of(input logic [SLOT_BITS-1:0] slot,
                                                       input logic [2:0] row,
                                                       input logic       half);
    return ADDR_BITS'(slot * 16 + {row, half});
  endfunction

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------
  // Sample i of plane p lies at row 2 (i div 4) + dy and column
  // 2 (i mod 4) + dx of the block.
  logic [PLANES-1:0][2:0]                 plane_row;
  logic [PLANES-1:0][1:0]                 plane_column;
  logic [PLANES-1:0][1:0]                 plane_bank;
  logic [ADDR_BITS-1:0]                   read_address;
  logic [BANKS-1:0][SAMPLE_BITS-1:0]      bank_read;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    assign plane_row[plane]    = {wr_index[3:2], 1'b0} + 3'(plane / 2);
    assign plane_column[plane] = {wr_index[0], 1'b0} + 2'(plane % 2);
    assign plane_bank[plane]   = bank_of(plane_row[plane][0], plane_column[plane]);
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [SAMPLE_BITS-1:0] word [BANK_WORDS];
    logic                   write;
    logic [ADDR_BITS-1:0]   write_address;
    logic [SAMPLE_BITS-1:0] write_data;

    always_comb begin
      write         = 1'b0;
      write_address = '0;
      write_data    = '0;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (plane_bank[plane] == 2'(bank)) begin
          write         = wr_en;
          write_address = address_of(wr_slot, plane_row[plane], wr_index[1]);
          write_data    = wr_data[plane];
        end
      end
    end

    always_ff @(posedge wr_clk) begin
      if (write) begin
        word[write_address] <= write_data;
      end
    end

    assign bank_read[bank] = word[read_address];
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------
  logic [3:0][1:0]                        column_bank;
  logic [4*SAMPLE_BITS-1:0]               read_word;

  assign read_address = address_of(rd_slot, rd_row, rd_half);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      column_bank[lane] = bank_of(rd_row[0], 2'(lane));
      read_word[SAMPLE_BITS*lane +: SAMPLE_BITS] = bank_read[column_bank[lane]];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (rd_en) begin
      rd_data <= read_word;
    end
  end

  // ----------------------------------------------------------------------
  // Bank conflict checks
  // ----------------------------------------------------------------------
  always_ff @(posedge wr_clk) begin
    if (rst_n && wr_en) begin
      for (int first = 0; first < PLANES; first++) begin
        for (int second = first + 1; second < PLANES; second++) begin
          assert (plane_bank[first] != plane_bank[second])
            else $error("sample store: write bank conflict, planes %0d and %0d in bank %0d",
                        first, second, plane_bank[first]);
        end
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rst_n && rd_en) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          assert (column_bank[first] != column_bank[second])
            else $error("sample store: read bank conflict, columns %0d and %0d in bank %0d",
                        first, second, column_bank[first]);
        end
      end
    end
  end

endmodule
