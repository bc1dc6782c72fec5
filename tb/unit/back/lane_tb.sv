// ======================================================================
// lane_tb.sv  Demosaic lane against the interpolation sums
// ======================================================================

module lane_tb;
  import rfe_pkg::*;

  localparam int WINDOWS = 20000;

  logic                      core_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      enable = 1'b0;
  logic                      in_valid = 1'b0;
  logic [25*SAMPLE_BITS-1:0] in_window = '0;
  logic                      in_row_odd = 1'b0;
  logic                      in_col_odd = 1'b0;
  logic                      in_last = 1'b0;
  logic                      out_valid;
  logic [PIXEL_BITS-1:0]     out_pixel;
  logic                      out_last;
  logic                      idle;

  rfe_demosaic_lane dut (.*);

  always #1 core_clk = ~core_clk;

  // ----------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------
  function automatic int w(input logic [25*SAMPLE_BITS-1:0] window, input int dy, input int dx);
    return int'(window[SAMPLE_BITS*(5*(dy+2)+(dx+2)) +: SAMPLE_BITS]);
  endfunction

  function automatic int to_sample(input int sum);
    int value;
    value = (sum + 8) >>> 4;
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return value;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] expected_pixel(
    input logic [25*SAMPLE_BITS-1:0] window,
    input logic row_odd,
    input logic col_odd
  );
    int p, n4, f4, d4, h2, v2, fh2, fv2;
    int green, same_row, same_col, diagonal;
    int r, g, b;
    p   = w(window, 0, 0);
    n4  = w(window, -1, 0) + w(window, 1, 0) + w(window, 0, -1) + w(window, 0, 1);
    f4  = w(window, -2, 0) + w(window, 2, 0) + w(window, 0, -2) + w(window, 0, 2);
    d4  = w(window, -1, -1) + w(window, -1, 1) + w(window, 1, -1) + w(window, 1, 1);
    h2  = w(window, 0, -1) + w(window, 0, 1);
    v2  = w(window, -1, 0) + w(window, 1, 0);
    fh2 = w(window, 0, -2) + w(window, 0, 2);
    fv2 = w(window, -2, 0) + w(window, 2, 0);
    green    = to_sample(8 * p + 4 * n4 - 2 * f4);
    same_row = to_sample(10 * p + 8 * h2 - 2 * d4 - 2 * fh2 + fv2);
    same_col = to_sample(10 * p + 8 * v2 - 2 * d4 - 2 * fv2 + fh2);
    diagonal = to_sample(12 * p + 4 * d4 - 3 * f4);
    case ({row_odd, col_odd})
      2'b00: begin r = p;        g = green; b = diagonal; end
      2'b01: begin r = same_row; g = p;     b = same_col; end
      2'b10: begin r = same_col; g = p;     b = same_row; end
      default: begin r = diagonal; g = green; b = p;    end
    endcase
    return {10'(r), 10'(g), 10'(b)};
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------
  // Windows mix uniform samples with flat fields and single spikes, so that
  // both clamps are reached.
  function automatic logic [25*SAMPLE_BITS-1:0] random_window();
    logic [25*SAMPLE_BITS-1:0] window;
    int style;
    style = $urandom_range(0, 3);
    for (int i = 0; i < 25; i++) begin
      case (style)
        0:       window[SAMPLE_BITS*i +: SAMPLE_BITS] = 10'($urandom_range(0, 1023));
        1:       window[SAMPLE_BITS*i +: SAMPLE_BITS] = 10'($urandom_range(0, 1) ? 1023 : 0);
        2:       window[SAMPLE_BITS*i +: SAMPLE_BITS] = (i == 12) ? 10'($urandom_range(0, 1023)) : 10'($urandom_range(0, 1) ? 1023 : 0);
        default: window[SAMPLE_BITS*i +: SAMPLE_BITS] = 10'($urandom_range(500, 530));
      endcase
    end
    return window;
  endfunction

  logic [PIXEL_BITS:0] expected [$];
  bit flush = 1'b0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int low_clamps = 0;
  int high_clamps = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      enable     <= flush || ($urandom_range(0, 9) < 7);
      in_valid   <= (sent < WINDOWS) && ($urandom_range(0, 3) != 0);
      in_window  <= random_window();
      in_row_odd <= 1'($urandom_range(0, 1));
      in_col_odd <= 1'($urandom_range(0, 1));
      in_last    <= 1'($urandom_range(0, 1));
    end
  end

  // ----------------------------------------------------------------------
  // Checking
  // ----------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (core_rst_n && enable) begin
      if (out_valid) begin
        logic [PIXEL_BITS:0] want;
        if (expected.size() == 0) begin
          $display("ERROR: output with nothing expected");
          errors++;
        end else begin
          want = expected.pop_front();
          if ({out_last, out_pixel} !== want) begin
            if (errors < 10) begin
              $display("ERROR: pixel %0d got %h last %b, expected %h last %b",
                       checked, out_pixel, out_last, want[PIXEL_BITS-1:0], want[PIXEL_BITS]);
            end
            errors++;
          end
          for (int c = 0; c < 3; c++) begin
            if (want[10*c +: 10] == 10'd0) low_clamps++;
            if (want[10*c +: 10] == 10'd1023) high_clamps++;
          end
          checked++;
        end
      end
      if (in_valid) begin
        expected.push_back({in_last, expected_pixel(in_window, in_row_odd, in_col_odd)});
        sent++;
      end
    end
  end

  initial begin
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait (sent == WINDOWS);
    flush = 1'b1;
    repeat (20) @(posedge core_clk);
    if (!idle) begin
      $display("ERROR: lane not idle after the last window");
      errors++;
    end
    if (checked != WINDOWS || expected.size() != 0) begin
      $display("ERROR: %0d windows sent, %0d pixels checked", WINDOWS, checked);
      errors++;
    end
    if (low_clamps == 0 || high_clamps == 0) begin
      $display("ERROR: clamps not reached (%0d low, %0d high)", low_clamps, high_clamps);
      errors++;
    end
    $display("lane_tb: %0d pixels checked, %0d low and %0d high clamped samples, %0d errors",
             checked, low_clamps, high_clamps, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
