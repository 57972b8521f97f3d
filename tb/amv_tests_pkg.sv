package amv_tests_pkg;

  import amv_tb_pkg::*;
  import amv_agents_pkg::*;
  import amv_scoreboard_pkg::*;
  import amv_directed_pkg::*;

  class amv_tests;
    virtual amv_tb_if vif;
    amv_random random;
    amv_stimulus stimulus;
    bit watch_progress;
    amv_random poll_random;
    bit polling;
    int pollers;

    function new(virtual amv_tb_if bus, int unsigned seed);
      vif = bus;
      random = new(seed);
      poll_random = new(seed + 500);
      watch_progress = 1;
      polling = 0;
      pollers = 0;
    endfunction

    task automatic run(string test);
      start_up();
      case (test)
        "workload": run_workload(1'b0);
        "workload8": run_workload(1'b1);
        "random": run_random();
        "directed": run_directed();
        "axi": begin
          run_axi();
          run_output_wait();
        end
        "output_wait": run_output_wait();
        "resets": run_resets();
        "bypass": run_bypass();
        "outside": run_outside();
        "outside_control": run_outside_control();
        "outside_random": run_outside_random();
        default: fail($sformatf("unknown test %s", test));
      endcase
    endtask

    // steps shared by the tests

    task automatic start_up();
      vif.core_rst_n = 1'b0;
      vif.cfg_rst_n = 1'b0;
      vif.byp_rst_n = 1'b0;
      repeat (6) @(posedge vif.cfg_clk);
      @(negedge vif.core_clk);
      set_resets(1'b1);
      repeat (4) @(posedge vif.cfg_clk);
    endtask

    function automatic logic [31:0] size_word(int width, int height);
      return {6'd0, 10'(height), 6'd0, 10'(width)};
    endfunction

    task automatic program_registers(amv_picture picture);
      axi.write_ok(ADDR_PIC_SIZE, size_word(picture.width, picture.height));
      board.registers(1'b1, picture.bipred_zero, picture.width, picture.height);
      axi.write_ok(ADDR_CTRL, {30'd0, picture.bipred_zero, 1'b1});
    endtask

    // the registers change only once the previous picture's first cu is taken
    task automatic program_picture(amv_picture picture);
      while (intake.first_pending > 0)
        @(posedge vif.core_clk);
      program_registers(picture);
    endtask

    task automatic send_picture(amv_picture picture);
      string problem = finish_picture(picture);
      if (problem != "")
        fail({"stimulus: ", problem});
      foreach (picture.cus[i])
        intake.send(picture.cus[i]);
    endtask

    task automatic run_picture(amv_picture picture);
      program_picture(picture);
      send_picture(picture);
    endtask

    task automatic drain();
      while (intake.queued() > 0 || !board.idle())
        @(posedge vif.core_clk);
      repeat (40) @(posedge vif.core_clk);
    endtask

    // STATUS, ERROR and CU_COUNT against the model once the block is idle, then ERROR cleared
    task automatic check_core_registers(string where);
      repeat (60) @(posedge vif.core_clk);
      axi.expect_register(ADDR_ERROR, {29'd0, board.expected_error()}, where);
      axi.expect_register(ADDR_CU_COUNT, board.expected_count(), where);
      axi.expect_register(ADDR_STATUS, {29'd0, board.expected_wait_first(), 2'b00}, where);
      if (board.expected_error() != 3'b000) begin
        axi.write_ok(ADDR_ERROR, 32'h7);
        board.clear_errors(3'b111);
        axi.expect_register(ADDR_ERROR, 32'h0, {where, ", after clearing"});
      end
    endtask

    // LIST_LATENCY against the schedule and against each affine cu's first beat, then cleared
    task automatic check_latency(string where, bit figure);
      logic [31:0] value;
      axi.read_ok(ADDR_LIST_LATENCY, value);
      if (value[31:8] != 0)
        fail($sformatf("%s: LIST_LATENCY reads 0x%08h", where, value));
      if (board.affine_since_clear > 0 && (value[7:0] < 1 || value[7:0] > 18))
        fail($sformatf("%s: LIST_LATENCY %0d after %0d affine cus, outside 1 to 18", where, value[7:0],
                       board.affine_since_clear));
      if (board.affine_since_clear == 0 && value != 0)
        fail($sformatf("%s: LIST_LATENCY %0d with no affine cu since the last clear", where, value));
      board.check_latency(int'(value[7:0]));
      if (figure)
        $display("FIGURE candidate_latency_cycles %0d", value[7:0]);
      axi.write_ok(ADDR_LIST_LATENCY, 32'h0);
      board.affine_since_clear = 0;
      axi.expect_register(ADDR_LIST_LATENCY, 32'h0, {where, ", after clearing LIST_LATENCY"});
    endtask

    // Resets change at falling edges, so that every register samples them at the same rising edge as
    // the bench does. Low for N rising edges is a reset of N cycles.
    task automatic core_reset_pulse(int cycles);
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b0;
      repeat (cycles) @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
    endtask

    task automatic cfg_reset_pulse(int cycles);
      @(negedge vif.cfg_clk);
      vif.cfg_rst_n = 1'b0;
      repeat (cycles) @(negedge vif.cfg_clk);
      vif.cfg_rst_n = 1'b1;
    endtask

    task automatic byp_reset_pulse(int cycles);
      @(negedge vif.byp_clk);
      vif.byp_rst_n = 1'b0;
      repeat (cycles) @(negedge vif.byp_clk);
      vif.byp_rst_n = 1'b1;
    endtask

    // Called at a falling edge of core_clk, which is no edge of cfg_clk. byp_clk may rise at that
    // instant, so its reset waits for the next falling edge of byp_clk.
    task automatic set_resets(bit value);
      vif.core_rst_n = value;
      vif.cfg_rst_n = value;
      @(negedge vif.byp_clk);
      vif.byp_rst_n = value;
    endtask

    task automatic all_resets(bit assert_reset);
      @(negedge vif.cfg_clk);
      @(negedge vif.core_clk);
      set_resets(!assert_reset);
    endtask

    task automatic wait_transfers(int count);
      while (intake.transfers < count)
        @(posedge vif.core_clk);
    endtask

    // STATUS read while polling is set, each read after a gap of up to max_gap cfg cycles; the AXI4-Lite
    // master checks every answer against the ports
    task automatic poll_status(int max_gap);
      int index;
      logic [31:0] value;
      logic [1:0] response;
      bit done;

      while (polling) begin
        index = axi.post_read(ADDR_STATUS);
        axi.wait_read(index, value, response, done);
        if (done && response !== RESP_OKAY)
          fail($sformatf("read of STATUS: response %0d", response));
        if (max_gap > 0)
          repeat (poll_random.range(0, max_gap)) @(posedge vif.cfg_clk);
      end
      pollers--;
    endtask

    task automatic start_polling(int count, int max_gap);
      polling = 1;
      repeat (count) begin
        pollers++;
        fork
          poll_status(max_gap);
        join_none
      end
    endtask

    task automatic stop_polling();
      polling = 0;
      while (pollers > 0)
        @(posedge vif.cfg_clk);
    endtask

    function automatic void require_output_wait(string where, int reads_before, int high_before);
      int reads = status_watch.reads - reads_before;
      int high = status_watch.reads_high - high_before;
      $display("%s: %0d STATUS reads, output_wait 1 in %0d", where, reads, high);
      if (high == 0 || high == reads)
        fail($sformatf("%s: STATUS reads never saw output_wait at 1 and at 0", where));
    endfunction

    // sustained stream for the throughput figures

    task automatic run_workload(bit sub8);
      amv_picture picture;
      int rate;

      field.ready_mode = 0;
      intake.gap_percent = 0;
      bypass.valid_percent = 50;
      stimulus = new(random);
      if (sub8)
        picture = stimulus.workload_picture(0, 64, 64, 1'b1, 1'b1);
      else
        picture = stimulus.workload_picture(0, 64, 48, 1'b0, 1'b0);
      run_picture(picture);
      drain();

      rate = board.pairs_per_1000_cycles();
      $display("%0d pairs in %0d beats over cycles %0d to %0d", board.pairs, board.beats, board.first_beat_cycle,
               board.last_beat_cycle);
      if (sub8)
        $display("FIGURE field_pairs_8x8_per_1000_cycles %0d", rate);
      else
        $display("FIGURE field_pairs_per_1000_cycles %0d", rate);
      if (rate < 3800)
        fail($sformatf("sustained rate %0d pairs per 1000 cycles, below 3800", rate));
      check_latency("workload", !sub8);
      check_core_registers("workload");
    endtask

    // random partitions, pictures and back-pressure

    task automatic run_random();
      amv_picture picture;
      int width [4];
      int height [4];
      int reads_before;
      int high_before;

      field.ready_mode = 1;
      intake.gap_percent = 30;
      bypass.valid_percent = 60;
      stimulus = new(random);
      width[0] = random.range(17, 56);
      height[0] = random.range(17, 40);
      width[1] = random.range(2, 16);
      height[1] = random.range(18, 44);
      width[2] = random.range(33, 64);
      height[2] = random.range(3, 24);
      width[3] = random.range(17, 48);
      height[3] = random.range(17, 33);
      reads_before = status_watch.reads;
      high_before = status_watch.reads_high;
      start_polling(1, 40);

      for (int index = 0; index < 4; index++) begin
        stimulus.sub8_percent = (index == 3) ? 80 : 40;
        picture = stimulus.random_picture(index, width[index], height[index]);
        $display("picture %0d: %0d x %0d samples, %0d cus", index, 8 * width[index], 8 * height[index],
                 picture.cus.size());
        run_picture(picture);
        if (index == 1) begin
          drain();
          check_core_registers("first two pictures");
          check_latency("first two pictures", 1'b0);
        end
      end
      drain();
      check_core_registers("random pictures");
      check_latency("random pictures", 1'b0);
      stop_polling();
      require_output_wait("random pictures", reads_before, high_before);
    endtask

    // neighbours across CTU edges, list directions and clip limits

    task automatic run_directed();
      amv_directed directed = new(random);
      amv_picture pictures [$];
      int first_taken [$];

      intake.gap_percent = 0;
      bypass.valid_percent = 30;
      pictures.push_back(directed.boundaries(0, 0));
      pictures.push_back(directed.boundaries(1, 1));
      pictures.push_back(directed.boundaries(2, 2));
      pictures.push_back(directed.directions(3, 1'b0));
      pictures.push_back(directed.directions(4, 1'b1));
      pictures.push_back(directed.limits(5));
      pictures.push_back(directed.single_column(6));
      pictures.push_back(directed.narrow_column(7));

      // fo_ready held high for the ctu columns, whose waits are timed
      foreach (pictures[i]) begin
        field.ready_mode = (i % 2 == 1 && i < 6) ? 1 : 0;
        first_taken.push_back(board.taken);
        run_picture(pictures[i]);
        drain();
        check_core_registers($sformatf("directed picture %0d", i));
      end
      check_latency("directed pictures", 1'b0);
      check_copy_wait(pictures[7], first_taken[7]);

      for (int kind = KIND_MERGE; kind <= KIND_AMVP; kind++)
        for (int direction = 1; direction <= 3; direction++) begin
          string name;
          name = (kind == KIND_MERGE) ? "merge" : "AMVP";
          $display("%s cus with inter_dir %0d: %0d", name, direction, board.directions[kind][direction]);
          if (board.directions[kind][direction] == 0)
            fail($sformatf("directed pictures reach no %s cu with inter_dir %0d", name, direction));
        end
      $display("directed neighbours reached: %0d of %0d", board.probes_met, board.probes);
      if (board.probes == 0 || board.probes_met != board.probes)
        fail("directed pictures miss some of their neighbour cases");
      $display("field MVs at the 18-bit limits: %0d", board.clipped);
      if (board.clipped == 0)
        fail("directed pictures reach no field MV at the 18-bit limits");
    endtask

    // At each new ctu row the intake waits for the bottom-row copy. The wait after the last cu of a
    // ctu, less the wait after the cu of the same shape before it, is the copy and the capture of the
    // held entries, which for two columns must stay within copy_wait_limit cycles.
    task automatic check_copy_wait(amv_picture picture, int first_taken);
      int copy_wait_limit = 8;
      int longest = 0;

      if (board.take_cycles.size() < first_taken + picture.cus.size()) begin
        fail("copy wait: not every cu of the narrow picture was taken");
        return;
      end
      for (int i = 2; i < picture.cus.size(); i++)
        if (picture.cus[i].first_ctu) begin
          longint within_ctu = board.take_cycles[first_taken + i - 1] - board.take_cycles[first_taken + i - 2];
          longint across = board.take_cycles[first_taken + i] - board.take_cycles[first_taken + i - 1];
          if (across - within_ctu > longest)
            longest = int'(across - within_ctu);
        end
      $display("longest wait for the copy of two columns: %0d cycles", longest);
      if (longest > copy_wait_limit)
        fail($sformatf("the copy of two columns holds the next ctu row for %0d cycles, more than %0d", longest,
                       copy_wait_limit));
    endtask

    // register map, responses and requests that meet on one register

    task automatic run_axi();
      logic [31:0] value;
      logic [31:0] pic_size;
      logic [31:0] ctrl;
      logic [1:0] response;
      int unsigned address;
      int addresses [7];
      amv_picture picture;
      amv_directed directed = new(random);

      addresses = '{ADDR_CTRL, ADDR_PIC_SIZE, ADDR_STATUS, ADDR_ERROR, ADDR_CU_COUNT, ADDR_LIST_LATENCY, ADDR_ID};

      // reset values
      axi.expect_register(ADDR_CTRL, 32'h0, "reset value");
      axi.expect_register(ADDR_PIC_SIZE, 32'h0, "reset value");
      axi.expect_register(ADDR_STATUS, 32'h4, "reset value");
      axi.expect_register(ADDR_ERROR, 32'h0, "reset value");
      axi.expect_register(ADDR_CU_COUNT, 32'h0, "reset value");
      axi.expect_register(ADDR_LIST_LATENCY, 32'h0, "reset value");
      axi.expect_register(ADDR_ID, ID_VALUE, "reset value");

      // access types: ones written everywhere
      foreach (addresses[i])
        axi.write_ok(addresses[i], 32'hFFFF_FFFF);
      axi.expect_register(ADDR_CTRL, 32'h3, "all ones written");
      axi.expect_register(ADDR_PIC_SIZE, 32'h03FF_03FF, "all ones written");
      axi.expect_register(ADDR_STATUS, 32'h4, "all ones written");
      axi.expect_register(ADDR_ERROR, 32'h0, "all ones written");
      axi.expect_register(ADDR_CU_COUNT, 32'h0, "all ones written");
      axi.expect_register(ADDR_LIST_LATENCY, 32'h0, "all ones written");
      axi.expect_register(ADDR_ID, ID_VALUE, "all ones written");

      // byte strobes
      pic_size = 32'h03FF_03FF;
      ctrl = 32'h3;
      for (int i = 0; i < 24; i++) begin
        logic [31:0] data = random.next();
        logic [3:0] strobe = 4'(random.next());
        logic [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        address = (i % 2 == 1) ? ADDR_CTRL : ADDR_PIC_SIZE;
        axi.write(address, data, strobe, response);
        if (response !== RESP_OKAY)
          fail($sformatf("write with strobe %04b: response %0d", strobe, response));
        if (address == ADDR_CTRL) begin
          ctrl = ((ctrl & ~mask) | (data & mask)) & 32'h3;
          axi.expect_register(ADDR_CTRL, ctrl, $sformatf("strobe %04b", strobe));
        end
        else begin
          pic_size = ((pic_size & ~mask) | (data & mask)) & 32'h03FF_03FF;
          axi.expect_register(ADDR_PIC_SIZE, pic_size, $sformatf("strobe %04b", strobe));
        end
      end

      // unmapped addresses
      for (int i = 0; i < 12; i++) begin
        address = 4 * random.range(7, 1023);
        axi.write(address, random.next(), 4'hF, response);
        if (response !== RESP_SLVERR)
          fail($sformatf("write to unmapped 0x%03h: response %0d, expected SLVERR", address, response));
        axi.read(address, value, response);
        if (response !== RESP_SLVERR || value !== 32'h0)
          fail($sformatf("read of unmapped 0x%03h: response %0d data 0x%08h, expected SLVERR and 0", address, response,
                         value));
      end
      axi.expect_register(ADDR_CTRL, ctrl, "after unmapped writes");
      axi.expect_register(ADDR_PIC_SIZE, pic_size, "after unmapped writes");

      // random ready and skewed address and data
      axi.bready_mode = 1;
      axi.rready_mode = 1;
      axi.skew_percent = 50;
      for (int i = 0; i < 40; i++) begin
        if (random.chance(50)) begin
          logic [31:0] data = random.next();
          address = random.chance(50) ? ADDR_CTRL : ADDR_PIC_SIZE;
          axi.write(address, data, 4'hF, response);
          if (response !== RESP_OKAY)
            fail($sformatf("write at random ready: response %0d", response));
          if (address == ADDR_CTRL)
            ctrl = data & 32'h3;
          else
            pic_size = data & 32'h03FF_03FF;
        end
        else begin
          address = addresses[random.range(0, 6)];
          axi.read(address, value, response);
          if (response !== RESP_OKAY)
            fail($sformatf("read at random ready: response %0d", response));
          if (address == ADDR_CTRL && value !== ctrl || address == ADDR_PIC_SIZE && value !== pic_size
              || address == ADDR_ID && value !== ID_VALUE)
            fail($sformatf("read of 0x%03h at random ready gives 0x%08h", address, value));
        end
      end
      axi.skew_percent = 0;

      // a second request of a kind waits while the first one's response is held
      axi_held_responses();
      axi.bready_mode = 0;
      axi.rready_mode = 0;

      // a write and a read of one register together
      axi_collisions();

      // core-domain registers with traffic
      axi.write_ok(ADDR_CTRL, 32'h0);
      picture = directed.start(0, 16, 16, 1'b0);
      begin
        amv_cu cu;
        cu = directed.add(picture, 0, 0, 0, 0, 6, 6, KIND_MERGE);
        cu.merge_idx = 7;
        void'(directed.add(picture, 0, 0, 64, 0, 6, 6, KIND_AMVP));
        void'(directed.add(picture, 0, 0, 0, 64, 6, 6, KIND_TRANS));
        void'(directed.add(picture, 0, 0, 64, 64, 6, 6, KIND_INTRA));
      end
      field.ready_mode = 2;
      run_picture(picture);
      repeat (150) @(posedge vif.core_clk);
      axi.expect_register(ADDR_STATUS, 32'h9, "a cu held by fo_ready");
      field.ready_mode = 0;
      drain();
      axi.expect_register(ADDR_ERROR, 32'h2, "merge index above 4");
      axi.write_ok(ADDR_ERROR, 32'h0);
      axi.expect_register(ADDR_ERROR, 32'h2, "ERROR written with 0");
      axi.write_ok(ADDR_ERROR, 32'h1);
      axi.expect_register(ADDR_ERROR, 32'h2, "ERROR written with 1");
      axi.write_ok(ADDR_ERROR, 32'h2);
      board.clear_errors(3'b011);
      axi.expect_register(ADDR_ERROR, 32'h0, "ERROR written with 2");
      axi.write_ok(ADDR_CU_COUNT, 32'h1234_5678);
      axi.expect_register(ADDR_CU_COUNT, 32'd4, "CU_COUNT written");
      axi.write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
      axi.expect_register(ADDR_STATUS, 32'h0, "STATUS written");
      axi.read_ok(ADDR_LIST_LATENCY, value);
      if (value == 0 || value > 18)
        fail($sformatf("LIST_LATENCY %0d after one affine cu", value));
      axi.write_ok(ADDR_LIST_LATENCY, 32'h5A);
      axi.expect_register(ADDR_LIST_LATENCY, 32'h0, "LIST_LATENCY written");
      board.check_latency(int'(value));
      board.affine_since_clear = 0;
      check_core_registers("register test traffic");

      // clears meeting new events
      clear_sweep(ADDR_LIST_LATENCY);
      clear_sweep(ADDR_ERROR);
    endtask

    task automatic axi_held_responses();
      int first;
      int second;
      int third;
      logic [1:0] response;
      logic [31:0] value;
      bit done;

      axi.bready_mode = 2;
      first = axi.post_write(ADDR_CTRL, 32'h2, 4'hF);
      repeat (12) @(posedge vif.cfg_clk);
      second = axi.post_write(ADDR_CTRL, 32'h3, 4'hF);
      repeat (12) @(posedge vif.cfg_clk);
      third = axi.post_write(ADDR_CTRL, 32'h1, 4'hF);
      repeat (20) @(posedge vif.cfg_clk);
      if (axi.aw_count != first + 2 || axi.w_count != first + 2)
        fail($sformatf("one write must be held while the first response waits, and no more (aw %0d, w %0d)",
                       axi.aw_count, axi.w_count));
      axi.bready_mode = 0;
      axi.wait_write(first, response, done);
      axi.wait_write(second, response, done);
      axi.wait_write(third, response, done);
      if (!done || response !== RESP_OKAY)
        fail("held write responses");
      axi.expect_register(ADDR_CTRL, 32'h1, "after held write responses");

      axi.rready_mode = 2;
      first = axi.post_read(ADDR_ID);
      repeat (12) @(posedge vif.cfg_clk);
      second = axi.post_read(ADDR_CTRL);
      repeat (12) @(posedge vif.cfg_clk);
      third = axi.post_read(ADDR_CTRL);
      repeat (20) @(posedge vif.cfg_clk);
      if (axi.ar_count != first + 2)
        fail($sformatf("one read must be held while the first response waits, and no more (ar %0d)", axi.ar_count));
      axi.rready_mode = 0;
      axi.wait_read(first, value, response, done);
      if (!done || value !== ID_VALUE)
        fail($sformatf("held read of ID gives 0x%08h", value));
      axi.wait_read(second, value, response, done);
      if (!done || value !== 32'h1)
        fail($sformatf("held read of CTRL gives 0x%08h", value));
      axi.wait_read(third, value, response, done);
      if (!done || value !== 32'h1)
        fail($sformatf("second held read of CTRL gives 0x%08h", value));
    endtask

    // A read that is taken no later than the write returns the old value, one taken after the write
    // response returns the new value, and one in between may return either.
    task automatic axi_collisions();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [1:0] response;
      int write_index;
      int read_index;
      bit done;
      longint write_edge;
      int unsigned address;
      logic [31:0] mask;

      for (int i = 0; i < 12; i++) begin
        address = (i % 3 == 0) ? ADDR_CTRL : (i % 3 == 1) ? ADDR_PIC_SIZE : ADDR_LIST_LATENCY;
        mask = (i % 3 == 0) ? 32'h3 : (i % 3 == 1) ? 32'h03FF_03FF : 32'h0;
        axi.read_ok(address, old_value);
        new_value = (random.next() & mask);
        if (new_value == old_value)
          new_value = old_value ^ (mask & 32'h1);
        @(negedge vif.cfg_clk);
        write_index = axi.post_write(address, new_value, 4'hF);
        read_index = axi.post_read(address);
        axi.wait_write(write_index, response, done);
        axi.wait_read(read_index, value, response, done);
        write_edge = axi.aw_edge[write_index] > axi.w_edge[write_index] ? axi.aw_edge[write_index]
                                                                             : axi.w_edge[write_index];
        if (axi.ar_edge[read_index] <= write_edge && value !== old_value)
          fail($sformatf("read of 0x%03h taken with the write gives 0x%08h, expected the old 0x%08h", address, value,
                         old_value));
        else if (axi.ar_edge[read_index] > axi.b_edge[write_index] && value !== new_value)
          fail($sformatf("read of 0x%03h after the write response gives 0x%08h, expected 0x%08h", address, value,
                         new_value));
        else if (value !== old_value && value !== new_value)
          fail($sformatf("read of 0x%03h meeting a write gives 0x%08h, neither 0x%08h nor 0x%08h", address, value,
                         old_value, new_value));
        if (i == 0)
          $display("write and read of 0x%03h taken at cfg edges %0d and %0d", address, write_edge,
                   axi.ar_edge[read_index]);
      end
    endtask

    // A clear written at a growing distance from the transfer of a cu that makes an event must leave
    // the event's value up to some distance and the cleared value after it, never anything else and
    // never back.
    task automatic clear_sweep(int address);
      amv_directed directed = new(random);
      amv_picture picture;
      amv_cu cu;
      logic [31:0] value;
      logic [31:0] kept;
      bit have_kept;
      bit cleared;
      int start;

      kept = '0;
      have_kept = 0;
      cleared = 0;
      for (int offset = -10; offset < 36; offset += 2) begin
        picture = directed.start(offset + 10, 2, 2, 1'b0);
        cu = directed.add(picture, 0, 0, 0, 0, 4, 4, address == ADDR_ERROR ? KIND_MERGE : KIND_AMVP);
        cu.merge_idx = 5;
        axi.write_ok(address, address == ADDR_ERROR ? 32'h3 : 32'h0);
        board.clear_errors(3'b011);
        program_registers(picture);
        start = intake.transfers;
        @(negedge vif.core_clk);
        if (offset < 0) begin
          void'(axi.post_write(address, address == ADDR_ERROR ? 32'h2 : 32'h0, 4'hF));
          repeat (-offset) @(posedge vif.core_clk);
          send_picture(picture);
        end
        else begin
          send_picture(picture);
          wait_transfers(start + 1);
          repeat (offset) @(posedge vif.core_clk);
          void'(axi.post_write(address, address == ADDR_ERROR ? 32'h2 : 32'h0, 4'hF));
        end
        drain();
        axi.read_ok(address, value);
        if (address == ADDR_ERROR)
          value = value & 32'h2;
        if (value != 0) begin
          if (cleared)
            fail($sformatf("register 0x%03h: clear at distance %0d keeps the event after a nearer clear removed it",
                           address, offset));
          if (have_kept && value !== kept)
            fail($sformatf("register 0x%03h: clear at distance %0d leaves 0x%08h, earlier 0x%08h", address, offset,
                           value, kept));
          kept = value;
          have_kept = 1;
        end
        else
          cleared = 1;
        axi.write_ok(address, address == ADDR_ERROR ? 32'h3 : 32'h0);
        board.clear_errors(3'b011);
        board.affine_since_clear = 0;
        board.check_latency(0);
      end
      if (!have_kept || !cleared)
        fail($sformatf("register 0x%03h: the clear sweep never saw both outcomes", address));
    endtask

    // resets alone, together and within transfers

    task automatic run_resets();
      amv_picture picture;
      logic [31:0] value;
      int index;
      logic [1:0] response;
      bit done;

      field.ready_mode = 1;
      intake.gap_percent = 0;
      bypass.valid_percent = 70;
      stimulus = new(random);
      stimulus.stop_percent[7] = 0;
      stimulus.stop_percent[6] = 50;

      // core reset alone in mid-picture: the rest of the picture is discarded
      picture = stimulus.random_picture(0, 32, 32);
      run_picture(picture);
      wait_transfers(picture.cus.size() / 2);
      core_reset_pulse(4);
      drain();
      check_core_registers("core reset in mid-picture");
      if (board.discarded == 0)
        fail("core reset in mid-picture: no cu was discarded");
      picture = stimulus.random_picture(1, 24, 20);
      run_picture(picture);
      drain();
      check_core_registers("picture after a core reset");

      // a long core reset reads as such
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b0;
      repeat (8) @(posedge vif.cfg_clk);
      axi.read_ok(ADDR_STATUS, value);
      if (value[1:0] !== 2'b10 || value[31:3] !== 0)
        fail($sformatf("STATUS reads 0x%08h during a core reset", value));
      axi.expect_register(ADDR_CU_COUNT, 32'h0, "during a core reset");
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
      repeat (8) @(posedge vif.core_clk);
      axi.expect_register(ADDR_STATUS, 32'h4, "after a core reset");

      // register reset alone in mid-picture: the picture goes on, the next one waits for CTRL.enable
      picture = stimulus.random_picture(2, 32, 32);
      run_picture(picture);
      wait_transfers(intake.transfers + picture.cus.size() / 3);
      cfg_reset_pulse(4);
      @(posedge vif.cfg_clk);
      @(negedge vif.cfg_clk);
      index = axi.post_read(ADDR_CTRL);
      axi.wait_read(index, value, response, done);
      if (!done || value !== 32'h0 || response !== RESP_OKAY)
        fail($sformatf("read in the first cycle after a register reset gives 0x%08h, response %0d", value, response));
      axi.expect_register(ADDR_PIC_SIZE, 32'h0, "after a register reset");
      picture = stimulus.random_picture(3, 20, 12);
      send_picture(picture);
      hold_first_cu("register reset", picture);
      drain();
      check_core_registers("register reset in mid-picture");

      // pass-through reset alone, with a word in every cycle
      bypass.valid_percent = 100;
      repeat (20) @(posedge vif.byp_clk);
      byp_reset_pulse(4);
      repeat (20) @(posedge vif.byp_clk);
      bypass.valid_percent = 70;

      // all resets together in mid-picture, with a first cu of a picture offered throughout
      picture = stimulus.random_picture(4, 32, 24);
      run_picture(picture);
      wait_transfers(intake.transfers + picture.cus.size() / 2);
      bypass.valid_percent = 100;
      all_resets(1'b1);
      intake.flush();
      picture = stimulus.random_picture(5, 16, 16);
      send_picture(picture);
      repeat (3) @(negedge vif.cfg_clk);
      all_resets(1'b0);
      @(posedge vif.cfg_clk);
      @(negedge vif.cfg_clk);
      index = axi.post_read(ADDR_ID);
      axi.wait_read(index, value, response, done);
      if (!done || value !== ID_VALUE)
        fail($sformatf("read in the first cycle after all resets gives 0x%08h", value));
      hold_first_cu("all resets", picture);
      bypass.valid_percent = 70;
      drain();
      check_core_registers("all resets together");

      // resets starting in each cycle around a transfer
      reset_sweeps();

      // ports at the first edge of each reset and the first edge after it
      port_edges();
    endtask

    // a first cu of a picture waits while CTRL.enable is 0 and goes once it is set
    task automatic hold_first_cu(string where, amv_picture picture);
      int start;

      while (intake.first_pending > 0 && !(intake.offering && intake.offered.first_pic))
        @(posedge vif.core_clk);
      watch_progress = 0;
      start = intake.transfers;
      repeat (200) @(posedge vif.core_clk);
      if (intake.transfers != start || intake.first_pending == 0)
        fail($sformatf("%s: first cu of a picture taken while CTRL.enable is 0", where));
      watch_progress = 1;
      program_registers(picture);
    endtask

    task automatic reset_sweeps();
      amv_picture picture;
      amv_directed directed = new(random);
      logic [31:0] value;
      logic [31:0] count;
      logic [1:0] response;
      bit done;
      int index;

      // core reset at each cycle from the offer of a first cu to past its transfer
      for (int offset = 0; offset < 8; offset++) begin
        picture = directed.start(10 + offset, 16, 16, 1'b0);
        directed.quad(picture, 0, 0, KIND_AMVP, KIND_MERGE, KIND_TRANS, KIND_AMVP);
        program_registers(picture);
        @(negedge vif.core_clk);
        send_picture(picture);
        repeat (offset) @(posedge vif.core_clk);
        core_reset_pulse(4);
        drain();
      end
      check_core_registers("core resets around a cu transfer");

      // core reset at each cycle of a read of a core-domain register
      for (int offset = 0; offset < 8; offset++) begin
        axi.read_ok(ADDR_CU_COUNT, count);
        @(negedge vif.core_clk);
        index = axi.post_read(ADDR_CU_COUNT);
        repeat (offset) @(posedge vif.core_clk);
        core_reset_pulse(4);
        axi.wait_read(index, value, response, done);
        if (!done || response !== RESP_OKAY || value !== count && value !== 0)
          fail($sformatf("read of CU_COUNT with a core reset %0d cycles in gives 0x%08h, response %0d (before 0x%08h)",
                         offset, value, response, count));
        repeat (10) @(posedge vif.core_clk);
        axi.expect_register(ADDR_CU_COUNT, 32'h0, "after a core reset");
      end

      // register reset at each cycle of a write into the configuration and of a status read
      for (int offset = 0; offset < 8; offset++) begin
        @(negedge vif.core_clk);
        if (offset % 2 == 0)
          void'(axi.post_write(ADDR_CTRL, 32'h3, 4'hF));
        else
          void'(axi.post_read(ADDR_CU_COUNT));
        repeat (offset) @(posedge vif.core_clk);
        cfg_reset_pulse(4);
        repeat (4) @(posedge vif.cfg_clk);
        axi.expect_register(ADDR_CTRL, 32'h0, $sformatf("register reset %0d cycles into an access", offset));
      end

      // all resets at each cycle from the offer of a first cu to past its transfer
      for (int offset = 0; offset < 6; offset++) begin
        picture = directed.start(30 + offset, 16, 16, 1'b0);
        directed.quad(picture, 0, 0, KIND_MERGE, KIND_AMVP, KIND_INTRA, KIND_AMVP);
        program_registers(picture);
        @(negedge vif.core_clk);
        send_picture(picture);
        repeat (offset) @(posedge vif.core_clk);
        @(negedge vif.core_clk);
        set_resets(1'b0);
        repeat (3) @(negedge vif.cfg_clk);
        all_resets(1'b0);
        repeat (4) @(posedge vif.cfg_clk);
        if (intake.first_pending > 0)
          hold_first_cu("all resets at a transfer", picture);
        drain();
      end
      check_core_registers("resets at transfers");
    endtask

    // The watches of each domain check every ready and valid output at every edge against a model of
    // the synchronizer. These cases put traffic on each port so that it would be high at the first
    // edge in reset, and offer AXI4-Lite requests through a register reset.
    task automatic port_edges();
      amv_directed directed = new(random);
      amv_picture picture;
      logic [31:0] value;
      logic [1:0] response;
      bit done;
      int start;
      int write_index;
      int read_index;
      string names [5] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"};

      // ci_ready: cus discarded while the core waits for a first cu are taken at a steady spacing, and a
      // core reset starts at each cycle after one of them
      field.ready_mode = 0;
      core_reset_pulse(4);
      repeat (10) @(posedge vif.core_clk);
      for (int offset = 0; offset < 4; offset++) begin
        start = intake.transfers;
        send_without_first(directed.outside_empty(140 + offset, 0, 0));
        wait_transfers(start + 4);
        repeat (offset) @(posedge vif.core_clk);
        core_reset_pulse(4);
        drain();
      end
      check_core_registers("core resets among discarded cus");

      // fo_valid: a beat refused until the core reset
      picture = directed.start(144, 16, 16, 1'b0);
      directed.quad(picture, 0, 0, KIND_AMVP, KIND_TRANS, KIND_MERGE, KIND_AMVP);
      field.ready_mode = 2;
      start = intake.transfers;
      run_picture(picture);
      wait_transfers(start + 1);
      repeat (40) @(posedge vif.core_clk);
      core_reset_pulse(4);
      field.ready_mode = 0;
      drain();
      check_core_registers("core reset with a beat refused");

      // every AXI4-Lite output: both responses held by bready and rready low, with the request
      // registers empty
      axi.bready_mode = 2;
      axi.rready_mode = 2;
      void'(axi.post_write(ADDR_ID, 32'h0, 4'hF));
      void'(axi.post_read(ADDR_ID));
      repeat (10) @(posedge vif.cfg_clk);
      cfg_reset_pulse(4);
      axi.bready_mode = 0;
      axi.rready_mode = 0;
      repeat (6) @(posedge vif.cfg_clk);

      // a write and a read first offered at the first edge in reset, by a master that keeps them
      // through the reset, are taken at the first edge after it
      axi.hold_in_reset = 1;
      fork
        cfg_reset_pulse(4);
        begin
          repeat (2) @(negedge vif.cfg_clk);
          write_index = axi.post_write(ADDR_ID, 32'h0, 4'hF);
          read_index = axi.post_read(ADDR_ID);
        end
      join
      axi.wait_write(write_index, response, done);
      if (!done || response !== RESP_OKAY)
        fail($sformatf("write offered through a register reset: response %0d", response));
      axi.wait_read(read_index, value, response, done);
      if (!done || response !== RESP_OKAY || value !== ID_VALUE)
        fail($sformatf("read of ID offered through a register reset gives 0x%08h, response %0d", value, response));
      axi.hold_in_reset = 0;
      if (axi.release_edges.size() == 0 || axi.aw_edge.size() <= write_index || axi.ar_edge.size() <= read_index)
        fail("requests offered through a register reset: no release edge or no transfer");
      else if (axi.aw_edge[write_index] != axi.release_edges[$] || axi.w_edge[write_index] != axi.release_edges[$]
               || axi.ar_edge[read_index] != axi.release_edges[$])
        fail($sformatf("requests offered through a register reset: aw, w and ar taken at cfg edges %0d, %0d and %0d, expected %0d",
                       axi.aw_edge[write_index], axi.w_edge[write_index], axi.ar_edge[read_index],
                       axi.release_edges[$]));

      // byp_out_valid: a word in every cycle across a reset of the pass-through
      bypass.valid_percent = 100;
      repeat (10) @(posedge vif.byp_clk);
      byp_reset_pulse(4);
      repeat (10) @(posedge vif.byp_clk);
      bypass.valid_percent = 70;

      $display("ports due high at the first edge in reset: ci_ready %0d, fo_valid %0d, byp_out_valid %0d", intake.due_in_reset,
               field.held_into_reset, bypass.due_in_reset);
      $display("AXI4-Lite ports due high at the first edge in reset: %0d %0d %0d %0d %0d; pass-through releases with words on both sides %0d",
               axi.high_into_reset[0], axi.high_into_reset[1], axi.high_into_reset[2], axi.high_into_reset[3],
               axi.high_into_reset[4], bypass.offered_at_release);
      if (intake.due_in_reset == 0 || field.held_into_reset == 0 || bypass.due_in_reset == 0 || bypass.offered_at_release == 0)
        fail("port edges: a core or pass-through port is never due high at the first edge in reset, or no word meets a release");
      foreach (names[i])
        if (axi.high_into_reset[i] == 0)
          fail($sformatf("port edges: %s is never due high at the first edge in reset", names[i]));
    endtask

    // cus outside the picture

    // A legal picture of 4x2 full ctus, after which row 31 of the field store, both column sets and
    // line columns 0 to 63 hold entries written since the core reset.
    task automatic prime_stores(int index);
      amv_picture picture = stimulus.random_picture(index, 64, 32);
      run_picture(picture);
      drain();
      check_core_registers("stores primed");
    endtask

    task automatic send_without_first(amv_picture picture);
      string problem = finish_picture(picture);
      if (problem != "")
        fail({"stimulus: ", problem});
      foreach (picture.cus[i]) begin
        picture.cus[i].first_pic = 1'b0;
        picture.cus[i].expect_outside = 0;
        intake.send(picture.cus[i]);
      end
    endtask

    task automatic run_outside();
      amv_directed directed = new(random);
      amv_picture picture;
      logic [31:0] value;
      int sizes [3][2];
      int start;
      string problem;

      intake.gap_percent = 0;
      bypass.valid_percent = 30;
      stimulus = new(random);
      prime_stores(0);

      // cus across the right and bottom edges and in a ctu row beyond the picture, and the entries
      // that later cus read next to them
      for (int variant = 0; variant < 2; variant++) begin
        field.ready_mode = variant;
        picture = directed.outside_edges(1 + variant, variant);
        run_picture(picture);
        drain();
        check_core_registers($sformatf("cus outside the edges, variant %0d", variant));
      end
      check_latency("cus outside the edges", 1'b0);

      // a carried ctu end copies only the columns inside the picture
      picture = directed.outside_columns(10);
      run_picture(picture);
      drain();
      check_core_registers("carried ctu end of a ctu 12 columns wide");

      // no ctu end in a ctu row beyond the picture, seen through line columns right of the next picture
      picture = directed.outside_rows(11);
      run_picture(picture);
      picture = directed.outside_narrow(12);
      run_picture(picture);
      drain();
      check_core_registers("ctu row beyond the picture, then a narrower picture");

      // a picture of width 0 copies no line column
      run_picture(directed.line_source(13));
      drain();
      run_picture(directed.zero_width(14));
      drain();
      field.beats.delete();
      field.keep_beats = 1;
      run_picture(directed.stale_column(15));
      drain();
      field.keep_beats = 0;
      check_stale_column();
      check_core_registers("line column right of a picture after a picture of width 0");

      // ctu rows 64 and 65 of a picture one ctu row high are outside, and their cus write no store
      run_picture(directed.deep_rows(16));
      drain();
      check_core_registers("66 ctu rows coded for one");
      run_picture(directed.after_deep_rows(17));
      drain();
      check_core_registers("column set read after 66 ctu rows");

      // PIC_SIZE with a zero field: every cu is outside, STATUS.busy stays 0 and LIST_LATENCY keeps 0
      field.ready_mode = 0;
      sizes = '{'{0, 0}, '{0, 20}, '{20, 0}};
      foreach (sizes[i]) begin
        picture = directed.outside_empty(3 + i, sizes[i][0], sizes[i][1]);
        run_picture(picture);
        while (intake.queued() > 0) begin
          axi.read_ok(ADDR_STATUS, value);
          if (value[0] !== 1'b0)
            fail($sformatf("PIC_SIZE %0dx%0d: STATUS reads 0x%08h while only outside cus arrive", sizes[i][0],
                           sizes[i][1], value));
        end
        drain();
        axi.expect_register(ADDR_ERROR, 32'h4, $sformatf("PIC_SIZE %0dx%0d", sizes[i][0], sizes[i][1]));
        check_core_registers($sformatf("PIC_SIZE %0dx%0d", sizes[i][0], sizes[i][1]));
      end
      check_latency("pictures with PIC_SIZE zero", 1'b0);

      // after a core reset, cus without first_pic are discarded unjudged and set ERROR.discarded only
      core_reset_pulse(4);
      repeat (10) @(posedge vif.core_clk);
      send_without_first(directed.outside_empty(6, 0, 0));
      drain();
      axi.expect_register(ADDR_ERROR, 32'h1, "outside cus while waiting for a first cu");
      check_core_registers("outside cus while waiting for a first cu");

      // the first cu after them is judged at ctu (0,0), however many first_ctu flags they carried
      run_picture(directed.whole_ctu(9));
      drain();
      check_core_registers("one 128x128 cu after discarded cus");

      // an outside first cu of a picture ends the wait after a core reset and samples CTRL and PIC_SIZE
      // for the picture
      core_reset_pulse(4);
      repeat (10) @(posedge vif.core_clk);
      picture = directed.outside_first(7);
      problem = finish_picture(picture);
      if (problem != "")
        fail({"stimulus: ", problem});
      program_registers(picture);
      start = intake.transfers;
      intake.send(picture.cus[0]);
      wait_transfers(start + 1);
      repeat (20) @(posedge vif.core_clk);
      axi.expect_register(ADDR_STATUS, 32'h0, "after an outside first cu");
      axi.expect_register(ADDR_ERROR, 32'h4, "after an outside first cu");
      axi.write_ok(ADDR_PIC_SIZE, size_word(44, 20));
      axi.write_ok(ADDR_CTRL, 32'h1);
      board.registers(1'b1, 1'b0, 44, 20);
      for (int i = 1; i < picture.cus.size(); i++)
        intake.send(picture.cus[i]);
      drain();
      check_core_registers("picture with an outside first cu");

      picture = stimulus.random_picture(8, 40, 24);
      run_picture(picture);
      drain();
      check_core_registers("picture after the outside cases");
      check_latency("picture after the outside cases", 1'b0);

      $display("directed neighbours reached: %0d of %0d", board.probes_met, board.probes);
      if (board.probes == 0 || board.probes_met != board.probes)
        fail("outside pictures miss some of their neighbour cases");
      $display("outside cus: %0d of %0d taken", board.outside, board.taken);
      $display("shortest spacing from an outside transfer to the next: %0d edges", board.outside_spacing());
    endtask

    // The merge cu that starts ctu (1,1) of stale_column is the fourth cu of that picture with beats.
    // Its line model ends at column 31, which holds (1000, -1000) from line_source, so lane 0 of quad
    // (3,0) carries L0 (1167, -985).
    task automatic check_stale_column();
      int cu_number = 0;
      bit found = 0;

      foreach (field.beats[i]) begin
        logic [319:0] beat = field.beats[i];
        if (cu_number == 3 && beat[311:308] == 3 && beat[315:312] == 0) begin
          found = 1;
          if (beat_field(beat, 0, 0) != 1167 || beat_field(beat, 0, 1) != -985)
            fail($sformatf("merge cu over a line column right of the picture: quad (3,0) lane 0 L0 (%0d, %0d), expected (1167, -985)",
                           beat_field(beat, 0, 0), beat_field(beat, 0, 1)));
        end
        if (beat[319])
          cu_number++;
      end
      if (!found)
        fail("merge cu over a line column right of the picture: no beat of quad (3,0)");
    endtask

    // two 16x16 cus in a picture 16x16 samples: the first, with first_pic, is kept, the second lies
    // right of the picture
    function automatic amv_picture error_picture(amv_directed directed, int index, int first_kind);
      amv_picture picture = directed.start(index, 2, 2, 1'b0);
      amv_cu cu;
      string problem;

      picture.coded_width = 4;
      picture.coded_height = 2;
      cu = directed.add(picture, 0, 0, 0, 0, 4, 4, first_kind);
      cu.merge_idx = 7;
      void'(directed.add(picture, 0, 0, 16, 0, 4, 4, KIND_AMVP));
      directed.mark_outside(picture);
      problem = finish_picture(picture);
      if (problem != "")
        fail({"stimulus: ", problem});
      return picture;
    endfunction

    task automatic send_error_picture(amv_picture picture);
      program_registers(picture);
      intake.send(picture.cus[0]);
      intake.send(picture.cus[1]);
      drain();
    endtask

    task automatic write_error(logic [31:0] value, logic [3:0] strobe, logic [2:0] expected);
      logic [1:0] response;
      string where = $sformatf("ERROR written with 0x%08h, strobe %04b", value, strobe);
      axi.write(ADDR_ERROR, value, strobe, response);
      if (response !== RESP_OKAY)
        fail($sformatf("%s: response %0d", where, response));
      if (strobe[0])
        board.clear_errors(value[2:0]);
      if (board.expected_error() !== expected)
        fail($sformatf("%s: the model gives 0x%0h, the bench 0x%0h", where, board.expected_error(), expected));
      axi.expect_register(ADDR_ERROR, {29'd0, expected}, where);
    endtask

    // each ERROR bit is cleared by its own bit in byte 0 of a write
    task automatic error_bits();
      amv_directed directed = new(random);

      core_reset_pulse(4);
      repeat (10) @(posedge vif.core_clk);
      send_without_first(error_picture(directed, 0, KIND_TRANS));
      send_error_picture(error_picture(directed, 1, KIND_MERGE));
      axi.expect_register(ADDR_ERROR, 32'h7, "discarded, merge index and outside cus");
      if (board.expected_error() !== 3'b111)
        fail("model: ERROR is not 0x7 after discarded, merge index and outside cus");
      write_error(32'h3, 4'hF, 3'b100);
      write_error(32'h0, 4'hF, 3'b100);
      write_error(32'hFFFF_FF00, 4'hF, 3'b100);
      write_error(32'h4, 4'b1110, 3'b100);
      write_error(32'h4, 4'b0001, 3'b000);

      send_error_picture(error_picture(directed, 2, KIND_MERGE));
      write_error(32'h4, 4'hF, 3'b010);
      write_error(32'h2, 4'hF, 3'b000);
      send_error_picture(error_picture(directed, 3, KIND_MERGE));
      write_error(32'h1, 4'hF, 3'b110);
      write_error(32'h5, 4'hF, 3'b010);
      write_error(32'h7, 4'hF, 3'b000);
      check_core_registers("ERROR bits");
    endtask

    // Sets up an event of one cu: for an outside cu a picture whose first cu has been kept, for a
    // discarded cu a core reset. Returns the cu to send.
    task automatic error_event(input amv_directed directed, input int index, input bit outside, output amv_cu cu);
      amv_picture picture = error_picture(directed, index, KIND_TRANS);
      if (outside) begin
        axi.write_ok(ADDR_ERROR, 32'h7);
        board.clear_errors(3'b111);
        program_registers(picture);
        intake.send(picture.cus[0]);
        drain();
      end
      else begin
        core_reset_pulse(4);
        repeat (10) @(posedge vif.core_clk);
        picture.cus[1].expect_outside = 0;
      end
      cu = picture.cus[1];
    endtask

    // A cu and an access to ERROR offered offset core cycles apart, the cu first when offset is
    // negative. The access is posted at a falling edge.
    task automatic offer_with_access(amv_cu cu, int offset, bit write, logic [31:0] value, output int index);
      @(negedge vif.core_clk);
      if (offset < 0) begin
        intake.send(cu);
        repeat (-offset) @(negedge vif.core_clk);
      end
      index = write ? axi.post_write(ADDR_ERROR, value, 4'hF) : axi.post_read(ADDR_ERROR);
      if (offset > 0) begin
        repeat (offset) @(negedge vif.core_clk);
        intake.send(cu);
      end
      else if (offset == 0) begin
        intake.send(cu);
      end
    endtask

    // The event is set one core cycle after the transfer at edge T, and a read made at the cfg edge R
    // returns the registers as edge R - 1 left them. axi_rvalid rises at R and is first seen at R + 1,
    // so the read shows the event exactly when R - 1 >= T + 1.
    task automatic error_set_sweep(bit outside);
      amv_directed directed = new(random);
      amv_cu cu;
      string name = outside ? "outside" : "discarded";
      int bit_index = outside ? 2 : 0;
      int index;
      int rise_count;
      logic [31:0] value;
      logic [1:0] response;
      bit done;
      bit expected;
      longint taken;
      longint read_edge;
      int seen [2] = '{0, 0};

      for (int offset = -6; offset <= 6; offset++) begin
        error_event(directed, 20 + offset, outside, cu);
        rise_count = axi.rvalid_rises.size();
        offer_with_access(cu, offset, 1'b0, 32'h0, index);
        axi.wait_read(index, value, response, done);
        drain();
        if (!done || axi.rvalid_rises.size() <= rise_count) begin
          fail("ERROR set sweep: the read was not answered");
          continue;
        end
        taken = board.take_cycles[board.take_cycles.size() - 1];
        read_edge = axi.rvalid_rises[rise_count] - 1;
        expected = read_edge - 1 >= taken + 1;
        seen[expected]++;
        if (value[bit_index] !== expected)
          fail($sformatf("ERROR.%s: cu taken at edge %0d, read made at edge %0d gives %0b, expected %0b",
                         name, taken, read_edge, value[bit_index], expected));
      end
      $display("ERROR.%s set sweep: %0d reads before the event, %0d after", name, seen[0],
               seen[1]);
      if (seen[0] == 0 || seen[1] == 0)
        fail($sformatf("ERROR.%s set sweep never saw both outcomes", name));
      check_core_registers("ERROR set sweep");
    endtask

    // The clear acts at the first core edge that sees axi_bvalid high, C, and the event at T + 1 for
    // a transfer at T. The bit stays set when C <= T + 1, the same edge included.
    task automatic error_clear_sweep(bit outside);
      amv_directed directed = new(random);
      amv_cu cu;
      string name = outside ? "outside" : "discarded";
      int bit_index = outside ? 2 : 0;
      logic [2:0] mask = outside ? 3'b100 : 3'b001;
      int index;
      int rise_count;
      logic [31:0] value;
      logic [1:0] response;
      bit done;
      bit expected;
      longint taken;
      longint clear_edge;
      int seen [3] = '{0, 0, 0};

      for (int offset = -8; offset <= 8; offset++) begin
        error_event(directed, 40 + offset, outside, cu);
        rise_count = axi.bvalid_rises.size();
        offer_with_access(cu, offset, 1'b1, {29'd0, mask}, index);
        axi.wait_write(index, response, done);
        drain();
        if (!done || axi.bvalid_rises.size() <= rise_count) begin
          fail("ERROR clear sweep: the write was not answered");
          continue;
        end
        taken = board.take_cycles[board.take_cycles.size() - 1];
        clear_edge = axi.bvalid_rises[rise_count];
        expected = clear_edge <= taken + 1;
        if (clear_edge < taken + 1)
          seen[0]++;
        else if (clear_edge == taken + 1)
          seen[1]++;
        else
          seen[2]++;
        if (!expected)
          board.clear_errors(mask);
        axi.read_ok(ADDR_ERROR, value);
        if (value[bit_index] !== expected)
          fail($sformatf("ERROR.%s: cu taken at edge %0d, clear at edge %0d leaves %0b, expected %0b",
                         name, taken, clear_edge, value[bit_index], expected));
      end
      $display("ERROR.%s clear sweep: %0d clears before the event, %0d in its cycle, %0d after",
               name, seen[0], seen[1], seen[2]);
      if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
        fail($sformatf("ERROR.%s clear sweep never met the event in its own cycle, or missed a side",
                       name));
      check_core_registers("ERROR clear sweep");
    endtask

    // The outside cu that ends ctu (1,0) is offered at offset 0, with the rest of the picture behind
    // it, and the reset input falls at offset core cycles (the cu follows the reset when negative):
    // before the transfer, at it, and in the cycles of the event, the carried ctu end and the wait.
    task automatic outside_reset_sweep(bit core);
      amv_directed directed = new(random);
      amv_picture picture;
      amv_cu last;
      int split = 7;
      string domain = core ? "core" : "register";
      string where;

      for (int offset = -3; offset <= 10; offset++) begin
        where = $sformatf("%s reset %0d cycles from an outside cu", domain, offset);
        picture = directed.outside_reset(60 + offset);
        if (finish_picture(picture) != "")
          fail("stimulus: the reset sweep's picture is not tiled");
        last = picture.cus[split];
        if (last.expect_outside != 1 || !last.last_ctu)
          fail("stimulus: the reset sweep's cu is not an outside last cu");
        program_registers(picture);

        // the cus behind the reset are discarded unjudged
        for (int i = split; i < picture.cus.size(); i++) begin
          picture.cus[i].expect_outside = -1;
          picture.cus[i].probe_position.delete();
          picture.cus[i].probe_source.delete();
          picture.cus[i].probe_affine.delete();
        end
        for (int i = 0; i < split; i++)
          intake.send(picture.cus[i]);
        drain();
        @(negedge vif.core_clk);
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(negedge vif.core_clk);
            for (int i = split; i < picture.cus.size(); i++)
              intake.send(picture.cus[i]);
          end
          begin
            if (offset > 0)
              repeat (offset) @(negedge vif.core_clk);
            if (core)
              core_reset_pulse(4);
            else
              cfg_reset_pulse(4);
          end
        join
        drain();
        if (!core)
          axi.expect_register(ADDR_PIC_SIZE, 32'h0, where);
        check_core_registers(where);

        // the whole picture again
        picture = directed.outside_reset(80 + offset);
        run_picture(picture);
        drain();
        check_core_registers({where, ", next picture"});
      end
    endtask

    // A write to ERROR is made or not when a register reset meets it, and a made write clears once.
    // Address and data are posted apart, so that the reset can find one of them held in the slave.
    task automatic clear_at_register_reset();
      amv_directed directed = new(random);
      int rise_count;
      bit made;
      int seen [2] = '{0, 0};

      for (int offset = -2; offset < 8; offset++) begin
        send_error_picture(error_picture(directed, 100 + offset, KIND_TRANS));
        if (board.expected_error() != 3'b100)
          fail("model: ERROR.outside is not set alone before the register reset");
        axi.skew_percent = 100;
        @(negedge vif.cfg_clk);
        rise_count = axi.bvalid_rises.size();
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(negedge vif.cfg_clk);
            void'(axi.post_write(ADDR_ERROR, 32'h4, 4'hF));
          end
          begin
            if (offset > 0)
              repeat (offset) @(negedge vif.cfg_clk);
            cfg_reset_pulse(4);
          end
        join
        repeat (8) @(posedge vif.cfg_clk);
        axi.skew_percent = 0;
        made = axi.bvalid_rises.size() > rise_count;
        seen[made]++;
        if (made)
          board.clear_errors(3'b100);
        axi.expect_register(ADDR_ERROR, {29'd0, board.expected_error()},
                            $sformatf("clear of ERROR with a register reset %0d cfg cycles from it, write made %0b", offset,
                                      made));
        axi.write_ok(ADDR_ERROR, 32'h7);
        board.clear_errors(3'b111);
      end
      $display("clears of ERROR meeting a register reset: %0d not made, %0d made", seen[0], seen[1]);
      if (seen[0] == 0 || seen[1] == 0)
        fail("clears of ERROR meeting a register reset never saw both outcomes");
    endtask

    // STATUS.busy, as the edge before the one that made the read left it, is 1 from the transfer of a
    // kept cu to its last beat, and 0 once the last kept cu has been out for 60 cycles while only
    // outside cus arrive.
    task automatic status_busy();
      amv_directed directed = new(random);
      amv_picture picture = directed.outside_busy(130);
      longint sampled [$];
      logic [31:0] values [$];
      bit polling = 1;
      int inside_reads = 0;
      int outside_reads = 0;
      int first_cu = board.taken;

      field.ready_mode = 1;
      intake.gap_percent = 100;
      intake.gap_max = 16;
      program_registers(picture);
      fork
        begin
          send_picture(picture);
          drain();
          polling = 0;
        end
        begin
          while (polling) begin
            int rise_count = axi.rvalid_rises.size();
            logic [31:0] value;
            axi.read_ok(ADDR_STATUS, value);
            if (axi.rvalid_rises.size() > rise_count) begin
              sampled.push_back(axi.rvalid_rises[rise_count] - 2);
              values.push_back(value);
            end
          end
        end
      join
      intake.gap_percent = 0;
      intake.gap_max = 8;
      field.ready_mode = 0;

      foreach (sampled[r]) begin
        bit kept_inside = 0;
        bit quiet = 1;
        bit near_outside = 0;
        for (int n = first_cu; n < board.taken; n++) begin
          longint taken = board.take_cycles[n];
          if (board.last_beat_cycles.exists(n)) begin
            if (taken < sampled[r] && sampled[r] < board.last_beat_cycles[n])
              kept_inside = 1;
            if (taken <= sampled[r] && board.last_beat_cycles[n] + 60 > sampled[r])
              quiet = 0;
          end
          else if (taken <= sampled[r] && sampled[r] <= taken + 16) begin
            near_outside = 1;
          end
        end
        if (kept_inside) begin
          inside_reads++;
          if (values[r][0] !== 1'b1)
            fail($sformatf("STATUS reads 0x%08h as of edge %0d, inside a kept cu", values[r], sampled[r]));
        end
        if (quiet && near_outside) begin
          outside_reads++;
          if (values[r][0] !== 1'b0)
            fail($sformatf("STATUS reads 0x%08h as of edge %0d, among outside cus only", values[r], sampled[r]));
        end
      end
      $display("STATUS reads: %0d inside kept cus, %0d among outside cus only", inside_reads, outside_reads);
      if (inside_reads == 0 || outside_reads == 0)
        fail("STATUS reads miss the time of kept cus or of outside cus only");
      check_core_registers("STATUS.busy");
    endtask

    task automatic run_outside_control();
      field.ready_mode = 0;
      intake.gap_percent = 0;
      bypass.valid_percent = 40;

      axi.expect_register(ADDR_ID, ID_VALUE, "ID");
      axi.write_ok(ADDR_ID, 32'hFFFF_FFFF);
      axi.expect_register(ADDR_ID, ID_VALUE, "ID written with ones");
      axi.write_ok(ADDR_ID, 32'h0);
      axi.expect_register(ADDR_ID, ID_VALUE, "ID written with 0");

      error_bits();
      error_set_sweep(1'b1);
      error_set_sweep(1'b0);
      error_clear_sweep(1'b1);
      error_clear_sweep(1'b0);
      outside_reset_sweep(1'b1);
      outside_reset_sweep(1'b0);
      clear_at_register_reset();
      status_busy();
      $display("outside cus: %0d of %0d taken", board.outside, board.taken);
    endtask

    // random pictures coded larger than PIC_SIZE, the last one with a ctu column more than the picture
    // has, so that its ctus wrap into the picture's next rows
    task automatic run_outside_random();
      amv_picture picture;
      int width;
      int height;
      int columns;
      int coded_width;
      int coded_height;
      int reads_before = status_watch.reads;
      int high_before = status_watch.reads_high;

      field.ready_mode = 1;
      intake.gap_percent = 30;
      bypass.valid_percent = 60;
      stimulus = new(random);
      start_polling(1, 40);
      prime_stores(0);

      for (int index = 1; index <= 4; index++) begin
        width = random.range(9, 60);
        height = random.range(5, 40);
        columns = (width + 15) >> 4;
        if (index == 4)
          coded_width = random.range(16 * columns + 1, 16 * columns + 16);
        else if (width < 16 * columns)
          coded_width = random.range(width + 1, 16 * columns);
        else
          coded_width = width;
        coded_height = random.range(height + 1, height + 24);
        picture = stimulus.random_picture(index, coded_width, coded_height);
        picture.coded_width = coded_width;
        picture.coded_height = coded_height;
        picture.width = width;
        picture.height = height;
        $display("picture %0d: PIC_SIZE %0d x %0d samples, coded %0d x %0d, %0d cus", index, 8 * width, 8 * height,
                 8 * coded_width, 8 * coded_height, picture.cus.size());
        run_picture(picture);
        if (index == 2) begin
          drain();
          check_core_registers("first two pictures with outside cus");
          check_latency("first two pictures with outside cus", 1'b0);
        end
      end
      drain();
      check_core_registers("random pictures with outside cus");
      check_latency("random pictures with outside cus", 1'b0);
      stop_polling();
      require_output_wait("random pictures with outside cus", reads_before, high_before);
      $display("outside cus: %0d of %0d taken", board.outside, board.taken);
      if (board.outside == 0)
        fail("random pictures with outside cus have none");
    endtask

    // STATUS.output_wait

    // a picture of 128x128 affine cus with 4x4 subblocks, 256 beats each, sent until its beats flow
    task automatic stream_picture(int index, int width, int height);
      amv_picture picture = stimulus.workload_picture(index, width, height, 1'b0, 1'b1);
      int beats = board.total_beats;
      run_picture(picture);
      while (board.total_beats == beats)
        @(posedge vif.core_clk);
    endtask

    task automatic stall(longint first, longint count);
      for (longint clock_edge = first; clock_edge < first + count; clock_edge++)
        field.low_edges[clock_edge] = 1'b1;
    endtask

    task automatic wait_edge(longint clock_edge);
      while (vif.core_cycle < clock_edge)
        @(posedge vif.core_clk);
    endtask

    // Single refused edges seven apart meet the cfg edges and the reads in every phase. One between cfg
    // edges is seen by the read made at the next edge, and one at a cfg edge by no read.
    task automatic single_stalls();
      longint clock_edges [$];
      int seen = 0;
      int unseen = 0;

      stream_picture(40, 48, 16);
      for (int i = 0; i < 48; i++)
        clock_edges.push_back(vif.core_cycle + 6 + 7 * i);
      foreach (clock_edges[i])
        stall(clock_edges[i], 1);
      wait_edge(clock_edges[$] + 12);

      foreach (clock_edges[i]) begin
        longint clock_edge = clock_edges[i];
        int reads = 0;
        if (!status_watch.refused(clock_edge))
          continue;
        if (status_watch.aligned(clock_edge)) begin
          for (longint made = clock_edge + 1; made <= clock_edge + 6; made++)
            if (status_watch.read_at.exists(made)) begin
              reads++;
              if (status_watch.read_at[made][3] !== 1'b0)
                fail($sformatf("beat refused at cfg-aligned edge %0d alone: read made at edge %0d reads 0x%08h", clock_edge,
                               made, status_watch.read_at[made]));
            end
          unseen += reads > 0;
        end
        else if (status_watch.read_at.exists(clock_edge + 1)) begin
          if (status_watch.read_at[clock_edge + 1][3] !== 1'b1)
            fail($sformatf("beat refused at edge %0d alone: the read made at the next edge reads 0x%08h", clock_edge,
                           status_watch.read_at[clock_edge + 1]));
          else
            seen++;
        end
      end
      $display("single refused edges: %0d between cfg edges seen by the next read, %0d at cfg edges seen by none",
               seen, unseen);
      if (seen == 0 || unseen == 0)
        fail("single refused edges miss a read that sees one, or one at a cfg edge");
    endtask

    // Stalls of 24 to 27 edges from four phases. A read made at the first refused edge S reads 0, one made
    // at S + 1 reads 1, one made at the edge E that first samples fo_ready high again reads 1, and one made
    // at E + 1 reads 0.
    task automatic long_stalls();
      int outcome [4] = '{0, 0, 0, 0};

      stream_picture(41, 32, 16);
      for (int phase = 0; phase < 4; phase++)
        for (int length = 24; length < 28; length++) begin
          longint first = vif.core_cycle + 6 + phase;
          longint rise = first + length;
          stall(first, length);
          wait_edge(rise + 12);
          if (!status_watch.refused(first))
            continue;
          for (longint made = first - 2; made <= rise + 5; made++)
            if (status_watch.read_at.exists(made)) begin
              bit stalled = made - 1 >= first && made - 1 < rise;
              if (status_watch.read_at[made][3] !== stalled)
                fail($sformatf("stall of edges %0d to %0d: read made at edge %0d reads 0x%08h", first, rise - 1, made,
                               status_watch.read_at[made]));
              else if (made == first || made == first + 1)
                outcome[made - first]++;
              else if (made == rise || made == rise + 1)
                outcome[2 + made - rise]++;
            end
        end
      $display("long stalls: reads made at the first refused edge %0d, one after it %0d, %s %0d, one after it %0d",
               outcome[0], outcome[1], "at the edge where fo_ready is high again", outcome[2], outcome[3]);
      if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0 || outcome[3] == 0)
        fail("long stalls miss a read at one of their start and end edges");
    endtask

    // A core reset during a stall, moved over eight core cycles against the reads. The read made at the
    // first edge in reset still reports the last handshake, later reads in reset and reads after it,
    // with fo_ready still low, read 0.
    task automatic core_reset_stalls();
      int outcome [3] = '{0, 0, 0};

      for (int offset = 0; offset < 8; offset++) begin
        longint first;
        longint first_in_reset = -1;

        stream_picture(50 + offset, 16, 16);
        first = vif.core_cycle + 4;
        stall(first, 80);
        repeat (12 + offset) @(posedge vif.core_clk);
        core_reset_pulse(4);
        wait_edge(first + 84);
        drain();

        for (longint clock_edge = first; clock_edge < first + 80 && first_in_reset < 0; clock_edge++)
          if (status_watch.reset_before[clock_edge])
            first_in_reset = clock_edge;
        if (first_in_reset < 0 || !status_watch.refused(first_in_reset - 1)) begin
          fail($sformatf("core reset %0d cycles into a stall: the reset did not meet a refused beat", offset));
          continue;
        end
        for (longint made = first_in_reset; made < first + 80; made++)
          if (status_watch.read_at.exists(made)) begin
            logic [31:0] value = status_watch.read_at[made];
            int kind = made == first_in_reset ? 0 : status_watch.reset_before[made] ? 1 : 2;
            if (value[3] !== (kind == 0) || value[1] !== (kind != 2))
              fail($sformatf("core reset from edge %0d in a stall: read made at edge %0d reads 0x%08h", first_in_reset,
                             made, value));
            else
              outcome[kind]++;
          end
      end
      $display("core resets in a stall: reads in the first cycle of the reset %0d, later in the reset %0d, after it %0d",
               outcome[0], outcome[1], outcome[2]);
      if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)
        fail("core resets in a stall miss a read in the first cycle of the reset, later in it or after it");
    endtask

    // a register reset during a stall leaves output_wait, and every read after it sees the stall
    task automatic register_reset_stall();
      longint first;
      longint released;
      logic [31:0] value;
      logic [1:0] response;
      bit done;
      int index;
      int after = 0;

      stream_picture(60, 16, 16);
      first = vif.core_cycle + 4;
      stall(first, 100);
      repeat (20) @(posedge vif.core_clk);
      cfg_reset_pulse(4);
      released = vif.core_cycle;
      @(posedge vif.cfg_clk);
      @(negedge vif.cfg_clk);
      index = axi.post_read(ADDR_STATUS);
      axi.wait_read(index, value, response, done);
      if (!done || response !== RESP_OKAY || value[3] !== 1'b1)
        fail($sformatf("read of STATUS after a register reset in a stall gives 0x%08h, response %0d", value, response));
      wait_edge(first + 104);
      if (!status_watch.refused(first))
        fail("register reset in a stall: the stall met no beat");
      for (longint made = released; made < first + 100; made++)
        if (status_watch.read_at.exists(made)) begin
          if (status_watch.read_at[made][3] !== 1'b1)
            fail($sformatf("register reset in a stall: read made at edge %0d reads 0x%08h", made,
                           status_watch.read_at[made]));
          else
            after++;
        end
      $display("register reset in a stall: %0d reads after it see output_wait", after);
      if (after == 0)
        fail("register reset in a stall: no read after it");
      drain();
    endtask

    task automatic run_output_wait();
      intake.gap_percent = 0;
      bypass.valid_percent = 30;
      stimulus = new(random);
      field.ready_mode = 3;
      field.low_edges.delete();

      axi.expect_register(ADDR_ID, ID_VALUE, "ID before the output wait cases");
      start_polling(2, 0);
      single_stalls();
      drain();
      long_stalls();
      drain();
      core_reset_stalls();
      register_reset_stall();
      stop_polling();
      field.ready_mode = 0;
      check_core_registers("output wait");
      axi.expect_register(ADDR_ID, ID_VALUE, "ID after the output wait cases");
    endtask

    // the pass-through on its own clock while the core runs

    task automatic run_bypass();
      amv_picture picture;

      field.ready_mode = 1;
      intake.gap_percent = 20;
      bypass.valid_percent = 80;
      stimulus = new(random);
      picture = stimulus.random_picture(0, 40, 24);
      run_picture(picture);
      repeat (500) @(posedge vif.byp_clk);
      bypass.valid_percent = 100;
      repeat (300) @(posedge vif.byp_clk);
      bypass.valid_percent = 0;
      repeat (50) @(posedge vif.byp_clk);
      bypass.valid_percent = 50;
      drain();
      bypass.valid_percent = 0;
      repeat (10) @(posedge vif.byp_clk);
      if (bypass.words_in != bypass.words_out)
        fail($sformatf("pass-through: %0d words in, %0d out", bypass.words_in, bypass.words_out));
      check_core_registers("pass-through run");
    endtask
  endclass

  amv_tests tests;

endpackage
