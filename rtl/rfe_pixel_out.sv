// ======================================================================
// rfe_pixel_out.sv  Pixel beat packing and output skid buffer
// ======================================================================

module rfe_pixel_out
  import rfe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  input  logic [3:0]                 lane_valid,
  input  logic [4*PIXEL_BITS-1:0]    lane_pixel,
  input  logic                       lane_last,
  output logic                       advance,

  output logic [PIX_BEAT_BITS-1:0]   pix_out_data,
  output logic                       pix_out_valid,
  output logic                       pix_out_last,
  input  logic                       pix_out_ready,

  output logic                       idle
);

  localparam int PAIR_BITS = 2 * PIXEL_BITS;

  // ----------------------------------------------------------------------
  // Packing
  // ----------------------------------------------------------------------
  // Lanes deliver four pixels, or two on lanes 0 and 1 at a region's right
  // edge. Every region holds a multiple of four pixels, so at most one pair
  // waits for the next cycle and none is left at a block end.
  logic                     pair_valid;
  logic [PAIR_BITS-1:0]     pair;
  logic                     take_four;
  logic                     take_two;
  logic                     beat_valid;
  logic [PIX_BEAT_BITS-1:0] beat;

  assign take_four = advance & (&lane_valid);
  assign take_two  = advance & (&lane_valid[1:0]) & ~(|lane_valid[3:2]);

  always_comb begin
    beat_valid = 1'b0;
    beat       = lane_pixel;
    if (take_four) begin
      beat_valid = 1'b1;
      if (pair_valid) begin
        beat = {lane_pixel[PAIR_BITS-1:0], pair};
      end
    end else if (take_two && pair_valid) begin
      beat_valid = 1'b1;
      beat       = {lane_pixel[PAIR_BITS-1:0], pair};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
    end else if (take_four | take_two) begin
      pair_valid <= pair_valid ^ take_two;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_four) begin
      pair <= lane_pixel[4*PIXEL_BITS-1:PAIR_BITS];
    end else if (take_two) begin
      pair <= lane_pixel[PAIR_BITS-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Output register and skid
  // ----------------------------------------------------------------------
  logic                     out_valid;
  logic                     out_last;
  logic [PIX_BEAT_BITS-1:0] out_data;
  logic                     skid_valid;
  logic                     skid_last;
  logic [PIX_BEAT_BITS-1:0] skid_data;
  logic                     out_free;

  assign out_free = ~out_valid | pix_out_ready;
  assign advance  = ~skid_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else begin
        out_data <= beat;
        out_last <= lane_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!out_free && beat_valid) begin
      skid_data <= beat;
      skid_last <= lane_last;
    end
  end

  assign pix_out_data  = out_data;
  assign pix_out_valid = out_valid & core_rst_n;
  assign pix_out_last  = out_last;

  assign idle = ~(pair_valid | out_valid | skid_valid);

endmodule
