module amv_reset_watch (
  input  logic clk,
  input  logic rst_n,
  output logic quiet,
  output logic settled,
  output logic disturbed,
  output logic in_reset,
  output logic released
);

  import amv_tb_pkg::*;

  // A reset input seen low at an edge reaches the second synchronizer stage at the next edge, so the
  // domain is in reset from the edge after that one. The logic is cleared at that edge, and every
  // ready and valid output must already be 0 before it. The ports may be used again from the third
  // edge that sees the input high.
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
  assign in_reset = !history[1];
  assign released = history[1] && !history[2];

  // stimulus check: a reset input that changes at a rising edge of its own clock leaves the edge that
  // saw the change to the simulator's order of events
  realtime edge_time = -1.0;
  realtime change_time = -1.0;

  always @(posedge clk) begin
    edge_time = $realtime;
    if (change_time == $realtime)
      fail($sformatf("stimulus: %m: reset input changed at a rising clock edge at %0.3f ns", $realtime));
  end

  always @(rst_n) begin
    change_time = $realtime;
    if (edge_time == $realtime)
      fail($sformatf("stimulus: %m: reset input changed at a rising clock edge at %0.3f ns", $realtime));
  end

endmodule
