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

  // what was driven at each of the last eight edges, and which edges saw the reset low
  logic         sent_valid [8];
  logic [511:0] sent_data [8];
  logic [7:0]   reset_seen = '0;
  longint       edge_count = 0;

  logic quiet;
  logic settled;
  logic disturbed;

  amv_reset_watch u_watch (
    .clk      (clk),
    .rst_n    (rst_n),
    .quiet    (quiet),
    .settled  (settled),
    .disturbed(disturbed)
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
    bit           lenient;
    logic         next_valid;

    // the word sampled now was driven four edges ago: input, middle and output registers
    expected_valid = sent_valid[3];
    expected_data = sent_data[3];
    lenient = (reset_seen[4:0] != 0) || !rst_n;

    if (settled && $isunknown(byp_out_valid))
      fail($sformatf("byp edge %0d: byp_out_valid unknown", edge_count));
    if (quiet && byp_out_valid === 1'b1)
      fail($sformatf("byp edge %0d: byp_out_valid high while the pass-through is in reset", edge_count));
    else if (settled && !quiet) begin
      if (lenient) begin
        if (byp_out_valid === 1'b1 && (expected_valid !== 1'b1 || byp_out_data !== expected_data))
          fail($sformatf("byp edge %0d: word out near a reset is not the word in three cycles before", edge_count));
        if (expected_valid === 1'b1 && byp_out_valid !== 1'b1)
          bypass.words_dropped++;
      end
      else begin
        if (byp_out_valid !== expected_valid)
          fail($sformatf("byp edge %0d: byp_out_valid %0b, expected %0b", edge_count, byp_out_valid, expected_valid));
        else if (expected_valid === 1'b1 && byp_out_data !== expected_data)
          fail($sformatf("byp edge %0d: byp_out_data differs from the word in three cycles before", edge_count));
      end
      if (byp_out_valid === 1'b1)
        bypass.words_out++;
    end

    // history
    for (int i = 7; i > 0; i--) begin
      sent_valid[i] = sent_valid[i - 1];
      sent_data[i] = sent_data[i - 1];
    end
    reset_seen <= {reset_seen[6:0], !rst_n};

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
