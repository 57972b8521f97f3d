package amv_agents_pkg;

  import amv_tb_pkg::*;

  // AXI4-Lite requests in order of issue, with responses matched in the same order
  class amv_axi_agent;
    virtual amv_tb_if vif;
    amv_random random;

    // ready modes: 0 held high, 1 random, 2 held low
    int bready_mode;
    int rready_mode;
    int skew_percent;
    int timeout_cycles;

    int unsigned write_address [$];
    logic [31:0] write_value [$];
    logic [3:0]  write_strobe [$];
    int unsigned read_address [$];

    longint edge_count;
    int epoch;
    int aw_count;
    int w_count;
    int b_count;
    int ar_count;
    int r_count;
    longint aw_edge [$];
    longint w_edge [$];
    longint b_edge [$];
    longint ar_edge [$];
    longint r_edge [$];
    logic [1:0]  b_resp [$];
    logic [1:0]  r_resp [$];
    logic [31:0] r_data [$];

    // core cycles in which axi_bvalid and axi_rvalid are first seen high, kept across register resets
    longint bvalid_rises [$];
    longint rvalid_rises [$];

    // With hold_in_reset set the master keeps its requests through a register reset, as one that
    // does not share the reset would. The release edges and reset counts outlive every reset.
    bit hold_in_reset;
    longint release_edges [$];
    int high_into_reset [5];

    function new(virtual amv_tb_if bus, int unsigned seed);
      vif = bus;
      random = new(seed);
      bready_mode = 0;
      rready_mode = 0;
      skew_percent = 0;
      timeout_cycles = 400;
      edge_count = 0;
      epoch = 0;
      hold_in_reset = 0;
      foreach (high_into_reset[i])
        high_into_reset[i] = 0;
      forget();
    endfunction

    // the master shares the register reset, which drops every request and response
    function void forget();
      write_address.delete();
      write_value.delete();
      write_strobe.delete();
      read_address.delete();
      aw_edge.delete();
      w_edge.delete();
      b_edge.delete();
      ar_edge.delete();
      r_edge.delete();
      b_resp.delete();
      r_resp.delete();
      r_data.delete();
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    endfunction

    function logic ready_value(int mode);
      if (mode == 0)
        return 1'b1;
      if (mode == 2)
        return 1'b0;
      return random.chance(50);
    endfunction

    function int post_write(int unsigned address, logic [31:0] value, logic [3:0] strobe);
      write_address.push_back(address);
      write_value.push_back(value);
      write_strobe.push_back(strobe);
      return write_address.size() - 1;
    endfunction

    function int post_read(int unsigned address);
      read_address.push_back(address);
      return read_address.size() - 1;
    endfunction

    // done is 0 when a reset dropped the request
    task automatic wait_write(input int index, output logic [1:0] response, output bit done);
      int start_epoch = epoch;
      int waited = 0;
      done = 0;
      response = 'x;
      while (b_count <= index) begin
        @(posedge vif.cfg_clk);
        if (epoch != start_epoch)
          return;
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("cfg edge %0d: no response to write %0d at 0x%03h", edge_count, index, write_address[index]));
          return;
        end
      end
      response = b_resp[index];
      done = 1;
    endtask

    task automatic wait_read(input int index, output logic [31:0] value, output logic [1:0] response, output bit done);
      int start_epoch = epoch;
      int waited = 0;
      done = 0;
      response = 'x;
      value = 'x;
      while (r_count <= index) begin
        @(posedge vif.cfg_clk);
        if (epoch != start_epoch)
          return;
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("cfg edge %0d: no response to read %0d at 0x%03h", edge_count, index, read_address[index]));
          return;
        end
      end
      value = r_data[index];
      response = r_resp[index];
      done = 1;
    endtask

    task automatic write(input int unsigned address, input logic [31:0] value, input logic [3:0] strobe,
                         output logic [1:0] response);
      bit done;
      wait_write(post_write(address, value, strobe), response, done);
    endtask

    task automatic read(input int unsigned address, output logic [31:0] value, output logic [1:0] response);
      bit done;
      wait_read(post_read(address), value, response, done);
    endtask

    task automatic write_ok(input int unsigned address, input logic [31:0] value);
      logic [1:0] response;
      write(address, value, 4'hF, response);
      if (response !== RESP_OKAY)
        fail($sformatf("write 0x%08h to 0x%03h: response %0d", value, address, response));
    endtask

    task automatic read_ok(input int unsigned address, output logic [31:0] value);
      logic [1:0] response;
      read(address, value, response);
      if (response !== RESP_OKAY)
        fail($sformatf("read of 0x%03h: response %0d", address, response));
    endtask

    task automatic expect_register(input int unsigned address, input logic [31:0] expected, input string where);
      logic [31:0] value;
      read_ok(address, value);
      if (value !== expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, address, value, expected));
    endtask
  endclass

  // descriptors waiting for the intake, in order
  class amv_intake_agent;
    amv_random random;
    amv_cu pending [$];
    amv_cu offered;
    bit offering;
    bit hold;
    int gap_percent;
    int gap_max;
    int transfers;
    int first_pending;
    int due_in_reset;

    function new(int unsigned seed);
      random = new(seed);
      offering = 0;
      hold = 0;
      gap_percent = 0;
      gap_max = 8;
      transfers = 0;
      first_pending = 0;
      due_in_reset = 0;
    endfunction

    function void send(amv_cu cu);
      pending.push_back(cu);
      if (cu.first_pic)
        first_pending++;
    endfunction

    // an upstream reset drops what was queued and what is offered
    function void flush();
      pending.delete();
      offering = 0;
      first_pending = 0;
    endfunction

    function int queued();
      return pending.size() + int'(offering);
    endfunction

    function bit offering_first();
      return offering && offered.first_pic;
    endfunction
  endclass

  // field output back-pressure: 0 held high, 1 random phases with stalls, 2 held low, 3 low only at the
  // core edges in low_edges
  class amv_field_agent;
    amv_random random;
    int ready_mode;
    int phase_left;
    int phase_kind;
    int phase_percent;
    bit low_edges [longint];
    int held_into_reset;
    bit keep_beats;
    logic [319:0] beats [$];

    function new(int unsigned seed);
      random = new(seed);
      ready_mode = 0;
      phase_left = 0;
      phase_kind = 0;
      phase_percent = 50;
      held_into_reset = 0;
      keep_beats = 0;
    endfunction

    // fo_ready as core edge number clock_edge samples it
    function logic ready_for(longint clock_edge);
      if (ready_mode == 3)
        return !low_edges.exists(clock_edge);
      return next_ready();
    endfunction

    function logic next_ready();
      if (ready_mode == 0)
        return 1'b1;
      if (ready_mode == 2)
        return 1'b0;
      if (phase_left == 0) begin
        int pick = random.range(0, 99);
        if (pick < 30) begin
          phase_kind = 0;
          phase_left = random.range(10, 200);
        end
        else if (pick < 85) begin
          phase_kind = 1;
          phase_percent = random.range(10, 90);
          phase_left = random.range(20, 300);
        end
        else begin
          phase_kind = 2;
          phase_left = random.chance(30) ? random.range(100, 400) : random.range(2, 30);
        end
      end
      phase_left--;
      if (phase_kind == 0)
        return 1'b1;
      if (phase_kind == 2)
        return 1'b0;
      return random.chance(phase_percent);
    endfunction
  endclass

  // STATUS bits 1 and 3 from the ports alone. The core domain is in reset before an edge when the second
  // synchronizer stage holds core_rst_n low, and output_wait loads at each edge what that edge saw. A read
  // made at the cfg edge that is core edge M returns core_reset as it stood before M and output_wait as
  // edge M - 1 loaded it.
  class amv_status_watch;
    bit [1:0] synchronizer;
    bit valid_at [longint];
    bit ready_at [longint];
    bit reset_before [longint];
    bit wait_after [longint];
    longint cfg_parity;
    logic [31:0] read_at [longint];
    int reads;
    int reads_high;

    function new();
      synchronizer = 2'b00;
      cfg_parity = 0;
      reads = 0;
      reads_high = 0;
    endfunction

    function void record(longint clock_edge, logic reset_n, logic valid, logic ready);
      valid_at[clock_edge] = valid === 1'b1;
      ready_at[clock_edge] = ready === 1'b1;
      reset_before[clock_edge] = !synchronizer[1];
      wait_after[clock_edge] = !reset_before[clock_edge] && valid === 1'b1 && ready === 1'b0;
      synchronizer = {synchronizer[0], reset_n === 1'b1};
    endfunction

    function bit aligned(longint clock_edge);
      return clock_edge % 2 == cfg_parity;
    endfunction

    function bit refused(longint clock_edge);
      return valid_at.exists(clock_edge) && valid_at[clock_edge] && !ready_at[clock_edge];
    endfunction

    function void check(logic [31:0] data, longint made);
      bit expected_wait;
      bit expected_reset;

      if (made < 1 || !wait_after.exists(made - 1) || !reset_before.exists(made)) begin
        fail($sformatf("STATUS read made at core edge %0d: no port record of that edge", made));
        return;
      end
      expected_wait = wait_after[made - 1];
      expected_reset = reset_before[made];
      reads++;
      reads_high += expected_wait;
      read_at[made] = data;
      if (data[31:4] !== 0 || data[3] !== expected_wait || data[1] !== expected_reset) begin
        string seen;
        seen = $sformatf("fo_valid %0b fo_ready %0b core in reset %0b at edge %0d", valid_at[made - 1], ready_at[made - 1],
                         reset_before[made - 1], made - 1);
        fail($sformatf("STATUS read made at core edge %0d reads 0x%08h, expected output_wait %0b (%s) and core_reset %0b",
                       made, data, expected_wait, seen, expected_reset));
      end
    endfunction
  endclass

  class amv_bypass_agent;
    amv_random random;
    int valid_percent;
    longint words_in;
    longint words_out;
    longint words_dropped;
    int due_in_reset;
    int offered_at_release;

    function new(int unsigned seed);
      random = new(seed);
      valid_percent = 0;
      words_in = 0;
      words_out = 0;
      words_dropped = 0;
      due_in_reset = 0;
      offered_at_release = 0;
    endfunction
  endclass

  amv_axi_agent axi;
  amv_intake_agent intake;
  amv_field_agent field;
  amv_bypass_agent bypass;
  amv_status_watch status_watch;

endpackage
