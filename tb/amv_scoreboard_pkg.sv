package amv_scoreboard_pkg;

  import amv_tb_pkg::*;
  import amv_model_pkg::*;

  class amv_expected;
    int number;
    string label;
    bit affine;
    longint taken_cycle;
    longint first_beat_cycle;
    int total;
    logic [319:0] remaining [int];
  endclass

  // every call of the reference model is in this class
  class amv_scoreboard;
    amv_model model;
    amv_expected queue [$];

    int taken;
    int discarded;
    int outside;
    int outside_numbers [$];
    int beats;
    int total_beats;
    int affine_since_clear;
    int clipped;
    int probes;
    int probes_met;
    int show_cu;
    int directions [4][4];
    longint pairs;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint first_beat_of [$];
    longint taken_of [$];
    longint take_cycles [$];
    longint last_beat_cycles [int];

    function new();
      model = new();
      taken = 0;
      discarded = 0;
      outside = 0;
      total_beats = 0;
      affine_since_clear = 0;
      clipped = 0;
      probes = 0;
      probes_met = 0;
      show_cu = -1;
      foreach (directions[kind, direction])
        directions[kind][direction] = 0;
      restart_rate();
    endfunction

    function void registers(bit enable, bit bipred_zero, int width, int height);
      model.set_config(enable, bipred_zero, width, height);
    endfunction

    function void core_reset();
      queue.delete();
      model.core_reset();
    endfunction

    function void clear_errors(logic [2:0] mask);
      model.clear_errors(mask);
    endfunction

    function logic [2:0] expected_error();
      return {model.error_outside, model.error_merge_index, model.error_discarded};
    endfunction

    function logic [31:0] expected_count();
      return model.cu_count;
    endfunction

    function bit expected_wait_first();
      return model.wait_first;
    endfunction

    function bit may_take(logic [191:0] data);
      return model.may_take(data);
    endfunction

    function void take(amv_cu cu, logic [191:0] data, longint cycle);
      amv_expected entry;
      int faults_before = model.fault_count();
      bit dropped;

      if (!model.may_take(data))
        fail($sformatf("cycle %0d: cu %0d (%s) taken while CTRL.enable is 0", cycle, taken, cu.describe()));
      dropped = model.take(data);
      for (int i = faults_before; i < model.fault_count(); i++)
        fail($sformatf("stimulus: cu %0d (%s): %s", taken, cu.describe(), fault_name(model.faults[i].code)));

      if (cu.expect_outside >= 0 && model.outside != cu.expect_outside[0])
        fail($sformatf("stimulus: cu %0d (%s) is judged %0d, expected %0d (1 outside the picture)", taken,
                       cu.describe(), model.outside, cu.expect_outside));
      check_probes(cu);
      take_cycles.push_back(cycle);
      if (taken == show_cu) begin
        $display("cu %0d (%s), descriptor 0x%048h", taken, cu.describe(), data);
        model.show();
      end
      taken++;
      if (model.outside) begin
        outside++;
        outside_numbers.push_back(taken - 1);
      end
      if (dropped) begin
        discarded++;
        return;
      end
      if (model.beat_count() == 0)
        return;

      if (cu.is_affine())
        affine_since_clear++;
      entry = new();
      entry.number = taken - 1;
      entry.label = cu.describe();
      entry.affine = cu.is_affine();
      entry.taken_cycle = cycle;
      entry.first_beat_cycle = -1;
      entry.total = model.beat_count();
      for (int i = 0; i < model.beat_count(); i++) begin
        logic [319:0] word = model.beat(i);
        entry.remaining[int'(word[315:308])] = word;
      end
      if (entry.remaining.num() != entry.total)
        fail($sformatf("model: cu %0d gives a quad twice", entry.number));
      count(cu, model.beat(0));
      queue.push_back(entry);
    endfunction

    // what the stimulus reached: cus by kind and direction, and field MVs at the 18-bit limits
    function void count(amv_cu cu, logic [319:0] word);
      directions[cu.kind][word[317:316]]++;
      for (int i = 0; i < model.beat_count(); i++) begin
        logic [319:0] other = model.beat(i);
        for (int lane = 0; lane < 4; lane++)
          for (int field = 0; field < 4; field++) begin
            int value = beat_field(other, lane, field);
            if (value == 131071 || value == -131072)
              clipped++;
          end
      end
    endfunction

    // A directed case counts only when the model saw the neighbour it was built for, or found the
    // position unavailable where that is the case.
    function void check_probes(amv_cu cu);
      logic [1:0] sources [4];
      sources = '{SOURCE_FIELD, SOURCE_COLUMN_SET, SOURCE_LINE, SOURCE_HELD};
      foreach (cu.probe_position[i]) begin
        position_t position = model.positions[cu.probe_position[i]];
        probes++;
        if (cu.probe_source[i] == FROM_NONE) begin
          if (!position.available && !model.discarded)
            probes_met++;
          else
            fail($sformatf("stimulus: cu %0d (%s) finds its neighbour %0d available or is discarded", taken,
                           cu.describe(), cu.probe_position[i]));
        end
        else if (position.available && position.source == sources[cu.probe_source[i]] && position.unit.inter_dir != 0
                 && (position.unit.affine || !cu.probe_affine[i]))
          probes_met++;
        else
          fail($sformatf("stimulus: cu %0d (%s) misses its directed neighbour %0d (available %0b, source %0d, inter_dir %0d, affine %0b)",
                         taken, cu.describe(), cu.probe_position[i], position.available, position.source,
                         position.unit.inter_dir, position.unit.affine));
      end
    endfunction

    // one beat taken from the field output
    function void beat(logic [319:0] data, longint cycle);
      amv_expected entry;
      int quad;
      logic [319:0] expected;
      string where;

      if ($isunknown(data[319:308])) begin
        fail($sformatf("cycle %0d: beat with unknown quad, inter_dir, sub8 or last bits", cycle));
        return;
      end
      quad = int'(data[315:308]);
      where = $sformatf("quad (%0d,%0d)", data[311:308], data[315:312]);
      if (queue.size() == 0) begin
        fail($sformatf("cycle %0d: beat %s with no cu outstanding", cycle, where));
        return;
      end

      entry = queue[0];
      where = $sformatf("cu %0d (%s) %s", entry.number, entry.label, where);
      if (!entry.remaining.exists(quad)) begin
        fail($sformatf("cycle %0d: %s is not an outstanding quad of this cu (repeated, out of order or wrong cu)",
                       cycle, where));
        return;
      end

      expected = entry.remaining[quad];
      if (data[318:0] !== expected[318:0])
        fail($sformatf("cycle %0d: %s:%s", cycle, where, beat_difference(data, expected)));
      entry.remaining.delete(quad);
      if (data[319] !== (entry.remaining.num() == 0))
        fail($sformatf("cycle %0d: %s: last is %0b with %0d of %0d beats left", cycle, where, data[319],
                       entry.remaining.num(), entry.total));

      beats++;
      total_beats++;
      for (int lane = 0; lane < 4; lane++)
        pairs += data[77 * lane + 76];
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (entry.first_beat_cycle < 0) begin
        entry.first_beat_cycle = cycle;
        if (entry.affine) begin
          taken_of.push_back(entry.taken_cycle);
          first_beat_of.push_back(cycle);
        end
      end

      if (entry.remaining.num() == 0 || data[319] === 1'b1) begin
        last_beat_cycles[entry.number] = cycle;
        void'(queue.pop_front());
      end
    endfunction

    // edges from the transfer of an outside cu to the next transfer, shortest over the run
    function longint outside_spacing();
      longint shortest = -1;
      foreach (outside_numbers[i]) begin
        int number = outside_numbers[i];
        if (number + 1 < take_cycles.size()) begin
          longint spacing = take_cycles[number + 1] - take_cycles[number];
          if (shortest < 0 || spacing < shortest)
            shortest = spacing;
        end
      end
      return shortest;
    endfunction

    function bit idle();
      return queue.size() == 0;
    endfunction

    function string head();
      if (queue.size() == 0)
        return "none";
      return $sformatf("cu %0d (%s), %0d of %0d beats left", queue[0].number, queue[0].label,
                       queue[0].remaining.num(), queue[0].total);
    endfunction

    // throughput over the window from the first beat to the last
    function void restart_rate();
      pairs = 0;
      beats = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    endfunction

    function int pairs_per_1000_cycles();
      if (first_beat_cycle < 0)
        return 0;
      return int'((pairs * 1000) / (last_beat_cycle - first_beat_cycle + 1));
    endfunction

    // every affine cu's first beat comes after its list is complete
    function void check_latency(int latency);
      for (int i = 0; i < taken_of.size(); i++)
        if (first_beat_of[i] <= taken_of[i] + longint'(latency))
          fail($sformatf("affine cu taken at cycle %0d gives its first beat at cycle %0d, within LIST_LATENCY %0d",
                         taken_of[i], first_beat_of[i], latency));
      taken_of.delete();
      first_beat_of.delete();
    endfunction
  endclass

  amv_scoreboard board;

endpackage
