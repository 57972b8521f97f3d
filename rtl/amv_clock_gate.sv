module amv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gclk
);

  logic gate_open;

  // held open in reset so that gated flops see the synchronous reset
  assign gate_open = enable | rst;

  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
