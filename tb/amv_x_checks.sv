// one-hot combination wherever the candidate register loads a constructed step
module amv_x_construct_check (
  input logic       clk,
  input logic       rst,
  input logic       take_inherit,
  input logic       merge,
  input logic [5:0] combination
);

  localparam string MERGE_SITE = "amv_construct:159 merge unique case";
  localparam string AMVP_SITE = "amv_construct:169 amvp unique case";

  bit     reset_seen = 1'b0;
  longint merge_loads = 0;
  longint amvp_loads = 0;
  longint merge_uses [6] = '{default: 0};
  longint amvp_uses [4] = '{default: 0};
  longint merge_violations = 0;
  longint amvp_violations = 0;

  // the gate is open during reset, and every build loads the register again before the list reads it
  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;

    if (reset_seen && rst === 1'b0 && take_inherit !== 1'b1) begin
      if ($isunknown(merge)) begin
        merge_violations++;
        if (merge_violations <= 3)
          $error("x site %s: merge is %b at a candidate load", MERGE_SITE, merge);
      end else if (merge) begin
        if (combination !== 6'd0)
          merge_loads++;
        for (int item = 0; item < 6; item++)
          if (combination[item] === 1'b1)
            merge_uses[item]++;
        if ($isunknown(combination) || $countones(combination) > 1) begin
          merge_violations++;
          if (merge_violations <= 3)
            $error("x site %s: combination %b", MERGE_SITE, combination);
        end
      end else begin
        if (combination[3:0] !== 4'd0)
          amvp_loads++;
        for (int item = 0; item < 4; item++)
          if (combination[item] === 1'b1)
            amvp_uses[item]++;
        if ($isunknown(combination[3:0]) || $countones(combination[3:0]) > 1) begin
          amvp_violations++;
          if (amvp_violations <= 3)
            $error("x site %s: combination %b", AMVP_SITE, combination);
        end
      end
    end
  end

  final begin
    $display("X SITE %s: %0d uses, %0d violations, by combination %0d %0d %0d %0d %0d %0d", MERGE_SITE,
             merge_loads, merge_violations, merge_uses[0], merge_uses[1], merge_uses[2], merge_uses[3],
             merge_uses[4], merge_uses[5]);
    $display("X SITE %s: %0d uses, %0d violations, by combination %0d %0d %0d %0d", AMVP_SITE,
             amvp_loads, amvp_violations, amvp_uses[0], amvp_uses[1], amvp_uses[2], amvp_uses[3]);
  end

endmodule

// edge-quad pool slot in range wherever a field or line bank write is granted
module amv_x_slot_check #(
  parameter int POOL = 3,
  parameter int SLOT_BITS = 2
) (
  input logic                      clk,
  input logic                      rst,
  input logic [3:0]                field_grant,
  input logic [3:0][SLOT_BITS-1:0] field_slot,
  input logic [3:0]                line_grant,
  input logic [3:0][SLOT_BITS-1:0] line_slot
);

  localparam string FIELD_SITE = "amv_writeback:167-180 field slot read";
  localparam string LINE_SITE = "amv_writeback:212-218 line slot read";

  bit     reset_seen = 1'b0;
  longint field_uses [POOL] = '{default: 0};
  longint line_uses [POOL] = '{default: 0};
  longint field_violations = 0;
  longint line_violations = 0;

  function automatic string by_slot(longint uses [POOL]);
    string text = "by slot";

    foreach (uses[slot])
      text = {text, $sformatf(" %0d", uses[slot])};
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;

    if (reset_seen && rst === 1'b0) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (field_grant[bank] !== 1'b0) begin
          if ($isunknown({field_grant[bank], field_slot[bank]}) || field_slot[bank] >= POOL) begin
            field_violations++;
            if (field_violations <= 3)
              $error("x site %s: bank %0d grant %b slot %0d of %0d", FIELD_SITE, bank, field_grant[bank],
                     field_slot[bank], POOL);
          end else begin
            field_uses[field_slot[bank]]++;
          end
        end

        if (line_grant[bank] !== 1'b0) begin
          if ($isunknown({line_grant[bank], line_slot[bank]}) || line_slot[bank] >= POOL) begin
            line_violations++;
            if (line_violations <= 3)
              $error("x site %s: bank %0d grant %b slot %0d of %0d", LINE_SITE, bank, line_grant[bank],
                     line_slot[bank], POOL);
          end else begin
            line_uses[line_slot[bank]]++;
          end
        end
      end
    end
  end

  final begin
    $display("X SITE %s: %0d uses, %0d violations, %s", FIELD_SITE, field_uses.sum() + field_violations,
             field_violations, by_slot(field_uses));
    $display("X SITE %s: %0d uses, %0d violations, %s", LINE_SITE, line_uses.sum() + line_violations,
             line_violations, by_slot(line_uses));
  end

endmodule

// copy-buffer entry in range at each write from the field bank and each line write
module amv_x_buffer_check #(
  parameter int ENTRIES = 2,
  parameter int INDEX_BITS = 1
) (
  input logic                       clk,
  input logic                       rst,
  input logic [1:0]                 read_pending,
  input logic [1:0][INDEX_BITS-1:0] buffer_in,
  input logic [1:0]                 write_now,
  input logic [1:0][INDEX_BITS-1:0] buffer_out
);

  localparam string WRITE_SITE = "amv_row_copy:223-230 buffer write";
  localparam string READ_SITE = "amv_row_copy:242 buffer read";

  bit     reset_seen = 1'b0;
  longint write_uses [ENTRIES] = '{default: 0};
  longint read_uses [ENTRIES] = '{default: 0};
  longint write_violations = 0;
  longint read_violations = 0;

  function automatic string by_entry(longint uses [ENTRIES]);
    string text = "by entry";

    foreach (uses[entry])
      text = {text, $sformatf(" %0d", uses[entry])};
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;

    if (reset_seen && rst === 1'b0) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (read_pending[stream] !== 1'b0) begin
          if ($isunknown({read_pending[stream], buffer_in[stream]}) || buffer_in[stream] >= ENTRIES) begin
            write_violations++;
            if (write_violations <= 3)
              $error("x site %s: stream %0d enable %b entry %0d of %0d", WRITE_SITE, stream, read_pending[stream],
                     buffer_in[stream], ENTRIES);
          end else begin
            write_uses[buffer_in[stream]]++;
          end
        end

        if (write_now[stream] !== 1'b0) begin
          if ($isunknown({write_now[stream], buffer_out[stream]}) || buffer_out[stream] >= ENTRIES) begin
            read_violations++;
            if (read_violations <= 3)
              $error("x site %s: stream %0d enable %b entry %0d of %0d", READ_SITE, stream, write_now[stream],
                     buffer_out[stream], ENTRIES);
          end else begin
            read_uses[buffer_out[stream]]++;
          end
        end
      end
    end
  end

  final begin
    $display("X SITE %s: %0d uses, %0d violations, %s", WRITE_SITE, write_uses.sum() + write_violations,
             write_violations, by_entry(write_uses));
    $display("X SITE %s: %0d uses, %0d violations, %s", READ_SITE, read_uses.sum() + read_violations,
             read_violations, by_entry(read_uses));
  end

endmodule

bind amv_builder amv_x_construct_check u_x_construct_check (
  .clk          (u_construct.clk),
  .rst          (rst),
  .take_inherit (u_construct.take_inherit),
  .merge        (u_construct.merge),
  .combination  (u_construct.combination)
);

bind amv_writeback amv_x_slot_check #(
  .POOL      (POOL),
  .SLOT_BITS ($bits(field_slot) / 4)
) u_x_slot_check (
  .clk         (clk),
  .rst         (rst),
  .field_grant (field_grant),
  .field_slot  (field_slot),
  .line_grant  (line_grant),
  .line_slot   (line_slot)
);

bind amv_row_copy amv_x_buffer_check #(
  .ENTRIES    ($size(buffer, 2)),
  .INDEX_BITS ($bits(buffer_in) / 2)
) u_x_buffer_check (
  .clk          (clk),
  .rst          (rst),
  .read_pending (read_pending),
  .buffer_in    (buffer_in),
  .write_now    (write_now),
  .buffer_out   (buffer_out)
);
