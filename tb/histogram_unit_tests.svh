  // helpers shared by the tests

  bit side_busy = 0;

  task automatic wait_cycle(input longint target);
    while (cycle + 1 < target) @(negedge clk_core);
  endtask

  task automatic set_dump(input int channel);
    write_register(REG_DUMP, 1 | (channel << 1));
    core_cycles(APPLY_CYCLES + 1);
  endtask

  task automatic random_plans(input int count);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      plan_style[ch] = 1;
      plan_count[ch] = count;
    end
  endtask

  task automatic no_plans();
    for (int ch = 0; ch < CHANNELS; ch++) plan_style[ch] = 0;
  endtask

  task automatic set_targets(input int ch, input int centers[$], input int widths[$], input int percent);
    target_center[ch] = centers;
    target_width[ch] = widths;
    target_percent[ch] = percent;
  endtask

  task automatic clear_targets(input int ch);
    target_center[ch].delete();
    target_width[ch].delete();
    target_percent[ch] = 0;
  endtask

  function automatic readout_reference scenario_reference(input int ch);
    if (last_reference[ch] == null) bench_fault($sformatf("no reference for channel %0d", ch));
    return last_reference[ch];
  endfunction

  function automatic void expect_state(input int ch, input int level, input int bin, input state_t state, input string what);
    readout_reference reference;
    reference = scenario_reference(ch);
    if (reference == null) return;
    if (reference.state[level][bin] != state)
      bench_fault($sformatf("%s: channel %0d level %0d bin %0d is %s, the scenario needs %s", what, ch, level, bin,
                            reference.state[level][bin].name(), state.name()));
  endfunction

  task automatic expect_levels(input int expected[CHANNELS], input string what);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (expected[ch] >= 0 && model_levels[ch] != expected[ch])
        fail($sformatf("%s: channel %0d level %0d after the energy command, expected %0d", what, ch, model_levels[ch], expected[ch]));
  endtask

  // the scenario needs a channel whose level LOW_RATE 0 holds and the default steps up
  function automatic void low_rate_decides(input string what);
    bit decides;
    decides = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      readout_reference reference;
      return_t found[4];
      longint sum;
      reference = scenario_reference(ch);
      if (reference == null) return;
      find_returns(reference.code, reference.level_sat, found);
      sum = 0;
      for (int b = 0; b < BINS; b++) sum += reference.code[b];
      if (next_level(0, found[0], int'(sum >> 9), 0) != next_level(0, found[0], int'(sum >> 9), 'h100)) decides = 1;
    end
    if (!decides) bench_fault($sformatf("%s: no channel's level depends on LOW_RATE", what));
  endfunction

  task automatic release_both_at_negedge();
    @(negedge clk_core);
    rst_core_n = 1;
    rst_fab_n = 1;
  endtask

  // sustained workload: one event per channel per cycle

  task automatic test_workload();
    int shot_period;
    longint next_shot;
    tready_mode = 1;
    tready_percent = 80;
    power_up();
    configure(1152, 2, 4, 1 | (0 << 1));
    set_targets(0, {40}, {1}, 10);
    set_targets(1, {150, 160}, {6, 1}, 20);
    set_targets(2, {300}, {2}, 40);
    clear_targets(3);
    full_rate = 1;
    shot_period = int'($ceil(2000.0 / core_period_ns));
    next_shot = cycle + 100;
    for (int sub = 0; sub < 3; sub++) begin
      for (int s = 0; s < 8; s++) begin
        wait_cycle(next_shot);
        next_shot = cycle + 1 + shot_period;
        accepted_shot(model_level_word());
        if (s == 1 && sub < 2) write_register(REG_DUMP, 1 | (((sub + 1) % CHANNELS) << 1));
      end
      wait_window_closed();
    end
    core_cycles(READOUT_CYCLES + 200);
    full_rate = 0;
    drain();
    tready_mode = 0;
    check_all_registers("after the workload");
    if (offered_total == 0) fail("workload offered no events");
    else begin
      $display("FIGURE max_loop_clk_h %0d", worst_loop_h);
      $display("FIGURE event_rate_pct %0d", (counted_total * 100) / offered_total);
      $display("events counted %0d of %0d offered in windows", counted_total, offered_total);
    end
    if (packets_checked != 3) fail($sformatf("workload checked %0d result packets, expected 3", packets_checked));
  endtask

  // each reset alone in mid-traffic

  task automatic first_cycle_accesses_after_core_reset(input real length_ns);
    int tag;
    int values[$];
    for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 1000000;
    @(negedge clk_core);
    rst_core_n = 0;
    #(length_ns);
    @(negedge clk_core);
    rst_core_n = 1;
    shot_start = 1;
    shot_level = all_levels(0);
    side_busy = 1;
    fork
      begin
        @(negedge clk_fab);
        send_read({REG_ID, REG_WINDOW, REG_SUBFRAMES, REG_BAD_PACKETS, REG_LEVELS}, tag);
        side_busy = 0;
      end
    join_none
    @(negedge clk_core);
    shot_start = 0;
    core_cycles(SWEEP_EDGES + 100);
    for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 0;
    while (side_busy) @(negedge clk_core);
    wait_response(tag, values);
    if (values.size() == 5) begin
      if (values[0] != ID_VALUE) fail($sformatf("ID after core reset reads %h", values[0]));
      if (values[1] != 1152) fail($sformatf("WINDOW after core reset reads %0d", values[1]));
      if (values[2] != 0) fail($sformatf("SUBFRAMES after core reset reads %0d", values[2]));
      if (values[3] != 0) fail($sformatf("BAD_PACKETS after core reset reads %0d", values[3]));
      if (values[4] != 0) fail($sformatf("LEVELS after core reset reads %h", values[4]));
    end
    if (ecmd_level !== 12'h000) fail($sformatf("ecmd_level %h after core reset, expected 0", ecmd_level));
  endtask

  task automatic test_reset_alone();
    tready_mode = 0;
    power_up();
    configure(128, 1, 4, 1);
    set_targets(0, {20}, {1}, 30);
    set_targets(1, {200}, {4}, 30);
    set_targets(2, {400}, {0}, 50);
    clear_targets(3);
    random_plans(90);
    simple_subframe(all_levels(0));
    drain();

    // core reset in the third window, events on every cycle through it
    $display("core reset during a window");
    for (int s = 0; s < 3; s++) begin
      fill_plans(s);
      accepted_shot(all_levels(s % LEVELS));
    end
    core_cycles(60);
    first_cycle_accesses_after_core_reset(core_reset_min_ns);
    configure(128, 1, 4, 1 | (1 << 1));
    simple_subframe(all_levels(1));
    drain();
    check_all_registers("after the core reset during a window");

    // core reset during a readout
    $display("core reset during a readout");
    simple_subframe(all_levels(0));
    core_cycles(400);
    core_reset_pulse(core_reset_min_ns);
    core_cycles(READY_AFTER_RESET + 20);
    configure(128, 1, 4, 1 | (2 << 1));
    simple_subframe(all_levels(2));
    drain();
    check_all_registers("after the core reset during a readout");

    // core reset during an outbound packet, drained slowly
    $display("core reset during an outbound packet");
    tready_mode = 1;
    tready_percent = 20;
    simple_subframe(all_levels(0));
    for (int waited = 0; out_words.size() < 12 && waited < 20000; waited++) @(posedge clk_fab);
    #0.2;
    core_reset_pulse(core_reset_min_ns);
    wait_stream_idle();
    tready_mode = 0;
    core_cycles(READY_AFTER_RESET);
    configure(128, 1, 4, 1 | (3 << 1));
    simple_subframe(all_levels(3 % LEVELS));
    drain();
    check_all_registers("after the core reset during an outbound packet");

    // stream reset during an inbound packet, acquisition going on
    $display("stream reset during an inbound packet");
    begin
      int start;
      start = inbound_handshakes;
      fork
        write_registers({REG_LOW_RATE, REG_WINDOW, REG_DEAD_BINS}, {'h321, 64, 2}, 0);
        begin
          for (int waited = 0; inbound_handshakes < start + 2 && waited < 20000; waited++) @(posedge clk_fab);
          #0.2;
          fab_reset_pulse(fab_reset_min_ns);
        end
      join
    end
    check_all_registers("after the stream reset during an inbound packet");

    // stream reset ends right before a shot and an event
    wait_shot_ready();
    @(posedge clk_core);
    for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 1;
    rst_fab_n = 0;
    #(fab_reset_min_ns);
    @(negedge clk_core);
    rst_fab_n = 1;
    fill_plans(0);
    shot_start = 1;
    shot_level = all_levels(1);
    side_busy = 1;
    fork
      begin
        int values[$];
        @(negedge clk_fab);
        read_registers({REG_ID}, values);
        if (values.size() == 1 && values[0] != ID_VALUE) fail("ID read in the first cycle after stream reset");
        side_busy = 0;
      end
    join_none
    @(negedge clk_core);
    shot_start = 0;
    for (int s = 1; s < 8; s++) begin
      fill_plans(s);
      accepted_shot(all_levels(1));
    end
    wait_window_closed();
    while (side_busy) @(negedge clk_core);
    drain();

    // stream reset during an outbound packet
    $display("stream reset during an outbound packet");
    tready_mode = 1;
    tready_percent = 30;
    simple_subframe(all_levels(0));
    for (int waited = 0; out_words.size() < 7 && waited < 20000; waited++) @(posedge clk_fab);
    #0.2;
    fab_reset_pulse(fab_reset_min_ns);
    simple_subframe(all_levels(0));
    drain();
    tready_mode = 0;
    check_all_registers("after the stream reset during an outbound packet");
  endtask

  // both resets together, at the minimum length, from a random state

  task automatic random_activity();
    int shots;
    int window;
    window = rnd_range(16, 160);
    write_registers({REG_WINDOW, REG_FRAME_LEN, REG_DEAD_BINS, REG_DUMP, REG_LOW_RATE},
                    {window, rnd_range(1, 2), rnd_range(1, 8), int'(rnd() % 8), rnd_range(0, 'h800)});
    write_registers({REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3},
                    {int'(rnd() % 256), int'(rnd() % 256), int'(rnd() % 256), int'(rnd() % 256)});
    core_cycles(APPLY_CYCLES + 1);
    tready_mode = int'(rnd() % 2);
    tready_percent = rnd_range(10, 90);
    random_plans(rnd_range(0, window));
    shots = rnd_range(0, 20);
    for (int s = 0; s < shots; s++) begin
      logic [11:0] levels;
      levels = 12'(rnd());
      for (int ch = 0; ch < CHANNELS; ch++)
        if (int'(rnd() % 8) != 0 && int'(levels[3*ch +: 3]) >= LEVELS) levels[3*ch +: 3] = 3'(rnd() % LEVELS);
      wait_shot_ready();
      core_cycles(rnd_range(0, 30));
      wait_shot_ready();
      fill_plans(s);
      accepted_shot(levels);
    end
    core_cycles(rnd_range(0, 1500));
  endtask

  bit write_busy = 0;

  task automatic test_reset_both();
    tready_mode = 0;
    power_up();
    for (int round = 0; round < 3; round++) begin
      int values[$];
      $display("round %0d: random state, then both resets for %0.2f ns", round,
               (core_reset_min_ns > fab_reset_min_ns) ? core_reset_min_ns : fab_reset_min_ns);
      random_activity();
      if (int'(rnd() % 2) == 0) begin
        fork
          begin
            write_busy = 1;
            write_registers({REG_LOW_RATE, REG_LOW_RATE, REG_LOW_RATE, REG_LOW_RATE, REG_LOW_RATE, REG_LOW_RATE},
                            {'h111, 'h222, 'h333, 'h444, 'h555, 'h666}, 1);
            write_busy = 0;
          end
        join_none
        fab_cycles(rnd_range(0, 8));
      end
      #(real'(rnd() % 1000) / 1000.0);
      rst_core_n = 0;
      rst_fab_n = 0;
      #((core_reset_min_ns > fab_reset_min_ns) ? core_reset_min_ns : fab_reset_min_ns);
      rst_core_n = 1;
      rst_fab_n = 1;
      for (int waited = 0; write_busy && waited < 30000; waited++) @(negedge clk_fab);
      if (write_busy) fail("write packet still blocked after both resets");
      s_axis_tvalid = 0;
      s_axis_tlast = 0;
      pending_reads.delete();
      no_plans();
      plan_clear();
      tready_mode = 0;
      core_cycles(READY_AFTER_RESET + 20);
      wait_stream_idle();
      bad_pool++;
      dropped_pool++;
      check_all_registers($sformatf("round %0d after both resets", round));
      configure(64, 1, 4, 1 | ((round % CHANNELS) << 1));
      random_plans(40);
      simple_subframe(all_levels(round % LEVELS));
      drain();
    end

    // each reset alone at its minimum length from a random state
    for (int round = 0; round < 2; round++) begin
      $display("round %0d: random state, then core reset alone", round);
      random_activity();
      core_reset_pulse(core_reset_min_ns);
      no_plans();
      plan_clear();
      tready_mode = 0;
      core_cycles(READY_AFTER_RESET + 20);
      wait_stream_idle();
      check_all_registers($sformatf("round %0d after core reset", round));
      configure(64, 1, 4, 1);
      random_plans(40);
      simple_subframe(all_levels(0));
      drain();
      $display("round %0d: random state, then stream reset alone", round);
      random_activity();
      fab_reset_pulse(fab_reset_min_ns);
      no_plans();
      tready_mode = 0;
      core_cycles(READY_AFTER_RESET + 20);
      if (win_active || shots_in_sub > 0) begin
        random_plans(10);
        while (shots_in_sub != 0 || win_active) begin
          fill_plans(0);
          accepted_shot(all_levels(0));
          wait_window_closed();
        end
      end
      drain();
      check_all_registers($sformatf("round %0d after stream reset", round));
    end
  endtask

  // reset position swept over the words of packets

  // kind: 0 stream reset, 1 core reset, 2 test mode
  task automatic inbound_sweep(input int kind);
    // under test mode a packet has begun before it rises
    for (int position = (kind == 2) ? 1 : 0; position <= 4; position++) begin
      int start;
      start = inbound_handshakes;
      fork
        begin
          if (position == 0) fab_cycles(2);
          write_registers({REG_WINDOW, REG_LOW_RATE, REG_DEAD_BINS}, {200 + position, 'h321 + position, 2}, 0);
        end
        begin
          if (position > 0) begin
            for (int waited = 0; inbound_handshakes < start + position && waited < 20000; waited++) @(posedge clk_fab);
            #0.2;
          end
          if (kind == 1) core_reset_pulse(core_reset_min_ns);
          else if (kind == 0) fab_reset_pulse(fab_reset_min_ns);
          else begin
            test_mode = 1;
            core_cycles(8 + 4 * position);
            test_mode = 0;
          end
        end
      join
      core_cycles(READY_AFTER_RESET + 20);
      if (kind == 0 && position == 4) begin
        int values[$];
        read_registers({REG_WINDOW, REG_LOW_RATE}, values);
        if (values.size() == 2 && values[0] == reg_previous[REG_WINDOW] && values[1] == reg_previous[REG_LOW_RATE]) begin
          $display("NOTE write packet accepted whole just before a stream reset was not applied");
          reg_value[REG_WINDOW] = reg_previous[REG_WINDOW];
          reg_value[REG_LOW_RATE] = reg_previous[REG_LOW_RATE];
          reg_value[REG_DEAD_BINS] = reg_previous[REG_DEAD_BINS];
          void'(sampled_writes.pop_back());
        end
      end
      check_all_registers($sformatf("%s after %0d words of a write packet", kind == 1 ? "core reset" : kind == 0 ? "stream reset" : "test mode",
                                    position));
    end
  endtask

  task automatic test_reset_sweep();
    tready_mode = 0;
    power_up();
    $display("core reset over an inbound packet");
    inbound_sweep(1);
    $display("stream reset over an inbound packet");
    inbound_sweep(0);

    $display("stream reset over an outbound result packet");
    configure(16, 1, 4, 0);
    random_plans(8);
    for (int position = 1; position <= 20; position++) begin
      simple_subframe(all_levels(position % LEVELS));
      for (int waited = 0; out_words.size() < position && waited < 20000; waited++) begin
        @(posedge clk_fab);
        #0.2;
      end
      fab_reset_pulse(fab_reset_min_ns);
      for (int waited = 0; !records[record_key(epoch, next_index - 1)].ecmd_seen && waited < 5000; waited++) @(negedge clk_core);
    end
    core_cycles(200);
    check_all_registers("after the stream reset sweep");

    $display("core reset over an outbound response packet");
    for (int position = 1; position <= 16; position++) begin
      int tag;
      int addresses[$];
      for (int i = 0; i < 16; i++) addresses.push_back(i % 2 == 0 ? REG_ID : REG_WINDOW);
      send_read(addresses, tag);
      for (int waited = 0; out_words.size() < position && waited < 20000; waited++) begin
        @(posedge clk_fab);
        #0.2;
      end
      tready_mode = 2;
      core_reset_pulse(core_reset_min_ns);
      fab_cycles(FAB_GRACE + 12);
      tready_mode = 0;
      for (int waited = 0; pending_reads.size() > 0 && waited < 20000; waited++) @(negedge clk_fab);
      if (pending_reads.size() > 0) begin
        fail($sformatf("response cut after %0d words by core reset never completed", position));
        pending_reads.delete();
      end
      if (!response_aborted.exists(tag) || !response_aborted[tag])
        fail($sformatf("response cut after %0d words by core reset not marked aborted", position));
      core_cycles(READY_AFTER_RESET);
    end
    check_all_registers("after the core reset sweep");

    // a response waiting at the port, still crossing, or in progress is lost without being counted
    $display("stream reset over an outbound response packet");
    for (int position = 0; position <= 4; position++) begin
      int tag;
      int addresses[$];
      for (int i = 0; i < 6; i++) addresses.push_back(i % 2 == 0 ? REG_LEVELS : REG_WINDOW);
      tready_mode = (position < 3) ? 2 : 1;
      tready_percent = 10;
      send_read(addresses, tag);
      if (position < 3) begin
        fab_cycles(30 + 12 * position);
      end else begin
        for (int waited = 0; out_words.size() < position - 1 && waited < 20000; waited++) @(posedge clk_fab);
        #0.2;
      end
      fab_reset_pulse(fab_reset_min_ns);
      tready_mode = 0;
      core_cycles(READY_AFTER_RESET);
      if (response_data.exists(tag)) fail($sformatf("response to a read cut by a stream reset at step %0d was sent", position));
      check_all_registers($sformatf("after a stream reset over a response at step %0d", position));
    end
  endtask

  // correction: D = 0, D < h, N = 0, saturation, bright return over two levels, forwarding

  task automatic correction_plans(input int s);
    plan_clear();
    // channel 0: one pixel enabled, all shots at level 0, N x P = 8
    plan_push(0, 10, 0);
    for (int b = 20; b < 24; b++) plan_push(0, b, 0);
    if (s < 4) repeat (3) plan_push(0, 40, 0);
    if (s < 3) plan_push(0, 60, 0);
    if (s == 5) plan_push(0, 100, 0);
    repeat (2) plan_push(0, 70, 1);
    // channel 1: every pixel masked
    repeat (20) plan[1].push_back(random_event(1));
    // channel 2: bright return at bin 30 over levels 0 and 1
    if (s % 2 == 1) begin
      repeat (10) plan_push(2, 30, int'(rnd() % 8));
    end else begin
      repeat (3) plan_push(2, 30, int'(rnd() % 8));
      repeat (2) plan_push(2, 32, int'(rnd() % 8));
    end
    repeat (20) plan_push(2, int'(rnd() % BINS), int'(rnd() % 8));
    // channel 3: back-to-back hits, and bin 77 at both ends of the frame
    if (s == 0) plan_push(3, 77, 3);
    if (s == 1) repeat (30) plan_push(3, 100, int'(rnd() % 8));
    if (s == 2) repeat (5) begin
      plan_push(3, 200, 1);
      plan_push(3, 200, 2);
      plan_push(3, 201, 1);
      plan_push(3, 200, 2);
      plan_push(3, 200, 1);
      plan_push(3, 201, 2);
    end
    if (s == 7) begin
      while (plan[3].size() < act_window - 1) plan[3].push_back(-1);
      plan_push(3, 77, 4);
    end
  endtask

  task automatic test_correction();
    tready_mode = 1;
    tready_percent = 60;
    power_up();
    configure(128, 1, 4, 1);
    set_masks('h01, 'h00, 'hff, 'hff);
    for (int sub = 0; sub < 4; sub++) begin
      if (sub > 0) set_dump(sub);
      for (int s = 0; s < 8; s++) begin
        logic [11:0] levels;
        levels = all_levels(0);
        levels[8:6] = 3'(s % 2);
        wait_shot_ready();
        correction_plans(s);
        accepted_shot(levels);
      end
      wait_window_closed();
      drain();
      if (sub == 0) begin
        expect_state(0, 0, 10, STATE_SATURATED, "D = h");
        expect_state(0, 0, 20, STATE_SATURATED, "D = h");
        expect_state(0, 0, 21, STATE_BLIND, "D = 0");
        expect_state(0, 0, 40, STATE_SATURATED, "D < h");
        expect_state(0, 0, 60, STATE_NORMAL, "normal with P = 1");
        expect_state(0, 1, 60, STATE_UNUSED, "N = 0");
        expect_state(1, 0, 60, STATE_UNUSED, "P = 0");
        expect_state(2, 1, 30, STATE_SATURATED, "bright return at the brighter level");
        expect_state(2, 0, 30, STATE_NORMAL, "bright return at the dimmer level");
        expect_state(2, 1, 32, STATE_BLIND, "behind the bright return");
      end
    end
    begin
      int expected[CHANNELS] = '{-1, (LEVELS > 4) ? 4 : LEVELS - 1, -1, -1};
      expect_levels(expected, "channel with no enabled pixel steps up each sub-frame");
    end

    // every second bin filled with 1 to 180 counts over a frame of 24 shots, so that the weight
    // sums reach 8 bits at high rates; channel 0 at one level, the others over two, each dumped once
    set_masks('hff, 'hff, 'hff, 'hff);
    configure(1000, 3, 1, 1 | (1 << 1));
    for (int sub = 0; sub < CHANNELS; sub++) begin
      int dumps[CHANNELS] = '{1, 3, 0, 2};
      if (sub > 0) set_dump(dumps[sub]);
      for (int s = 0; s < 8; s++) begin
        logic [11:0] levels;
        levels = all_levels(s % 2);
        levels[2:0] = 3'd0;
        wait_shot_ready();
        comb_plans((sub % 3) * 8 + s);
        accepted_shot(levels);
      end
      wait_window_closed();
      drain();
      if (sub == 2) expect_state(0, 0, 40, STATE_NORMAL, "comb bin");
    end
    expect_state(1, 1, 40, STATE_NORMAL, "comb bin at level 1");
  endtask

  task automatic comb_plans(input int shot_in_frame);
    plan_clear();
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int b = 0; b < BINS; b += 2) begin
        int total;
        total = 1 + ((b / 2) * 37 + ch * 11) % 180;
        repeat (total / 24 + ((shot_in_frame < total % 24) ? 1 : 0)) plan_push(ch, b, int'(rnd() % 8));
      end
  endtask

  // returns and power selection

  task automatic returns_plans_first(input int s);
    plan_clear();
    // channel 0 stays empty
    for (int b = 0; b < BINS; b++) begin
      plan_push(1, b, int'(rnd() % 8));
      plan_push(2, b, int'(rnd() % 8));
    end
    if (s == 0) plan_push(2, 300, 5);
    begin
      int wide[11] = '{2, 4, 6, 8, 10, 12, 10, 8, 6, 4, 2};
      for (int i = 0; i < 11; i++) begin
        int share;
        share = wide[i] / 8 + ((s < wide[i] % 8) ? 1 : 0);
        repeat (share) plan_push(3, 100 + i, int'(rnd() % 8));
      end
      if (s < 3) plan_push(3, 120, 6);
      if (s < 5) begin
        plan_push(3, 0, 1);
        plan_push(3, 511, 2);
      end
    end
  endtask

  task automatic returns_plans_second(input int s);
    plan_clear();
    // channel 0: bin 50 saturated at level 2 only
    if (s < 4) repeat (s < 2 ? 3 : 2) plan_push(0, 50, int'(rnd() % 8));
    else repeat (10) plan_push(0, 50, int'(rnd() % 8));
    // channel 1: bin 70 saturated at its current level
    repeat (s < 6 ? 9 : 8) plan_push(1, 70, int'(rnd() % 8));
    // channel 2: a stray count behind a strong target
    repeat (s < 4 ? 8 : 7) plan_push(2, 200, int'(rnd() % 8));
    if (s == 3) plan_push(2, 202, 4);
    // channel 3: a strong return over ambient light
    repeat (5) plan_push(3, 400, int'(rnd() % 8));
    repeat (30) plan_push(3, int'(rnd() % BINS), int'(rnd() % 8));
  endtask

  task automatic test_returns();
    tready_mode = 0;
    power_up();
    configure(520, 1, 4, 1 | (3 << 1), 'h100);
    for (int s = 0; s < 8; s++) begin
      wait_shot_ready();
      returns_plans_first(s);
      accepted_shot(all_levels(0));
    end
    wait_window_closed();
    drain();
    begin
      readout_reference reference;
      return_t found[4];
      bit seen_zero;
      bit seen_last;
      bit seen_weak;
      reference = scenario_reference(3);
      if (reference != null) begin
        find_returns(reference.code, reference.level_sat, found);
        seen_zero = 0;
        seen_last = 0;
        seen_weak = 0;
        for (int k = 0; k < 4; k++) begin
          if (found[k].valid && found[k].bin == 0) seen_zero = 1;
          if (found[k].valid && found[k].bin == 511) seen_last = 1;
          if (found[k].valid && found[k].bin == 120) seen_weak = 1;
        end
        if (!seen_zero || !seen_last || !seen_weak) bench_fault("returns scenario lacks bin 0, bin 511 or the weak return");
      end
    end
    begin
      int expected[CHANNELS] = '{1, 1, 1, 0};
      expect_levels(expected, "empty, ambient, ambient with a weak return, strong returns");
    end

    write_registers({REG_WINDOW, REG_DUMP}, {128, 1 | (0 << 1)});
    core_cycles(APPLY_CYCLES + 1);
    for (int s = 0; s < 8; s++) begin
      logic [11:0] levels;
      levels = all_levels(1);
      levels[2:0] = (s < 4) ? 3'd1 : 3'd2;
      levels[11:9] = 3'd0;
      wait_shot_ready();
      returns_plans_second(s);
      accepted_shot(levels);
    end
    wait_window_closed();
    drain();
    expect_state(0, 2, 50, STATE_SATURATED, "strongest return saturated at level 2");
    expect_state(0, 1, 50, STATE_NORMAL, "strongest return normal at the current level");
    expect_state(1, 1, 70, STATE_SATURATED, "strongest return saturated at the current level");
    expect_state(2, 1, 202, STATE_BLIND, "stray count behind a strong target");
    begin
      int expected[CHANNELS] = '{1, 0, 1, 0};
      expect_levels(expected, "saturation bit of the current level, not the summary");
    end
  endtask

  // shots: refused shot after the window, invalid level, window edges, configuration per frame

  task automatic test_shots();
    int refused_before;
    int close_parity;
    tready_mode = 0;
    power_up();
    configure(128, 1, 4, 1);
    random_plans(60);
    for (int s = 0; s < 8; s++) begin
      wait_shot_ready();
      fill_plans(s);
      accepted_shot(all_levels(0));
    end

    // DUMP and LOW_RATE written as the eighth window closes apply to the readout already running,
    // and a shot right after the eighth window is refused and counts in the next sub-frame
    refused_before = refused_shots;
    fork
      begin
        wait_cycle(win_end - 18);
        write_registers({REG_DUMP, REG_LOW_RATE}, {1 | (3 << 1), 0}, 0);
      end
      begin
        wait_cycle(win_end);
        shot(all_levels(0));
      end
    join
    if (refused_shots != refused_before + 1) bench_fault("shot right after the eighth window not classified as refused");
    if (sample_side(send_end_ns) != -1 || send_end_ns < last_record.close_ns)
      bench_fault("write meant for the running readout did not end between the close and the sampling point");

    // a write after the sampling point applies to the next readout
    wait_cycle(close_cycle + SAMPLE_LAST + SAMPLE_FREE + 24);
    write_registers({REG_DUMP, REG_LOW_RATE}, {1 | (1 << 1), 'h100}, 0);
    if (sample_side(send_end_ns) != 1) bench_fault("write meant for the next readout ended near the sampling point");
    drain();
    low_rate_decides("LOW_RATE written right after the window");
    simple_subframe(all_levels(0));

    // a shot 500 ns after the last window
    wait_cycle(close_cycle + int'($ceil(500.0 / core_period_ns)));
    refused_before = refused_shots;
    shot(all_levels(0));
    if (refused_shots != refused_before + 1) bench_fault("the shot after the last window was not classified as refused");
    for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 50;
    set_dump(1);
    simple_subframe(all_levels(1));
    drain();

    // an invalid level on one channel for the third shot
    set_dump(2);
    for (int s = 0; s < 8; s++) begin
      logic [11:0] levels;
      levels = all_levels(0);
      if (s == 2) levels[8:6] = 3'd7;
      wait_shot_ready();
      fill_plans(s);
      accepted_shot(levels);
    end
    wait_window_closed();
    drain();

    // a shot in the last cycle of a window is refused, one in the next cycle opens the next window
    set_dump(3);
    for (int s = 0; s < 8; s++) begin
      wait_shot_ready();
      fill_plans(s);
      accepted_shot(all_levels(s % LEVELS));
      if (s == 1) begin
        refused_before = refused_shots;
        wait_cycle(win_end);
        shot_start = 1;
        shot_level = all_levels(0);
        @(negedge clk_core);
        if (refused_shots != refused_before + 1) bench_fault("shot in the last cycle of a window not classified as refused");
        fill_plans(s);
        shot_level = all_levels(1);
        @(negedge clk_core);
        shot_start = 0;
        if (!win_active || win_start != cycle + 1) bench_fault("shot right after the window not classified as accepted");
        s++;
      end
    end

    // a shot refused in the last cycle of the eighth window counts in that sub-frame (Interface, Events and shots)
    refused_before = refused_shots;
    close_parity = int'((win_end - release_cycle) % 2);
    wait_cycle(win_end - 1);
    shot(all_levels(0));
    if (refused_shots != refused_before + 1) bench_fault("shot in the last cycle of the eighth window not classified as refused");
    $display("NOTE shot refused at clk_core cycle %0d, the last cycle of sub-frame %0d's eighth window", cycle, next_index - 1);
    wait_window_closed();
    drain();

    // the same with the eighth window closing on the other clk_h phase
    for (int s = 0; s < 7; s++) begin
      wait_shot_ready();
      fill_plans(s);
      accepted_shot(all_levels(s % LEVELS));
    end
    wait_shot_ready();
    while (!shot_acceptable(cycle + 1) || int'((cycle + 1 + act_window - release_cycle) % 2) == close_parity) @(negedge clk_core);
    fill_plans(7);
    shot_start = 1;
    shot_level = all_levels(1);
    @(negedge clk_core);
    shot_start = 0;
    refused_before = refused_shots;
    wait_cycle(win_end - 1);
    shot(all_levels(0));
    if (refused_shots != refused_before + 1 || int'((cycle - release_cycle) % 2) == close_parity)
      bench_fault("shot in the last cycle of the eighth window, on the other clk_h phase, not classified as refused");
    $display("NOTE shot refused at clk_core cycle %0d, the last cycle of sub-frame %0d's eighth window", cycle, next_index - 1);
    wait_window_closed();
    drain();

    // WINDOW written as 0 gives one cycle, and a shot in that cycle is refused
    configure(0, 1, 4, 1 | (2 << 1));
    random_plans(2);
    for (int s = 0; s < 8; s++) begin
      wait_shot_ready();
      fill_plans(s);
      for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 3;
      accepted_shot(all_levels(s % LEVELS));
      if (s % 2 == 1 && s < 7) begin
        refused_before = refused_shots;
        shot_start = 1;
        shot_level = all_levels(0);
        @(negedge clk_core);
        shot_start = 0;
        if (refused_shots != refused_before + 1) bench_fault("shot in a one-cycle window not classified as refused");
      end
    end
    wait_window_closed();
    for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 0;
    drain();

    // mask and window written in mid-frame take effect at the next frame
    write_register(REG_FRAME_LEN, 2);
    core_cycles(APPLY_CYCLES + 1);
    set_dump(0);
    for (int sub = 0; sub < 4; sub++) begin
      for (int s = 0; s < 8; s++) begin
        wait_shot_ready();
        random_plans(128);
        fill_plans(s);
        accepted_shot(all_levels(0));
        for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 32;
        if (sub == 0 && s == 1)
          write_registers({REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_WINDOW}, {'h0f, 'h3c, 96});
        if (sub == 2 && s == 0) write_register(REG_DUMP, 1 | (1 << 1));
      end
      wait_window_closed();
    end
    for (int ch = 0; ch < CHANNELS; ch++) idle_events[ch] = 0;
    drain();
    check_all_registers("after the shot tests");
  endtask

  // a write of masks and dead bins around the first shot of a frame

  task automatic test_config_atomic();
    int set_a[5] = '{'hff, 'h0f, 'hf0, 'h3c, 1};
    int set_b[5] = '{'haa, 'hff, 'h55, 'h0f, 8};
    tready_mode = 0;
    power_up();
    configure(64, 1, 1, 1);
    set_masks(set_a[0], set_a[1], set_a[2], set_a[3]);
    for (int ch = 0; ch < CHANNELS; ch++) set_targets(ch, {90 + 40 * ch}, {12}, 70);
    random_plans(64);
    for (int frame = 0; frame < 6; frame++) begin
      longint shot_at;
      int offset;
      int values[5];
      values = (frame % 2 == 0) ? set_b : set_a;
      wait_shot_ready();
      shot_at = cycle + 80;
      offset = rnd_range(-60, 40);
      side_busy = 1;
      fork
        begin
          wait_cycle(shot_at + offset - 8);
          write_registers({REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3, REG_DEAD_BINS},
                          {values[0], values[1], values[2], values[3], values[4]}, 0);
          side_busy = 0;
        end
      join_none
      wait_cycle(shot_at);
      for (int s = 0; s < 8; s++) begin
        wait_shot_ready();
        fill_plans(s);
        accepted_shot(all_levels(s % 2));
        if (s == 0) while (side_busy) @(negedge clk_core);
        if (s == 3) write_register(REG_DUMP, 1 | (((frame + 1) % CHANNELS) << 1));
      end
      wait_window_closed();
    end
    drain();
    check_all_registers("after the configuration writes");
    config_sweep(2, 112);
    check_all_registers("after the configuration sweep");
  endtask

  // the same events on every channel, so that the four channels must report alike
  task automatic twin_plans(input int count);
    plan_clear();
    repeat (count) begin
      int code;
      code = (int'(rnd() % 2) == 0) ? event_code(100 + rnd_range(-4, 4), int'(rnd() % PIXELS))
                                      : event_code(int'(rnd() % BINS), int'(rnd() % PIXELS));
      for (int ch = 0; ch < CHANNELS; ch++) plan[ch].push_back(code);
    end
  endtask

  // a write of WINDOW, DEAD_BINS and the masks ends 2 to 112 clk_core cycles (about 100 ns) before the first shot of
  // a frame, one cycle further each frame; whichever set a frame takes, the four channels must take the same one
  task automatic config_sweep(input int first_offset, input int last_offset);
    int set_a[3] = '{16, 2, 'h3c};
    int set_b[3] = '{24, 6, 'hc3};
    configure(set_a[0], 1, set_a[1], 0);
    set_masks(set_a[2], set_a[2], set_a[2], set_a[2]);
    window_free = 1;
    twin_stimulus = 1;
    // the commit reaches the channels on a clk_q edge and the inbound port is paced by clk_q, so each pass starts
    // its writes at one point of the clk_q cycle to hold the last word near one point of it, and the offset alone
    // moves the shot against the commit; the two passes start one clk_core cycle apart
    for (int phase = 0; phase < 2; phase++) begin
      string pattern;
      longint keys[$];
      real end_low;
      real end_high;
      int end_cycles;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        int values[3];
        int taken;
        real target;
        real position;
        values = (reg_value[REG_WINDOW] == set_a[0]) ? set_b : set_a;
        wait_shot_ready();
        target = (real'(phase) + 0.3) * q_period_ns / 4.0;
        for (int tries = 0; tries <= 4000; tries++) begin
          @(posedge clk_fab);
          position = $realtime - q_rise_ns;
          position = position - q_period_ns * $floor(position / q_period_ns);
          if (position >= target && position < target + 0.04) break;
          if (tries == 4000) bench_fault("no clk_fab edge at the start point of the sweep write");
        end
        taken = packets_taken;
        fork
          write_registers({REG_WINDOW, REG_DEAD_BINS, REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2,
                           REG_PIXEL_MASK0 + 3}, {values[0], values[1], values[2], values[2], values[2], values[2]}, 0);
        join_none
        while (packets_taken == taken) @(negedge clk_core);
        position = send_end_ns - q_rise_ns;
        position = position - q_period_ns * $floor(position / q_period_ns);
        if (offset == first_offset) begin
          end_low = position;
          end_high = position;
          end_cycles = 0;
        end
        if (position < end_low) end_low = position;
        if (position > end_high) end_high = position;
        end_cycles |= 1 << int'((send_end_cycle - release_cycle - CLK_Q_START) % 4);
        wait_cycle(send_end_cycle + offset);
        if (!shot_acceptable(cycle + 1) || cycle + 1 != send_end_cycle + offset)
          bench_fault($sformatf("first shot of the sweep frame not %0d cycles after the write", offset));
        sweep_offset = offset;
        twin_plans(16);
        shot_start = 1;
        shot_level = all_levels(0);
        @(negedge clk_core);
        shot_start = 0;
        for (int s = 1; s < 8; s++) begin
          wait_shot_ready();
          twin_plans(16);
          accepted_shot(all_levels(s % 2));
        end
        wait_window_closed();
        keys.push_back(record_key(epoch, next_index - 1));
      end
      drain();

      // the set each frame took, by offset: n written, o before the write, x neither
      pattern = "";
      foreach (keys[i]) begin
        subframe_record record;
        record = records[keys[i]];
        pattern = {pattern, !record.checked ? "?" : record.choice == 0 ? "n" : record.choice == 1 ? "o" : "x"};
      end
      $display("NOTE writes started %0.2f ns into the clk_q cycle ended %0.3f to %0.3f ns into it (clk_core cycles %b of 3210), %0d to %0d cycles before the first shot: %s",
               (real'(phase) + 0.3) * q_period_ns / 4.0, end_low, end_high, 4'(end_cycles), first_offset, last_offset, pattern);
    end
    window_free = 0;
    twin_stimulus = 0;
    sweep_offset = -1;
  endtask

  // streams: registers, malformed packets, arbitration, buffer overflow

  task automatic send_raw(input logic [63:0] words[$], input int last_at);
    bit aborted;
    int first_epoch;
    int last_epoch;
    axis_send(words, last_at, 1, aborted, first_epoch, last_epoch);
  endtask

  task automatic test_streams();
    logic [63:0] words[$];
    int values[$];
    int types_before;
    tready_mode = 1;
    tready_percent = 50;
    power_up();
    check_all_registers("after power-up");

    // writes, clamps, read-only and unlisted addresses
    write_registers({REG_WINDOW, REG_DEAD_BINS, REG_FRAME_LEN, REG_LOW_RATE, REG_DUMP,
                     REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3},
                    {'h9a5, 7, 'h123, 'hbeef, 5, 'h81, 'h42, 'h24, 'h18});
    check_all_registers("after writing every register");
    write_registers({REG_DEAD_BINS, REG_FRAME_LEN}, {0, 0});
    check_all_registers("after writing 0 to DEAD_BINS and FRAME_LEN");
    write_registers({REG_DEAD_BINS, REG_FRAME_LEN}, {9, 5000});
    check_all_registers("after writing over-range values");
    write_registers({REG_DEAD_BINS, REG_FRAME_LEN, REG_DUMP}, {15, 4097, 'h9});
    check_all_registers("after writing the largest field values");
    write_registers({REG_WINDOW, REG_LOW_RATE, REG_DEAD_BINS, REG_FRAME_LEN, REG_DUMP, REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 3},
                    {0, 'h10000, 'h10, 'h80000001, 'hfffffffb, 'h1ff, 'h300});
    check_all_registers("after writing values beyond the fields");
    write_registers({REG_WINDOW, REG_LOW_RATE, REG_WINDOW}, {'h12345, 'hffffffff, 300});
    check_all_registers("after two writes to one address in a packet");
    write_registers({REG_ID, REG_STATUS, REG_SUBFRAMES, REG_LEVELS, REG_BAD_PACKETS, REG_DROPPED_PACKETS, 'h0006, 'h0020},
                    {'h1234, 1, 'h55, 'h777, 9, 9, 'h1234, 'h5678});
    check_all_registers("after writing read-only and unlisted addresses");
    read_registers({'h0006, 'h0020, 'hffff}, values);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("unlisted address read %0d gives %h", i, values[i]));

    // malformed packets, each followed by a good read
    begin
      logic [63:0] low;
      low = write_word(REG_LOW_RATE, 'h777);
      words = {header_word(5, 2, 1), low, low};
      send_raw(words, 2);
      words = {header_word(TYPE_RESPONSE, 1, 2), low};
      send_raw(words, 1);
      words = {header_word(TYPE_WRITE, 0, 3)};
      send_raw(words, 0);
      words = {header_word(TYPE_WRITE, 17, 4)};
      repeat (17) words.push_back(low);
      send_raw(words, 17);
      words = {header_word(TYPE_WRITE, 4, 5), low, low};
      send_raw(words, 2);
      words = {header_word(TYPE_WRITE, 3, 6), low, low, low, low, low};
      send_raw(words, 5);
      words = {header_word(TYPE_READ, 2, 7), write_word(REG_ID, 0)};
      send_raw(words, 1);
      expected_bad += 7;
    end
    check_all_registers("after seven malformed packets");

    // a response while result packets wait, then a packet lost to full buffers
    tready_mode = 2;
    configure(32, 1, 4, 0);
    random_plans(20);
    types_before = packet_types.size();
    simple_subframe(all_levels(0));
    simple_subframe(all_levels(0));
    simple_subframe(all_levels(0));
    for (int waited = 0; !records[record_key(epoch, next_index - 1)].ecmd_seen && waited < 5000; waited++) @(negedge clk_core);
    core_cycles(200);
    drop_allowance = 1;
    begin
      int tag;
      send_read({REG_DROPPED_PACKETS, REG_SUBFRAMES}, tag);
      fab_cycles(200);
      if (packet_types.size() != types_before) fail("a packet moved while m_axis_tready was low");
      tready_mode = 1;
      tready_percent = 40;
      wait_response(tag, values);
      if (values.size() == 2) begin
        if (values[0] != 1) fail($sformatf("DROPPED_PACKETS %0d with both buffers full and one more sub-frame", values[0]));
        if (values[1] != 3) fail($sformatf("SUBFRAMES %0d after three sub-frames", values[1]));
      end
    end
    simple_subframe(all_levels(0));
    drain();
    if (packet_types.size() != types_before + 4) fail($sformatf("%0d packets after the stall, expected 4", packet_types.size() - types_before));
    else if (packet_types[types_before] != TYPE_RESULT || packet_types[types_before + 1] != TYPE_RESPONSE ||
             packet_types[types_before + 2] != TYPE_RESULT)
      fail($sformatf("order after the stall %0d %0d %0d, expected result, response, result", packet_types[types_before],
                     packet_types[types_before + 1], packet_types[types_before + 2]));
    if (drop_allowance != 0) fail("no result packet was dropped with both buffers full");
    check_all_registers("after the stall");

    // a dump packet under random back-pressure
    set_dump(2);
    tready_percent = 30;
    simple_subframe(all_levels(1));
    drain();
  endtask

  // test mode with the functional clock, then functional traffic

  task automatic test_test_mode();
    tready_mode = 0;
    power_up();
    configure(64, 1, 4, 1);
    random_plans(40);
    simple_subframe(all_levels(0));
    drain();
    core_cycles(rnd_range(0, 7));
    test_mode = 1;
    repeat (300) begin
      @(negedge clk_core);
      scan_in = 9'(rnd());
    end
    test_mode = 0;
    scan_in = '0;
    core_cycles(READY_AFTER_RESET + 100);
    check_all_registers("after test mode");
    configure(64, 1, 4, 1 | (1 << 1));
    set_masks('hff, 'hff, 'hff, 'hff);
    simple_subframe(all_levels(1));
    drain();
    set_dump(2);
    simple_subframe(all_levels(2 % LEVELS));
    drain();
    check_register(REG_STATUS, 0, "phase error after test mode");

    $display("test mode over an inbound packet");
    inbound_sweep(2);
  endtask

  // counts saturating at 65535

  task automatic test_saturation();
    tready_mode = 0;
    power_up();
    configure(4095, 3, 2, 1);
    for (int sub = 0; sub < 3; sub++) begin
      for (int s = 0; s < 8; s++) begin
        wait_shot_ready();
        plan_clear();
        repeat (4095) plan_push(0, 5, int'(rnd() % 8));
        repeat (4095) plan_push(1, 300 + (s % 2), int'(rnd() % 8));
        accepted_shot(all_levels(0));
        if (s == 0 && sub == 1) write_register(REG_DUMP, 1 | (1 << 1));
        if (s == 0 && sub == 2) write_register(REG_DUMP, 1);
      end
      wait_window_closed();
    end
    drain();
    expect_state(0, 0, 5, STATE_SATURATED, "count at 65535");
    expect_state(0, 0, 7, STATE_SATURATED, "count at 65535 inside the dead window");
    if (last_reference[0] != null && last_reference[0].counts[0][5] != COUNT_MAX)
      bench_fault("saturation scenario did not reach 65535");
  endtask

  // result buffers and the set of a frame that starts right after a readout

  longint step_keys[$];
  string step_names[$];

  function automatic void note_step(input string name);
    step_keys.push_back(record_key(epoch, next_index - 1));
    step_names.push_back(name);
  endfunction

  // every noted sub-frame has its result packet; a missing one is reported with its step and then set aside
  task automatic check_steps(input string what);
    int values[$];
    foreach (step_keys[i]) begin
      subframe_record record;
      if (!records.exists(step_keys[i])) continue;
      record = records[step_keys[i]];
      if (!record.checked && !record.lost) begin
        fail($sformatf("%s: result packet of sub-frame %0d dropped or missing (%s)", what, record.index, step_names[i]));
        record.lost = 1;
      end
    end
    step_keys.delete();
    step_names.delete();
    read_registers({REG_DROPPED_PACKETS}, values);
    if (values.size() == 1 && values[0] != expected_dropped) begin
      fail($sformatf("%s: DROPPED_PACKETS reads %0d, expected %0d", what, values[0], expected_dropped));
      expected_dropped = values[0];
    end
  endtask

  task automatic shot_at(input longint when, input logic [11:0] levels);
    wait_cycle(when - 1);
    if (cycle + 2 != when) bench_fault($sformatf("shot planned for cycle %0d is late", when));
    shot(levels);
  endtask

  // shots on the cycles close + 1048 and 1049, so that the first cycle the unit accepts takes one and the
  // other is refused as a shot in the window
  task automatic first_shot_pair(input logic [11:0] levels);
    int accepted_before;
    accepted_before = accepted_shots;
    wait_cycle(close_cycle + ACCEPT_AFTER_CLOSE - 1);
    if (cycle + 1 != close_cycle + ACCEPT_AFTER_CLOSE - 1) bench_fault("shot pair after the readout is late");
    shot_start = 1;
    shot_level = levels;
    shot_pair_first = 1;
    @(negedge clk_core);
    shot_pair_first = 0;
    @(negedge clk_core);
    shot_start = 0;
    shot_level = 12'(rnd());
    if (accepted_shots != accepted_before + 1) bench_fault("shot pair after the readout not classified as one accepted shot");
  endtask

  // three sub-frames with m_axis_tready low, which goes high a given time after the third close: the first
  // packet leaves long before the third one is written (Specification, Result packets)
  task automatic stalled_third_packet(input int release_after);
    tready_mode = 2;
    for (int sub = 0; sub < 3; sub++) begin
      simple_subframe(all_levels(0));
      note_step($sformatf("m_axis_tready low from before the first shot until %0d cycles after the third close, sub-frame %0d of 3",
                          release_after, sub + 1));
    end
    wait_cycle(close_cycle + release_after);
    tready_mode = 0;
    drain(4000);
  endtask

  // WINDOW 1: a sub-frame, then the next one's first shot a given number of cycles after its close and the
  // others every second cycle, so that the second packet's first bin comes while the first is written
  // with dump_second the second packet dumps channel 2, so its dump words are written while the first
  // packet, without a dump, is still being written
  task automatic close_after_short_gap(input int gap, input int parity, input bit dump_second);
    longint first;
    longint next;
    longint spacer_close;
    int accepted_before;
    first = close_cycle + readout_free;
    if (first < cycle + 2) first = cycle + 2;
    while ((first + 15 - release_cycle) % 2 != parity) first++;
    for (int s = 0; s < 8; s++) shot_at(first + 2 * s, all_levels(0));
    wait_window_closed();
    spacer_close = close_cycle;
    if (dump_second) begin
      wait_cycle(spacer_close + SAMPLE_LAST + SAMPLE_FREE + 2);
      write_registers({REG_DUMP}, {1 | (2 << 1)}, 0);
    end
    accepted_before = accepted_shots;
    if (gap < ACCEPT_AFTER_CLOSE) begin
      first_shot_pair(all_levels(0));
      next = spacer_close + gap + 3;
    end else begin
      shot_at(spacer_close + gap, all_levels(0));
      next = spacer_close + gap + 2;
    end
    for (int s = 1; s < 8; s++) begin
      shot_at(next, all_levels(0));
      next += 2;
    end
    if (accepted_shots != accepted_before + 8) bench_fault("sub-frame after a short gap not classified as eight accepted shots");
    wait_window_closed();
    note_step($sformatf("WINDOW 1, first shot %s cycles after the previous close on clk_h phase %0d, close %0d cycles after it%s",
                        gap < ACCEPT_AFTER_CLOSE ? $sformatf("%0d or %0d", gap, gap + 1) : $sformatf("%0d", gap), parity,
                        close_cycle - spacer_close, dump_second ? ", the second packet with a dump" : ""));
    if (dump_second) begin
      wait_cycle(close_cycle + SAMPLE_LAST + SAMPLE_FREE + 2);
      write_registers({REG_DUMP}, {0}, 0);
    end
  endtask

  // WINDOW, FRAME_LEN and PIXEL_MASK0 written during a frame, and the next frame's first shot in the first
  // cycle that accepts one after the frame's last readout (Interface, Configuration timing)
  task automatic frame_after_readout();
    int windows[2] = '{24, 40};
    int lengths[2] = '{1, 2};
    int masks[2] = '{'h3c, 'hc3};
    int ends[4] = '{-1, 100, 450, 880};
    int spacing;
    longint frame_first;
    string labels[$];
    longint keys[$];
    spacing = windows[1] + 2;
    write_registers({REG_WINDOW, REG_FRAME_LEN, REG_PIXEL_MASK0, REG_DEAD_BINS, REG_DUMP}, {windows[0], lengths[0], masks[0], 4, 0}, 0);
    core_cycles(APPLY_CYCLES + 1);
    random_plans(16);
    for (int frame = 0; frame <= 8; frame++) begin
      int set;
      int position;
      int parity;
      string written;
      set = frame % 2;
      position = frame % 4;
      parity = (frame / 4) % 2;
      written = "";
      for (int sub = 0; sub < lengths[set]; sub++) begin
        longint next;
        for (int s = 0; s < 8; s++) begin
          fill_plans(s);
          if (frame > 0 && sub == 0 && s == 0) begin
            first_shot_pair(all_levels(0));
            frame_first = win_start - 2;
            next = frame_first + spacing;
            if (next < close_cycle + readout_free) next = close_cycle + readout_free;
          end else begin
            if (s == 0) begin
              wait_shot_ready();
              next = cycle + 2;
            end
            if (s == 7 && sub == lengths[set] - 1)
              while ((next + act_window - release_cycle) % 2 != parity) next++;
            shot_at(next, all_levels(s % 2));
            if (sub == 0 && s == 0) frame_first = next;
            next = win_start - 1 + spacing;
          end

          // a write that ends in the windows of the frame's first sub-frame
          if (frame < 8 && position == 0 && sub == 0 && s == 2) begin
            side_busy = 1;
            fork
              begin
                write_registers({REG_FRAME_LEN, REG_WINDOW, REG_PIXEL_MASK0}, {lengths[1 - set], windows[1 - set], masks[1 - set]}, 0);
                side_busy = 0;
              end
            join_none
          end
        end
        wait_window_closed();
        while (side_busy) @(negedge clk_core);
        if (frame < 8 && position == 0 && sub == 0)
          written = $sformatf("in the windows of the frame before, %0d cycles after its first shot", send_end_cycle - frame_first);
      end
      labels.push_back(written);

      // a write that ends during the frame's last readout
      if (frame < 8 && position > 0) begin
        wait_cycle(close_cycle + ends[position] - 16);
        write_registers({REG_FRAME_LEN, REG_WINDOW, REG_PIXEL_MASK0}, {lengths[1 - set], windows[1 - set], masks[1 - set]}, 0);
        labels[frame] = $sformatf("in the last readout of the frame before, %0d cycles after its close on clk_h phase %0d",
                                  send_end_cycle - close_cycle, parity);
      end
      keys.push_back(record_key(epoch, next_index - 1));
    end
    drain(4000);
    for (int frame = 1; frame <= 8; frame++) begin
      int set;
      set = frame % 2;
      for (int sub = 0; sub < lengths[set]; sub++) begin
        longint key;
        key = keys[frame] - (lengths[set] - 1 - sub);
        if (!records.exists(key) || !records[key].checked)
          fail($sformatf("frame %0d sub-frame %0d: no result packet", frame, sub));
        else if (records[key].choice != 0)
          fail($sformatf("frame %0d sub-frame %0d with its first shot in the first cycle that accepts one after the readout: counts do not fit WINDOW %0d and PIXEL_MASK0 %h written %s",
                         frame, sub, windows[set], masks[set], labels[frame - 1]));
        else
          $display("NOTE frame %0d sub-frame %0d ran on WINDOW %0d, FRAME_LEN %0d, PIXEL_MASK0 %h written %s", frame, sub,
                   windows[set], lengths[set], masks[set], labels[frame - 1]);
      end
    end
  endtask

  task automatic test_packet_timing();
    tready_mode = 0;
    power_up();
    configure(8, 1, 4, 0);
    random_plans(6);

    $display("third result packet after a stall of the outbound stream");
    for (int release_after = 0; release_after <= 600; release_after += 300) begin
      stalled_third_packet(release_after);
      check_steps("third packet after a stall");
    end

    $display("second result packet while the first is written");
    configure(1, 1, 4, 0);
    no_plans();
    early_shots = 1;
    for (int parity = 0; parity < 2; parity++)
      for (int gap = ACCEPT_AFTER_CLOSE - 1; gap <= ACCEPT_AFTER_CLOSE + 9; gap++) close_after_short_gap(gap, parity, gap % 2);
    early_shots = 0;
    drain(4000);
    check_steps("second packet close behind the first");

    $display("frame starting in the first cycle after a readout");
    frame_after_readout();
    check_all_registers("after the frames that start right after a readout");
  endtask

  // resets against a stopped clk_fab, against the clk_fab edge, test_mode, and the energy command

  // the first clk_fab edges after a core reset may still take words for the cut packet, so the rise counts after them
  task automatic ready_rise(input real from_ns, input real limit_ns, output real after_ns);
    after_ns = -1.0;
    while (s_axis_tready !== 1'b1 || cut_edges <= READY_FALL_EDGES) begin
      if ($realtime - from_ns > limit_ns) return;
      @(posedge clk_fab);
      #0.01;
    end
    after_ns = (fab_edge_ns > from_ns) ? fab_edge_ns - from_ns : 0.0;
  endtask

  task automatic inbound_alive(input string what);
    int values[$];
    int tag;
    send_read({REG_ID, REG_WINDOW}, tag);
    wait_response(tag, values, 4000);
    if (values.size() == 2 && (values[0] != ID_VALUE || values[1] != reg_value[REG_WINDOW]))
      fail($sformatf("%s: ID and WINDOW read %h and %0d", what, values[0], values[1]));
  endtask

  // a core reset with clk_fab running brings the inbound side back, so that later steps stand alone
  task automatic inbound_recover();
    core_reset_pulse(core_reset_min_ns);
    core_cycles(READY_AFTER_RESET + 20);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready still low after a core reset with clk_fab running");
  endtask

  task automatic check_ready(input real after, input real limit, input string what, input string from);
    if (after < 0.0) begin
      fail($sformatf("%s: s_axis_tready still low 1000 ns after %s, limit %0.0f ns", what, from, limit));
      inbound_recover();
    end else begin
      $display("NOTE %s: s_axis_tready rose %0.2f ns after %s", what, after, from);
      if (after > limit) fail($sformatf("%s: s_axis_tready rose %0.2f ns after %s, limit %0.0f ns", what, after, from, limit));
      inbound_alive(what);
    end
  endtask

  task automatic stream_reset_ready(input int periods, input string what);
    real after;
    @(posedge clk_fab);
    #0.3;
    rst_fab_n = 0;
    repeat (periods) @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1;
    ready_rise($realtime, 1000.0, after);
    check_ready(after, READY_AFTER_FAB_NS, $sformatf("%s, then a stream reset of %0d clk_fab periods", what, periods), "rst_fab_n rose");
  endtask

  // from power-up with clk_fab stopped and rst_fab_n high
  task automatic stopped_fab_power_up();
    fab_stopped = 1;
    rst_fab_n = 1;
    rst_core_n = 0;
    core_cycles(20);
    rst_core_n = 1;
    core_cycles(3000);
    fab_stopped = 0;
    fab_cycles(2);
    stream_reset_ready(4, "power-up with clk_fab stopped through a core reset of 20 cycles");
  endtask

  // stream_periods 0: no stream reset once clk_fab runs again
  task automatic core_reset_fab_stopped(input int periods, input int stream_periods);
    real restart_ns;
    real after;
    string what;
    what = $sformatf("clk_fab stopped over a core reset of %0d clk_core periods", periods);
    @(negedge clk_fab);
    fab_stopped = 1;
    #20.0;
    core_reset_pulse(real'(periods) * core_period_ns);
    #300.0;
    fab_stopped = 0;
    @(posedge clk_fab);
    restart_ns = $realtime;
    if (stream_periods > 0) begin
      stream_reset_ready(stream_periods, what);
    end else begin
      ready_rise(restart_ns, 1000.0, after);
      check_ready(after, READY_AFTER_CORE_NS, what, "clk_fab ran again");
    end
  endtask

  task automatic fab_stops_before_core_release(input real ahead_ns, input int stream_periods);
    real restart_ns;
    real after;
    string what;
    what = $sformatf("clk_fab stopped %0.0f ns before the release of a 40 ns core reset, for 2 us", ahead_ns);
    rst_core_n = 0;
    #(40.0 - ahead_ns);
    fab_stopped = 1;
    #(ahead_ns);
    rst_core_n = 1;
    #(2000.0 - ahead_ns);
    fab_stopped = 0;
    @(posedge clk_fab);
    restart_ns = $realtime;
    if (stream_periods > 0) begin
      stream_reset_ready(stream_periods, what);
    end else begin
      ready_rise(restart_ns, 1000.0, after);
      check_ready(after, READY_AFTER_CORE_NS, what, "clk_fab ran again");
    end
  endtask

  // a sender whose register takes s_axis_tready SENDER_SETUP_NS ahead of the clk_fab edge, as a real one does
  localparam real SENDER_SETUP_NS = 0.2;
  int sender_word = -1;

  task automatic setup_send(input logic [63:0] words[$], output bit stuck);
    stuck = 0;
    for (int i = 0; i < words.size() && !stuck; i++) begin
      int waited;
      waited = 0;
      @(negedge clk_fab);
      s_axis_tvalid = 1;
      s_axis_tdata = words[i];
      s_axis_tlast = (i == words.size() - 1);
      sender_word = i;
      while (1) begin
        bit sampled;
        #(fab_half_ns - SENDER_SETUP_NS);
        sampled = (s_axis_tready === 1'b1);
        @(posedge clk_fab);
        if (sampled) break;
        waited++;
        if (waited > 4000) begin
          stuck = 1;
          break;
        end
        @(negedge clk_fab);
      end
    end
    @(negedge clk_fab);
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    sender_word = -1;
  endtask

  // rst_core_n falls ahead_ns before the clk_fab edge that takes a word of a write packet (after it if negative);
  // the read that follows the reset is answered
  task automatic core_reset_at_fab_edge(input int word, input real ahead_ns);
    logic [63:0] cut[$];
    int values[$];
    int tag;
    bit stuck;
    read_request_t request;
    string what;
    what = $sformatf("rst_core_n fell %0.2f ns %s the clk_fab edge of word %0d of a write packet", ahead_ns < 0.0 ? -ahead_ns : ahead_ns,
                     ahead_ns < 0.0 ? "after" : "before", word);
    reset_context = {" (", what, ")"};

    // the write holds reset values, so applied or not it leaves the registers alike
    cut = {header_word(TYPE_WRITE, 3, next_tag++), write_word(REG_LOW_RATE, 'h100), write_word(REG_WINDOW, 1152),
           write_word(REG_DEAD_BINS, 4)};
    fork
      setup_send(cut, stuck);
      begin
        wait (sender_word == word);
        while (s_axis_tready !== 1'b1 && sender_word == word) @(negedge clk_fab);
        if (sender_word == word) begin
          #(fab_half_ns - ahead_ns);
          core_reset_pulse(core_reset_min_ns);
        end else begin
          bench_fault("word taken before a clk_fab edge with s_axis_tready high could be picked");
        end
      end
    join
    if (stuck) fail($sformatf("%s: the rest of the packet was not taken after the reset", what));
    core_cycles(READY_AFTER_RESET + 20);

    tag = next_tag++;
    request.tag = tag;
    request.count = 2;
    request.address[0] = REG_ID;
    request.address[1] = REG_BAD_PACKETS;
    request.optional = 0;
    pending_reads.push_back(request);
    setup_send({header_word(TYPE_READ, 2, tag), write_word(REG_ID, 0), write_word(REG_BAD_PACKETS, 0)}, stuck);
    wait_response(tag, values, 3000);
    if (values.size() != 2) begin
      fail($sformatf("%s: the read packet after the reset was lost", what));
    end else begin
      if (values[0] != ID_VALUE) fail($sformatf("%s: ID reads %h after the reset", what, values[0]));
      if (values[1] > 1) fail($sformatf("%s: BAD_PACKETS reads %0d after one cut packet", what, values[1]));
      expected_bad = values[1];
      bad_pool = 0;
    end
    reset_context = "";
  endtask

  // both clocks become the test clock with test_mode, which rises just after a rising or a falling clk_core
  // edge, so that the first test clock edge comes about 5 ns or 0.4 ns later
  task automatic enter_test_mode(input bit on_fall);
    if (on_fall) @(negedge clk_core);
    else @(posedge clk_core);
    #0.01;
    test_mode = 1;
    core_half_ns = TEST_PERIOD_NS / 2.0;
    fab_half_ns = TEST_PERIOD_NS / 2.0;
  endtask

  task automatic leave_test_mode();
    core_half_ns = core_period_ns / 2.0;
    fab_half_ns = FAB_PERIOD_NS / 2.0;
    core_cycles(4);
    test_mode = 0;
  endtask

  bit traffic_on = 0;
  bit traffic_busy = 0;
  int traffic_tags[$];
  real traffic_first_ns[$];
  real traffic_last_ns[$];

  task automatic inbound_traffic();
    traffic_busy = 1;
    while (traffic_on) begin
      int tag;
      send_read({REG_ID}, tag);
      traffic_tags.push_back(tag);
      traffic_first_ns.push_back(send_first_ns);
      traffic_last_ns.push_back(send_end_ns);
      if (traffic_on) write_registers({REG_LOW_RATE}, {'h100}, 0);
    end
    traffic_busy = 0;
  endtask

  // reads and writes back to back while test_mode rises with the test clock: s_axis_tready falls (checked at
  // every clk_fab edge), and every read taken after test mode is answered
  task automatic test_mode_over_traffic(input int step);
    real rise_ns;
    real fall_ns;
    int late_lost;
    int cut_reads;
    reset_context = $sformatf(" (test_mode rising over inbound traffic, step %0d)", step);
    traffic_tags.delete();
    traffic_first_ns.delete();
    traffic_last_ns.delete();
    reads_optional = 1;
    traffic_on = 1;
    fork
      inbound_traffic();
    join_none
    fab_cycles(30 + step);
    #(0.2 * real'(step));
    enter_test_mode(step % 2);
    rise_ns = $realtime;
    core_cycles(12);
    leave_test_mode();
    fall_ns = $realtime;
    core_cycles(READY_AFTER_RESET + 20);
    traffic_on = 0;
    while (traffic_busy) @(negedge clk_fab);
    fab_cycles(400);
    reads_optional = 0;
    late_lost = 0;
    cut_reads = 0;
    foreach (traffic_tags[i]) begin
      if (traffic_last_ns[i] > rise_ns && traffic_first_ns[i] < fall_ns) cut_reads++;
      if (traffic_first_ns[i] > fall_ns && !response_data.exists(traffic_tags[i])) late_lost++;
    end
    $display("NOTE test_mode over inbound traffic, step %0d: %0d read packets with words taken after test_mode rose and before it fell", step, cut_reads);
    forget_optional_reads();
    if (late_lost > 0) fail($sformatf("test_mode over inbound traffic, step %0d: %0d read packets taken after test mode got no response", step, late_lost));
    bad_pool = 1000;
    check_all_registers($sformatf("after test_mode over inbound traffic, step %0d", step));
    inbound_alive($sformatf("after test_mode over inbound traffic, step %0d", step));
    reset_context = "";
  endtask

  // WINDOW 3 and no events: eight shots at level 0, the close on the first cycle of a clk_q period
  int launch_after_close = -1;

  task automatic command_subframe();
    for (int s = 0; s < 8; s++) begin
      longint next;
      wait_shot_ready();
      next = cycle + 2;
      if (s == 7) while ((next + act_window - release_cycle - CLK_Q_START) % 4 != 0) next++;
      shot_at(next, all_levels(0));
    end
    wait_window_closed();
  endtask

  task automatic measure_launch();
    longint key;
    command_subframe();
    key = record_key(epoch, next_index - 1);
    for (int waited = 0; !records[key].ecmd_seen && waited < 3000; waited++) @(negedge clk_core);
    if (!records[key].ecmd_seen) begin
      bench_fault("no energy command to time");
      return;
    end
    if (launch_after_close < 0) launch_after_close = int'(ecmd_rise_cycle - records[key].close_cycle);
    else if (ecmd_rise_cycle - records[key].close_cycle != launch_after_close)
      bench_fault($sformatf("energy command launched %0d cycles after the close, before %0d", ecmd_rise_cycle - records[key].close_cycle,
                            launch_after_close));
    $display("NOTE energy command launched on clk_core edge %0d after the close", ecmd_rise_cycle - records[key].close_cycle);
  endtask

  // kind 0: rst_core_n low for length cycles, falling a fraction of a cycle ahead of the launch edge plus offset;
  // kind 1 and 2: test_mode rises just after that edge, or half a cycle after it
  task automatic reset_near_launch(input int kind, input int offset, input real fraction, input real length);
    longint launch;
    longint target;
    if (reg_value[REG_WINDOW] != 3) configure(3, 1, 4, 0);
    command_subframe();
    launch = close_cycle + launch_after_close;
    target = launch + offset;
    if (kind == 0) begin
      reset_context = $sformatf(" (rst_core_n low for %0.0f cycles, falling %0.2f cycles ahead of edge %0d from the energy command's launch)",
                                length, fraction, offset);
      wait_cycle(target - 1);
      #((1.5 - fraction) * core_period_ns);
      rst_core_n = 0;
      #(length * core_period_ns);
      rst_core_n = 1;
    end else begin
      reset_context = $sformatf(" (test_mode rising %s edge %0d from the energy command's launch)",
                                kind == 1 ? "just after" : "half a cycle after", offset);
      wait_cycle(target);
      enter_test_mode(kind == 2);
      core_cycles(12);
      leave_test_mode();
    end
    core_cycles(READY_AFTER_RESET + 40);
    if (offset > 0 && ecmd_rise_cycle != launch)
      bench_fault($sformatf("energy command not launched on the planned edge%s", reset_context));
    reset_context = "";
  endtask

  task automatic test_reset_edges();
    tready_mode = 0;
    $display("clk_fab stopped through a core reset");
    stopped_fab_power_up();
    for (int periods = 1; periods <= 10; periods++)
      core_reset_fab_stopped(periods, (periods % 2 == 0) ? 0 : (periods % 4 == 1) ? 4 : 60);
    for (int ahead = 5; ahead <= 25; ahead += 5) fab_stops_before_core_release(real'(ahead), (ahead == 15) ? 60 : 4);
    fab_stops_before_core_release(5.0, 0);
    fab_stops_before_core_release(25.0, 0);
    check_all_registers("after the core resets with clk_fab stopped");

    $display("core reset against the clk_fab edge of an inbound word");
    for (int word = 0; word <= 3; word += 3) begin
      real aheads[5] = '{0.05, 0.15, 0.35, 0.55, -0.3};
      foreach (aheads[i]) core_reset_at_fab_edge(word, aheads[i]);
    end
    check_all_registers("after the core resets against the clk_fab edge");

    $display("test_mode over inbound traffic");
    for (int step = 0; step < 6; step++) test_mode_over_traffic(step);
    check_all_registers("after test_mode over inbound traffic");

    $display("core reset and test_mode around the energy command's launch");
    configure(3, 1, 4, 0);
    no_plans();
    measure_launch();
    measure_launch();
    for (int ahead = 1; ahead <= 4; ahead++) begin
      reset_near_launch(0, -ahead, 0.25, 1.0);
      reset_near_launch(0, -ahead, 0.75, 1.0);
    end
    for (int offset = -3; offset <= 2; offset++) reset_near_launch(0, offset, 0.5, 100.0);
    for (int offset = -10; offset <= 1; offset++) begin
      reset_near_launch(1, offset, 0.0, 0.0);
      reset_near_launch(2, offset, 0.0, 0.0);
    end
    configure(3, 1, 4, 0);
    command_subframe();
    drain();
    check_all_registers("after the resets around the energy command");
  endtask

  // a run may name several tests, separated by commas, which follow one another
  task automatic run_tests(input string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        run_test(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "reset_alone": test_reset_alone();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "correction": test_correction();
      "returns": test_returns();
      "shots": test_shots();
      "config_atomic": test_config_atomic();
      "streams": test_streams();
      "test_mode": test_test_mode();
      "saturation": test_saturation();
      "packet_timing": test_packet_timing();
      "reset_edges": test_reset_edges();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
