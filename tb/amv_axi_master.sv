module amv_axi_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import amv_tb_pkg::*;
  import amv_agents_pkg::*;

  int aw_wait = 0;
  int w_wait = 0;
  bit aw_pending = 0;
  bit w_pending = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0]  b_held = '0;
  logic [1:0]  r_held = '0;
  logic [31:0] r_data_held = '0;

  // core edge of the cfg edge before this one, and of the edge that made the read now answered
  longint edge_before = -1;
  longint read_made = -1;
  bit rvalid_before = 0;

  // ports at the edge before, for the first edge in reset
  bit in_reset_before = 0;
  bit [4:0] high_before = '0;

  logic quiet;
  logic settled;
  logic disturbed;
  logic in_reset;
  logic released;

  amv_reset_watch u_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .quiet    (quiet),
    .settled  (settled),
    .disturbed(disturbed),
    .in_reset (in_reset),
    .released (released)
  );

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
  end

  always @(posedge clk) begin
    longint edge_count;
    edge_count = axi.edge_count;
    axi.edge_count++;
    status_watch.cfg_parity = axi.vif.core_cycle % 2;
    if (rvalid === 1'b1 && !rvalid_before)
      read_made = edge_before;

    // port checks
    if (settled && $isunknown({awready, wready, bvalid, arready, rvalid}))
      fail($sformatf("cfg edge %0d: unknown AXI4-Lite control output", edge_count));
    if (in_reset && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0))
      fail($sformatf("cfg edge %0d: AXI4-Lite slave active in reset (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                     edge_count, awready, wready, arready, bvalid, rvalid));
    if (released && {awready, wready, arready, bvalid, rvalid} !== 5'b11100)
      fail($sformatf("cfg edge %0d: first edge out of reset finds awready %0b wready %0b arready %0b bvalid %0b rvalid %0b, expected 1 1 1 0 0",
                     edge_count, awready, wready, arready, bvalid, rvalid));
    if (released)
      axi.release_edges.push_back(edge_count);

    // Ports that are high at the last edge before a reset and stay so without it: a ready with no
    // request taken, a valid with no response taken.
    if (in_reset && !in_reset_before)
      foreach (high_before[i])
        axi.high_into_reset[i] += high_before[i];
    high_before[0] = awready === 1'b1 && !awvalid;
    high_before[1] = wready === 1'b1 && !wvalid;
    high_before[2] = arready === 1'b1 && !arvalid;
    high_before[3] = bvalid === 1'b1 && !bready;
    high_before[4] = rvalid === 1'b1 && !rready;
    in_reset_before = in_reset;

    if (!disturbed && settled) begin
      if (b_waiting && (bvalid !== 1'b1 || bresp !== b_held))
        fail($sformatf("cfg edge %0d: write response withdrawn or changed before its transfer", edge_count));
      if (r_waiting && (rvalid !== 1'b1 || rresp !== r_held || rdata !== r_data_held))
        fail($sformatf("cfg edge %0d: read response withdrawn or changed before its transfer", edge_count));
      if (bvalid && $isunknown(bresp))
        fail($sformatf("cfg edge %0d: unknown bresp", edge_count));
      if (rvalid && $isunknown({rresp, rdata}))
        fail($sformatf("cfg edge %0d: unknown rresp or rdata", edge_count));
    end
    b_waiting <= !in_reset && bvalid === 1'b1 && !bready;
    r_waiting <= !in_reset && rvalid === 1'b1 && !rready;
    b_held <= bresp;
    r_held <= rresp;
    r_data_held <= rdata;

    if (!rst_n && !axi.hold_in_reset) begin
      if (axi.write_address.size() + axi.read_address.size() > 0)
        axi.epoch++;
      axi.forget();
      aw_pending = 0;
      w_pending = 0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
    end
    else begin
      // handshakes
      if (awvalid && awready === 1'b1) begin
        axi.aw_count++;
        axi.aw_edge.push_back(edge_count);
        awvalid <= 1'b0;
        aw_pending = 0;
      end
      if (wvalid && wready === 1'b1) begin
        axi.w_count++;
        axi.w_edge.push_back(edge_count);
        wvalid <= 1'b0;
        w_pending = 0;
      end
      if (bvalid === 1'b1 && bready) begin
        axi.b_count++;
        axi.b_edge.push_back(edge_count);
        axi.b_resp.push_back(bresp);
      end
      if (arvalid && arready === 1'b1) begin
        axi.ar_count++;
        axi.ar_edge.push_back(edge_count);
        arvalid <= 1'b0;
      end
      if (rvalid === 1'b1 && rready) begin
        if (axi.read_address.size() > axi.r_count && axi.read_address[axi.r_count] == ADDR_STATUS)
          status_watch.check(rdata, read_made);
        axi.r_count++;
        axi.r_edge.push_back(edge_count);
        axi.r_resp.push_back(rresp);
        axi.r_data.push_back(rdata);
      end

      // one response per request, none ahead of its request, and one request held while a response waits
      if (bvalid === 1'b1 && bready && (axi.b_count > axi.aw_count || axi.b_count > axi.w_count))
        fail($sformatf("cfg edge %0d: write response %0d without its request (aw %0d, w %0d)", edge_count,
                       axi.b_count, axi.aw_count, axi.w_count));
      if ((awvalid && awready === 1'b1 || wvalid && wready === 1'b1)
          && (axi.aw_count - axi.b_count > 2 || axi.w_count - axi.b_count > 2))
        fail($sformatf("cfg edge %0d: slave took a write while a response waits and a write is held (aw %0d, w %0d, b %0d)",
                       edge_count, axi.aw_count, axi.w_count, axi.b_count));
      if (rvalid === 1'b1 && rready && axi.r_count > axi.ar_count)
        fail($sformatf("cfg edge %0d: read response %0d without its request", edge_count, axi.r_count));
      if (arvalid && arready === 1'b1 && axi.ar_count - axi.r_count > 2)
        fail($sformatf("cfg edge %0d: slave took a read while a response waits and a read is held (ar %0d, r %0d)", edge_count,
                       axi.ar_count, axi.r_count));

      // next write request, with address and data apart by up to three cycles
      if (!aw_pending && !w_pending && !awvalid && !wvalid && axi.write_address.size() > axi.aw_count
          && axi.aw_count == axi.w_count) begin
        aw_pending = 1;
        w_pending = 1;
        aw_wait = 0;
        w_wait = 0;
        if (axi.random.chance(axi.skew_percent)) begin
          if (axi.random.chance(50))
            aw_wait = axi.random.range(1, 3);
          else
            w_wait = axi.random.range(1, 3);
        end
      end
      if (aw_pending && !awvalid) begin
        if (aw_wait == 0) begin
          awvalid <= 1'b1;
          awaddr <= 12'(axi.write_address[axi.aw_count]);
        end
        else
          aw_wait--;
      end
      if (w_pending && !wvalid) begin
        if (w_wait == 0) begin
          wvalid <= 1'b1;
          wdata <= axi.write_value[axi.w_count];
          wstrb <= axi.write_strobe[axi.w_count];
        end
        else
          w_wait--;
      end

      // next read request
      if ((!arvalid || arready === 1'b1) && axi.read_address.size() > axi.ar_count) begin
        arvalid <= 1'b1;
        araddr <= 12'(axi.read_address[axi.ar_count]);
      end
    end

    bready <= axi.ready_value(axi.bready_mode);
    rready <= axi.ready_value(axi.rready_mode);
    rvalid_before = rvalid === 1'b1;
    edge_before = axi.vif.core_cycle;
  end

endmodule
