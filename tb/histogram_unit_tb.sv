`timescale 1ns/1ps

module histogram_unit_tb;
  import histogram_reference::*;

  localparam int CHANNELS = 4;
  localparam real FAB_PERIOD_NS = 1.25;

  // register map (Interface, Registers)
  localparam int REG_ID = 'h0000;
  localparam int REG_WINDOW = 'h0001;
  localparam int REG_DEAD_BINS = 'h0002;
  localparam int REG_FRAME_LEN = 'h0003;
  localparam int REG_LOW_RATE = 'h0004;
  localparam int REG_DUMP = 'h0005;
  localparam int REG_PIXEL_MASK0 = 'h0008;
  localparam int REG_STATUS = 'h0010;
  localparam int REG_DROPPED_PACKETS = 'h0011;
  localparam int REG_BAD_PACKETS = 'h0012;
  localparam int REG_SUBFRAMES = 'h0013;
  localparam int REG_LEVELS = 'h0014;
  localparam int ID_VALUE = 'h48490001;

  localparam int TYPE_WRITE = 1;
  localparam int TYPE_READ = 2;
  localparam int TYPE_RESPONSE = 3;
  localparam int TYPE_RESULT = 4;

  // timing in clk_core cycles (Interface, Readout and Resets)
  localparam int READOUT_CYCLES = 1046;
  localparam int LOOP_LIMIT_H = 540;
  localparam int UNCOUNTED_EDGES = 51;
  localparam int SETTLE_EDGES = 51;
  localparam int SWEEP_EDGES = 176;
  localparam int CLK_Q_START = 12;
  localparam int CLK_Q_RUNNING = 52;
  localparam int READY_AFTER_RESET = 200;
  localparam int APPLY_CYCLES = 128;
  localparam int FAB_GRACE = 8;
  // shots from this many cycles after a close are taken once the readout has left (Interface, Readout)
  localparam int ACCEPT_AFTER_CLOSE = 1049;
  // s_axis_tready falls within this many clk_fab edges of a core reset or of test_mode (Interface, Resets)
  localparam int READY_FALL_EDGES = 3;
  // ecmd_valid is low from the seventh clk_core edge after rst_core_n falls, and from the second
  // edge after test_mode rises (Interface, Core reset alone)
  localparam int ECMD_QUIET_CYCLES = 7;
  localparam int ECMD_QUIET_TEST_EDGES = 2;
  localparam real TEST_PERIOD_NS = 10.0;
  // DUMP and LOW_RATE are sampled 28 to 30 cycles after the close, free for writes that end less than
  // 20 cycles before (Interface, Configuration timing), and taken as free up to 8 cycles after
  localparam int SAMPLE_FIRST = 28;
  localparam int SAMPLE_LAST = 30;
  localparam int SAMPLE_FREE_BEFORE = 20;
  localparam int SAMPLE_FREE = 8;

  // ports
  logic clk_core = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic ev_valid [CHANNELS];
  logic [11:0] ev_ts [CHANNELS];
  logic [2:0] ev_pix [CHANNELS];
  logic shot_start = 0;
  logic [11:0] shot_level = '0;
  logic ecmd_valid;
  logic [11:0] ecmd_level;
  logic ecmd_phase;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tlast = 0;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;

  histogram_unit dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev0_valid(ev_valid[0]),
    .ev0_ts(ev_ts[0]),
    .ev0_pix(ev_pix[0]),
    .ev1_valid(ev_valid[1]),
    .ev1_ts(ev_ts[1]),
    .ev1_pix(ev_pix[1]),
    .ev2_valid(ev_valid[2]),
    .ev2_ts(ev_ts[2]),
    .ev2_pix(ev_pix[2]),
    .ev3_valid(ev_valid[3]),
    .ev3_ts(ev_ts[3]),
    .ev3_pix(ev_pix[3]),
    .shot_start(shot_start),
    .shot_level(shot_level),
    .ecmd_valid(ecmd_valid),
    .ecmd_level(ecmd_level),
    .ecmd_phase(ecmd_phase),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  // run options
  string test_name;
  int seed;
  real core_period_ns;
  int readout_free;

  // clocks
  // a test may switch both to the test clock, and may stop clk_fab low
  real core_half_ns;
  real fab_half_ns = FAB_PERIOD_NS / 2.0;
  bit fab_stopped = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8889;
    core_half_ns = core_period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever begin
      #(fab_half_ns);
      if (clk_fab || !fab_stopped) clk_fab = ~clk_fab;
    end
  end

  // random numbers, independent of the simulator's own
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  longint cycle = 0;
  real q_rise_ns = 0.0;
  real q_period_ns = 0.0;
  int plan[CHANNELS][$];
  int idle_events[CHANNELS];
  bit full_rate = 0;
  int target_center[CHANNELS][$];
  int target_width[CHANNELS][$];
  int target_percent[CHANNELS];

  // errors
  int errors = 0;
  int notes = 0;
  int errors_shown = 100;

  function automatic void fail(input string text);
    errors++;
    if (errors <= errors_shown) $display("ERROR t=%0t core_cycle=%0d: %s", $time, cycle, text);
  endfunction

  function automatic void bench_fault(input string text);
    fail({"bench stimulus: ", text});
  endfunction

  // reference state, updated from the pins at every clk_core edge

  class subframe_record;
    int epoch;
    int index;
    longint close_cycle;
    bit frame_last;
    int hist_pix[CHANNELS][LEVELS][PIXELS][BINS];
    int shots_frame[CHANNELS][LEVELS];
    int shots_sub[CHANNELS][LEVELS];
    int window_events[CHANNELS][PIXELS];
    int invalid_events[CHANNELS];
    int outside_events[CHANNELS];
    int settle_events[CHANNELS];
    int dropped_shots[CHANNELS];
    int settle_shots;
    int candidates;
    int mask[2][CHANNELS];
    int dead[2];
    real close_ns;
    int current[CHANNELS];
    // outcome
    bit checked;
    bit lost;
    bit aborted;
    bit ecmd_seen;
    int ecmd_levels[CHANNELS];
    longint ecmd_cycle;
    int dut_next[CHANNELS];
    int offered_events;
    bit twin;
    int sweep_offset;
    int choice;
  endclass

  bit core_in_reset = 1;
  longint reset_assert_cycle = 0;
  longint pin_release_cycle = -1000000;
  longint core_hold_cycle = 0;
  longint release_cycle = -1000000;
  int epoch = 0;

  bit win_active = 0;
  longint win_start = 0;
  longint win_end = 0;
  int win_level[CHANNELS];
  int shots_in_sub = 0;
  longint close_cycle = -1000000;
  bit frame_open = 0;
  int sub_in_frame = 0;
  int next_index = 0;

  int act_window;
  int act_frame_len;
  int act_candidates;
  int act_mask[2][CHANNELS];
  int act_dead[2];
  // the sweep of configuration writes lets WINDOW fall in the free interval before a frame
  bit window_free = 0;
  bit twin_stimulus = 0;
  int sweep_offset = -1;

  int hist_pix[CHANNELS][LEVELS][PIXELS][BINS];
  int shots_frame[CHANNELS][LEVELS];
  int shots_sub[CHANNELS][LEVELS];
  int window_events[CHANNELS][PIXELS];
  int invalid_events[CHANNELS];
  int outside_events[CHANNELS];
  int settle_events[CHANNELS];
  int dropped_shots[CHANNELS];
  int settle_shots;

  subframe_record records[longint];
  subframe_record last_record;
  int model_levels[CHANNELS];
  int ecmd_count = 0;
  int accepted_shots = 0;
  int refused_shots = 0;

  // register model
  int reg_value[int];
  int reg_previous[int];
  longint reg_done[int];
  typedef struct {
    int epoch;
    real end_ns;
    int dump;
    int low_rate;
  } sampled_write_t;
  sampled_write_t sampled_writes[$];
  real send_end_ns = 0.0;
  longint send_end_cycle = 0;
  int packets_taken = 0;
  int expected_bad = 0;
  int bad_pool = 0;
  int expected_dropped = 0;
  int dropped_pool = 0;
  int drop_allowance = 0;

  // figures
  longint worst_loop_h = 0;
  longint counted_total = 0;
  longint offered_total = 0;
  int packets_checked = 0;
  int dumps_checked = 0;

  function automatic longint record_key(input int record_epoch, input int index);
    return longint'(record_epoch) * 65536 + longint'(index);
  endfunction

  function automatic int default_value(input int address);
    case (address)
      REG_WINDOW: return 1152;
      REG_DEAD_BINS: return 4;
      REG_FRAME_LEN: return 1;
      REG_LOW_RATE: return 'h100;
      REG_DUMP: return 0;
      REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3: return 'hff;
      default: return 0;
    endcase
  endfunction

  function automatic bit writable(input int address);
    return address inside {REG_WINDOW, REG_DEAD_BINS, REG_FRAME_LEN, REG_LOW_RATE, REG_DUMP,
                           REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3};
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int field_value(input int address, input int data);
    longint number;
    number = longint'(unsigned'(data));
    case (address)
      REG_WINDOW: return int'(clamp(number, 1, 4095));
      REG_DEAD_BINS: return int'(clamp(number, 1, 8));
      REG_FRAME_LEN: return int'(clamp(number, 1, 4096));
      REG_LOW_RATE: return int'(clamp(number, 0, 65535));
      REG_DUMP: return data & 'h7;
      default: return data & 'hff;
    endcase
  endfunction

  function automatic void registers_to_reset();
    int addresses[$];
    addresses = {REG_WINDOW, REG_DEAD_BINS, REG_FRAME_LEN, REG_LOW_RATE, REG_DUMP,
                 REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3};
    foreach (addresses[i]) begin
      reg_value[addresses[i]] = default_value(addresses[i]);
      reg_previous[addresses[i]] = default_value(addresses[i]);
      reg_done[addresses[i]] = -1000000;
    end
  endfunction

  // a write is settled once it has had time to land, or before it ends
  function automatic bit register_settled(input int address, input longint when);
    return (when - reg_done[address] >= APPLY_CYCLES) || (when < reg_done[address]);
  endfunction

  function automatic void clear_subframe_counts();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int l = 0; l < LEVELS; l++) shots_sub[ch][l] = 0;
      for (int p = 0; p < PIXELS; p++) window_events[ch][p] = 0;
      invalid_events[ch] = 0;
      outside_events[ch] = 0;
      settle_events[ch] = 0;
      dropped_shots[ch] = 0;
    end
    settle_shots = 0;
  endfunction

  function automatic void clear_frame();
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int l = 0; l < LEVELS; l++) begin
        shots_frame[ch][l] = 0;
        for (int p = 0; p < PIXELS; p++)
          for (int b = 0; b < BINS; b++) hist_pix[ch][l][p][b] = 0;
      end
  endfunction

  function automatic void model_reset();
    foreach (records[key]) begin
      if (records[key].epoch == epoch && !records[key].ecmd_seen) records[key].lost = 1;
    end
    epoch++;
    for (int ch = 0; ch < CHANNELS; ch++) plan[ch].delete();
    next_index = 0;
    win_active = 0;
    shots_in_sub = 0;
    close_cycle = -1000000;
    frame_open = 0;
    sub_in_frame = 0;
    last_record = null;
    ecmd_count = 0;
    for (int ch = 0; ch < CHANNELS; ch++) model_levels[ch] = 0;
    registers_to_reset();
    expected_bad = 0;
    bad_pool = 0;
    expected_dropped = 0;
    dropped_pool = 0;
    drop_allowance = 0;
    clear_frame();
    clear_subframe_counts();
    reset_assert_cycle = cycle;
  endfunction

  function automatic void start_frame();
    int ambiguous[$];
    int addresses[$];
    addresses = {REG_WINDOW, REG_FRAME_LEN, REG_DEAD_BINS,
                 REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3};
    foreach (addresses[i]) if (!register_settled(addresses[i], cycle)) ambiguous.push_back(addresses[i]);
    act_window = reg_value[REG_WINDOW];
    act_frame_len = reg_value[REG_FRAME_LEN];
    act_candidates = 1;
    act_dead[0] = reg_value[REG_DEAD_BINS];
    for (int ch = 0; ch < CHANNELS; ch++) act_mask[0][ch] = reg_value[REG_PIXEL_MASK0 + ch];
    if (ambiguous.size() > 0) begin
      foreach (ambiguous[i]) begin
        if (ambiguous[i] == REG_FRAME_LEN || (ambiguous[i] == REG_WINDOW && !window_free))
          bench_fault("WINDOW or FRAME_LEN written too close to the first shot of a frame");
      end
      // either window may be in force, so the bench times the longer one and plans events in the shorter
      if (!register_settled(REG_WINDOW, cycle) && reg_previous[REG_WINDOW] > act_window) act_window = reg_previous[REG_WINDOW];
      act_candidates = 2;
      act_dead[1] = register_settled(REG_DEAD_BINS, cycle) ? reg_value[REG_DEAD_BINS] : reg_previous[REG_DEAD_BINS];
      for (int ch = 0; ch < CHANNELS; ch++)
        act_mask[1][ch] = register_settled(REG_PIXEL_MASK0 + ch, cycle) ? reg_value[REG_PIXEL_MASK0 + ch]
                                                                         : reg_previous[REG_PIXEL_MASK0 + ch];
    end
    frame_open = 1;
  endfunction

  // shots from the first cycle that can take one after a readout, not from 976 ns
  bit early_shots = 0;
  // the first of two shots on consecutive cycles, of which the unit takes the first it can: the window
  // is planned in the cycles that both possible windows share
  bit shot_pair_first = 0;

  function automatic bit shot_acceptable(input longint when);
    if (core_in_reset || test_mode) return 0;
    if (when - release_cycle < READY_AFTER_RESET) return 0;
    if (win_active && when <= win_end) return 0;
    if (when - close_cycle < (early_shots ? ACCEPT_AFTER_CLOSE : readout_free)) return 0;
    return 1;
  endfunction

  function automatic void refuse_shot();
    refused_shots++;
    for (int ch = 0; ch < CHANNELS; ch++) dropped_shots[ch]++;
  endfunction

  function automatic void classify_shot(input logic [11:0] levels);
    longint since;
    longint after_close;
    since = cycle - release_cycle;
    after_close = cycle - close_cycle;
    if (since <= SWEEP_EDGES) begin
      refused_shots++;
      if (since > UNCOUNTED_EDGES && since <= SETTLE_EDGES) settle_shots++;
      else if (since > SETTLE_EDGES) for (int ch = 0; ch < CHANNELS; ch++) dropped_shots[ch]++;
      return;
    end
    if (since < READY_AFTER_RESET) begin
      bench_fault("shot while the clearing sweep may still run");
      return;
    end
    if (win_active && cycle <= win_end) begin
      refuse_shot();
      return;
    end
    if (after_close <= READOUT_CYCLES) begin
      refuse_shot();
      return;
    end
    if (after_close < readout_free && !(early_shots && after_close >= ACCEPT_AFTER_CLOSE) && !shot_pair_first) begin
      bench_fault("shot while the readout may still run");
      return;
    end
    if (!frame_open) start_frame();
    accepted_shots++;
    shots_in_sub++;
    win_active = 1;
    win_start = cycle + 1 + int'(shot_pair_first);
    win_end = cycle + act_window + int'(shot_pair_first);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int level;
      level = int'(levels[3*ch +: 3]);
      win_level[ch] = level;
      if (level < LEVELS) begin
        shots_frame[ch][level]++;
        shots_sub[ch][level]++;
      end else begin
        dropped_shots[ch]++;
      end
    end
  endfunction

  function automatic void classify_event(input int ch, input int bin, input int pixel);
    if (cycle - release_cycle <= UNCOUNTED_EDGES) begin
    end else if (cycle - release_cycle <= SETTLE_EDGES) begin
      settle_events[ch]++;
    end else if (win_active && cycle >= win_start && cycle <= win_end) begin
      if (win_level[ch] < LEVELS) begin
        window_events[ch][pixel]++;
        hist_pix[ch][win_level[ch]][pixel][bin]++;
      end else begin
        invalid_events[ch]++;
      end
    end else begin
      outside_events[ch]++;
    end
  endfunction

  function automatic void close_subframe();
    subframe_record record;
    record = new();
    record.epoch = epoch;
    record.index = next_index;
    next_index++;
    record.close_cycle = cycle;
    record.hist_pix = hist_pix;
    record.shots_frame = shots_frame;
    record.shots_sub = shots_sub;
    record.window_events = window_events;
    record.invalid_events = invalid_events;
    record.outside_events = outside_events;
    record.settle_events = settle_events;
    record.dropped_shots = dropped_shots;
    record.settle_shots = settle_shots;
    record.candidates = act_candidates;
    record.mask = act_mask;
    record.dead = act_dead;
    record.close_ns = $realtime;
    record.current = model_levels;
    record.twin = twin_stimulus;
    record.sweep_offset = sweep_offset;
    record.choice = -1;
    sub_in_frame++;
    record.frame_last = (sub_in_frame >= act_frame_len);
    records[record_key(epoch, record.index)] = record;
    last_record = record;
    clear_subframe_counts();
    shots_in_sub = 0;
    if (record.frame_last) begin
      clear_frame();
      frame_open = 0;
      sub_in_frame = 0;
    end
    close_cycle = cycle;
  endfunction

  // DUMP and LOW_RATE that a readout may have sampled, the certain pair first
  function automatic void sampled_options(input subframe_record record, output int dumps[$], output int low_rates[$]);
    int dump;
    int low_rate;
    dumps = {};
    low_rates = {};
    dump = default_value(REG_DUMP);
    low_rate = default_value(REG_LOW_RATE);
    foreach (sampled_writes[i]) begin
      real after;
      if (sampled_writes[i].epoch != record.epoch) continue;
      after = (sampled_writes[i].end_ns - record.close_ns) / core_period_ns;
      if (after < real'(SAMPLE_FIRST - SAMPLE_FREE_BEFORE)) begin
        dump = sampled_writes[i].dump;
        low_rate = sampled_writes[i].low_rate;
      end else if (after <= real'(SAMPLE_LAST + SAMPLE_FREE)) begin
        dumps.push_back(sampled_writes[i].dump);
        low_rates.push_back(sampled_writes[i].low_rate);
      end
    end
    dumps.push_front(dump);
    low_rates.push_front(low_rate);
  endfunction

  // where a write ended against the sampling point of the last readout: -1 before, 0 free, 1 after
  function automatic int sample_side(input real end_ns);
    real after;
    if (last_record == null) return -1;
    after = (end_ns - last_record.close_ns) / core_period_ns;
    if (after < real'(SAMPLE_FIRST - SAMPLE_FREE_BEFORE)) return -1;
    if (after <= real'(SAMPLE_LAST + SAMPLE_FREE)) return 0;
    return 1;
  endfunction

  // ecmd monitor state
  bit phase_sample = 0;
  bit valid_sample = 0;
  logic [11:0] level_sample = '0;
  int valid_run = 0;
  longint last_q_edge = -1;

  function automatic void energy_command(input longint edge_cycle);
    subframe_record record;
    longint key;
    key = record_key(epoch, ecmd_count);
    if (!records.exists(key)) begin
      fail($sformatf("ecmd_valid with no sub-frame closed (command %0d of this reset)", ecmd_count));
      return;
    end
    record = records[key];
    ecmd_count++;
    begin
      longint loop_h;
      loop_h = (edge_cycle - record.close_cycle + 1) / 2;
      $display("LOOP sub-frame %0d: %0d clk_h cycles from the window's close to ecmd_valid", record.index, loop_h);
      if (loop_h > worst_loop_h) worst_loop_h = loop_h;
      if (loop_h > LOOP_LIMIT_H)
        fail($sformatf("sub-frame %0d: ecmd_valid %0d clk_h cycles after the window closed, limit %0d",
                       record.index, loop_h, LOOP_LIMIT_H));
    end
    record.ecmd_seen = 1;
    record.ecmd_cycle = edge_cycle;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      record.ecmd_levels[ch] = int'(ecmd_level[3*ch +: 3]);
      model_levels[ch] = record.ecmd_levels[ch];
      if (record.checked && record.dut_next[ch] != record.ecmd_levels[ch])
        fail($sformatf("sub-frame %0d channel %0d: ecmd_level %0d, packet next level %0d",
                       record.index, ch, record.ecmd_levels[ch], record.dut_next[ch]));
    end
  endfunction

  task automatic ecmd_monitor();
    bit quiet;
    quiet = core_in_reset || test_mode || (cycle - release_cycle < 64);
    if (!core_in_reset && cycle - release_cycle == 64 && ecmd_level !== 12'h000)
      fail($sformatf("ecmd_level %h after core reset, expected 0", ecmd_level));
    if (core_in_reset && cycle - reset_assert_cycle > 16 && ecmd_valid)
      fail("ecmd_valid high during core reset");

    // clk_q first rises at edge 12 of the release sequence (Interface, Resets)
    if (!core_in_reset && !test_mode && cycle - release_cycle >= CLK_Q_START &&
        ecmd_phase !== 1'((cycle - release_cycle - CLK_Q_START) % 4 == 0))
      fail($sformatf("ecmd_phase %b at edge %0d after the release, clk_q rises at edge %0d and every 4 after", ecmd_phase,
                     cycle - release_cycle, CLK_Q_START));
    if (!quiet) begin
      if (ecmd_phase) begin
        if (last_q_edge >= 0 && cycle - last_q_edge != 4)
          fail($sformatf("ecmd_phase high %0d cycles after the last, not 4", cycle - last_q_edge));
        last_q_edge = cycle;
      end
      if ((ecmd_valid != valid_sample || ecmd_level != level_sample) && !phase_sample)
        fail("ecmd_valid or ecmd_level changed between clk_q edges");
      if (ecmd_level != level_sample && !(ecmd_valid && !valid_sample))
        fail("ecmd_level changed without a command");
      if (ecmd_valid) begin
        valid_run++;
        if (!valid_sample) energy_command(cycle - 1);
      end else begin
        if (valid_sample && valid_run != 4)
          fail($sformatf("ecmd_valid high for %0d clk_core cycles, not one clk_q cycle", valid_run));
        valid_run = 0;
      end
    end else begin
      last_q_edge = -1;
      valid_run = 0;
    end
    phase_sample = ecmd_phase;
    valid_sample = ecmd_valid;
    level_sample = ecmd_level;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) pin_release_cycle = cycle;
    if (!rst_core_n || test_mode) core_hold_cycle = cycle;
    if (!rst_core_n || test_mode) begin
      if (!core_in_reset) model_reset();
      core_in_reset = 1;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        release_cycle = cycle - 1;
      end
      for (int ch = 0; ch < CHANNELS; ch++)
        if (ev_valid[ch]) classify_event(ch, int'(ev_ts[ch][11:3]), int'(ev_pix[ch]));
      if (shot_start) classify_shot(shot_level);
      if (win_active && cycle == win_end) begin
        win_active = 0;
        for (int ch = 0; ch < CHANNELS; ch++) plan[ch].delete();
        if (shots_in_sub == 8) close_subframe();
      end
    end
    ecmd_monitor();
    if (!core_in_reset && (cycle - release_cycle - CLK_Q_START) % 4 == 0) begin
      q_period_ns = $realtime - q_rise_ns;
      q_rise_ns = $realtime;
    end
  end

  // energy command against resets (Interface, Release sequence)
  // ecmd_valid is low from ECMD_QUIET_CYCLES after rst_core_n falls or test_mode rises until the release sequence
  // is over, and a pulse in functional mode lasts one clk_q cycle
  localparam int ECMD_QUIET_AFTER_RELEASE = 200;
  real ecmd_quiet_from_ns = -1.0;
  string ecmd_quiet_cause = "";
  real ecmd_cause_ns = 0.0;
  int test_rise_edges = -1;
  real ecmd_rise_ns = -1.0;
  bit ecmd_pulse_test = 0;
  longint ecmd_rise_cycle = -1;
  string reset_context = "";

  function automatic void ecmd_quiet_start(input real from_ns, input string cause, input real cause_ns);
    if (release_cycle < 0) return;
    if (ecmd_quiet_from_ns < 0.0 || from_ns < ecmd_quiet_from_ns) begin
      ecmd_quiet_from_ns = from_ns;
      ecmd_quiet_cause = cause;
      ecmd_cause_ns = cause_ns;
    end
  endfunction

  function automatic void ecmd_quiet_check();
    if (ecmd_quiet_from_ns < 0.0 || $realtime < ecmd_quiet_from_ns || ecmd_valid !== 1'b1) return;
    fail($sformatf("ecmd_valid high %0.2f ns after %s, past the edge from which it is low through the release sequence%s",
                   $realtime - ecmd_cause_ns, ecmd_quiet_cause, reset_context));
    ecmd_quiet_from_ns = -1.0;
  endfunction

  always @(negedge rst_core_n) ecmd_quiet_start($realtime + real'(ECMD_QUIET_CYCLES) * core_period_ns, "rst_core_n fell", $realtime);

  real test_rise_ns = 0.0;

  always @(posedge test_mode) begin
    test_rise_edges = 0;
    test_rise_ns = $realtime;
    if (ecmd_rise_ns >= 0.0) ecmd_pulse_test = 1;
  end

  always @(posedge clk_core) begin
    ecmd_quiet_check();
    if (test_rise_edges >= 0) begin
      test_rise_edges++;
      if (test_rise_edges == ECMD_QUIET_TEST_EDGES) begin
        ecmd_quiet_start($realtime + 0.001, "test_mode rose", test_rise_ns);
        test_rise_edges = -1;
      end
    end
    if (rst_core_n && !test_mode && !core_in_reset && cycle - release_cycle > ECMD_QUIET_AFTER_RELEASE) ecmd_quiet_from_ns = -1.0;
  end

  always @(ecmd_valid) begin
    ecmd_quiet_check();
    if (ecmd_valid === 1'b1) begin
      ecmd_rise_cycle = cycle;
      if (release_cycle >= 0) begin
        ecmd_rise_ns = $realtime;
        ecmd_pulse_test = test_mode;
      end
    end else if (ecmd_rise_ns >= 0.0) begin
      if (!ecmd_pulse_test && !test_mode && $realtime - ecmd_rise_ns > 4.0 * core_period_ns + 0.01)
        fail($sformatf("ecmd_valid high for %0.2f clk_core cycles, longer than one clk_q cycle%s",
                       ($realtime - ecmd_rise_ns) / core_period_ns, reset_context));
      ecmd_rise_ns = -1.0;
    end
  end

  // event and shot drive, half a cycle ahead of the edge that samples

  function automatic int event_code(input int bin, input int pixel);
    return (pixel << 12) | (bin << 3) | int'(rnd() % 8);
  endfunction

  function automatic int random_event(input int ch);
    int bin;
    if (target_center[ch].size() > 0 && int'(rnd() % 100) < target_percent[ch]) begin
      int pick;
      pick = int'(rnd() % target_center[ch].size());
      bin = target_center[ch][pick] + rnd_range(-target_width[ch][pick], target_width[ch][pick]);
      if (bin < 0) bin = 0;
      if (bin > BINS - 1) bin = BINS - 1;
    end else begin
      bin = int'(rnd() % BINS);
    end
    return event_code(bin, int'(rnd() % PIXELS));
  endfunction

  always @(negedge clk_core) begin
    longint next;
    next = cycle + 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int code;
      bit in_window;
      code = -1;
      in_window = win_active && next >= win_start && next <= win_end;
      if (full_rate) begin
        code = random_event(ch);
      end else if (in_window) begin
        if (plan[ch].size() > 0) code = plan[ch].pop_front();
      end else if (idle_events[ch] > 0) begin
        idle_events[ch]--;
        code = random_event(ch);
      end
      if (code < 0) begin
        ev_valid[ch] = 0;
        ev_ts[ch] = 12'(rnd());
        ev_pix[ch] = 3'(rnd());
      end else begin
        ev_valid[ch] = 1;
        ev_ts[ch] = code[11:0];
        ev_pix[ch] = code[14:12];
      end
    end
  end

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ev_valid[ch] = 0;
      ev_ts[ch] = 0;
      ev_pix[ch] = 0;
      idle_events[ch] = 0;
      target_percent[ch] = 0;
      model_levels[ch] = 0;
    end
    registers_to_reset();
    clear_frame();
    clear_subframe_counts();
  end

  // streams

  longint fab_cycle = 0;
  int ready_in_reset = 0;
  // clk_fab edges since rst_core_n fell or test_mode rose, and when that was; power-up counts as a fall
  int cut_edges = 0;
  real cut_ns = 0.0;

  always @(negedge rst_core_n or posedge test_mode) begin
    cut_edges = 0;
    cut_ns = $realtime;
  end

  // s_axis_tready moves only on a clk_fab edge, where the sender samples it too (Interface, Both streams follow
  // AXI4-Stream); a stream reset alone takes it down at once
  real fab_edge_ns = -1.0;
  real fab_fall_ns = -1.0;
  int ready_off_edge = 0;

  always @(posedge clk_fab) fab_edge_ns = $realtime;
  always @(negedge rst_fab_n) fab_fall_ns = $realtime;

  always @(s_axis_tready) begin
    if ($realtime > 0.0 && $realtime != fab_edge_ns && rst_fab_n && $realtime != fab_fall_ns) begin
      ready_off_edge++;
      if (ready_off_edge <= 100)
        fail($sformatf("s_axis_tready went to %b %0.3f ns after the last clk_fab edge, not on an edge (rst_core_n %b, test_mode %b)%s",
                       s_axis_tready, $realtime - fab_edge_ns, rst_core_n, test_mode, reset_context));
    end
  end

  int valid_in_reset = 0;
  int inbound_handshakes = 0;
  int epoch_history[64];
  int epoch_seen = 0;
  longint epoch_end_fab[int];

  logic [63:0] out_words[$];
  longint out_times[$];
  longint out_presented[$];
  longint word_presented = -1;
  longint out_first_valid = -1;
  int out_epoch = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [63:0] previous_data = '0;
  bit previous_last = 0;
  bit fab_reset_seen = 0;
  int tready_mode = 0;
  int tready_percent = 75;

  // a read that a core reset or test_mode may cut, or whose response it may lose, is optional
  typedef struct {
    int tag;
    int count;
    int address[16];
    bit optional;
  } read_request_t;

  read_request_t pending_reads[$];
  int response_data[int][$];
  bit response_aborted[int];
  int packet_types[$];
  int seq_base[int];
  int last_result_index[int];
  int result_packets = 0;
  int response_packets = 0;
  int next_tag = 1;

  always @(negedge clk_fab) begin
    case (tready_mode)
      0: m_axis_tready = 1;
      1: m_axis_tready = (int'(rnd() % 100) < tready_percent);
      default: m_axis_tready = 0;
    endcase
  end

  function automatic bit packet_epoch_ended(input int packet_epoch, output longint end_fab);
    if (epoch_end_fab.exists(packet_epoch)) begin
      end_fab = epoch_end_fab[packet_epoch];
      return 1;
    end
    end_fab = 0;
    return 0;
  endfunction

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (epoch != epoch_seen) begin
      epoch_end_fab[epoch_seen] = fab_cycle;
      epoch_seen = epoch;
    end
    epoch_history[fab_cycle % 64] = epoch;

    // a core reset or test_mode takes s_axis_tready down within READY_FALL_EDGES clk_fab edges, a stream reset at
    // once, and the core side runs only after edge 52 of the release sequence
    cut_edges++;
    if (s_axis_tready === 1'b1 && cut_edges > READY_FALL_EDGES) begin
      if (!rst_fab_n || !rst_core_n || test_mode) ready_in_reset++;
      else if (cycle - core_hold_cycle <= CLK_Q_RUNNING)
        fail($sformatf("s_axis_tready high %0d clk_core edges after %s, before the core side runs", cycle - core_hold_cycle,
                       cycle - pin_release_cycle <= CLK_Q_RUNNING ? "rst_core_n rose" : "test_mode fell"));
    end
    if (rst_core_n && rst_fab_n && !test_mode && ready_in_reset > 0) begin
      fail($sformatf("s_axis_tready high at %0d clk_fab edges while a reset or test_mode was active, later than %0d edges after a core reset or test_mode began",
                     ready_in_reset, READY_FALL_EDGES));
      ready_in_reset = 0;
    end
    if (rst_fab_n && valid_in_reset > 0) begin
      fail($sformatf("m_axis_tvalid high at %0d clk_fab edges after the first one of a stream reset", valid_in_reset));
      valid_in_reset = 0;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) inbound_handshakes++;

    if (!rst_fab_n) begin
      if (fab_reset_seen && m_axis_tvalid === 1'b1) valid_in_reset++;
      if (!fab_reset_seen) begin
        abandon_packet();
        // a response waiting or in progress is lost (Interface, Resets)
        pending_reads.delete();
      end
      fab_reset_seen = 1;
      previous_valid = 0;
      previous_ready = 0;
      word_presented = -1;
    end else begin
      fab_reset_seen = 0;
      if (previous_valid && !previous_ready) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its handshake");
        else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
          fail("m_axis_tdata or m_axis_tlast changed while waiting");
      end
      if (m_axis_tvalid === 1'b1 && out_first_valid < 0) begin
        out_first_valid = fab_cycle;
        out_epoch = packet_epoch_at(fab_cycle);
      end
      if (m_axis_tvalid === 1'b1 && word_presented < 0) word_presented = fab_cycle;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (out_words.size() == 0 && !(m_axis_tdata[63:60] inside {TYPE_RESPONSE, TYPE_RESULT}))
          fail($sformatf("outbound packet begins with %h, not a header", m_axis_tdata));
        out_words.push_back(m_axis_tdata);
        out_times.push_back(fab_cycle);
        out_presented.push_back(word_presented);
        word_presented = -1;
        if (m_axis_tlast) begin
          finish_packet();
          out_words.delete();
          out_times.delete();
          out_presented.delete();
          out_first_valid = -1;
        end
      end
      previous_valid = (m_axis_tvalid === 1'b1);
      previous_ready = m_axis_tready;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;
    end
  end

  function automatic int packet_epoch_at(input longint first_valid);
    longint probe;
    probe = first_valid - FAB_GRACE;
    if (probe < 1 || fab_cycle - probe >= 64) return epoch;
    return epoch_history[probe % 64];
  endfunction

  function automatic void abandon_packet();
    if (out_words.size() > 0) begin
      int packet_type;
      packet_type = int'(out_words[0][63:60]);
      if (packet_type == TYPE_RESULT) begin
        int packet_epoch;
        int seq;
        packet_epoch = out_epoch;
        seq = int'(out_words[0][31:16]);
        if (!seq_base.exists(packet_epoch)) seq_base[packet_epoch] = seq;
        begin
          int index;
          longint key;
          index = (seq - seq_base[packet_epoch]) & 'hffff;
          key = record_key(packet_epoch, index);
          if (records.exists(key)) records[key].lost = 1;
          last_result_index[packet_epoch] = index;
        end
        // a core reset since the packet began has cleared the count
        if (packet_epoch == epoch) expected_dropped++;
        $display("NOTE stream reset abandoned result packet %0d after %0d words", seq, out_words.size());
      end else begin
        $display("NOTE stream reset abandoned a packet of type %0d after %0d words", packet_type, out_words.size());
      end
    end else if (out_first_valid >= 0 && m_axis_tdata[63:60] == TYPE_RESULT) begin
      dropped_pool++;
    end
    out_words.delete();
    out_times.delete();
    out_presented.delete();
    out_first_valid = -1;
  endfunction

  // zero padding of a packet cut by a core reset
  function automatic bit check_padding(input int packet_epoch, input string what);
    longint end_fab;
    int last;
    bit cut;
    last = out_words.size() - 1;
    cut = 0;
    if (!packet_epoch_ended(packet_epoch, end_fab)) return 0;
    if (out_times[last] <= end_fab + FAB_GRACE) return out_words[last][63];
    begin
      int first_zero;
      first_zero = -1;
      for (int i = 1; i <= last; i++) begin
        logic [63:0] word;
        word = out_words[i];
        if (i == last) word[63] = 0;
        if (out_presented[i] > end_fab + FAB_GRACE && word == 0 && first_zero < 0) first_zero = i;
        if (first_zero >= 0 && word != 0)
          fail($sformatf("%s cut by core reset: word %0d of %0d is %h after zero padding began at word %0d",
                         what, i, last, out_words[i], first_zero));
      end
      if (first_zero > 0)
        $display("NOTE %s cut by core reset: zero padding from word %0d of %0d", what, first_zero, last);
    end
    if (!out_words[last][63]) fail($sformatf("%s cut by core reset: aborted bit not set", what));
    return 1;
  endfunction

  function automatic void finish_packet();
    int packet_type;
    int length;
    int packet_epoch;
    packet_type = int'(out_words[0][63:60]);
    length = int'(out_words[0][59:52]);
    packet_epoch = out_epoch;
    packet_types.push_back(packet_type);
    if (length != out_words.size() - 1)
      fail($sformatf("packet of type %0d: header length %0d, %0d words followed", packet_type, length,
                     out_words.size() - 1));
    if (packet_type == TYPE_RESPONSE) begin
      response_packets++;
      finish_response(packet_epoch);
    end else if (packet_type == TYPE_RESULT) begin
      result_packets++;
      finish_result(packet_epoch);
    end else begin
      fail($sformatf("outbound packet of type %0d", packet_type));
    end
  endfunction

  function automatic void finish_response(input int packet_epoch);
    read_request_t request;
    int tag;
    bit aborted;
    int last;
    last = out_words.size() - 1;
    tag = int'(out_words[0][15:0]);
    if (pending_reads.size() == 0) begin
      fail($sformatf("response packet with tag %0d and no read outstanding", tag));
      return;
    end
    request = pending_reads.pop_front();
    while (tag != request.tag && request.optional && pending_reads.size() > 0) request = pending_reads.pop_front();
    if (tag != request.tag) begin
      fail($sformatf("response tag %0d, expected %0d", tag, request.tag));
      while (pending_reads.size() > 0 && request.tag != tag) request = pending_reads.pop_front();
    end
    if (out_words[0][51:16] != 0) fail($sformatf("response header: unlisted bits set (%h)", out_words[0]));
    aborted = check_padding(packet_epoch, "response packet");
    if (!aborted && out_words[last][63]) fail("response packet marked aborted without a reset");
    if (int'(out_words[0][59:52]) != request.count)
      fail($sformatf("response length %0d for a read of %0d", int'(out_words[0][59:52]), request.count));
    response_data[tag] = {};
    for (int i = 1; i <= last; i++) begin
      if (!aborted && i <= request.count && int'(out_words[i][47:32]) != request.address[i-1])
        fail($sformatf("response word %0d address %h, expected %h", i, out_words[i][47:32], request.address[i-1]));
      if (!aborted && out_words[i][62:48] != 0) fail($sformatf("response word %0d: unlisted bits set (%h)", i, out_words[i]));
      if (i < last && out_words[i][63]) fail("response word other than the last marked aborted");
      response_data[tag].push_back(int'(out_words[i][31:0]));
    end
    response_aborted[tag] = aborted;
  endfunction

  function automatic void finish_result(input int packet_epoch);
    int seq;
    int index;
    longint key;
    subframe_record record;
    bit aborted;
    seq = int'(out_words[0][31:16]);
    if (!seq_base.exists(packet_epoch)) begin
      seq_base[packet_epoch] = seq;
      if (seq != 0) fail($sformatf("first result packet after reset has sequence number %0d, not 0", seq));
    end
    index = (seq - seq_base[packet_epoch]) & 'hffff;
    if (last_result_index.exists(packet_epoch) && index <= last_result_index[packet_epoch]) begin
      fail($sformatf("result sequence number %0d does not advance", seq));
      return;
    end
    begin
      int from;
      from = last_result_index.exists(packet_epoch) ? last_result_index[packet_epoch] + 1 : 0;
      for (int skipped = from; skipped < index; skipped++) begin
        longint skipped_key;
        skipped_key = record_key(packet_epoch, skipped);
        if (drop_allowance > 0 && packet_epoch == epoch) begin
          drop_allowance--;
          expected_dropped++;
          if (records.exists(skipped_key)) records[skipped_key].lost = 1;
        end else if (!(records.exists(skipped_key) && records[skipped_key].lost)) begin
          fail($sformatf("result packet %0d missing: sequence number %0d follows %0d", skipped + seq_base[packet_epoch],
                         seq, from - 1 + seq_base[packet_epoch]));
        end
      end
    end
    last_result_index[packet_epoch] = index;
    key = record_key(packet_epoch, index);
    aborted = check_padding(packet_epoch, "result packet");
    if (!records.exists(key)) begin
      fail($sformatf("result packet %0d with no sub-frame closed", seq));
      return;
    end
    record = records[key];
    if (aborted) begin
      record.aborted = 1;
      record.lost = 1;
      $display("NOTE result packet %0d completed as aborted after core reset", seq);
      return;
    end
    check_result(record, seq);
  endfunction

  // result packet check

  function automatic int popcount8(input int value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += (value >> i) & 1;
    return count;
  endfunction

  function automatic string fit_name(input int fit);
    case (fit)
      1: return "written";
      2: return "before the write";
      3: return "either";
      default: return "neither";
    endcase
  endfunction

  function automatic void check_result(input subframe_record record, input int seq);
    logic [63:0] header;
    int length;
    int expected_length;
    int channel_base;
    int choice;
    int dump_options[$];
    int low_rate_options[$];
    int low_rates[$];
    bit dump_enable;
    int dump_channel;
    string where;
    where = $sformatf("result %0d (sub-frame %0d of reset %0d)", seq, record.index, record.epoch);
    header = out_words[0];
    length = int'(header[59:52]);

    // DUMP and LOW_RATE sampled by this readout
    sampled_options(record, dump_options, low_rate_options);
    foreach (dump_options[i]) begin
      bit enable;
      enable = dump_options[i][0];
      if (length == (enable ? 148 : 20) && header[50] == enable && int'(header[49:48]) == (enable ? (dump_options[i] >> 1) & 3 : 0))
        low_rates.push_back(low_rate_options[i]);
    end
    if (dump_options.size() > 1)
      $display("NOTE %s: DUMP or LOW_RATE written near the sampling point, %0d of %0d settings fit the header", where,
               low_rates.size(), dump_options.size());
    if (low_rates.size() == 0) begin
      dump_enable = dump_options[0][0];
      expected_length = dump_enable ? 148 : 20;
      fail($sformatf("%s: length %0d, dump bit %0d, dump channel %0d, expected %0d, %0d, %0d", where, length, header[50],
                     header[49:48], expected_length, dump_enable, dump_enable ? (dump_options[0] >> 1) & 3 : 0));
      if (length != 20 && length != 148) return;
    end
    dump_enable = header[50];
    dump_channel = int'(header[49:48]);
    if (length != (dump_enable ? 148 : 20)) return;
    if (low_rates.size() == 0) low_rates.push_back(low_rate_options[0]);
    if (out_words.size() != length + 1) return;
    if (header[51] != record.frame_last) fail($sformatf("%s: frame-last bit %0d, expected %0d", where, header[51], record.frame_last));
    if (header[47:32] != 0 || header[15:0] != 0) fail($sformatf("%s: unlisted header bits set (%h)", where, header));
    if (out_words[length][63]) fail($sformatf("%s: marked aborted without a reset", where));
    channel_base = 1 + (dump_enable ? 128 : 0);

    // each channel's own fit: all four must take the same set at the first shot (Interface, Configuration timing)
    if (record.candidates > 1) begin
      int fits[CHANNELS];
      int common;
      string text;
      common = 3;
      text = "";
      for (int ch = 0; ch < CHANNELS; ch++) begin
        fits[ch] = 0;
        for (int c = 0; c < record.candidates; c++) begin
          bit match;
          match = 1;
          for (int p = 0; p < PIXELS; p++) begin
            logic [63:0] word;
            word = out_words[channel_base + 5 * ch + 2 + p / 4];
            if (int'(word[16 * (p % 4) +: 16]) != (record.mask[c][ch][p] ? record.window_events[ch][p] : 0)) match = 0;
          end
          if (match) fits[ch] |= 1 << c;
        end
        common &= fits[ch];
        text = {text, $sformatf(" channel %0d ", ch), fit_name(fits[ch])};
      end
      if (common == 0)
        fail($sformatf("%s: the channels did not take one configuration at the first shot of the frame%s:%s", where,
                       record.sweep_offset >= 0 ? $sformatf(" (write ended %0d clk_core cycles before it)", record.sweep_offset) : "", text));
    end

    // identical events and levels on every channel give identical channel words, the levels aside
    if (record.twin) begin
      for (int ch = 1; ch < CHANNELS; ch++)
        for (int w = 0; w < 5; w++) begin
          logic [63:0] word;
          logic [63:0] first;
          word = out_words[channel_base + 5 * ch + w];
          first = out_words[channel_base + w];
          if (w == 4) begin
            word[63] = 0;
            word[41:36] = 0;
            first[41:36] = 0;
          end
          if (word != first)
            fail($sformatf("%s: channel %0d word %0d is %h, channel 0 gives %h for the same events (write ended %0d clk_core cycles before the first shot)",
                           where, ch, w, word, first, record.sweep_offset));
        end
    end

    // configuration in force: the one whose masks give the counted events
    choice = -1;
    for (int c = 0; c < record.candidates && choice < 0; c++) begin
      bit match;
      match = 1;
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int p = 0; p < PIXELS; p++) begin
          int expected;
          logic [63:0] word;
          word = out_words[channel_base + 5 * ch + 2 + p / 4];
          expected = record.mask[c][ch][p] ? record.window_events[ch][p] : 0;
          if (int'(word[16 * (p % 4) +: 16]) != expected) match = 0;
        end
      if (match) choice = c;
    end
    record.choice = choice;
    if (choice < 0) begin
      choice = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int p = 0; p < PIXELS; p++) begin
          logic [63:0] word;
          int expected;
          word = out_words[channel_base + 5 * ch + 2 + p / 4];
          expected = record.mask[0][ch][p] ? record.window_events[ch][p] : 0;
          if (int'(word[16 * (p % 4) +: 16]) != expected)
            fail($sformatf("%s channel %0d: pixel %0d events %0d, expected %0d%s", where, ch, p,
                           int'(word[16 * (p % 4) +: 16]), expected,
                           record.candidates > 1 ? " (neither configuration matches)" : ""));
        end
    end
    if (record.candidates > 1 && record.sweep_offset < 0)
      $display("NOTE %s: configuration %s in force at the first shot", where, choice == 0 ? "written" : "before the write");

    for (int ch = 0; ch < CHANNELS; ch++) begin
      logic [63:0] word4;
      readout_reference reference;
      return_t returns_dut[4];
      return_t returns_expected[4];
      int definite;
      int dropped;
      int mask;
      int mean;
      int expected_next[$];
      int dut_current;
      int dut_next;
      int strongest_level;
      word4 = out_words[channel_base + 5 * ch + 4];
      mask = record.mask[choice][ch];

      // counts
      definite = record.outside_events[ch] + record.invalid_events[ch];
      for (int p = 0; p < PIXELS; p++) if (!mask[p]) definite += record.window_events[ch][p];
      dropped = int'(word4[15:0]);
      if (dropped < clamp(definite, 0, COUNT_MAX) || dropped > clamp(definite + record.settle_events[ch], 0, COUNT_MAX))
        fail($sformatf("%s channel %0d: dropped events %0d, expected %0d%s", where, ch, dropped, definite,
                       record.settle_events[ch] > 0 ? $sformatf(" to %0d", definite + record.settle_events[ch]) : ""));
      for (int l = 0; l < 5; l++) begin
        int expected;
        expected = (l < LEVELS) ? record.shots_sub[ch][l] : 0;
        if (16 + 4 * l + 3 < 36 && int'(word4[16 + 4 * l +: 4]) != expected)
          fail($sformatf("%s channel %0d: shots at level %0d %0d, expected %0d", where, ch, l,
                         int'(word4[16 + 4 * l +: 4]), expected));
      end
      if (int'(word4[50:47]) < clamp(record.dropped_shots[ch], 0, 15) ||
          int'(word4[50:47]) > clamp(record.dropped_shots[ch] + record.settle_shots, 0, 15))
        fail($sformatf("%s channel %0d: dropped shots %0d, expected %0d%s", where, ch, int'(word4[50:47]),
                       record.dropped_shots[ch], record.settle_shots > 0 ? $sformatf(" to %0d", record.dropped_shots[ch] + record.settle_shots) : ""));
      if (word4[63] && ch != CHANNELS - 1) fail($sformatf("%s channel %0d: aborted bit in a middle word", where, ch));
      if (word4[62:51] != 0 || (16 + 4 * LEVELS < 36 && word4[35:16 + 4 * LEVELS] != 0))
        fail($sformatf("%s channel %0d: unlisted bits set in word 4 (%h)", where, ch, word4));

      // correction reference
      reference = new();
      reference.clear();
      for (int l = 0; l < LEVELS; l++) begin
        reference.shots[l] = record.shots_frame[ch][l];
        for (int b = 0; b < BINS; b++) begin
          int total;
          total = 0;
          for (int p = 0; p < PIXELS; p++) if (mask[p]) total += record.hist_pix[ch][l][p][b];
          reference.counts[l][b] = (total > COUNT_MAX) ? COUNT_MAX : total;
        end
      end
      reference.pixels = popcount8(mask);
      reference.dead_bins = record.dead[choice];
      reference.compute();
      if (int'(word4[46:42]) != reference.level_sat_any)
        fail($sformatf("%s channel %0d: levels saturated %b, expected %b", where, ch, word4[46:42], 5'(reference.level_sat_any)));
      remember_reference(record, ch, reference);

      for (int k = 0; k < 4; k++) returns_dut[k] = unpack_return(k % 2 == 0 ? out_words[channel_base + 5 * ch + k / 2][31:0]
                                                                             : out_words[channel_base + 5 * ch + k / 2][63:32]);
      dut_current = int'(word4[38:36]);
      dut_next = int'(word4[41:39]);
      if (dut_current != record.current[ch]) begin
        fail($sformatf("%s channel %0d: current level %0d, expected %0d", where, ch, dut_current, record.current[ch]));
      end
      strongest_level = dut_current;

      begin
        longint sum;
        int mismatches;
        bit dumped;
        dumped = dump_enable && dump_channel == ch;
        mismatches = 0;
        sum = 0;
        for (int b = 0; b < BINS; b++) begin
          sum += reference.code[b];
          if (dumped) begin
            int rate;
            rate = int'(out_words[1 + b / 4][16 * (b % 4) +: 16]);
            if (rate != reference.code[b]) begin
              mismatches++;
              if (mismatches <= 4)
                fail($sformatf("%s channel %0d bin %0d: dumped rate %0d, expected %0d (real %0.1f, %s)", where, ch, b, rate,
                               reference.code[b], reference.rate[b], describe_bin(reference, b)));
            end
          end
        end
        if (mismatches > 4) fail($sformatf("%s channel %0d: %0d dumped rates wrong in all", where, ch, mismatches));
        if (dumped) dumps_checked++;
        mean = int'(sum >> 9);
        find_returns(reference.code, reference.level_sat, returns_expected);
        for (int k = 0; k < 4; k++) begin
          if (pack_return(returns_dut[k]) != pack_return(returns_expected[k]))
            fail($sformatf("%s channel %0d: return %0d is %h (bin %0d rate %0d), expected %h (bin %0d rate %0d)", where, ch, k,
                           pack_return(returns_dut[k]), returns_dut[k].bin, returns_dut[k].rate,
                           pack_return(returns_expected[k]), returns_expected[k].bin, returns_expected[k].rate));
        end
        foreach (low_rates[i]) expected_next.push_back(next_level(strongest_level, returns_expected[0], mean, low_rates[i]));
      end
      if (!contains(expected_next, dut_next))
        fail($sformatf("%s channel %0d: next level %0d, expected %0d (current %0d, strongest return bin %0d rate %0d%s, mean %0d)",
                       where, ch, dut_next, expected_next[0], dut_current, returns_dut[0].bin, returns_dut[0].rate,
                       returns_dut[0].valid ? "" : ", none", mean));
      record.dut_next[ch] = dut_next;
      if (record.ecmd_seen && record.ecmd_levels[ch] != dut_next)
        fail($sformatf("%s channel %0d: packet next level %0d, ecmd_level %0d", where, ch, dut_next, record.ecmd_levels[ch]));
      for (int p = 0; p < PIXELS; p++) if (mask[p]) record.offered_events += record.window_events[ch][p];
    end
    counted_total += count_packet_events(channel_base);
    offered_total += record.offered_events;
    record.checked = 1;
    packets_checked++;
  endfunction

  function automatic bit contains(input int values[$], input int value);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  function automatic string describe_bin(input readout_reference reference, input int b);
    string text;
    text = "";
    for (int l = 0; l < LEVELS; l++)
      text = {text, $sformatf("L%0d %s h=%0d N=%0d code=%0d ", l, reference.state[l][b].name(), reference.counts[l][b],
                              reference.shots[l], reference.level_code[l][b])};
    return {text, $sformatf("P=%0d dead=%0d", reference.pixels, reference.dead_bins)};
  endfunction

  function automatic longint count_packet_events(input int channel_base);
    longint total;
    total = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int p = 0; p < PIXELS; p++)
        total += out_words[channel_base + 5 * ch + 2 + p / 4][16 * (p % 4) +: 16];
    return total;
  endfunction

  // scenario checks read the last reference of a channel
  readout_reference last_reference[CHANNELS];

  function automatic void remember_reference(input subframe_record record, input int ch, input readout_reference reference);
    last_reference[ch] = reference;
  endfunction

  // drive tasks

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  // one shot pulse, on the clk_core edge after the next falling edge
  task automatic shot(input logic [11:0] levels);
    @(negedge clk_core);
    shot_start = 1;
    shot_level = levels;
    @(negedge clk_core);
    shot_start = 0;
    shot_level = 12'(rnd());
  endtask

  function automatic logic [11:0] all_levels(input int level);
    return {3'(level), 3'(level), 3'(level), 3'(level)};
  endfunction

  function automatic logic [11:0] model_level_word();
    logic [11:0] word;
    for (int ch = 0; ch < CHANNELS; ch++) word[3*ch +: 3] = 3'(model_levels[ch]);
    return word;
  endfunction

  task automatic wait_shot_ready(input int limit = 200000);
    int waited;
    waited = 0;
    while (!shot_acceptable(cycle + 1)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("timed out waiting for a shot to be accepted");
        return;
      end
    end
  endtask

  task automatic wait_window_closed();
    while (win_active) @(negedge clk_core);
  endtask

  task automatic wait_stream_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (out_words.size() > 0 || m_axis_tvalid === 1'b1) begin
      @(negedge clk_fab);
      waited++;
      if (waited > limit) begin
        fail("outbound packet still open after 20000 clk_fab cycles");
        return;
      end
    end
  endtask

  task automatic accepted_shot(input logic [11:0] levels);
    int accepted_before;
    wait_shot_ready();
    accepted_before = accepted_shots;
    shot(levels);
    if (accepted_shots != accepted_before + 1) fail("a shot that the bench expected to be accepted was not classified as accepted");
  endtask

  task automatic plan_clear();
    for (int ch = 0; ch < CHANNELS; ch++) plan[ch].delete();
  endtask

  task automatic plan_push(input int ch, input int bin, input int pixel);
    plan[ch].push_back(event_code(bin, pixel));
  endtask

  // wait until every closed sub-frame has its packet and its command
  task automatic drain(input int limit_cycles = 60000);
    int waited;
    waited = 0;
    while (1) begin
      bit done;
      done = 1;
      foreach (records[key]) begin
        if (records[key].epoch == epoch && !records[key].lost) begin
          if (!records[key].checked || !records[key].ecmd_seen) done = 0;
        end
      end
      if (done && out_words.size() == 0 && pending_reads.size() == 0 && !win_active) break;
      @(negedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        foreach (records[key])
          if (records[key].epoch == epoch && !records[key].lost && (!records[key].checked || !records[key].ecmd_seen))
            fail($sformatf("sub-frame %0d of reset %0d: %s missing", records[key].index, epoch,
                           records[key].checked ? "energy command" : "result packet"));
        if (pending_reads.size() > 0) fail("response packet missing");
        return;
      end
    end
  endtask

  // inbound packets
  // s_axis_tready after a reset (Interface, Resets)
  localparam real READY_AFTER_FAB_NS = 40.0;
  localparam real READY_AFTER_CORE_NS = 80.0;
  real core_rise_ns = -1000.0;
  real fab_rise_ns = -1000.0;

  always @(posedge rst_core_n) core_rise_ns = $realtime;
  always @(posedge rst_fab_n) fab_rise_ns = $realtime;

  // s_axis_tready rise after a core reset alone
  // The inbound crossing's clear handshake holds s_axis_tready low for at least 63 ns (Interface, Resets). From edge 1
  // of the release only the clk_fab phase moves the rise, by under one clk_fab period, so an earlier rise skipped a step.
  localparam real READY_CORE_EARLIEST_NS = 63.0;
  real core_fall_ns = -1000.0;
  real edge_one_ns = -1000.0;
  bit core_ready_pending = 0;

  always @(negedge rst_core_n) core_fall_ns = $realtime;

  always @(posedge rst_core_n) begin
    core_ready_pending = rst_fab_n && !test_mode && fab_rise_ns + READY_AFTER_FAB_NS < core_fall_ns;
    edge_one_ns = -1000.0;
  end

  always @(posedge clk_core) if (rst_core_n && edge_one_ns < core_rise_ns) edge_one_ns = $realtime;

  always @(posedge clk_fab) begin
    if (!rst_fab_n || !rst_core_n || test_mode) begin
      core_ready_pending = 0;
    end else if (core_ready_pending && cut_edges > READY_FALL_EDGES && s_axis_tready === 1'b1) begin
      core_ready_pending = 0;
      $display("NOTE s_axis_tready rose %0.2f ns after rst_core_n rose, %0.2f ns after edge 1 of the release",
               $realtime - core_rise_ns, $realtime - edge_one_ns);
      if ($realtime - edge_one_ns < READY_CORE_EARLIEST_NS)
        fail($sformatf("s_axis_tready rose %0.2f ns after edge 1 of the core release, before the crossing's clear handshake ends (%0.1f ns)",
                       $realtime - edge_one_ns, READY_CORE_EARLIEST_NS));
    end
  end

  // the first word offered after a release, before the bound runs out, is taken by the bound
  function automatic void ready_after_reset(input real offered_ns, input real taken_ns);
    real later;
    real bound;
    later = (core_rise_ns > fab_rise_ns) ? core_rise_ns : fab_rise_ns;
    bound = core_rise_ns + READY_AFTER_CORE_NS;
    if (fab_rise_ns + READY_AFTER_FAB_NS > bound) bound = fab_rise_ns + READY_AFTER_FAB_NS;
    if (offered_ns < later || offered_ns > bound) return;
    $display("NOTE first inbound word offered %0.1f ns and taken %0.1f ns after rst_core_n rose, %0.1f ns after rst_fab_n rose",
             offered_ns - core_rise_ns, taken_ns - core_rise_ns, taken_ns - fab_rise_ns);
    if (taken_ns > bound + FAB_PERIOD_NS)
      fail($sformatf("s_axis_tready still low %0.1f ns after rst_core_n and %0.1f ns after rst_fab_n rose, limits %0.0f and %0.0f ns",
                     taken_ns - core_rise_ns, taken_ns - fab_rise_ns, READY_AFTER_CORE_NS, READY_AFTER_FAB_NS));
  endfunction

  // set when a word of the last packet was taken after a core reset or test_mode began, before s_axis_tready fell
  bit last_send_cut = 0;
  bit reads_optional = 0;
  real send_first_ns = 0.0;

  task automatic axis_send(input logic [63:0] words[$], input int last_at, input bit gaps,
                           output bit aborted, output int first_epoch, output int last_epoch);
    int waited;
    real offered_ns;
    aborted = 0;
    last_send_cut = 0;
    first_epoch = epoch;
    last_epoch = epoch;
    for (int i = 0; i < words.size(); i++) begin
      @(negedge clk_fab);
      if (gaps) begin
        while (int'(rnd() % 4) == 0) begin
          s_axis_tvalid = 0;
          @(negedge clk_fab);
        end
      end
      s_axis_tvalid = 1;
      s_axis_tdata = words[i];
      s_axis_tlast = (i == last_at);
      offered_ns = $realtime;
      waited = 0;
      while (1) begin
        @(posedge clk_fab);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("inbound word %0d not taken within 20000 clk_fab cycles", i));
          aborted = 1;
          break;
        end
        if (!rst_fab_n && i > 0) begin
          aborted = 1;
          break;
        end
        if (s_axis_tready === 1'b1) break;
      end
      if (aborted) break;
      send_end_ns = $realtime;
      send_end_cycle = cycle;
      if ($realtime > cut_ns && $realtime <= cut_ns + real'(READY_FALL_EDGES + 1) * 2.0 * fab_half_ns) last_send_cut = 1;
      if (i == words.size() - 1) packets_taken++;
      if (i == 0) ready_after_reset(offered_ns, $realtime);
      if (cycle - release_cycle < 300 && !core_in_reset)
        $display("NOTE inbound word %0d taken %0d clk_core cycles after rst_core_n rose", i, cycle - release_cycle);
      if (i == 0) begin
        first_epoch = epoch;
        send_first_ns = $realtime;
      end
      last_epoch = epoch;
    end
    @(negedge clk_fab);
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tdata = {rnd(), rnd()};
  endtask

  function automatic logic [63:0] header_word(input int packet_type, input int length, input int tag);
    logic [63:0] word;
    word = {rnd(), rnd()};
    word[63:60] = 4'(packet_type);
    word[59:52] = 8'(length);
    word[15:0] = 16'(tag);
    return word;
  endfunction

  function automatic logic [63:0] write_word(input int address, input int data);
    logic [63:0] word;
    word = '0;
    word[47:32] = 16'(address);
    word[31:0] = 32'(data);
    return word;
  endfunction

  function automatic bit touches_sampled(input int addresses[$]);
    foreach (addresses[i]) if (addresses[i] inside {REG_DUMP, REG_LOW_RATE}) return 1;
    return 0;
  endfunction

  task automatic write_registers(input int addresses[$], input int values[$], input bit gaps = 1);
    logic [63:0] words[$];
    bit aborted;
    int first_epoch;
    int last_epoch;
    words.push_back(header_word(TYPE_WRITE, addresses.size(), next_tag++));
    foreach (addresses[i]) words.push_back(write_word(addresses[i], values[i]));
    axis_send(words, words.size() - 1, gaps, aborted, first_epoch, last_epoch);
    if (aborted) begin
      if (!rst_core_n) bad_pool++;
      return;
    end
    if (last_send_cut) begin
      bad_pool++;
      return;
    end
    if (first_epoch != last_epoch) begin
      // the internal reset follows within 4 cycles, so a last word taken just after the start may still
      // count as taken before it
      if (send_end_cycle - reset_assert_cycle <= 8) bad_pool++;
      else expected_bad++;
      return;
    end

    // a core reset after the last word leaves nothing of the packet, applied or not
    if (epoch != last_epoch) return;

    foreach (addresses[i]) if (writable(addresses[i])) reg_previous[addresses[i]] = reg_value[addresses[i]];
    foreach (addresses[i]) begin
      if (writable(addresses[i])) begin
        reg_value[addresses[i]] = field_value(addresses[i], values[i]);
        reg_done[addresses[i]] = cycle;
      end
    end
    if (touches_sampled(addresses)) begin
      sampled_write_t entry;
      entry.epoch = epoch;
      entry.end_ns = send_end_ns;
      entry.dump = reg_value[REG_DUMP];
      entry.low_rate = reg_value[REG_LOW_RATE];
      sampled_writes.push_back(entry);
      if (sample_side(send_end_ns) == 0)
        $display("NOTE DUMP or LOW_RATE write ends %0.1f clk_core cycles after the window close that started a readout",
                 (send_end_ns - last_record.close_ns) / core_period_ns);
    end
  endtask

  task automatic write_register(input int address, input int value);
    write_registers({address}, {value});
  endtask

  task automatic send_read(input int addresses[$], output int tag);
    logic [63:0] words[$];
    read_request_t request;
    bit aborted;
    int first_epoch;
    int last_epoch;
    tag = next_tag++;
    request.tag = tag;
    request.optional = reads_optional;
    request.count = addresses.size();
    foreach (addresses[i]) request.address[i] = addresses[i];
    words.push_back(header_word(TYPE_READ, addresses.size(), tag));
    foreach (addresses[i]) begin
      logic [63:0] word;
      word = {rnd(), rnd()};
      word[47:32] = 16'(addresses[i]);
      words.push_back(word);
    end
    pending_reads.push_back(request);
    axis_send(words, words.size() - 1, 1, aborted, first_epoch, last_epoch);
    if (aborted) void'(pending_reads.pop_back());
    else if (last_send_cut || first_epoch != last_epoch)
      foreach (pending_reads[i]) if (pending_reads[i].tag == tag) pending_reads[i].optional = 1;
  endtask

  // reads whose response a reset may lose leave the queue once their time is over
  task automatic forget_optional_reads();
    for (int i = pending_reads.size() - 1; i >= 0; i--) if (pending_reads[i].optional) pending_reads.delete(i);
  endtask

  task automatic wait_response(input int tag, output int values[$], input int limit = 40000);
    int waited;
    waited = 0;
    while (!response_data.exists(tag)) begin
      @(negedge clk_fab);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response to read %0d", tag));
        foreach (pending_reads[i]) if (pending_reads[i].tag == tag) begin
          pending_reads.delete(i);
          break;
        end
        values = {};
        return;
      end
    end
    values = response_data[tag];
  endtask

  task automatic read_registers(input int addresses[$], output int values[$]);
    int tag;
    send_read(addresses, tag);
    wait_response(tag, values);
  endtask

  task automatic check_register(input int address, input int expected, input string what);
    int values[$];
    read_registers({address}, values);
    if (values.size() > 0 && values[0] != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, values[0], expected));
  endtask

  function automatic int levels_register();
    int value;
    value = 0;
    for (int ch = 0; ch < CHANNELS; ch++) value |= model_levels[ch] << (3 * ch);
    return value;
  endfunction

  // every register against the model
  task automatic check_all_registers(input string what, input bit counters = 1);
    int addresses[$];
    int values[$];
    addresses = {REG_ID, REG_WINDOW, REG_DEAD_BINS, REG_FRAME_LEN, REG_LOW_RATE, REG_DUMP,
                 REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3,
                 REG_STATUS, REG_DROPPED_PACKETS, REG_BAD_PACKETS, REG_SUBFRAMES, REG_LEVELS};
    read_registers(addresses, values);
    if (values.size() != addresses.size()) return;
    foreach (addresses[i]) begin
      int expected;
      int spread;
      spread = 0;
      case (addresses[i])
        REG_ID: expected = ID_VALUE;
        REG_STATUS: expected = 0;
        REG_DROPPED_PACKETS: begin
          expected = expected_dropped;
          spread = dropped_pool;
        end
        REG_BAD_PACKETS: begin
          expected = expected_bad;
          spread = bad_pool;
        end
        REG_SUBFRAMES: expected = next_index;
        REG_LEVELS: expected = levels_register();
        default: expected = reg_value[addresses[i]];
      endcase
      if (!counters && addresses[i] inside {REG_DROPPED_PACKETS, REG_BAD_PACKETS}) continue;
      if (values[i] < expected || values[i] > expected + spread)
        fail($sformatf("%s: register %h reads %h, expected %h%s", what, addresses[i], values[i], expected,
                       spread > 0 ? $sformatf(" to %h", expected + spread) : ""));
      if (addresses[i] == REG_BAD_PACKETS && spread > 0) begin
        expected_bad = values[i];
        bad_pool = 0;
      end
      if (addresses[i] == REG_DROPPED_PACKETS && spread > 0) begin
        expected_dropped = values[i];
        dropped_pool = 0;
      end
    end
  endtask

  // resets
  real core_reset_min_ns;
  real fab_reset_min_ns;

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic fab_reset_pulse(input real length_ns);
    rst_fab_n = 0;
    #(length_ns);
    rst_fab_n = 1;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_fab_n = 0;
    core_cycles(40);
    rst_fab_n = 1;
    rst_core_n = 1;
    core_cycles(READY_AFTER_RESET + 16);
  endtask

  // configure, then wait until the write is certainly in force
  task automatic configure(input int window, input int frame_len, input int dead_bins, input int dump, input int low_rate = 'h100);
    write_registers({REG_WINDOW, REG_FRAME_LEN, REG_DEAD_BINS, REG_DUMP, REG_LOW_RATE},
                    {window, frame_len, dead_bins, dump, low_rate});
    core_cycles(APPLY_CYCLES + 1);
  endtask

  task automatic set_masks(input int m0, input int m1, input int m2, input int m3);
    write_registers({REG_PIXEL_MASK0, REG_PIXEL_MASK0 + 1, REG_PIXEL_MASK0 + 2, REG_PIXEL_MASK0 + 3}, {m0, m1, m2, m3});
    core_cycles(APPLY_CYCLES + 1);
  endtask

  // a sub-frame of eight shots
  int plan_style[CHANNELS];
  int plan_count[CHANNELS];

  task automatic fill_plans(input int shot_number);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      plan[ch].delete();
      case (plan_style[ch])
        1: repeat (plan_count[ch]) plan[ch].push_back(random_event(ch));
        default: ;
      endcase
    end
  endtask

  task automatic simple_subframe(input logic [11:0] levels);
    for (int s = 0; s < 8; s++) begin
      wait_shot_ready();
      fill_plans(s);
      accepted_shot(levels);
    end
    wait_window_closed();
  endtask

  `include "histogram_unit_tests.svh"

  // run

  initial begin
    #(600000.0);
    fail("watchdog: the test is still running after 600 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("errors_shown=%d", errors_shown)) errors_shown = 100;
    rng_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    void'(rnd());
    #0;
    readout_free = int'($ceil(976.0 / core_period_ns));
    core_reset_min_ns = core_period_ns;
    fab_reset_min_ns = FAB_PERIOD_NS;
    $display("test %s seed %0d, clk_core period %0.4f ns, %0d levels", test_name, seed, core_period_ns, LEVELS);
    run_tests(test_name);
    $display("checked %0d result packets (%0d with a dump), %0d responses, %0d shots accepted, %0d refused",
             packets_checked, dumps_checked, response_packets, accepted_shots, refused_shots);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
