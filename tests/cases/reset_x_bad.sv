// Stand-in for the block with four reset faults. The field beat counter has no
// reset, so fo_valid stays unknown. The pass-through valid bits load only while a
// word is in flight, so the reset cannot reach them while the bus is idle, as with a
// clock gate left closed in reset. The register reset passes four synchronizer
// stages, one more than a reset of minimum length covers. The write error flag has
// no reset, so axi_bresp is unknown on the first responses.
module amv (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         byp_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         byp_rst_n,
  input  logic         ci_valid,
  output logic         ci_ready,
  input  logic [191:0] ci_data,
  output logic         fo_valid,
  input  logic         fo_ready,
  output logic [319:0] fo_data,
  input  logic         byp_in_valid,
  input  logic [511:0] byp_in_data,
  output logic         byp_out_valid,
  output logic [511:0] byp_out_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [1:0] core_sync;
  logic [3:0] cfg_sync;
  logic [1:0] byp_sync;
  logic core_rst;
  logic cfg_rst;
  logic byp_rst;

  always_ff @(posedge core_clk) core_sync <= {core_sync[0], ~core_rst_n};
  always_ff @(posedge cfg_clk) cfg_sync <= {cfg_sync[2:0], ~cfg_rst_n};
  always_ff @(posedge byp_clk) byp_sync <= {byp_sync[0], ~byp_rst_n};
  assign core_rst = core_sync[1];
  assign cfg_rst = cfg_sync[3];
  assign byp_rst = byp_sync[1];

  // intake and field output
  logic [1:0] beat_count;

  always_ff @(posedge core_clk) begin
    ci_ready <= core_rst ? 1'b0 : ci_valid & ~ci_ready;
    beat_count <= beat_count + 2'd1;
    fo_valid <= core_rst ? 1'b0 : beat_count == 2'd3;
  end
  assign fo_data = '0;

  // pass-through
  logic [2:0] byp_valid;

  always_ff @(posedge byp_clk) begin
    if (byp_in_valid || byp_valid != 3'b000)
      byp_valid <= byp_rst ? 3'b000 : {byp_valid[1:0], byp_in_valid};
    byp_out_data <= byp_in_data;
  end
  assign byp_out_valid = byp_valid[2];

  // register slave that answers every request
  logic write_error;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} <= '0;
    end else begin
      axi_awready <= axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
      axi_wready <= axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
      axi_bvalid <= axi_awready | (axi_bvalid & ~axi_bready);
      axi_arready <= axi_arvalid & ~axi_arready & ~axi_rvalid;
      axi_rvalid <= axi_arready | (axi_rvalid & ~axi_rready);
    end
    if (axi_awready && axi_awaddr > 12'h018)
      write_error <= 1'b1;
  end
  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = 2'b00;
  assign axi_rdata = '0;

  assign scan_out = '0;

endmodule
