// ======================================================================
// rfe_demosaic_lane.sv  Gradient-corrected demosaic of one window
// ======================================================================

module rfe_demosaic_lane
  import rfe_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      enable,
  input  logic                      in_valid,
  input  logic [25*SAMPLE_BITS-1:0] in_window,
  input  logic                      in_row_odd,
  input  logic                      in_col_odd,
  input  logic                      in_last,

  output logic                      out_valid,
  output logic [PIXEL_BITS-1:0]     out_pixel,
  output logic                      out_last,
  output logic                      idle
);

  // ----------------------------------------------------------------------
  // Window taps
  // ----------------------------------------------------------------------
  function automatic logic [SAMPLE_BITS-1:0] tap(input int dy, input int dx);
    return in_window[SAMPLE_BITS*(5*(dy+2)+(dx+2)) +: SAMPLE_BITS];
  endfunction

  // Sums reach 28,644 and -12,276, so 16 signed bits hold every one.
  localparam int SUM_BITS = 16;

  function automatic logic [SAMPLE_BITS-1:0] to_sample(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-1:0] rounded;
    rounded = (sum + SUM_BITS'(8)) >>> 4;
    if (rounded < 0) begin
      return '0;
    end
    if (rounded > 1023) begin
      return '1;
    end
    return rounded[SAMPLE_BITS-1:0];
  endfunction

  // ----------------------------------------------------------------------
  // Stage 1: pair sums
  // ----------------------------------------------------------------------
  logic                   s1_valid;
  logic                   s1_last;
  logic                   s1_row_odd;
  logic                   s1_col_odd;
  logic [SAMPLE_BITS-1:0] s1_center;
  logic [SAMPLE_BITS:0]   s1_h2;
  logic [SAMPLE_BITS:0]   s1_v2;
  logic [SAMPLE_BITS:0]   s1_fh2;
  logic [SAMPLE_BITS:0]   s1_fv2;
  logic [SAMPLE_BITS:0]   s1_diag_top;
  logic [SAMPLE_BITS:0]   s1_diag_bottom;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end else if (enable) begin
      s1_valid <= in_valid;
      s1_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (enable) begin
      s1_row_odd     <= in_row_odd;
      s1_col_odd     <= in_col_odd;
      s1_center      <= tap(0, 0);
      s1_h2          <= tap(0, -1) + tap(0, 1);
      s1_v2          <= tap(-1, 0) + tap(1, 0);
      s1_fh2         <= tap(0, -2) + tap(0, 2);
      s1_fv2         <= tap(-2, 0) + tap(2, 0);
      s1_diag_top    <= tap(-1, -1) + tap(-1, 1);
      s1_diag_bottom <= tap(1, -1) + tap(1, 1);
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: four-sample sums
  // ----------------------------------------------------------------------
  logic                   s2_valid;
  logic                   s2_last;
  logic                   s2_row_odd;
  logic                   s2_col_odd;
  logic [SAMPLE_BITS-1:0] s2_center;
  logic [SAMPLE_BITS:0]   s2_h2;
  logic [SAMPLE_BITS:0]   s2_v2;
  logic [SAMPLE_BITS:0]   s2_fh2;
  logic [SAMPLE_BITS:0]   s2_fv2;
  logic [SAMPLE_BITS+1:0] s2_n4;
  logic [SAMPLE_BITS+1:0] s2_f4;
  logic [SAMPLE_BITS+1:0] s2_d4;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
    end else if (enable) begin
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (enable) begin
      s2_row_odd <= s1_row_odd;
      s2_col_odd <= s1_col_odd;
      s2_center  <= s1_center;
      s2_h2      <= s1_h2;
      s2_v2      <= s1_v2;
      s2_fh2     <= s1_fh2;
      s2_fv2     <= s1_fv2;
      s2_n4      <= s1_h2 + s1_v2;
      s2_f4      <= s1_fh2 + s1_fv2;
      s2_d4      <= s1_diag_top + s1_diag_bottom;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: interpolation sums
  // ----------------------------------------------------------------------
  logic signed [SUM_BITS-1:0] p;
  logic signed [SUM_BITS-1:0] h2;
  logic signed [SUM_BITS-1:0] v2;
  logic signed [SUM_BITS-1:0] fh2;
  logic signed [SUM_BITS-1:0] fv2;
  logic signed [SUM_BITS-1:0] n4;
  logic signed [SUM_BITS-1:0] f4;
  logic signed [SUM_BITS-1:0] d4;
  logic signed [SUM_BITS-1:0] sum_green;
  logic signed [SUM_BITS-1:0] sum_row;
  logic signed [SUM_BITS-1:0] sum_col;
  logic signed [SUM_BITS-1:0] sum_diag;
  logic                       green_site;

  assign p   = SUM_BITS'(s2_center);
  assign h2  = SUM_BITS'(s2_h2);
  assign v2  = SUM_BITS'(s2_v2);
  assign fh2 = SUM_BITS'(s2_fh2);
  assign fv2 = SUM_BITS'(s2_fv2);
  assign n4  = SUM_BITS'(s2_n4);
  assign f4  = SUM_BITS'(s2_f4);
  assign d4  = SUM_BITS'(s2_d4);

  assign sum_green = 8 * p + 4 * n4 - 2 * f4;
  assign sum_row   = 10 * p + 8 * h2 - 2 * d4 - 2 * fh2 + fv2;
  assign sum_col   = 10 * p + 8 * v2 - 2 * d4 - 2 * fv2 + fh2;
  assign sum_diag  = 12 * p + 4 * d4 - 3 * f4;

  assign green_site = s2_row_odd ^ s2_col_odd;

  logic                       s3_valid;
  logic                       s3_last;
  logic                       s3_row_odd;
  logic                       s3_col_odd;
  logic [SAMPLE_BITS-1:0]     s3_center;
  logic signed [SUM_BITS-1:0] s3_first;
  logic signed [SUM_BITS-1:0] s3_second;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
    end else if (enable) begin
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
    end
  end

  // First is the same-row colour at a G site and G elsewhere
  always_ff @(posedge core_clk) begin
    if (enable) begin
      s3_row_odd <= s2_row_odd;
      s3_col_odd <= s2_col_odd;
      s3_center  <= s2_center;
      s3_first   <= green_site ? sum_row : sum_green;
      s3_second  <= green_site ? sum_col : sum_diag;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4: round, clamp and place colours
  // ----------------------------------------------------------------------
  logic [SAMPLE_BITS-1:0] first_sample;
  logic [SAMPLE_BITS-1:0] second_sample;
  logic [PIXEL_BITS-1:0]  pixel;

  assign first_sample  = to_sample(s3_first);
  assign second_sample = to_sample(s3_second);

  // Pixel is {R, G, B}
  always_comb begin
    unique case ({s3_row_odd, s3_col_odd})
      2'b00:   pixel = {s3_center, first_sample, second_sample};
      2'b01:   pixel = {first_sample, s3_center, second_sample};
      2'b10:   pixel = {second_sample, s3_center, first_sample};
      default: pixel = {second_sample, first_sample, s3_center};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (enable) begin
      out_valid <= s3_valid;
      out_last  <= s3_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (enable) begin
      out_pixel <= pixel;
    end
  end

  assign idle = ~(s1_valid | s2_valid | s3_valid | out_valid);

endmodule
