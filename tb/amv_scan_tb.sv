`timescale 1ns / 1ps

module amv_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic byp_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic ci_ready;
  logic fo_valid;
  logic [319:0] fo_data;
  logic byp_out_valid;
  logic [511:0] byp_out_data;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  amv dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .byp_clk       (byp_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .byp_rst_n     (1'b1),
    .ci_valid      (1'b0),
    .ci_ready      (ci_ready),
    .ci_data       (192'd0),
    .fo_valid      (fo_valid),
    .fo_ready      (1'b0),
    .fo_data       (fo_data),
    .byp_in_valid  (1'b0),
    .byp_in_data   (512'd0),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift mode: the three clocks in phase at one period, or one of them alone
  string clock_name = "all";
  logic tick = 1'b0;

  always #(PERIOD / 2) begin
    tick = ~tick;
    core_clk = (clock_name == "all" || clock_name == "core_clk") && tick;
    cfg_clk = (clock_name == "all" || clock_name == "cfg_clk") && tick;
    byp_clk = (clock_name == "all" || clock_name == "byp_clk") && tick;
  end

  // one xorshift sequence a chain
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Each line holds the cycle, scan_out 1 ns after the falling edge, and the
  // scan_in bits applied then, chain 0 first.
  initial begin
    int cycles;
    int trace;
    string path;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1400;
    void'($value$plusargs("clock=%s", clock_name));
    if (!$value$plusargs("trace=%s", path))
      path = "scan_trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "cannot open %s", path);
    if (!(clock_name inside {"all", "core_clk", "cfg_clk", "byp_clk"}))
      $fatal(1, "no clock %s", clock_name);

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'(chain + 1) * 32'h9e37_79b9;
      repeat (16)
        state[chain] = next_state(state[chain]);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tick);
      #1;
      $fwrite(trace, "%0d ", cycle);
      for (int chain = 0; chain < CHAINS; chain++)
        $fwrite(trace, "%b", scan_out[chain]);
      $fwrite(trace, " ");
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        $fwrite(trace, "%b", scan_in[chain]);
      end
      $fwrite(trace, "\n");
    end

    $fclose(trace);
    $finish;
  end

endmodule
