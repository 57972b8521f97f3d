module amv_axi_regs (
  input  logic        clk,
  input  logic        rst,

  // address bits 1:0 and data bits that no register holds are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core status, read without synchronizers
  input  logic        status_busy,
  input  logic        status_core_reset,
  input  logic        status_wait_first,
  input  logic        status_output_wait,
  input  logic [2:0]  error_flags,
  input  logic [31:0] cu_count,
  input  logic [7:0]  list_latency,

  // configuration and requests to the core
  output logic        cfg_enable,
  output logic        cfg_bipred_zero,
  output logic [9:0]  cfg_pic_width,
  output logic [9:0]  cfg_pic_height,
  output logic        cfg_in_reset,
  output logic        latency_clear,
  output logic [2:0]  error_clear
);

  localparam logic [9:0] WORD_CTRL = 10'd0;
  localparam logic [9:0] WORD_PIC_SIZE = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERROR = 10'd3;
  localparam logic [9:0] WORD_CU_COUNT = 10'd4;
  localparam logic [9:0] WORD_LIST_LATENCY = 10'd5;
  localparam logic [9:0] WORD_ID = 10'd6;

  localparam logic [31:0] ID_VALUE = 32'h414D_5603;

  logic        aw_full;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic        r_valid;
  logic        aw_full_next;
  logic [9:0]  aw_word;
  logic        w_full;
  logic        w_full_next;
  logic [9:0]  w_data_low;
  logic [9:0]  w_data_high;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic        ar_full_next;
  logic [9:0]  ar_word;

  logic        write_fire;
  logic        write_error;
  logic        read_fire;
  logic        read_error;
  logic [31:0] read_value;

  // A request executes only once the previous response of its kind has been taken.
  // This also leaves a low cycle between two clear requests, which the core status edge detect needs.
  assign write_fire = aw_full & w_full & ~b_valid;
  assign read_fire = ar_full & ~r_valid;

  assign aw_full_next = aw_full ? ~write_fire : axi_awvalid & axi_awready;
  assign w_full_next = w_full ? ~write_fire : axi_wvalid & axi_wready;
  assign ar_full_next = ar_full ? ~read_fire : axi_arvalid & axi_arready;

  // request holding registers
  // The ready flops reset to 1, the value of an empty register, and the ports are
  // held low by the synchronized reset itself. The ports so fall one edge ahead of
  // the registers' reset and rise at the edge that releases it.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      ar_ready <= 1'b1;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      aw_ready <= ~aw_full_next;
      w_ready <= ~w_full_next;
      ar_ready <= ~ar_full_next;
    end
  end

  assign axi_awready = aw_ready & ~rst;
  assign axi_wready = w_ready & ~rst;
  assign axi_arready = ar_ready & ~rst;

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready)
      aw_word <= axi_awaddr[11:2];
    if (axi_wvalid && axi_wready) begin
      w_data_low <= axi_wdata[9:0];
      w_data_high <= axi_wdata[25:16];
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready)
      ar_word <= axi_araddr[11:2];
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_bipred_zero <= 1'b0;
      cfg_pic_width <= '0;
      cfg_pic_height <= '0;
    end else if (write_fire) begin
      if (aw_word == WORD_CTRL && w_strb[0]) begin
        cfg_enable <= w_data_low[0];
        cfg_bipred_zero <= w_data_low[1];
      end
      if (aw_word == WORD_PIC_SIZE && w_strb[0])
        cfg_pic_width[7:0] <= w_data_low[7:0];
      if (aw_word == WORD_PIC_SIZE && w_strb[1])
        cfg_pic_width[9:8] <= w_data_low[9:8];
      if (aw_word == WORD_PIC_SIZE && w_strb[2])
        cfg_pic_height[7:0] <= w_data_high[7:0];
      if (aw_word == WORD_PIC_SIZE && w_strb[3])
        cfg_pic_height[9:8] <= w_data_high[9:8];
    end
  end

  assign cfg_in_reset = rst;

  // clear requests, one cfg_clk cycle high
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_clear <= 1'b0;
      error_clear <= 3'b000;
    end else begin
      latency_clear <= write_fire && aw_word == WORD_LIST_LATENCY;
      error_clear <= (write_fire && aw_word == WORD_ERROR && w_strb[0]) ? w_data_low[2:0] : 3'b000;
    end
  end

  // write response, okay or slverr
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_fire) begin
      b_valid <= 1'b1;
      write_error <= aw_word > WORD_ID;
    end else if (axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  assign axi_bvalid = b_valid & ~rst;
  assign axi_bresp = {write_error, 1'b0};

  // read mux
  always_comb begin
    case (ar_word)
      WORD_CTRL: read_value = {30'd0, cfg_bipred_zero, cfg_enable};
      WORD_PIC_SIZE: read_value = {6'd0, cfg_pic_height, 6'd0, cfg_pic_width};
      WORD_STATUS: read_value = {28'd0, status_output_wait, status_wait_first, status_core_reset, status_busy};
      WORD_ERROR: read_value = {29'd0, error_flags};
      WORD_CU_COUNT: read_value = cu_count;
      WORD_LIST_LATENCY: read_value = {24'd0, list_latency};
      WORD_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // read response
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      axi_rdata <= '0;
      read_error <= 1'b0;
    end else if (read_fire) begin
      r_valid <= 1'b1;
      axi_rdata <= read_value;
      read_error <= ar_word > WORD_ID;
    end else if (axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  assign axi_rvalid = r_valid & ~rst;

  assign axi_rresp = {read_error, 1'b0};

endmodule
