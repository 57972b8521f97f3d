module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] words [0:255];

  // an unknown enable or address spoils what it could have written
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx)
        words[addr_in] <= wd_in;
      else if ((^addr_in) !== 1'bx)
        words[addr_in] <= 'x;
      else
        for (int i = 0; i < 256; i++)
          words[i] <= 'x;
    end
  end

  // read before write, nothing held over an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1)
      rd_out <= words[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
