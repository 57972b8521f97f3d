module amv_bypass_checker (
  input  logic         clk,
  input  logic         rst_n,
  output logic         byp_in_valid,
  output logic [511:0] byp_in_data,
  input  logic         byp_out_valid,
  input  logic [511:0] byp_out_data
);

  import amv_tb_pkg::*;
  import amv_agents_pkg::*;

  // what was driven at each of the last eight edges, and which edges found the pass-through in reset
  logic         sent_valid [8];
  logic [511:0] sent_data [8];
  logic [3:0]   reset_at = '0;
  longint       edge_count = 0;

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
    byp_in_valid = 1'b0;
    byp_in_data = '0;
    for (int i = 0; i < 8; i++) begin
      sent_valid[i] = 1'b0;
      sent_data[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic         expected_valid;
    logic [511:0] expected_data;
    logic [3:0]   resets;
    logic         next_valid;

    // The word seen at the output now was sampled three edges ago and passed the input, middle and
    // output registers. It comes out only when none of those four edges found the domain in reset.
    resets = {reset_at[2:0], in_reset};
    expected_valid = sent_valid[3] && resets == 4'b0000;
    expected_data = sent_data[3];

    if (settled && $isunknown(byp_out_valid))
      fail($sformatf("byp edge %0d: byp_out_valid unknown", edge_count));
    if (in_reset && byp_out_valid === 1'b1)
      fail($sformatf("byp edge %0d: byp_out_valid high while the pass-through is in reset", edge_count));
    else if (settled) begin
      if (byp_out_valid !== expected_valid)
        fail($sformatf("byp edge %0d: byp_out_valid %0b, expected %0b", edge_count, byp_out_valid, expected_valid));
      else if (expected_valid === 1'b1 && byp_out_data !== expected_data)
        fail($sformatf("byp edge %0d: byp_out_data differs from the word in three cycles before", edge_count));
      if (sent_valid[3] && !expected_valid)
        bypass.words_dropped++;
      if (byp_out_valid === 1'b1)
        bypass.words_out++;
    end

    // a word due at the output at the first edge in reset, and words offered on both sides of the
    // release, the first of them sampled in reset
    if (resets == 4'b0001 && sent_valid[3])
      bypass.due_in_reset++;
    if (released && sent_valid[0] && sent_valid[1])
      bypass.offered_at_release++;

    // history
    for (int i = 7; i > 0; i--) begin
      sent_valid[i] = sent_valid[i - 1];
      sent_data[i] = sent_data[i - 1];
    end
    reset_at <= resets;

    next_valid = bypass.random.chance(bypass.valid_percent);
    sent_valid[0] = next_valid;
    sent_data[0] = bypass.random.wide();
    byp_in_valid <= next_valid;
    byp_in_data <= sent_data[0];
    if (next_valid)
      bypass.words_in++;
    edge_count <= edge_count + 1;
  end

endmodule
