interface amv_tb_if;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        byp_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        byp_rst_n = 1'b0;
  logic [63:0] core_cycle = '0;

endinterface
