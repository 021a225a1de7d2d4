module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer index;

  // As in the kit's model, an unknown address or write enable spoils the whole
  // array and rd_out is unknown after a cycle without ce_in, so read data used
  // outside its valid cycle shows as X. A write replaces the word, where the
  // kit's model ORs it in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= 64'bx;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
