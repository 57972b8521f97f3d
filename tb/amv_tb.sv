module amv_tb;

  import amv_tb_pkg::*;
  import amv_agents_pkg::*;
  import amv_scoreboard_pkg::*;
  import amv_tests_pkg::*;

  // clocks and resets
  amv_tb_if bus ();

  wire logic core_clk = bus.core_clk;
  wire logic cfg_clk = bus.cfg_clk;
  wire logic byp_clk = bus.byp_clk;
  wire logic core_rst_n = bus.core_rst_n;
  wire logic cfg_rst_n = bus.cfg_rst_n;
  wire logic byp_rst_n = bus.byp_rst_n;
  wire logic [63:0] core_cycle = bus.core_cycle;
  real core_period = 1.176;
  real byp_period = 1.25;
  real byp_offset = 0.31;

  // block ports
  logic         ci_valid;
  logic         ci_ready;
  logic [191:0] ci_data;
  logic         fo_valid;
  logic         fo_ready;
  logic [319:0] fo_data;
  logic         byp_in_valid;
  logic [511:0] byp_in_data;
  logic         byp_out_valid;
  logic [511:0] byp_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  amv dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .byp_clk      (byp_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .byp_rst_n    (byp_rst_n),
    .ci_valid     (ci_valid),
    .ci_ready     (ci_ready),
    .ci_data      (ci_data),
    .fo_valid     (fo_valid),
    .fo_ready     (fo_ready),
    .fo_data      (fo_data),
    .byp_in_valid (byp_in_valid),
    .byp_in_data  (byp_in_data),
    .byp_out_valid(byp_out_valid),
    .byp_out_data (byp_out_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  amv_intake_driver u_intake (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .cycle   (core_cycle),
    .ci_valid(ci_valid),
    .ci_ready(ci_ready),
    .ci_data (ci_data)
  );

  amv_field_monitor u_field (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .cycle   (core_cycle),
    .fo_valid(fo_valid),
    .fo_ready(fo_ready),
    .fo_data (fo_data)
  );

  amv_axi_master u_axi (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_n),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr (axi_awaddr),
    .wvalid (axi_wvalid),
    .wready (axi_wready),
    .wdata  (axi_wdata),
    .wstrb  (axi_wstrb),
    .bvalid (axi_bvalid),
    .bready (axi_bready),
    .bresp  (axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr (axi_araddr),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rdata  (axi_rdata),
    .rresp  (axi_rresp)
  );

  amv_bypass_checker u_bypass (
    .clk          (byp_clk),
    .rst_n        (byp_rst_n),
    .byp_in_valid (byp_in_valid),
    .byp_in_data  (byp_in_data),
    .byp_out_valid(byp_out_valid),
    .byp_out_data (byp_out_data)
  );

  logic core_quiet;
  logic core_settled;
  logic core_disturbed;

  amv_reset_watch u_core_watch (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .quiet    (core_quiet),
    .settled  (core_settled),
    .disturbed(core_disturbed)
  );

  string test = "workload";
  int seed = 1;
  longint run_limit = 100000;
  int progress_mark = 0;
  longint progress_cycle = 0;
  bit core_quiet_before = 1'b0;

  // clocks: cfg_clk is core_clk divided by two with its rising edges on core_clk rising edges
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("byp_period_ns=%f", byp_period));
    fork
      forever begin
        #(core_period / 2.0);
        bus.core_clk = 1'b1;
        bus.cfg_clk = !bus.cfg_clk;
        #(core_period / 2.0);
        bus.core_clk = 1'b0;
      end
      begin
        #(byp_offset);
        forever begin
          bus.byp_clk = 1'b1;
          #(byp_period / 2.0);
          bus.byp_clk = 1'b0;
          #(byp_period / 2.0);
        end
      end
    join_none
  end

  logic cfg_quiet;
  logic cfg_settled;
  logic cfg_disturbed;
  logic cfg_quiet_before = 1'b0;

  amv_reset_watch u_cfg_watch (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .quiet    (cfg_quiet),
    .settled  (cfg_settled),
    .disturbed(cfg_disturbed)
  );

  // the model loses the register values once the reset acts on them
  always @(posedge cfg_clk) begin
    if (cfg_quiet && !cfg_quiet_before)
      board.registers(1'b0, 1'b0, 0, 0);
    cfg_quiet_before <= cfg_quiet;
  end

  // the model forgets the core state once the reset acts on the registers
  always @(posedge core_clk) begin
    bus.core_cycle <= bus.core_cycle + 1;
    if (core_quiet && !core_quiet_before)
      board.core_reset();
    core_quiet_before <= core_quiet;
  end

  // The clear of ERROR acts at the first core edge that sees axi_bvalid high, and a read returns the
  // core registers as the edge before the one that raised axi_rvalid left them.
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;

  always @(posedge core_clk) begin
    if (axi_bvalid === 1'b1 && !bvalid_before)
      axi.bvalid_rises.push_back(core_cycle);
    if (axi_rvalid === 1'b1 && !rvalid_before)
      axi.rvalid_rises.push_back(core_cycle);
    bvalid_before <= axi_bvalid === 1'b1;
    rvalid_before <= axi_rvalid === 1'b1;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (intake.transfers + board.total_beats != progress_mark) begin
      progress_mark = intake.transfers + board.total_beats;
      progress_cycle = core_cycle;
    end
    else if (tests == null || !tests.watch_progress || (intake.queued() == 0 && board.idle()))
      progress_cycle = core_cycle;
    if (core_cycle - progress_cycle > 5000) begin
      fail($sformatf("watchdog: no cu taken and no beat for 5000 cycles, %0d cus queued, outstanding %s",
                     intake.queued(), board.head()));
      finish_run();
    end
    if (core_cycle > run_limit) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached", run_limit));
      finish_run();
    end
    if (failures >= failure_limit)
      finish_run();
  end

  task automatic finish_run();
    $display("cycles %0d, cus taken %0d (discarded %0d), beats %0d, bypass words %0d in %0d out", core_cycle,
             board.taken, board.discarded, board.total_beats, bypass.words_in, bypass.words_out);
    $display("STATUS reads checked %0d, output_wait 1 in %0d", status_watch.reads, status_watch.reads_high);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", failures);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    status_watch = new();
    board = new();
    void'($value$plusargs("show_cu=%d", board.show_cu));
    axi = new(bus, seed + 300);
    intake = new(seed + 100);
    field = new(seed + 200);
    bypass = new(seed + 400);
    tests = new(bus, seed);
    $display("test %s, seed %0d, core_clk %0.3f ns, byp_clk %0.3f ns", test, seed, core_period, byp_period);
    tests.run(test);
    finish_run();
  end

endmodule
