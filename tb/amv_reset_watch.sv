module amv_reset_watch (
  input  logic clk,
  input  logic rst_n,
  output logic quiet,
  output logic settled,
  output logic disturbed
);

  // A reset input seen low at an edge acts on the registers two edges later through the synchronizer,
  // and the ports may be used again from the second edge after it is seen high.
  logic [2:0] history = 3'b111;
  logic       seen = 1'b0;

  always @(posedge clk) begin
    history <= {history[1:0], rst_n};
    if (!history[2])
      seen <= 1'b1;
  end

  assign quiet = !history[2] && !history[1];
  assign settled = seen || !history[2];
  assign disturbed = !rst_n || history != 3'b111;

endmodule
