module amv_field_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         fo_valid,
  output logic         fo_ready,
  input  logic [319:0] fo_data
);

  import amv_tb_pkg::*;
  import amv_agents_pkg::*;
  import amv_scoreboard_pkg::*;

  bit waiting = 0;
  bit in_reset_before = 0;
  logic [319:0] waiting_data = '0;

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

  initial
    fo_ready = 1'b1;

  always @(posedge clk) begin
    status_watch.record(cycle, rst_n, fo_valid, fo_ready);

    if (settled && $isunknown(fo_valid))
      fail($sformatf("cycle %0d: fo_valid unknown", cycle));
    if (in_reset && fo_valid === 1'b1)
      fail($sformatf("cycle %0d: fo_valid high while the core is in reset", cycle));

    // a refused beat that meets the first edge in reset
    if (in_reset && !in_reset_before && waiting)
      field.held_into_reset++;
    in_reset_before = in_reset;

    if (settled && !in_reset) begin
      if (waiting && !disturbed && (fo_valid !== 1'b1 || fo_data !== waiting_data))
        fail($sformatf("cycle %0d: beat withdrawn or changed before its transfer", cycle));
      if (fo_valid === 1'b1 && fo_ready) begin
        board.beat(fo_data, cycle);
        if (field.keep_beats)
          field.beats.push_back(fo_data);
      end
    end
    waiting <= settled && !in_reset && fo_valid === 1'b1 && !fo_ready;
    waiting_data <= fo_data;

    fo_ready <= field.ready_for(cycle + 1);
  end

endmodule
