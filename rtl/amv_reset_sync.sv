module amv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // no asynchronous reset, the flops sample the pin on every edge
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst = stage2_q;

endmodule
