module amv
  import amv_pkg::*;
#(
  parameter int LANES = 4
) (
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

  logic core_rst;
  logic cfg_rst;
  logic byp_rst;

  // reset synchronizers
  amv_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  amv_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst      (cfg_rst)
  );

  amv_reset_sync u_byp_reset_sync (
    .clk      (byp_clk),
    .rst_n_in (byp_rst_n),
    .rst      (byp_rst)
  );

  // pass-through
  amv_bypass u_bypass (
    .clk       (byp_clk),
    .rst       (byp_rst),
    .in_valid  (byp_in_valid),
    .in_data   (byp_in_data),
    .out_valid (byp_out_valid),
    .out_data  (byp_out_data)
  );

  // registers
  logic        cfg_enable;
  logic        cfg_bipred_zero;
  logic [9:0]  cfg_pic_width;
  logic [9:0]  cfg_pic_height;
  logic        cfg_in_reset;
  logic        latency_clear;
  logic [2:0]  error_clear;
  logic        status_busy;
  logic        status_core_reset;
  logic        status_wait_first;
  logic        status_output_wait;
  logic [2:0]  error_flags;
  logic [31:0] cu_count;
  logic [7:0]  list_latency;

  amv_axi_regs u_axi_regs (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_wait_first (status_wait_first),
    .status_output_wait (status_output_wait),
    .error_flags       (error_flags),
    .cu_count          (cu_count),
    .list_latency      (list_latency),
    .cfg_enable        (cfg_enable),
    .cfg_bipred_zero   (cfg_bipred_zero),
    .cfg_pic_width     (cfg_pic_width),
    .cfg_pic_height    (cfg_pic_height),
    .cfg_in_reset      (cfg_in_reset),
    .latency_clear     (latency_clear),
    .error_clear       (error_clear)
  );

  // core status
  logic       ev_cu_accepted;
  logic       ev_discard;
  logic       ev_outside;
  logic       ev_latency_valid;
  logic [7:0] ev_latency;
  logic       ev_merge_index_error;
  logic       front_busy;
  logic       wait_first;
  logic       builders_idle;
  logic       field_busy;

  amv_core_status u_core_status (
    .clk               (core_clk),
    .rst               (core_rst),
    .cu_accepted       (ev_cu_accepted),
    .latency_valid     (ev_latency_valid),
    .latency           (ev_latency),
    .discard_event     (ev_discard),
    .outside_event     (ev_outside),
    .merge_index_error (ev_merge_index_error),
    .busy              (front_busy | ~builders_idle | field_busy),
    .wait_first        (wait_first),
    .output_stall      (fo_valid & ~fo_ready),
    .latency_clear     (latency_clear),
    .error_clear       (error_clear),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_wait_first (status_wait_first),
    .status_output_wait (status_output_wait),
    .error_flags       (error_flags),
    .cu_count          (cu_count),
    .list_latency      (list_latency)
  );

  // intake
  logic         cu_start;
  logic [191:0] cu_data;
  logic [5:0]   cu_ctu_col;
  logic         cu_ctu_parity;
  logic         cu_left_ctu;
  logic         cu_above_ctu;
  logic [4:0]   cu_columns;
  logic [4:0]   cu_rows;
  logic         handoff;
  logic         bipred_zero;
  logic [5:0]   ctu_col;
  logic         ctu_parity;
  logic         last_row;
  logic [4:0]   ctu_columns;
  logic         carried_end;
  logic         wb_edges_done;
  logic         wb_copy_done;
  logic         list_done;

  amv_intake u_intake (
    .clk              (core_clk),
    .rst              (core_rst),
    .ci_valid         (ci_valid),
    .ci_ready         (ci_ready),
    .ci_data          (ci_data),
    .cfg_enable       (cfg_enable),
    .cfg_bipred_zero  (cfg_bipred_zero),
    .cfg_pic_width    (cfg_pic_width),
    .cfg_pic_height   (cfg_pic_height),
    .cfg_in_reset     (cfg_in_reset),
    .builders_idle    (builders_idle),
    .wb_edges_done    (wb_edges_done),
    .wb_copy_done     (wb_copy_done),
    .list_done        (list_done),
    .cu_start         (cu_start),
    .cu_data          (cu_data),
    .cu_ctu_col       (cu_ctu_col),
    .cu_ctu_parity    (cu_ctu_parity),
    .cu_left_ctu      (cu_left_ctu),
    .cu_above_ctu     (cu_above_ctu),
    .cu_columns       (cu_columns),
    .cu_rows          (cu_rows),
    .handoff          (handoff),
    .bipred_zero      (bipred_zero),
    .ctu_col          (ctu_col),
    .ctu_parity       (ctu_parity),
    .last_row         (last_row),
    .ctu_columns      (ctu_columns),
    .carried_end      (carried_end),
    .ev_cu_accepted   (ev_cu_accepted),
    .ev_discard       (ev_discard),
    .ev_outside       (ev_outside),
    .ev_latency_valid (ev_latency_valid),
    .ev_latency       (ev_latency),
    .front_busy       (front_busy),
    .wait_first       (wait_first)
  );

  // neighbour fetch
  logic             build_valid;
  logic             build_ready;
  build_in_t        build_in;
  logic             cp_wr_en;
  logic [5:0]       cp_wr_index;
  logic [255:0]     cp_wr_data;
  logic [1:0]       cp_en;
  logic [1:0]       cp_we;
  logic [1:0][5:0]  cp_addr;
  logic [1:0][255:0] cp_wdata;
  logic [1:0][255:0] cp_rdata;
  logic [3:0]       fs_rd_en;
  logic [3:0][7:0]  fs_rd_addr;
  logic [3:0]       ls_rd_en;
  logic [3:0][7:0]  ls_rd_addr;
  logic [3:0][63:0] fmv_rdata;
  logic [3:0][31:0] fref_rdata;
  logic [3:0][127:0] ls_rdata;
  logic [127:0]     held_b2;
  logic [127:0]     held_c0;

  amv_fetch u_fetch (
    .clk           (core_clk),
    .rst           (core_rst),
    .cu_start      (cu_start),
    .cu_data       (cu_data),
    .cu_ctu_col    (cu_ctu_col),
    .cu_ctu_parity (cu_ctu_parity),
    .cu_left_ctu   (cu_left_ctu),
    .cu_above_ctu  (cu_above_ctu),
    .cu_columns    (cu_columns),
    .cu_rows       (cu_rows),
    .handoff       (handoff),
    .bipred_zero   (bipred_zero),
    .ctu_col       (ctu_col),
    .ctu_parity    (ctu_parity),
    .last_row      (last_row),
    .ctu_columns   (ctu_columns),
    .build_valid   (build_valid),
    .build_ready   (build_ready),
    .build_in      (build_in),
    .cp_wr_en      (cp_wr_en),
    .cp_wr_index   (cp_wr_index),
    .cp_wr_data    (cp_wr_data),
    .cp_en         (cp_en),
    .cp_we         (cp_we),
    .cp_addr       (cp_addr),
    .cp_wdata      (cp_wdata),
    .cp_rdata      (cp_rdata),
    .fs_rd_en      (fs_rd_en),
    .fs_rd_addr    (fs_rd_addr),
    .ls_rd_en      (ls_rd_en),
    .ls_rd_addr    (ls_rd_addr),
    .fmv_rdata     (fmv_rdata),
    .fref_rdata    (fref_rdata),
    .ls_rdata      (ls_rdata),
    .held_b2       (held_b2),
    .held_c0       (held_c0)
  );

  // builders and model setup
  logic      field_valid;
  logic      field_ready;
  field_cu_t field_cu;

  amv_builder u_builder (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_en              (scan_en),
    .build_valid          (build_valid),
    .build_ready          (build_ready),
    .build_in             (build_in),
    .list_done            (list_done),
    .builders_idle        (builders_idle),
    .ev_merge_index_error (ev_merge_index_error),
    .cp_wr_en             (cp_wr_en),
    .cp_wr_index          (cp_wr_index),
    .cp_wr_data           (cp_wr_data),
    .field_valid          (field_valid),
    .field_ready          (field_ready),
    .field_cu             (field_cu)
  );

  // field generator
  logic             wb_cu_start;
  logic             wb_cu_affine;
  logic [1:0]       wb_cu_inter_dir;
  logic [1:0]       wb_cu_ref_l0;
  logic [1:0]       wb_cu_ref_l1;
  logic             wb_cu_six_param;
  logic             wb_cu_sub8;
  logic [4:0]       wb_cu_x;
  logic [2:0]       wb_cu_log2_w;
  logic [5:0]       wb_cu_cp_index;
  logic [5:0]       wb_cu_ctu_col;
  logic             wb_cu_ctu_parity;
  logic             wb_cu_last_ctu;
  logic             wb_cu_last_row;
  logic [4:0]       wb_cu_ctu_columns;
  logic             edge_valid;
  mv16_t [3:0][1:0] edge_mv;
  logic [3:0]       edge_right;
  logic [3:0]       edge_bottom;
  logic [3:0]       edge_quad_x;
  logic [3:0]       edge_quad_y;
  logic             edges_pending;
  logic [1:0]       pool_free;
  logic             pool_empty;

  amv_field #(
    .LANES (LANES)
  ) u_field (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .field_valid    (field_valid),
    .field_ready    (field_ready),
    .field_cu       (field_cu),
    .fo_valid       (fo_valid),
    .fo_ready       (fo_ready),
    .fo_data        (fo_data),
    .cu_start       (wb_cu_start),
    .cu_affine      (wb_cu_affine),
    .cu_inter_dir   (wb_cu_inter_dir),
    .cu_ref_l0      (wb_cu_ref_l0),
    .cu_ref_l1      (wb_cu_ref_l1),
    .cu_six_param   (wb_cu_six_param),
    .cu_sub8        (wb_cu_sub8),
    .cu_x           (wb_cu_x),
    .cu_log2_w      (wb_cu_log2_w),
    .cu_cp_index    (wb_cu_cp_index),
    .cu_ctu_col     (wb_cu_ctu_col),
    .cu_ctu_parity  (wb_cu_ctu_parity),
    .cu_last_ctu    (wb_cu_last_ctu),
    .cu_last_row    (wb_cu_last_row),
    .cu_ctu_columns (wb_cu_ctu_columns),
    .edge_valid     (edge_valid),
    .edge_mv        (edge_mv),
    .edge_right     (edge_right),
    .edge_bottom    (edge_bottom),
    .edge_quad_x    (edge_quad_x),
    .edge_quad_y    (edge_quad_y),
    .edges_pending  (edges_pending),
    .pool_free      (pool_free),
    .pool_empty     (pool_empty),
    .field_busy     (field_busy)
  );

  // write-back
  logic [3:0]        fmv_en;
  logic [3:0]        fmv_we;
  logic [3:0][7:0]   fmv_addr;
  logic [3:0][63:0]  fmv_wdata;
  logic [3:0]        fref_en;
  logic [3:0]        fref_we;
  logic [3:0][7:0]   fref_addr;
  logic [3:0][31:0]  fref_wdata;
  logic [3:0]        ls_en;
  logic [3:0]        ls_we;
  logic [3:0][7:0]   ls_addr;
  logic [3:0][127:0] ls_wdata;
  logic [3:0][90:0]  ls_rdata_used;

  for (genvar bank = 0; bank < 4; bank++) begin : g_ls_rdata
    assign ls_rdata_used[bank] = ls_rdata[bank][90:0];
  end

  amv_writeback u_writeback (
    .clk            (core_clk),
    .rst            (core_rst),
    .cu_start       (wb_cu_start),
    .cu_affine      (wb_cu_affine),
    .cu_inter_dir   (wb_cu_inter_dir),
    .cu_ref_l0      (wb_cu_ref_l0),
    .cu_ref_l1      (wb_cu_ref_l1),
    .cu_six_param   (wb_cu_six_param),
    .cu_sub8        (wb_cu_sub8),
    .cu_x           (wb_cu_x),
    .cu_log2_w      (wb_cu_log2_w),
    .cu_cp_index    (wb_cu_cp_index),
    .cu_ctu_col     (wb_cu_ctu_col),
    .cu_ctu_parity  (wb_cu_ctu_parity),
    .cu_last_ctu    (wb_cu_last_ctu),
    .cu_last_row    (wb_cu_last_row),
    .cu_ctu_columns (wb_cu_ctu_columns),
    .carried_end    (carried_end),
    .end_ctu_col    (ctu_col),
    .end_last_row   (last_row),
    .end_columns    (ctu_columns),
    .edge_valid     (edge_valid),
    .edge_mv        (edge_mv),
    .edge_right     (edge_right),
    .edge_bottom    (edge_bottom),
    .edge_quad_x    (edge_quad_x),
    .edge_quad_y    (edge_quad_y),
    .edges_pending  (edges_pending),
    .pool_free      (pool_free),
    .pool_empty     (pool_empty),
    .fs_rd_en       (fs_rd_en),
    .fs_rd_addr     (fs_rd_addr),
    .ls_rd_en       (ls_rd_en),
    .ls_rd_addr     (ls_rd_addr),
    .fmv_en         (fmv_en),
    .fmv_we         (fmv_we),
    .fmv_addr       (fmv_addr),
    .fmv_wdata      (fmv_wdata),
    .fref_en        (fref_en),
    .fref_we        (fref_we),
    .fref_addr      (fref_addr),
    .fref_wdata     (fref_wdata),
    .ls_en          (ls_en),
    .ls_we          (ls_we),
    .ls_addr        (ls_addr),
    .ls_wdata       (ls_wdata),
    .copy_mv_rdata  ({fmv_rdata[3], fmv_rdata[0]}),
    .copy_ref_rdata ({fref_rdata[3][22:0], fref_rdata[0][22:0]}),
    .ls_rdata       (ls_rdata_used),
    .held_b2        (held_b2),
    .held_c0        (held_c0),
    .wb_edges_done  (wb_edges_done),
    .wb_copy_done   (wb_copy_done)
  );

  // stores
  amv_sram_256x128 u_line_bank0 (.clk(core_clk), .en(ls_en[0]), .we(ls_we[0]), .addr(ls_addr[0]), .wdata(ls_wdata[0]), .rdata(ls_rdata[0]));
  amv_sram_256x128 u_line_bank1 (.clk(core_clk), .en(ls_en[1]), .we(ls_we[1]), .addr(ls_addr[1]), .wdata(ls_wdata[1]), .rdata(ls_rdata[1]));
  amv_sram_256x128 u_line_bank2 (.clk(core_clk), .en(ls_en[2]), .we(ls_we[2]), .addr(ls_addr[2]), .wdata(ls_wdata[2]), .rdata(ls_rdata[2]));
  amv_sram_256x128 u_line_bank3 (.clk(core_clk), .en(ls_en[3]), .we(ls_we[3]), .addr(ls_addr[3]), .wdata(ls_wdata[3]), .rdata(ls_rdata[3]));

  amv_sram_256x64 u_fmv_bank0 (.clk(core_clk), .en(fmv_en[0]), .we(fmv_we[0]), .addr(fmv_addr[0]), .wdata(fmv_wdata[0]), .rdata(fmv_rdata[0]));
  amv_sram_256x64 u_fmv_bank1 (.clk(core_clk), .en(fmv_en[1]), .we(fmv_we[1]), .addr(fmv_addr[1]), .wdata(fmv_wdata[1]), .rdata(fmv_rdata[1]));
  amv_sram_256x64 u_fmv_bank2 (.clk(core_clk), .en(fmv_en[2]), .we(fmv_we[2]), .addr(fmv_addr[2]), .wdata(fmv_wdata[2]), .rdata(fmv_rdata[2]));
  amv_sram_256x64 u_fmv_bank3 (.clk(core_clk), .en(fmv_en[3]), .we(fmv_we[3]), .addr(fmv_addr[3]), .wdata(fmv_wdata[3]), .rdata(fmv_rdata[3]));

  amv_sram_256x32 u_fref_bank0 (.clk(core_clk), .en(fref_en[0]), .we(fref_we[0]), .addr(fref_addr[0]), .wdata(fref_wdata[0]), .rdata(fref_rdata[0]));
  amv_sram_256x32 u_fref_bank1 (.clk(core_clk), .en(fref_en[1]), .we(fref_we[1]), .addr(fref_addr[1]), .wdata(fref_wdata[1]), .rdata(fref_rdata[1]));
  amv_sram_256x32 u_fref_bank2 (.clk(core_clk), .en(fref_en[2]), .we(fref_we[2]), .addr(fref_addr[2]), .wdata(fref_wdata[2]), .rdata(fref_rdata[2]));
  amv_sram_256x32 u_fref_bank3 (.clk(core_clk), .en(fref_en[3]), .we(fref_we[3]), .addr(fref_addr[3]), .wdata(fref_wdata[3]), .rdata(fref_rdata[3]));

  amv_sram_64x256 u_cp_store0 (.clk(core_clk), .en(cp_en[0]), .we(cp_we[0]), .addr(cp_addr[0]), .wdata(cp_wdata[0]), .rdata(cp_rdata[0]));
  amv_sram_64x256 u_cp_store1 (.clk(core_clk), .en(cp_en[1]), .we(cp_we[1]), .addr(cp_addr[1]), .wdata(cp_wdata[1]), .rdata(cp_rdata[1]));

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
