// ======================================================================
// fakeram7_256x32.v  Halo macro model that writes by overwrite
// ======================================================================

// The kit's model ORs write data into the stored word, so a halo column
// rewritten on every block row would read back the OR of all its rows.
// The project's own simulations use this model in its place. It keeps the
// kit's ports and read behaviour (data unknown after a cycle without ce_in).

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer j;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        // Unknown control on an enabled cycle corrupts the array, as in the kit's model
        for (j = 0; j < WORD_DEPTH; j = j + 1) begin
          mem[j] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
