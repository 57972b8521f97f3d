`timescale 1ns / 1ps

module amv_reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real BYP_PERIOD = 1.25;
  localparam real BYP_OFFSET = 0.31;
  localparam int REPORTS_PER_PORT = 3;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic byp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic byp_rst_n = 1'b0;

  logic         ci_valid = 1'b0;
  logic         ci_ready;
  logic [191:0] ci_data = 'x;
  logic         fo_valid;
  logic         fo_ready = 1'b0;
  logic [319:0] fo_data;
  logic         byp_in_valid = 1'b0;
  logic [511:0] byp_in_data = 'x;
  logic         byp_out_valid;
  logic [511:0] byp_out_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  amv dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .byp_clk       (byp_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .byp_rst_n     (byp_rst_n),
    .ci_valid      (ci_valid),
    .ci_ready      (ci_ready),
    .ci_data       (ci_data),
    .fo_valid      (fo_valid),
    .fo_ready      (fo_ready),
    .fo_data       (fo_data),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks: cfg_clk is core_clk divided by two, rising edges aligned
  initial begin
    fork
      forever begin
        #(CORE_PERIOD / 2.0);
        core_clk = 1'b1;
        cfg_clk = !cfg_clk;
        #(CORE_PERIOD / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(BYP_OFFSET);
        forever begin
          byp_clk = 1'b1;
          #(BYP_PERIOD / 2.0);
          byp_clk = 1'b0;
          #(BYP_PERIOD / 2.0);
        end
      end
    join_none
  end

  // port checks, each domain from the release of its first reset on
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  bit byp_checked = 1'b0;
  int samples = 0;
  int unknown_total = 0;
  int unknown_count [string];

  function automatic void check_port(string name, logic [1:0] value, string domain, int width = 1);
    samples++;
    if (!$isunknown(value))
      return;
    unknown_total++;
    if (!unknown_count.exists(name))
      unknown_count[name] = 0;
    unknown_count[name]++;
    if (unknown_count[name] <= REPORTS_PER_PORT)
      $error("at %t: %s is %s in %s", $realtime, name,
             width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), domain);
  endfunction

  always @(negedge core_clk)
    if (core_checked) begin
      check_port("ci_ready", ci_ready, "core_clk");
      check_port("fo_valid", fo_valid, "core_clk");
    end

  always @(negedge cfg_clk)
    if (cfg_checked) begin
      check_port("axi_awready", axi_awready, "cfg_clk");
      check_port("axi_wready", axi_wready, "cfg_clk");
      check_port("axi_arready", axi_arready, "cfg_clk");
      check_port("axi_bvalid", axi_bvalid, "cfg_clk");
      check_port("axi_rvalid", axi_rvalid, "cfg_clk");
      if (axi_bvalid === 1'b1)
        check_port("axi_bresp", axi_bresp, "cfg_clk, axi_bvalid high", 2);
      if (axi_rvalid === 1'b1)
        check_port("axi_rresp", axi_rresp, "cfg_clk, axi_rvalid high", 2);
    end

  always @(negedge byp_clk)
    if (byp_checked)
      check_port("byp_out_valid", byp_out_valid, "byp_clk");

  // transfers, so that a run without traffic does not pass
  int cus_taken = 0;
  int beats = 0;
  int writes = 0;
  int reads = 0;
  int bypass_words = 0;

  always @(negedge core_clk) begin
    cus_taken += int'(ci_valid && ci_ready === 1'b1);
    beats += int'(fo_valid === 1'b1 && fo_ready);
  end

  always @(negedge cfg_clk) begin
    writes += int'(axi_bvalid === 1'b1 && axi_bready);
    reads += int'(axi_rvalid === 1'b1 && axi_rready);
  end

  always @(negedge byp_clk)
    bypass_words += int'(byp_out_valid === 1'b1);

  // resets at their minimum length: four rising edges of their own clock see them low
  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
  endtask

  task automatic cfg_reset();
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(CORE_PERIOD / 4.0);
    cfg_rst_n = 1'b1;
    cfg_checked = 1'b1;
  endtask

  task automatic byp_reset();
    byp_rst_n = 1'b0;
    repeat (4) @(posedge byp_clk);
    #(BYP_PERIOD / 4.0);
    byp_rst_n = 1'b1;
    byp_checked = 1'b1;
  endtask

  // register writes and reads, one at a time
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    while (axi_awvalid || axi_wvalid) begin
      @(negedge cfg_clk);
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        @(posedge cfg_clk);
        #0.1;
        {axi_awvalid, axi_wvalid} = 2'b00;
      end
      else if (axi_awready === 1'b1) begin
        @(posedge cfg_clk);
        #0.1;
        axi_awvalid = 1'b0;
      end
      else if (axi_wready === 1'b1) begin
        @(posedge cfg_clk);
        #0.1;
        axi_wvalid = 1'b0;
      end
    end
    axi_awaddr = 'x;
    {axi_wdata, axi_wstrb} = 'x;
    repeat ($urandom_range(2)) @(posedge cfg_clk);
    #0.1;
    axi_bready = 1'b1;
    do @(negedge cfg_clk); while (axi_bvalid !== 1'b1);
    @(posedge cfg_clk);
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    @(posedge cfg_clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do @(negedge cfg_clk); while (axi_arready !== 1'b1);
    @(posedge cfg_clk);
    #0.1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    repeat ($urandom_range(2)) @(posedge cfg_clk);
    #0.1;
    axi_rready = 1'b1;
    do @(negedge cfg_clk); while (axi_rvalid !== 1'b1);
    @(posedge cfg_clk);
    #0.1;
    axi_rready = 1'b0;
  endtask

  // CU descriptors
  function automatic logic [191:0] cu(int x, int y, int log2_size, int kind, bit first_pic, bit first_ctu,
                                      bit last_ctu);
    logic [191:0] data = '0;
    data[4:0] = 5'(x / 4);
    data[9:5] = 5'(y / 4);
    data[12:10] = 3'(log2_size);
    data[15:13] = 3'(log2_size);
    data[17:16] = 2'(kind);
    data[31] = first_pic;
    data[32] = first_ctu;
    data[33] = last_ctu;
    if (kind != 0) begin
      data[30] = 1'b1;
      data[23:22] = 2'd1;
    end
    if (kind == 1) begin
      data[48 +: 16] = 16'sd12;
      data[64 +: 16] = -16'sd7;
    end
    if (kind == 3) begin
      data[48 +: 12] = 12'sd3;
      data[60 +: 12] = -12'sd2;
      data[72 +: 12] = 12'sd1;
    end
    return data;
  endfunction

  task automatic send_cu(logic [191:0] data);
    @(posedge core_clk);
    #0.1;
    ci_valid = 1'b1;
    ci_data = data;
    do @(negedge core_clk); while (ci_ready !== 1'b1);
    @(posedge core_clk);
    #0.1;
    ci_valid = 1'b0;
    ci_data = 'x;
  endtask

  // one CTU of 128x128 in four quadtree leaves: translational, affine merge, affine AMVP, intra
  task automatic send_picture();
    send_cu(cu(0, 0, 6, 1, 1'b1, 1'b1, 1'b0));
    send_cu(cu(64, 0, 6, 2, 1'b0, 1'b0, 1'b0));
    send_cu(cu(0, 64, 6, 3, 1'b0, 1'b0, 1'b0));
    send_cu(cu(64, 64, 6, 0, 1'b0, 1'b0, 1'b1));
  endtask

  task automatic configure();
    axi_write(12'h004, {6'd0, 10'd16, 6'd0, 10'd16});
    axi_write(12'h000, 32'd1);
    axi_read(12'h018);
  endtask

  // background traffic on the output and the pass-through
  bit traffic = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    fo_ready = traffic ? ($urandom_range(3) != 0) : 1'b0;
  end

  always @(posedge byp_clk) begin
    #0.1;
    byp_in_valid = traffic && $urandom_range(2) == 0;
    byp_in_data = byp_in_valid ? {16{$urandom()}} : 'x;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up from x, all three resets together
    fork
      core_reset();
      cfg_reset();
      byp_reset();
    join

    // idle, then light traffic
    repeat (100) @(posedge core_clk);
    traffic = 1'b1;
    fork
      begin
        configure();
        axi_read(12'h008);
        axi_write(12'h100, 32'd5);
        axi_read(12'h100);
      end
      send_picture();
    join
    repeat (80) @(posedge core_clk);

    // a core reset inside a picture, whose later CUs are then discarded
    fork
      send_picture();
      begin
        repeat (10) @(posedge core_clk);
        #0.2;
        core_reset();
      end
    join
    repeat (40) @(posedge core_clk);

    // a register reset while a first CU waits, which is taken once CTRL is written again
    fork
      send_picture();
      begin
        cfg_reset();
        repeat (20) @(posedge cfg_clk);
        configure();
      end
    join

    // a pass-through reset among register reads
    fork
      begin
        axi_read(12'h010);
        axi_read(12'h00c);
        axi_write(12'h00c, 32'd3);
        axi_read(12'h014);
      end
      begin
        repeat (5) @(posedge byp_clk);
        #0.2;
        byp_reset();
      end
    join
    repeat (100) @(posedge core_clk);

    $display("traffic: %0d CUs taken, %0d field beats, %0d writes, %0d reads, %0d pass-through words", cus_taken, beats,
             writes, reads, bypass_words);
    foreach (unknown_count[name])
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    if (cus_taken == 0 || beats == 0 || writes == 0 || reads == 0 || bypass_words == 0)
      $error("RESET X CHECK FAIL: a port saw no transfer");
    if (unknown_total != 0)
      $error("RESET X CHECK FAIL: %0d of %0d port samples unknown", unknown_total, samples);
    if (unknown_total == 0 && cus_taken > 0 && beats > 0 && writes > 0 && reads > 0 && bypass_words > 0)
      $display("RESET X CHECK PASS: %0d port samples over %0d core_clk cycles, none unknown", samples,
               int'($realtime / CORE_PERIOD));
    $finish;
  end

  // a stalled handshake must not pass as a clean run
  initial begin
    #(CORE_PERIOD * 5000);
    foreach (unknown_count[name])
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    $fatal(1, "RESET X CHECK FAIL: the run did not finish in 5000 core_clk cycles");
  end

endmodule
