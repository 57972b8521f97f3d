module amv_bypass (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage2_valid;
  logic [511:0] stage2_data;
  logic         stage3_valid;
  logic [511:0] stage3_data;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // data, not reset
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
  end

  // held low from the edge before the stages are cleared
  assign out_valid = stage3_valid & ~rst;
  assign out_data = stage3_data;

endmodule
