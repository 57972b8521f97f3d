module amv_intake_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  output logic         ci_valid,
  input  logic         ci_ready,
  output logic [191:0] ci_data
);

  import amv_tb_pkg::*;
  import amv_agents_pkg::*;
  import amv_scoreboard_pkg::*;

  int gap_left = 0;
  bit ready_before = 0;
  bit in_reset_before = 0;
  longint last_transfer = -1;
  longint spacing = -1;
  longint spacing_before = -1;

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
    ci_valid = 1'b0;
    ci_data = '0;
  end

  always @(posedge clk) begin
    // port checks
    if (settled && $isunknown(ci_ready))
      fail($sformatf("cycle %0d: ci_ready unknown", cycle));
    if (in_reset && ci_ready === 1'b1)
      fail($sformatf("cycle %0d: ci_ready high while the core is in reset", cycle));

    if (settled && !disturbed && ready_before && ci_ready === 1'b1)
      fail($sformatf("cycle %0d: ci_ready high in two cycles in a row", cycle));
    ready_before = settled && ci_ready === 1'b1;

    // transfers at a steady spacing that puts the next one at the first edge in reset
    if (in_reset && !in_reset_before && spacing > 0 && spacing == spacing_before && cycle - last_transfer == spacing)
      intake.due_in_reset++;
    in_reset_before = in_reset;

    // transfer
    if (ci_valid && ci_ready === 1'b1) begin
      board.take(intake.offered, ci_data, cycle);
      intake.transfers++;
      spacing_before = spacing;
      spacing = last_transfer >= 0 && !disturbed ? cycle - last_transfer : -1;
      last_transfer = cycle;
      if (intake.offered.first_pic && intake.first_pending > 0)
        intake.first_pending--;
      intake.offering = 0;
      gap_left = intake.random.chance(intake.gap_percent) ? intake.random.range(1, intake.gap_max) : 0;
    end

    // next offer, with noise on ci_data while ci_valid is low
    if (!intake.offering && !intake.hold && intake.pending.size() > 0) begin
      if (gap_left > 0)
        gap_left--;
      else begin
        intake.offered = intake.pending.pop_front();
        intake.offering = 1;
      end
    end
    if (intake.offering) begin
      ci_valid <= 1'b1;
      ci_data <= intake.offered.encode();
    end
    else begin
      ci_valid <= 1'b0;
      ci_data <= {intake.random.next(), intake.random.next(), intake.random.next(), intake.random.next(),
                  intake.random.next(), intake.random.next()};
    end
  end

endmodule
