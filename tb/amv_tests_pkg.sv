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

    function new(virtual amv_tb_if bus, int unsigned seed);
      vif = bus;
      random = new(seed);
      watch_progress = 1;
    endfunction

    task automatic run(string test);
      start_up();
      case (test)
        "workload": run_workload(1'b0);
        "workload8": run_workload(1'b1);
        "random": run_random();
        "directed": run_directed();
        "axi": run_axi();
        "resets": run_resets();
        "bypass": run_bypass();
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
      vif.core_rst_n = 1'b1;
      vif.cfg_rst_n = 1'b1;
      vif.byp_rst_n = 1'b1;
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
      axi.expect_register(ADDR_ERROR, {30'd0, board.expected_error()}, where);
      axi.expect_register(ADDR_CU_COUNT, board.expected_count(), where);
      axi.expect_register(ADDR_STATUS, {29'd0, board.expected_wait_first(), 2'b00}, where);
      if (board.expected_error() != 2'b00) begin
        axi.write_ok(ADDR_ERROR, 32'h3);
        board.clear_errors(2'b11);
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

    task automatic all_resets(bit assert_reset);
      @(negedge vif.cfg_clk);
      vif.core_rst_n = !assert_reset;
      vif.cfg_rst_n = !assert_reset;
      vif.byp_rst_n = !assert_reset;
    endtask

    task automatic wait_transfers(int count);
      while (intake.transfers < count)
        @(posedge vif.core_clk);
    endtask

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
    endtask

    // neighbours across CTU edges, list directions and clip limits

    task automatic run_directed();
      amv_directed directed = new(random);
      amv_picture pictures [$];

      intake.gap_percent = 0;
      bypass.valid_percent = 30;
      pictures.push_back(directed.boundaries(0, 0));
      pictures.push_back(directed.boundaries(1, 1));
      pictures.push_back(directed.boundaries(2, 2));
      pictures.push_back(directed.directions(3, 1'b0));
      pictures.push_back(directed.directions(4, 1'b1));
      pictures.push_back(directed.limits(5));

      foreach (pictures[i]) begin
        field.ready_mode = (i % 2 == 0) ? 0 : 1;
        run_picture(pictures[i]);
        drain();
        check_core_registers($sformatf("directed picture %0d", i));
      end
      check_latency("directed pictures", 1'b0);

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
      axi.expect_register(ADDR_STATUS, 32'h1, "a cu held by fo_ready");
      field.ready_mode = 0;
      drain();
      axi.expect_register(ADDR_ERROR, 32'h2, "merge index above 4");
      axi.write_ok(ADDR_ERROR, 32'h0);
      axi.expect_register(ADDR_ERROR, 32'h2, "ERROR written with 0");
      axi.write_ok(ADDR_ERROR, 32'h1);
      axi.expect_register(ADDR_ERROR, 32'h2, "ERROR written with 1");
      axi.write_ok(ADDR_ERROR, 32'h2);
      board.clear_errors(2'b11);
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
        board.clear_errors(2'b11);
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
        board.clear_errors(2'b11);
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
        vif.core_rst_n = 1'b0;
        vif.cfg_rst_n = 1'b0;
        vif.byp_rst_n = 1'b0;
        repeat (3) @(negedge vif.cfg_clk);
        all_resets(1'b0);
        repeat (4) @(posedge vif.cfg_clk);
        if (intake.first_pending > 0)
          hold_first_cu("all resets at a transfer", picture);
        drain();
      end
      check_core_registers("resets at transfers");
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
