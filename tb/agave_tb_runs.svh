// ==============================================================================
//  agave_tb_runs.svh    Testbench runs
// ==============================================================================

  bit  poll_stop         = 1'b0;
  int  reconverge_max    = 0;

  // ------------------------------------------------------------------------------
  //  Helpers shared by runs
  // ------------------------------------------------------------------------------

  function automatic int smaller(input int first, input int second);
    return first < second ? first : second;
  endfunction

  // Largest RECONVERGE_LAST seen while a case runs, since each value only
  // lasts until the next reconvergence ends.
  task automatic poll_reconvergence(input logic [7:0] mask);
    logic [15:0] value;
    int          first_seen;
    while (!poll_stop) begin
      for (int k = 0; k < 8 && !poll_stop; k++) begin
        if (!mask[k]) continue;
        first_seen = out_seen[k];
        ring_read(k + 1, LANE_RECONVERGE_LAST, value);
        if (int'(value) > reconverge_max) reconverge_max = int'(value);
        check_polled_of(k, value, first_seen, out_seen[k]);
      end
    end
  endtask

  // Symbol-start probes of RESIDUAL. Each strobe is timed from the output of
  // a sample whose record changes RESIDUAL, so that SYMBOL_RESIDUAL takes P
  // a chosen number of cycles after that sample's pop. The offsets sweep
  // across the cycle in which P takes the record, and SYMBOL_RESIDUAL must
  // equal the residual trace of the latest record taken by then.
  localparam int PROBE_FIRST     = 32;
  localparam int PROBE_SPAN      = 17;
  localparam int PROBE_HORIZON   = 40;
  localparam int PROBE_LATER     = 5;
  localparam int PROBE_RUN_FIRST = 80;
  localparam int PROBE_RUN_SPAN  = 7;

  bit probe_stop    = 1'b0;
  bit probe_runs    = 1'b0;
  int probe_first   = PROBE_FIRST;
  int probes_before = 0;
  int probes_after  = 0;
  int run_probes    [8];

  function automatic bit residual_changes(input int lane_index, input int index);
    logic [17:0] entry;
    logic [17:0] previous;
    entry    = trace_of(lane_index, index);
    previous = trace_of(lane_index, index - 1);
    return !entry[17] && entry[15:0] != previous[15:0];
  endfunction

  task automatic probe_residual(input logic [7:0] mask);
    int          probe;
    int          lane_index;
    int          sample;
    int          offset;
    int          record;
    longint      strobe_cycle;
    longint      taken_cycle;
    logic [15:0] value;
    logic [15:0] expected;
    probe = 0;
    while (!probe_stop) begin
      lane_index = probe % 8;
      offset     = probe_first + probe % PROBE_SPAN;
      probe++;
      if (!mask[lane_index]) continue;

      // Next sample that moves RESIDUAL, not yet out
      sample = out_seen[lane_index] + 1;
      while (sample < out_seen[lane_index] + PROBE_HORIZON && sample + PROBE_LATER <= out_expected[lane_index] &&
             !residual_changes(lane_index, sample))
        sample++;
      if (sample + PROBE_LATER > out_expected[lane_index]) break;

      // A record followed by four switches is taken only after the fourth
      // switch's loads at 16 taps, so it gets a sweep of its own
      if (probe_runs) begin
        for (int later = sample; later < out_seen[lane_index] + PROBE_HORIZON &&
             later + PROBE_LATER <= out_expected[lane_index]; later++) begin
          if (residual_changes(lane_index, later) && before_switch_run_of(lane_index, later)) begin
            sample = later;
            offset = PROBE_RUN_FIRST + run_probes[lane_index] % PROBE_RUN_SPAN;
            run_probes[lane_index]++;
            break;
          end
        end
      end

      // A lane inside a flagged burst has nothing to probe. Wait a sample, so
      // that the loop never spins without time passing.
      if (!residual_changes(lane_index, sample)) begin
        repeat (SAMPLE_CYCLES) @(negedge core_clk);
        continue;
      end

      // The strobe is sampled at the edge after the cycle in which it is driven
      wait (out_seen[lane_index] > sample || probe_stop);
      if (probe_stop) break;
      taken_cycle  = out_cycle_of(lane_index, sample) - case_timing[TIMING_OUTPUT] + offset;
      strobe_cycle = taken_cycle - 1 - case_timing[TIMING_SYMBOL];
      while (core_cycle < strobe_cycle) @(negedge core_clk);
      if (core_cycle > strobe_cycle) continue;
      sym_strobe = 1'b1;
      @(negedge core_clk);
      sym_strobe = 1'b0;

      ring_read(lane_index + 1, LANE_SYMBOL_RESIDUAL, value);
      // Every sample that can pop before the strobe must have left
      wait (out_seen[lane_index] >= sample + PROBE_LATER || outputs_complete(mask) || probe_stop);
      if (out_seen[lane_index] < sample + PROBE_LATER) break;
      expected = residual_of(lane_index, taken_cycle, sample + PROBE_LATER - 1, record);
      if (record < 0) continue;
      if (value !== expected)
        fail($sformatf("lane %0d SYMBOL_RESIDUAL %h, expected %h: symbol start %0d cycles after the pop of sample %0d shows record %0d",
                       lane_index, value, expected, offset, sample, record));
      if (record >= sample) probes_after++;
      else probes_before++;
    end
  endtask

  task automatic run_case_probed(input int mode, input real rx_lead_ns);
    int longest;
    longest = case_ref_count;
    for (int k = 0; k < 8; k++) if (case_rx_count[k] > longest) longest = case_rx_count[k];
    prepare_streams(case_enable[0], -1);
    probe_stop    = 1'b0;
    probes_before = 0;
    probes_after  = 0;
    fork
      begin
        start_streams(case_enable[0], mode, rx_lead_ns);
        wait_outputs(case_enable[0], pass_timeout(longest, mode));
        probe_stop = 1'b1;
      end
      probe_residual(case_enable[0]);
    join
    check_outputs(case_enable[0], case_name);
    $display("%s: %0d symbol-start probes before and %0d after the record that changes RESIDUAL",
             case_name, probes_before, probes_after);
    if (probes_before == 0 || probes_after == 0)
      fail("the symbol-start probes did not fall on both sides of a residual record");
  endtask

  task automatic run_case_polled(input int mode);
    int longest;
    longest = case_ref_count;
    for (int k = 0; k < 8; k++) if (case_rx_count[k] > longest) longest = case_rx_count[k];
    prepare_streams(case_enable[0], -1);
    poll_stop = 1'b0;
    fork
      begin
        start_streams(case_enable[0], mode, 0.0);
        wait_outputs(case_enable[0], pass_timeout(longest, mode));
        poll_stop = 1'b1;
      end
      poll_reconvergence(case_enable[0]);
    join
    check_outputs(case_enable[0], case_name);
  endtask

  task automatic expect_status(input int lane_index, input logic [3:0] set_bits, input logic [3:0] clear_bits,
                               input string label);
    logic [15:0] value;
    ring_read(lane_index + 1, LANE_STATUS, value);
    if ((value[3:0] & set_bits) != set_bits || (value[3:0] & clear_bits) != 4'h0 || value[15:4] != 12'h000)
      fail($sformatf("%s: lane %0d STATUS %h, expected bits %h set and %h clear", label, lane_index, value,
                     set_bits, clear_bits));
  endtask

  // Output count of a lane whose pairing was lost. Every output needs an rx and
  // a reference sample, and every pair formed after the guard point must come
  // out.
  task automatic check_fault_counts(input int lane_index, input int outputs_before, input int rx_guard,
                                    input int ref_guard, input string label);
    int pairs;
    pairs = smaller(rx_captured[lane_index] - rx_guard, ref_captured - ref_guard);
    if (out_seen[lane_index] > rx_captured[lane_index] || out_seen[lane_index] > ref_captured)
      fail($sformatf("%s lane %0d: %0d outputs from %0d rx and %0d reference samples, so some are stale or repeated",
                     label, lane_index, out_seen[lane_index], rx_captured[lane_index], ref_captured));
    if (out_seen[lane_index] < outputs_before + pairs)
      fail($sformatf("%s lane %0d: %0d outputs, at least %0d expected, so samples were lost",
                     label, lane_index, out_seen[lane_index], outputs_before + pairs));
  endtask

  // ------------------------------------------------------------------------------
  //  workload
  // ------------------------------------------------------------------------------

  task automatic run_workload();
    int restore_largest;
    arm_watchdog(600000.0);
    power_on(100.0);
    load_case("workload");
    apply_case_setup();

    prepare_streams(case_enable[0], -1);
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    start_streams(case_enable[0], STREAM_RATED, RX_PERIOD * random_fraction());
    wait_outputs(case_enable[0], pass_timeout(case_ref_count, STREAM_RATED));
    $display("FIGURE traffic_end_ns %0d", int'(outputs_done_time));
    check_outputs(case_enable[0], case_name);

    check_case_status(case_enable[0]);
    check_restore_figures(case_enable[0], restore_largest);
    $display("workload: %0d lanes, %0d outputs compared", $countones(case_enable[0]), out_seen[0] * $countones(case_enable[0]));
  endtask

  // ------------------------------------------------------------------------------
  //  capacity
  // ------------------------------------------------------------------------------

  task automatic run_capacity();
    longint spacing;
    int     restore_largest;
    arm_watchdog(300000.0);
    power_on(100.0);
    load_case("capacity");
    apply_case_setup();

    measure_gaps = 1'b1;
    run_case_probed(STREAM_BURST, 0.0);
    measure_gaps = 1'b0;

    spacing = 0;
    for (int k = 0; k < 8; k++) if (gap_max[k] > spacing) spacing = gap_max[k];
    $display("FIGURE sample_cycles %0d", spacing);
    if (spacing == 0) fail("no output spacing was measured with a backlog");
    if (spacing > 18) fail($sformatf("sample spacing %0d cycles with a backlog, limit 18", spacing));

    check_case_status(case_enable[0]);
    check_restore_figures(case_enable[0], restore_largest);
    $display("FIGURE restore_cycles %0d", restore_largest);
    if (restore_largest > 72) fail($sformatf("restore took %0d cycles, limit 72", restore_largest));
    $display("restore bound from port timing %0d cycles, backlog queueing included", largest_port_bound());
  endtask

  // ------------------------------------------------------------------------------
  //  restore, rescale
  // ------------------------------------------------------------------------------

  // Every switch that the case holds long enough is judged against the
  // reconvergence target, from the cleaned samples and from the model's
  // RECONVERGE_LAST, which the polled reads must show.
  task automatic reconvergence_case(input string name, output int restore_largest);
    int judged;
    load_case(name);
    apply_case_setup();
    run_case_polled(STREAM_RATED);

    check_case_status(case_enable[0]);
    for (int k = 0; k < 8; k++)
      if (case_enable[0][k] && int'(case_status[4 * k]) > reconverge_max) reconverge_max = int'(case_status[4 * k]);
    check_restore_figures(case_enable[0], restore_largest);

    judged = 0;
    for (int k = 0; k < 8; k++) begin
      if (!case_enable[0][k]) continue;
      judged += judge_switches_of(k);
      $display("%s lane %0d: %0d RECONVERGE_LAST reads compared", name, k, polled_checks_of(k));
    end
    $display("%s: %0d gain switches judged against the reconvergence target", name, judged);
  endtask

  // The restore run adds the gain-step case, whose steps of 12 and 18 dB
  // give the reconvergence figure.
  task automatic run_reconvergence(input string name);
    int restore_largest;
    int steps_largest;
    arm_watchdog(900000.0);
    power_on(100.0);
    reconverge_max = 0;
    reconvergence_case(name, restore_largest);
    if (name == "restore") begin
      power_on(100.0);
      reconvergence_case("gain_steps", steps_largest);
      if (steps_largest > restore_largest) restore_largest = steps_largest;
    end
    $display("FIGURE reconverge_samples %0d", reconverge_max);
    $display("FIGURE restore_cycles %0d", restore_largest);
    $display("restore bound from port timing %0d cycles", largest_port_bound());
    // The clearing of RESTORE_MAX is checked in half the lanes of each run,
    // lanes 0 to 3 after restore and lanes 4 to 7 after rescale.
    check_restore_max_clear(case_enable[0] & (name == "restore" ? 8'h0F : 8'hF0));
  endtask

  // ------------------------------------------------------------------------------
  //  saturation
  // ------------------------------------------------------------------------------

  // Components that the detector rule can reach at a threshold, in the bit
  // order of threshold_cover
  function automatic logic [11:0] threshold_reach(input logic [15:0] threshold);
    logic [11:0] reach;
    for (int half = 0; half < 2; half++) begin
      for (int offset = 0; offset < 3; offset++) begin
        reach[6 * half + offset]     = int'(threshold) - 1 + offset <= 32767;
        reach[6 * half + 3 + offset] = 1 - int'(threshold) - offset >= -32768;
      end
    end
    return reach;
  endfunction

  // The case must hold, in an adapting lane, every component next to the
  // reset THRESHOLD and next to a written one, on I and Q and of both signs.
  task automatic check_threshold_cases();
    logic [15:0] threshold;
    logic [11:0] covered;
    bit          reset_covered;
    bit          written_covered;
    reset_covered   = 1'b0;
    written_covered = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (!case_enable[0][k]) continue;
      threshold = setup_value(k + 1, LANE_THRESHOLD, 16'h7FFF);
      covered   = threshold_cover_of(k, threshold) & threshold_reach(threshold);
      if (covered != threshold_reach(threshold)) continue;
      if (threshold == 16'h7FFF) reset_covered = 1'b1;
      else written_covered = 1'b1;
      $display("%s: lane %0d holds every component next to THRESHOLD %0d", case_name, k, threshold);
    end
    if (!reset_covered) fail($sformatf("case %s holds no lane with every component next to the reset THRESHOLD", case_name));
    if (!written_covered) fail($sformatf("case %s holds no lane with every component next to a written THRESHOLD", case_name));
  endtask

  task automatic run_saturation();
    int restore_largest;
    arm_watchdog(900000.0);
    power_on(100.0);
    load_case("saturation");
    check_threshold_cases();
    apply_case_setup();
    run_case_probed(STREAM_RATED, -RX_PERIOD * random_fraction());
    check_case_status(case_enable[0]);
    check_restore_figures(case_enable[0], restore_largest);
  endtask

  // ------------------------------------------------------------------------------
  //  ring
  // ------------------------------------------------------------------------------

  typedef struct {
    logic [7:0]  address;
    logic [15:0] mask;
    logic [15:0] reset_value;
  } register_entry;

  register_entry lane_rw [42];
  register_entry lane_ro [9];
  register_entry top_rw  [2];
  register_entry top_ro  [3];

  task automatic build_register_tables();
    lane_rw[0] = '{LANE_CTRL,      16'h0007, CTRL_DEFAULT};
    lane_rw[1] = '{LANE_DELAY,     16'h00FF, 16'h0000};
    lane_rw[2] = '{LANE_THRESHOLD, 16'hFFFF, 16'h7FFF};
    lane_rw[3] = '{LANE_SHIFT,     16'h001F, 16'd8};
    lane_rw[4] = '{LANE_SHIFT + 1, 16'h001F, 16'd9};
    lane_rw[5] = '{LANE_SHIFT + 2, 16'h001F, 16'd10};
    lane_rw[6] = '{LANE_SHIFT + 3, 16'h001F, 16'd12};
    lane_rw[7] = '{LANE_LENGTH,     16'hFFFF, 16'd128};
    lane_rw[8] = '{LANE_LENGTH + 1, 16'hFFFF, 16'd256};
    lane_rw[9] = '{LANE_LENGTH + 2, 16'hFFFF, 16'd512};
    for (int g = 0; g < 16; g++) begin
      lane_rw[10 + g] = '{LANE_GAIN + 8'(g),     16'hFFFF, 16'd4096};
      lane_rw[26 + g] = '{LANE_INV_GAIN + 8'(g), 16'hFFFF, 16'd4096};
    end

    lane_ro[0] = '{LANE_STATUS,          16'hFFFF, 16'h0000};
    lane_ro[1] = '{LANE_RESTORE_LAST,    16'hFFFF, 16'h0000};
    lane_ro[2] = '{LANE_RESTORE_MAX,     16'hFFFF, 16'h0000};
    lane_ro[3] = '{LANE_RECONVERGE_LAST, 16'hFFFF, 16'h0000};
    lane_ro[4] = '{LANE_RESIDUAL,        16'hFFFF, 16'h0000};
    lane_ro[5] = '{LANE_SNAPSHOT_VALID,  16'hFFFF, 16'h0000};
    lane_ro[6] = '{LANE_SAMPLE_COUNT,    16'hFFFF, 16'h0000};
    lane_ro[7] = '{LANE_SYMBOL_RESIDUAL, 16'hFFFF, 16'h0000};
    lane_ro[8] = '{LANE_SYMBOL_COUNT,    16'hFFFF, 16'h0000};

    top_rw[0] = '{TOP_SYMBOL_LENGTH,      16'hFFFF, 16'd2192};
    top_rw[1] = '{TOP_SYMBOL_LENGTH_LONG, 16'hFFFF, 16'd2224};

    top_ro[0] = '{TOP_SYMBOL_STATUS,   16'hFFFF, 16'h0000};
    top_ro[1] = '{TOP_SYMBOL_COUNT,    16'hFFFF, 16'h0000};
    top_ro[2] = '{TOP_STROBE_INTERVAL, 16'hFFFF, 16'h0000};
  endtask

  // A value unique to node and register, so that aliasing shows. Lanes stay
  // disabled.
  function automatic logic [15:0] unique_value(input int hop, input register_entry entry);
    logic [15:0] value;
    value = ({4'(hop), entry.address, 4'(hop)} ^ 16'h5A3C) & entry.mask;
    if (hop != 0 && entry.address == LANE_CTRL) value &= ~CTRL_ENABLE;
    return value;
  endfunction

  task automatic walk_register(input int hop, input register_entry entry, input bit every_bit, input int salt);
    logic [15:0] pattern;
    if (every_bit) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (!entry.mask[bit_index]) continue;
        pattern = 16'h0001 << bit_index;
        ring_write(hop, entry.address, pattern);
        ring_expect(hop, entry.address, pattern & entry.mask, "walking one");
      end
    end else begin
      pattern = 16'h0001 << (salt % 16);
      ring_write(hop, entry.address, pattern);
      ring_expect(hop, entry.address, pattern & entry.mask, "walking one");
      ring_write(hop, entry.address, ~pattern);
      ring_expect(hop, entry.address, ~pattern & entry.mask, "walking zero");
    end
  endtask

  // Registers of a lane that every lane gets a unique value in, besides the
  // one lane that takes the full set.
  function automatic bit sampled_register(input int index);
    return index < 10 || index == 10 || index == 25 || index == 26 || index == 41;
  endfunction

  task automatic run_ring();
    logic [7:0] unmapped_lane [7];
    logic [7:0] unmapped_top  [7];
    int         walk_hop;
    arm_watchdog(600000.0);
    power_on(100.0);
    build_register_tables();
    unmapped_lane = '{8'h13, 8'h1F, 8'h40, 8'h41, 8'h80, 8'hA2, 8'hFF};
    unmapped_top  = '{8'h06, 8'h07, 8'h10, 8'h21, 8'h41, 8'h81, 8'hFF};
    walk_hop      = 1 + random_below(8);

    // Reset values at both ends of the ring and in the walked lane
    foreach (top_rw[index]) ring_expect(0, top_rw[index].address, top_rw[index].reset_value, "reset value");
    foreach (top_ro[index]) ring_expect(0, top_ro[index].address, top_ro[index].reset_value, "reset value");
    for (int hop = 1; hop <= 8; hop++) begin
      if (hop != 1 && hop != 8 && hop != walk_hop) continue;
      foreach (lane_rw[index]) ring_expect(hop, lane_rw[index].address, lane_rw[index].reset_value, "reset value");
      foreach (lane_ro[index]) ring_expect(hop, lane_ro[index].address, lane_ro[index].reset_value, "reset value");
    end

    // Walking ones in the top and in one lane. The gain tables take one
    // walking one and its complement per entry, each at another bit.
    foreach (top_rw[index]) walk_register(0, top_rw[index], 1'b1, 0);
    foreach (lane_rw[index]) walk_register(walk_hop, lane_rw[index], index < 10, index);

    // Unique values everywhere, then writes to read-only and unmapped addresses
    foreach (top_rw[index]) ring_write(0, top_rw[index].address, unique_value(0, top_rw[index]));
    foreach (top_ro[index]) ring_write(0, top_ro[index].address, 16'hFFFF);
    ring_write(0, TOP_ID, 16'h0000);
    foreach (unmapped_top[index]) ring_write(0, unmapped_top[index], 16'hFFFF);
    for (int hop = 1; hop <= 8; hop++)
      foreach (lane_rw[index])
        if (hop == walk_hop || sampled_register(index))
          ring_write(hop, lane_rw[index].address, unique_value(hop, lane_rw[index]));
    foreach (lane_ro[index]) ring_write(walk_hop, lane_ro[index].address, 16'hFFFF);
    foreach (unmapped_lane[index]) ring_write(walk_hop, unmapped_lane[index], 16'hFFFF);

    foreach (top_rw[index]) ring_expect(0, top_rw[index].address, unique_value(0, top_rw[index]), "held value");
    foreach (top_ro[index]) ring_expect(0, top_ro[index].address, top_ro[index].reset_value, "read-only after write");
    ring_expect(0, TOP_ID, ID_VALUE, "ID after write");
    foreach (unmapped_top[index]) ring_expect(0, unmapped_top[index], 16'h0000, "unmapped");
    for (int hop = 1; hop <= 8; hop++)
      foreach (lane_rw[index])
        if (hop == walk_hop || sampled_register(index))
          ring_expect(hop, lane_rw[index].address, unique_value(hop, lane_rw[index]), "held value");
    foreach (lane_ro[index]) ring_expect(walk_hop, lane_ro[index].address, lane_ro[index].reset_value, "read-only after write");
    foreach (unmapped_lane[index]) ring_expect(walk_hop, unmapped_lane[index], 16'h0000, "unmapped");

    // Requests past the last node, and runs cut short
    ring_check_passthrough(9);
    ring_check_passthrough(15);
    for (int beats = 1; beats <= 3; beats++) begin
      ring_check_fragment(beats, beats);
      ring_expect(beats, LANE_DELAY, unique_value(beats, lane_rw[1]), "DELAY after a cut run");
    end

    if (ring_not_ready != 0) fail($sformatf("%0d NOT_READY answers outside reset", ring_not_ready));
    $display("ring: %0d accesses, walking ones in lane %0d, response latency %0d to %0d ring_clk cycles",
             ring_accesses, walk_hop - 1, ring_latency_min, ring_latency_max);
  endtask

  // ------------------------------------------------------------------------------
  //  symbol
  // ------------------------------------------------------------------------------

  int strobe_sample = 0;

  // The strobe goes out a fixed time after a reference sample is captured, so
  // every interval the timer counts is an exact number of samples.
  task automatic strobe_after(input int samples);
    strobe_sample += samples;
    wait (ref_captured >= strobe_sample);
    wait_core(7);
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
  endtask

  task automatic pause_reference();
    ref_limit = ref_sent;
  endtask

  task automatic resume_reference();
    ref_limit = 1 << 30;
  endtask

  task automatic expect_timer(input logic [15:0] status, input logic [15:0] count, input logic [15:0] interval,
                              input string label);
    ring_expect(0, TOP_SYMBOL_STATUS, status, {label, " SYMBOL_STATUS"});
    ring_expect(0, TOP_SYMBOL_COUNT, count, {label, " SYMBOL_COUNT"});
    ring_expect(0, TOP_STROBE_INTERVAL, interval, {label, " STROBE_INTERVAL"});
  endtask

  task automatic run_symbol();
    int starts;
    int accepted;
    arm_watchdog(400000.0);
    power_on(100.0);
    case_ref_count = 0;
    ref_sent       = 0;
    ref_captured   = 0;
    ref_watch      = '0;
    strobe_sample  = 0;
    starts         = 0;
    accepted       = 0;
    resume_reference();
    ref_mode = STREAM_RATED;

    // Arming strobe
    strobe_after(20);
    starts++;
    wait_core(40);
    expect_timer(16'h0000, 16'h0000, 16'h0000, "after arming");

    // One normal and one long symbol at the real lengths
    strobe_after(2192);
    starts++;
    accepted++;
    wait_core(40);
    expect_timer(16'h0000, 16'(accepted), 16'd2192, "normal symbol");
    strobe_after(2224);
    starts++;
    accepted++;
    pause_reference();
    wait_core(40);
    expect_timer(16'h0000, 16'(accepted), 16'd2224, "long symbol");

    // A slot of thirteen normal symbols and one long at short lengths
    ring_write(0, TOP_SYMBOL_LENGTH, 16'd40);
    ring_write(0, TOP_SYMBOL_LENGTH_LONG, 16'd48);
    resume_reference();
    for (int symbol = 0; symbol < 14; symbol++) begin
      strobe_after(symbol < 13 ? 40 : 48);
      starts++;
      accepted++;
    end
    pause_reference();
    wait_core(40);
    expect_timer(16'h0000, 16'(accepted), 16'd48, "short slot");
    for (int k = 0; k < 8; k++)
      ring_expect(k + 1, LANE_SYMBOL_COUNT, 16'(starts), $sformatf("lane %0d SYMBOL_COUNT", k));

    // Edges of the acceptance windows
    begin
      int          intervals [6];
      bit          accepts   [6];
      logic [15:0] status;
      intervals = '{39, 41, 47, 49, 42, 38};
      accepts   = '{1, 1, 1, 1, 0, 0};
      foreach (intervals[index]) begin
        resume_reference();
        strobe_after(intervals[index]);
        pause_reference();
        starts++;
        if (accepts[index]) accepted++;
        status = intervals[index] < 39 ? 16'h0002 : 16'h0000;
        wait_core(40);
        expect_timer(status, 16'(accepted), 16'(intervals[index]), $sformatf("interval %0d", intervals[index]));
      end
    end
    ring_write(0, TOP_SYMBOL_STATUS, 16'h0002);
    ring_expect(0, TOP_SYMBOL_STATUS, 16'h0000, "SYMBOL_STATUS after clear");

    // Missing strobe, then an early one ten samples after the timer restarts
    resume_reference();
    strobe_sample += 50;
    wait (ref_captured >= strobe_sample);
    starts++;
    strobe_after(10);
    pause_reference();
    starts++;
    wait_core(40);
    expect_timer(16'h0003, 16'(accepted), 16'd10, "missing then early");
    for (int k = 0; k < 8; k++)
      ring_expect(k + 1, LANE_SYMBOL_COUNT, 16'(starts), $sformatf("lane %0d SYMBOL_COUNT", k));
    ring_write(0, TOP_SYMBOL_STATUS, 16'h0003);
    ring_expect(0, TOP_SYMBOL_STATUS, 16'h0000, "SYMBOL_STATUS after clear");
    ref_mode = STREAM_IDLE;
    $display("symbol: %0d strobes, %0d accepted, %0d reference samples", starts - 1, accepted, ref_captured);
  endtask

  // ------------------------------------------------------------------------------
  //  reset_alone
  // ------------------------------------------------------------------------------

  // First ring access after a reset of the ring or the core. Beat 0 is driven
  // at the release, so it is captured in the first ring_clk cycle after it.
  task automatic first_access_after(input string label, input int hop, input logic [7:0] address,
                                    input logic [15:0] expected, input bit may_ignore, input bit may_refuse,
                                    output string outcome);
    logic [3:0]  resp_op;
    logic [15:0] resp_data;
    bit          answered;
    ring_access(OP_READ, hop, address, 16'h0000, 1'b1, resp_op, resp_data, answered);
    if (!answered) begin
      outcome = "ignored";
      if (!may_ignore) fail($sformatf("%s: no answer to the first ring access", label));
    end else if (resp_op == OP_NOT_READY) begin
      outcome = "NOT_READY";
      if (!may_refuse) fail($sformatf("%s: first ring access answered NOT_READY", label));
    end else if (resp_op != OP_READ_RESP || resp_data !== expected) begin
      outcome = "wrong";
      fail($sformatf("%s: first ring access answered op %h data %h, expected data %h", label, resp_op, resp_data,
                     expected));
    end else begin
      outcome = "answered";
    end
    ring_tolerant = 1'b0;
    ring_expect(hop, address, expected, {label, " after the first access"});
  endtask

  task automatic run_reset_alone();
    logic [7:0]  all_lanes;
    int          lane_index;
    int          outputs_before [8];
    int          rx_guard [8];
    int          ref_guard;
    logic [15:0] delay_value;
    string       ring_outcome;
    string       core_outcome;

    arm_watchdog(600000.0);
    power_on(100.0);
    load_case("short");
    all_lanes  = case_enable[0];
    lane_index = random_below(8);
    while (!all_lanes[lane_index]) lane_index = (lane_index + 1) % 8;
    apply_case_setup();
    delay_value = setup_value(lane_index + 1, LANE_DELAY, 16'h0000);

    // rx reset of one lane
    prepare_streams(all_lanes, -1);
    start_streams(all_lanes, STREAM_RATED, 0.0);
    wait (rx_sent[lane_index] >= case_rx_count[lane_index] / 3);
    check_until[lane_index]    = $realtime;
    outputs_before[lane_index] = out_seen[lane_index];
    pulse_rx_reset(lane_index);
    ring_expect(lane_index + 1, LANE_DELAY, delay_value, "first ring access after rx_rst_n");
    repeat (9) @(negedge ref_clk);
    rx_guard[lane_index] = rx_captured[lane_index];
    ref_guard            = ref_captured;
    wait_outputs(all_lanes & ~(8'h01 << lane_index), pass_timeout(case_ref_count, STREAM_RATED));
    check_outputs(all_lanes & ~(8'h01 << lane_index), "rx reset, unaffected");
    check_fault_counts(lane_index, outputs_before[lane_index], rx_guard[lane_index], ref_guard, "rx reset");
    for (int k = 0; k < 8; k++) begin
      if (k == lane_index) expect_status(k, STATUS_RX_RESET | STATUS_PAIRING_FAULT, STATUS_REF_FAULT, "rx reset");
      else if (all_lanes[k]) expect_status(k, 4'h0, 4'hF, "rx reset, unaffected");
    end

    // Recovery pass, with a ring reset in mid-traffic
    reenable_lanes(all_lanes);
    expect_status(lane_index, 4'h0, 4'hF, "rx reset, after re-enable");
    prepare_streams(all_lanes, -1);
    start_streams(all_lanes, STREAM_RATED, 0.0);
    wait (rx_sent[0] >= case_rx_count[0] / 3);
    ring_tolerant = 1'b1;
    fork
      begin
        @(negedge ring_clk);
        ring_drive_packet(OP_READ, 8, LANE_THRESHOLD, 16'h0000);
      end
      begin
        wait_ring(7);
        pulse_ring_reset();
      end
    join
    first_access_after("ring_rst_n", lane_index + 1, LANE_DELAY, delay_value, 1'b1, 1'b1, ring_outcome);
    if (ring_outcome != "answered") ring_expect(lane_index + 1, LANE_DELAY, delay_value, "ring_rst_n, next access");
    for (int k = 0; k < 8; k++)
      if (all_lanes[k]) ring_expect(k + 1, LANE_CTRL, case_ctrl[k], "CTRL kept through ring_rst_n");
    wait_outputs(all_lanes, pass_timeout(case_ref_count, STREAM_RATED));
    check_outputs(all_lanes, "ring reset");

    // Reference reset
    prepare_streams(all_lanes, -1);
    reenable_lanes(all_lanes);
    start_streams(all_lanes, STREAM_RATED, 0.0);
    wait (ref_sent >= case_ref_count / 3);
    for (int k = 0; k < 8; k++) begin
      check_until[k]    = $realtime;
      outputs_before[k] = out_seen[k];
    end
    pulse_ref_reset();
    @(negedge ring_clk);
    ring_expect(lane_index + 1, LANE_DELAY, delay_value, "first ring access after ref_rst_n");
    repeat (9) @(negedge ref_clk);
    for (int k = 0; k < 8; k++) rx_guard[k] = rx_captured[k];
    ref_guard = ref_captured;
    while (!streams_sent(all_lanes)) #100.0;
    wait_quiet(400);
    stop_streams();
    for (int k = 0; k < 8; k++) begin
      if (!all_lanes[k]) continue;
      check_fault_counts(k, outputs_before[k], rx_guard[k], ref_guard, "ref reset");
      expect_status(k, STATUS_REF_FAULT | STATUS_PAIRING_FAULT, STATUS_RX_RESET | STATUS_RX_OVERFLOW, "ref reset");
    end

    // Recovery pass
    reenable_lanes(all_lanes);
    run_case_pass(STREAM_RATED, 0.0);

    // Core reset
    prepare_streams(all_lanes, -1);
    reenable_lanes(all_lanes);
    start_streams(all_lanes, STREAM_RATED, 0.0);
    wait (rx_sent[0] >= case_rx_count[0] / 3);
    @(negedge ring_clk);
    pulse_core_reset();
    for (int k = 0; k < 8; k++) lane_ctrl_shadow[k] = CTRL_DEFAULT;
    first_access_after("core_rst_n", 1, LANE_CTRL, CTRL_DEFAULT, 1'b0, 1'b1, core_outcome);
    wait_core(60);
    for (int k = 0; k < 8; k++) outputs_before[k] = out_seen[k];
    for (int hop = 1; hop <= 8; hop++) begin
      ring_expect(hop, LANE_CTRL, CTRL_DEFAULT, "CTRL after core_rst_n");
      ring_expect(hop, LANE_DELAY, 16'h0000, "DELAY after core_rst_n");
      ring_expect(hop, LANE_STATUS, 16'h0000, "STATUS after core_rst_n");
    end
    ring_expect(0, TOP_SYMBOL_LENGTH, 16'd2192, "SYMBOL_LENGTH after core_rst_n");
    while (!streams_sent(all_lanes)) #100.0;
    wait_quiet(400);
    stop_streams();
    for (int k = 0; k < 8; k++) begin
      if (out_seen[k] != outputs_before[k])
        fail($sformatf("core reset lane %0d: %0d outputs while disabled after reset", k, out_seen[k] - outputs_before[k]));
      if (mismatches[k] != 0) fail($sformatf("core reset lane %0d: outputs before the reset mismatch", k));
    end

    // Recovery pass
    apply_case_setup();
    run_case_pass(STREAM_RATED, 0.0);
    $display("reset_alone: rx reset on lane %0d; first access after ring_rst_n %s, after core_rst_n %s",
             lane_index, ring_outcome, core_outcome);
  endtask

  // ------------------------------------------------------------------------------
  //  reset_sweep
  // ------------------------------------------------------------------------------

  localparam int RESET_RX   = 0;
  localparam int RESET_REF  = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_CORE = 3;
  localparam int RESET_ALL  = 4;

  localparam int TRANSFER_RX   = 0;
  localparam int TRANSFER_REF  = 1;
  localparam int TRANSFER_RING = 2;

  localparam int SWEEP_PREFIX = 16;

  int          sweep_lane      = 0;
  logic [15:0] sweep_threshold = 16'h7FFF;
  int          sweep_ignored   = 0;
  int          sweep_refused   = 0;

  task automatic apply_reset(input int kind, input int lane_index);
    case (kind)
      RESET_RX:   pulse_rx_reset(lane_index);
      RESET_REF:  pulse_ref_reset();
      RESET_RING: pulse_ring_reset();
      RESET_CORE: pulse_core_reset();
      default:    pulse_all_resets();
    endcase
  endtask

  // Sweep window in core cycles. An rx or reference word is captured, written
  // one cycle later and popped after two synchronizer cycles. A ring handshake
  // runs from the node taking the last beat, through the request toggle and
  // the access, to the acknowledge through two ring_clk flops.
  function automatic int sweep_window(input int transfer);
    if (transfer == TRANSFER_RING) return int'(5.0 * RING_PERIOD / core_period) + 1;
    return int'(2.5 * RX_PERIOD / core_period) + 1;
  endfunction

  task automatic sweep_step(input int kind, input int transfer, input int offset);
    int          hop;
    int          outputs_before;
    logic [15:0] new_threshold;
    logic [15:0] value;
    logic [3:0]  resp_op;
    logic [15:0] resp_data;
    bit          answered;
    bit          core_cleared;
    int          target;
    string       label;

    hop            = sweep_lane + 1;
    core_cleared   = kind == RESET_CORE || kind == RESET_ALL;
    new_threshold  = 16'(32'h1000 + offset * 32'h0111 + kind * 32'h0007);
    outputs_before = out_seen[sweep_lane];
    answered       = 1'b0;
    resp_op        = 4'h0;
    resp_data      = 16'h0000;
    label          = $sformatf("sweep reset %0d transfer %0d offset %0d", kind, transfer, offset);
    ring_tolerant  = 1'b1;

    // Transfer, with the reset asserted at the given core cycle into it
    case (transfer)
      TRANSFER_RX: begin
        ref_limit = ref_sent + 1;
        ref_mode  = STREAM_RATED;
        wait (ref_sent == ref_limit);
        wait_core(30);
        target               = rx_sent[sweep_lane] + 1;
        rx_limit[sweep_lane] = target;
        rx_mode[sweep_lane]  = STREAM_RATED;
        wait (rx_sent[sweep_lane] == target);
        wait_core(offset);
        apply_reset(kind, sweep_lane);
      end
      TRANSFER_REF: begin
        target               = rx_sent[sweep_lane] + 1;
        rx_limit[sweep_lane] = target;
        rx_mode[sweep_lane]  = STREAM_RATED;
        wait (rx_sent[sweep_lane] == target);
        wait_core(30);
        ref_limit = ref_sent + 1;
        ref_mode  = STREAM_RATED;
        wait (ref_sent == ref_limit);
        wait_core(offset);
        apply_reset(kind, sweep_lane);
      end
      default: begin
        fork
          ring_access(OP_WRITE, hop, LANE_THRESHOLD, new_threshold, 1'b0, resp_op, resp_data, answered);
          begin
            wait (ring_outstanding);
            wait_ring(4 + hop);
            wait_core(offset);
            apply_reset(kind, sweep_lane);
          end
        join
      end
    endcase
    wait_ring(12);
    ring_tolerant = 1'b0;

    // One word crossed, so at most one output
    if (out_seen[sweep_lane] - outputs_before > 1)
      fail($sformatf("%s: %0d outputs from one transfer", label, out_seen[sweep_lane] - outputs_before));

    // An interrupted write leaves the old or the new value, never another
    if (transfer == TRANSFER_RING) begin
      if (answered && resp_op == OP_NOT_READY) sweep_refused++;
      if (!answered) sweep_ignored++;
      if (answered && resp_op != OP_NOT_READY && (resp_op != OP_WRITE_RESP || resp_data != new_threshold))
        fail($sformatf("%s: write answered op %h data %h", label, resp_op, resp_data));
      ring_read(hop, LANE_THRESHOLD, value);
      if (core_cleared) begin
        if (value != 16'h7FFF && value != new_threshold)
          fail($sformatf("%s: THRESHOLD %h after an interrupted write of %h", label, value, new_threshold));
      end else if (answered && resp_op == OP_WRITE_RESP) begin
        if (value != new_threshold)
          fail($sformatf("%s: acknowledged write of %h reads back %h", label, new_threshold, value));
      end else if (answered && resp_op == OP_NOT_READY) begin
        if (value != sweep_threshold) fail($sformatf("%s: refused write changed THRESHOLD to %h", label, value));
      end else if (value != sweep_threshold && value != new_threshold) begin
        fail($sformatf("%s: THRESHOLD %h after an interrupted write of %h", label, value, new_threshold));
      end
      sweep_threshold = value;
    end

    // Registers after the reset
    case (kind)
      RESET_RX: begin
        expect_status(sweep_lane, STATUS_RX_RESET | STATUS_PAIRING_FAULT, STATUS_REF_FAULT, label);
        ring_write(hop, LANE_STATUS, 16'(STATUS_RX_RESET));
      end
      RESET_REF: begin
        expect_status(sweep_lane, STATUS_REF_FAULT | STATUS_PAIRING_FAULT, STATUS_RX_RESET, label);
        ring_write(hop, LANE_STATUS, 16'(STATUS_REF_FAULT));
      end
      RESET_RING: begin
        ring_expect(hop, LANE_CTRL, lane_ctrl_shadow[sweep_lane], {label, " CTRL"});
      end
      default: begin
        for (int k = 0; k < 8; k++) lane_ctrl_shadow[k] = CTRL_DEFAULT;
        ring_expect(hop, LANE_CTRL, CTRL_DEFAULT, {label, " CTRL"});
      end
    endcase
  endtask

  // Reads under a core reset. At each node a register of known value is read
  // while core_rst_n starts a quarter ring_clk cycle later at each step. The
  // node at hop h sends its request toggle 6.5 + 2h ring_clk cycles after
  // beat 0 is driven and takes the acknowledged word about four cycles later,
  // so the sweep starts half a cycle after the toggle and covers four cycles.
  // A lane register returns to its reset value, so it is written again
  // before every read.
  localparam logic [15:0] SWEEP_READ_VALUE = 16'h2E6B;
  localparam int          READ_SWEEP_STEPS = 16;

  int sweep_reads_refused = 0;
  int sweep_reads_before  = 0;
  int sweep_reads_after   = 0;

  task automatic read_sweep();
    for (int hop = 0; hop <= 8; hop++) begin
      logic [7:0]  address;
      logic [15:0] value_before;
      logic [15:0] value_after;
      int          refused;
      int          taken;

      address      = hop == 0 ? TOP_ID : LANE_THRESHOLD;
      value_before = hop == 0 ? ID_VALUE : SWEEP_READ_VALUE;
      value_after  = hop == 0 ? ID_VALUE : 16'h7FFF;
      refused      = 0;
      taken        = 0;

      for (int step = 0; step < READ_SWEEP_STEPS; step++) begin
        real         start;
        logic [3:0]  resp_op;
        logic [15:0] resp_data;
        bit          answered;
        string       label;

        start = RING_PERIOD * (7.0 + 2.0 * hop) + 0.25 * RING_PERIOD * step;
        label = $sformatf("read of hop %0d address %h, core_rst_n %0.1f ns after beat 0", hop, address, start);
        if (hop != 0) ring_write(hop, address, SWEEP_READ_VALUE);

        @(negedge ring_clk);
        fork
          ring_access(OP_READ, hop, address, 16'h0000, 1'b1, resp_op, resp_data, answered);
          begin
            #(start);
            pulse_core_reset();
          end
        join
        wait_ring(10);

        if (!answered) begin
          fail($sformatf("%s: no answer", label));
        end else if (resp_op == OP_NOT_READY) begin
          refused++;
        end else if (resp_op != OP_READ_RESP) begin
          fail($sformatf("%s: answered op %h", label, resp_op));
        end else if (resp_data === value_before) begin
          taken++;
          sweep_reads_before++;
        end else if (resp_data === value_after) begin
          taken++;
          sweep_reads_after++;
        end else begin
          fail($sformatf("%s: read response with data %h, expected %h or %h", label, resp_data, value_before,
                         value_after));
        end
      end

      sweep_reads_refused += refused;
      if (refused == 0 || taken == 0)
        fail($sformatf("read sweep of hop %0d: %0d refused and %0d answered, so the reset missed the handshake",
                       hop, refused, taken));
    end
    for (int k = 0; k < 8; k++) lane_ctrl_shadow[k] = CTRL_DEFAULT;
  endtask

  task automatic run_reset_sweep();
    int   kinds     [9];
    int   transfers [9];
    int   steps;
    logic [7:0] sweep_mask;
    arm_watchdog(2000000.0);

    // Every reset at its minimum length, from the random power-up state
    power_on(0.0);
    load_case("short");
    write_case_setup(-1);
    reenable_lanes(case_enable[0]);
    run_case_pass(STREAM_BURST, 0.0);

    sweep_lane = random_below(8);
    while (!case_enable[0][sweep_lane]) sweep_lane = (sweep_lane + 1) % 8;
    sweep_mask = 8'h01 << sweep_lane;
    disable_lanes(case_enable[0] & ~sweep_mask);
    for (int k = 0; k < 8; k++) check_mode[k] = CHECK_COUNT;

    kinds     = '{RESET_RX,    RESET_REF,    RESET_RING,    RESET_CORE,  RESET_CORE,   RESET_CORE,
                  RESET_ALL,   RESET_ALL,    RESET_ALL};
    transfers = '{TRANSFER_RX, TRANSFER_REF, TRANSFER_RING, TRANSFER_RX, TRANSFER_REF, TRANSFER_RING,
                  TRANSFER_RX, TRANSFER_REF, TRANSFER_RING};
    steps = 0;
    foreach (kinds[index]) begin
      for (int offset = 0; offset < sweep_window(transfers[index]); offset++) begin
        sweep_step(kinds[index], transfers[index], offset);
        steps++;
      end

      // Configuration back, then a prefix of case short. A step takes the
      // THRESHOLD that the step before left as its old value, so the reset
      // value is written back only once per sweep.
      if (kinds[index] == RESET_CORE || kinds[index] == RESET_ALL) begin
        write_case_setup(0);
        write_case_setup(sweep_lane + 1);
      end
      if (sweep_threshold != 16'h7FFF) begin
        ring_write(sweep_lane + 1, LANE_THRESHOLD, 16'h7FFF);
        sweep_threshold = 16'h7FFF;
      end
      reenable_lanes(sweep_mask);
      prepare_streams(sweep_mask, SWEEP_PREFIX);
      start_streams(sweep_mask, STREAM_BURST, 0.0);
      wait_outputs(sweep_mask, pass_timeout(SWEEP_PREFIX, STREAM_BURST));
      check_outputs(sweep_mask, $sformatf("short prefix after the sweep of reset %0d over transfer %0d",
                                          kinds[index], transfers[index]));
      check_mode[sweep_lane] = CHECK_COUNT;
      rx_limit[sweep_lane]   = rx_sent[sweep_lane];
      ref_limit              = ref_sent;
    end
    $display("reset_sweep: lane %0d, %0d steps, interrupted writes %0d ignored and %0d refused",
             sweep_lane, steps, sweep_ignored, sweep_refused);

    // Every node read across a core reset, with the lanes disabled
    disable_lanes(sweep_mask);
    read_sweep();
    $display("reset_sweep: %0d reads across a core reset, %0d refused, %0d with the held and %0d with the reset value",
             9 * READ_SWEEP_STEPS, sweep_reads_refused, sweep_reads_before, sweep_reads_after);
  endtask

  // ------------------------------------------------------------------------------
  //  overflow
  // ------------------------------------------------------------------------------

  task automatic run_overflow();
    logic [7:0]  all_lanes;
    int          lane_index;
    int          outputs_before;

    arm_watchdog(600000.0);
    power_on(100.0);
    load_case("short");
    all_lanes  = case_enable[0];
    lane_index = random_below(8);
    while (!all_lanes[lane_index]) lane_index = (lane_index + 1) % 8;
    apply_case_setup();

    // Every rx FIFO full, then each stream paused with the FIFO still full.
    // Only a sample that arrives while full is an overflow.
    prepare_streams(all_lanes, -1);
    for (int k = 0; k < 8; k++) begin
      rx_limit[k] = all_lanes[k] ? RX_FIFO_DEPTH : 0;
      rx_mode[k]  = STREAM_RATED;
    end
    for (int k = 0; k < 8; k++) while (rx_sent[k] < rx_limit[k]) #100.0;
    wait_ring(20);
    for (int k = 0; k < 8; k++) begin
      if (!all_lanes[k]) continue;
      if (out_seen[k] != 0) fail($sformatf("full rx FIFO lane %0d: %0d outputs without reference samples", k, out_seen[k]));
      expect_status(k, 4'h0, 4'hF, "full rx FIFO, stream paused");
    end

    // Drained in bursts, so the FIFO never takes a sample while full
    for (int k = 0; k < 8; k++) begin
      rx_limit[k] = all_lanes[k] ? case_rx_count[k] : 0;
      rx_mode[k]  = STREAM_BURST;
    end
    ref_mode = STREAM_BURST;
    wait_outputs(all_lanes, pass_timeout(case_ref_count, STREAM_BURST));
    check_outputs(all_lanes, "full rx FIFO, stream paused");
    for (int k = 0; k < 8; k++) if (all_lanes[k]) expect_status(k, 4'h0, 4'hF, "full rx FIFO, drained");

    // rx overflow, with a sample on every rx_clk cycle of one lane
    reenable_lanes(all_lanes);
    prepare_streams(all_lanes, -1);
    check_mode[lane_index] = CHECK_COUNT;
    rx_limit[lane_index]   = 40;
    start_streams(all_lanes & ~(8'h01 << lane_index), STREAM_RATED, 0.0);
    rx_mode[lane_index] = STREAM_FULL;
    wait (rx_sent[lane_index] >= 40);
    rx_limit[lane_index] = 1 << 20;
    rx_mode[lane_index]  = STREAM_RATED;
    while (!streams_sent(all_lanes & ~(8'h01 << lane_index))) #100.0;
    while (ref_captured - out_seen[lane_index] > 1 && $realtime < watchdog_time) #20.0;
    rx_limit[lane_index] = rx_sent[lane_index];
    wait_quiet(400);
    stop_streams();
    check_outputs(all_lanes & ~(8'h01 << lane_index), "rx overflow, unaffected");
    for (int k = 0; k < 8; k++) begin
      if (k == lane_index)
        expect_status(k, STATUS_RX_OVERFLOW | STATUS_PAIRING_FAULT, STATUS_REF_FAULT | STATUS_RX_RESET, "rx overflow");
      else if (all_lanes[k])
        expect_status(k, 4'h0, 4'hF, "rx overflow, unaffected");
    end
    ring_expect(lane_index + 1, LANE_SNAPSHOT_VALID, 16'h0000, "SNAPSHOT_VALID after rx overflow");
    ring_expect(lane_index + 1, LANE_SAMPLE_COUNT, 16'(out_seen[lane_index]), "SAMPLE_COUNT after rx overflow");

    // Counting goes on while the pairing is lost
    outputs_before = out_seen[lane_index];
    rx_limit[lane_index] = rx_sent[lane_index] + 8;
    ref_limit            = ref_sent + 8;
    rx_mode[lane_index]  = STREAM_RATED;
    ref_mode             = STREAM_RATED;
    while (!(rx_sent[lane_index] == rx_limit[lane_index] && ref_sent == ref_limit)) #100.0;
    wait_quiet(400);
    stop_streams();
    if (out_seen[lane_index] < outputs_before + 8)
      fail($sformatf("rx overflow lane %0d: %0d outputs from 8 more pairs", lane_index, out_seen[lane_index] - outputs_before));
    ring_expect(lane_index + 1, LANE_SAMPLE_COUNT, 16'(out_seen[lane_index]), "SAMPLE_COUNT still counting");

    // Write-one-to-clear, then re-enable
    ring_write(lane_index + 1, LANE_STATUS, 16'(STATUS_RX_OVERFLOW));
    expect_status(lane_index, STATUS_PAIRING_FAULT, STATUS_RX_OVERFLOW | STATUS_REF_FAULT | STATUS_RX_RESET,
                  "RX_OVERFLOW cleared alone");
    reenable_lanes(all_lanes);
    for (int k = 0; k < 8; k++) if (all_lanes[k]) expect_status(k, 4'h0, 4'hF, "after re-enable");
    run_case_pass(STREAM_RATED, 0.0);

    // Reference overflow, with every rx stream idle
    reenable_lanes(all_lanes);
    prepare_streams(all_lanes, -1);
    for (int k = 0; k < 8; k++) check_mode[k] = CHECK_COUNT;
    ref_limit = 24;
    ref_mode  = STREAM_RATED;
    while (ref_sent < ref_limit) #100.0;
    wait_core(100);
    for (int k = 0; k < 8; k++)
      if (all_lanes[k])
        expect_status(k, STATUS_REF_FAULT | STATUS_PAIRING_FAULT, STATUS_RX_OVERFLOW | STATUS_RX_RESET, "reference overflow");
    ring_expect(1 + lane_index, LANE_SNAPSHOT_VALID, 16'h0000, "SNAPSHOT_VALID after reference overflow");

    ref_limit = 24 + 13;
    for (int k = 0; k < 8; k++) if (all_lanes[k]) begin
      rx_limit[k] = 20;
      rx_mode[k]  = STREAM_RATED;
    end
    while (!streams_sent(all_lanes)) #100.0;
    wait_quiet(400);
    stop_streams();
    for (int k = 0; k < 8; k++) begin
      if (!all_lanes[k]) continue;
      if (out_seen[k] < 16) fail($sformatf("reference overflow lane %0d: only %0d outputs after the fault", k, out_seen[k]));
      ring_expect(k + 1, LANE_SAMPLE_COUNT, 16'(out_seen[k]), $sformatf("lane %0d SAMPLE_COUNT after reference overflow", k));
    end
    ring_write(lane_index + 1, LANE_STATUS, 16'(STATUS_REF_FAULT));
    expect_status(lane_index, STATUS_PAIRING_FAULT, STATUS_RX_OVERFLOW | STATUS_REF_FAULT | STATUS_RX_RESET,
                  "REF_FAULT cleared alone");

    reenable_lanes(all_lanes);
    for (int k = 0; k < 8; k++) if (all_lanes[k]) expect_status(k, 4'h0, 4'hF, "after re-enable");
    run_case_pass(STREAM_RATED, 0.0);
    $display("overflow: rx overflow on lane %0d, reference overflow on all lanes", lane_index);
  endtask

  // ------------------------------------------------------------------------------
  //  release
  // ------------------------------------------------------------------------------

  task automatic run_release();
    int          hops   [4];
    real         phases [4];
    int          answered_count;
    int          ignored_count;
    int          refused_count;
    logic [15:0] held [9];

    arm_watchdog(600000.0);
    power_on(100.0);
    hops   = '{0, 1, 5, 8};
    phases = '{0.4, 2.9, 5.3, 7.8};
    answered_count = 0;
    ignored_count  = 0;
    refused_count  = 0;
    for (int hop = 0; hop <= 8; hop++) held[hop] = hop == 0 ? 16'd2192 : 16'h7FFF;

    for (int kind = RESET_RING; kind <= RESET_CORE; kind++) begin
      for (int lead = -2; lead <= 8; lead++) begin
        foreach (phases[phase_index]) begin
          int          hop;
          logic [7:0]  address;
          logic [15:0] value;
          logic [15:0] readback;
          logic [3:0]  resp_op;
          logic [15:0] resp_data;
          bit          answered;

          hop     = hops[(lead + 2 + phase_index) % 4];
          address = hop == 0 ? TOP_SYMBOL_LENGTH : LANE_THRESHOLD;
          value   = 16'(32'h2000 + kind * 32'h0800 + (lead + 2) * 32'h0040 + phase_index);

          // The release falls at a chosen point of a ring_clk cycle. The first
          // falling edge after it comes five cycles after the assertion, and
          // beat 0 is driven lead cycles from there.
          @(negedge ring_clk);
          ring_tolerant = 1'b1;
          if (kind == RESET_RING) ring_rst_n = 1'b0;
          else core_rst_n = 1'b0;
          fork
            begin
              #(RING_RESET_MIN + phases[phase_index]);
              if (kind == RESET_RING) ring_rst_n = 1'b1;
              else core_rst_n = 1'b1;
            end
            begin
              wait_ring(5 + lead);
              ring_access(OP_WRITE, hop, address, value, 1'b1, resp_op, resp_data, answered);
            end
          join
          ring_tolerant = 1'b0;
          if (kind == RESET_CORE) for (int node = 0; node <= 8; node++) held[node] = node == 0 ? 16'd2192 : 16'h7FFF;

          if (!answered) ignored_count++;
          else if (resp_op == OP_NOT_READY) refused_count++;
          else answered_count++;
          if (answered && resp_op != OP_NOT_READY && (resp_op != OP_WRITE_RESP || resp_data != value))
            fail($sformatf("release %0d lead %0d phase %0d: answered op %h data %h", kind, lead, phase_index,
                           resp_op, resp_data));

          // Next packet answered, and only an acknowledged write landed
          ring_read(hop, address, readback);
          if (answered && resp_op == OP_WRITE_RESP) begin
            if (readback != value)
              fail($sformatf("release %0d lead %0d phase %0d: acknowledged write reads back %h", kind, lead,
                             phase_index, readback));
          end else if (readback != held[hop]) begin
            fail($sformatf("release %0d lead %0d phase %0d: hop %0d address %h changed to %h by an unanswered write",
                           kind, lead, phase_index, hop, address, readback));
          end
          held[hop] = readback;
          ring_expect(hop, 8'h00, hop == 0 ? ID_VALUE : CTRL_DEFAULT,
                      $sformatf("release %0d lead %0d phase %0d register 0", kind, lead, phase_index));
        end
      end
    end
    $display("release: %0d packets answered, %0d refused, %0d ignored", answered_count, refused_count, ignored_count);
  endtask

  // ------------------------------------------------------------------------------
  //  phases
  // ------------------------------------------------------------------------------

  task automatic run_phases();
    real leads [6];
    arm_watchdog(900000.0);
    power_on(100.0);
    load_case("short");
    apply_case_setup();

    // New clock phases for every pass, with rx ahead of the reference or
    // behind it by part of a sample or by six samples
    leads = '{3.1, -3.1, 6.0 * 2.0 * RX_PERIOD, -6.0 * 2.0 * RX_PERIOD, 11.7, -0.4};
    foreach (leads[index]) begin
      for (int k = 0; k < 8; k++) rx_stretch[k] = RX_PERIOD * random_fraction();
      ref_stretch = RX_PERIOD * random_fraction();
      wait_ring(2);
      if (index > 0) restart_lanes(case_enable[0]);
      run_case_pass(STREAM_RATED, leads[index]);
    end
    $display("phases: case %s passed at %0d phase and lead settings", case_name, 6);
  endtask

  // ------------------------------------------------------------------------------
  //  taps16
  // ------------------------------------------------------------------------------

  // Consecutive gain switches. The case needs every lane built at 16 taps,
  // as make bench-taps16 builds them, so this is no sign-off run. Lanes 5 to
  // 7 run slow while they send samples 96 to 159, so their switches pop 19 to
  // 21 cycles apart, and those of the other lanes 18 or 19.
  task automatic run_taps16();
    int restore_largest;
    int held;
    int held_last;
    int run_probe_count = 0;
    arm_watchdog(400000.0);
    power_on(100.0);
    load_case("taps16");
    apply_case_setup();

    for (int k = 5; k < 8; k++) begin
      rx_slow_first[k] = 96;
      rx_slow_end[k]   = 160;
    end
    rx_slow[5] = 1.0;
    rx_slow[6] = 0.45;
    rx_slow[7] = 0.45;

    // While every sample updates, a record is taken about 63 cycles after
    // its pop at 16 taps, against 46 at 12, so the probes sweep 56 to 72.
    // A record before four switches is taken about 85 cycles after its pop.
    // The rx streams run two samples ahead of the reference, the largest
    // lead that the interface allows, so every restore figure includes the
    // wait for the reference.
    probe_first = 56;
    probe_runs  = 1'b1;
    run_case_probed(STREAM_RATED, 2.0 * 2.0 * RX_PERIOD);
    probe_runs  = 1'b0;
    for (int k = 0; k < 8; k++) run_probe_count += run_probes[k];
    $display("taps16: %0d probes of a record before four switches", run_probe_count);
    if (run_probe_count == 0) fail("no probe fell on a record before four switches");

    check_case_status(case_enable[0]);
    check_restore_figures(case_enable[0], restore_largest);
    $display("taps16: restore_cycles %0d", restore_largest);
    if (restore_largest > 72) fail($sformatf("restore took %0d cycles, limit 72", restore_largest));

    // Both loads that a ratio can hold at 16 taps must have been held
    held      = 0;
    held_last = 0;
    for (int k = 0; k < 8; k++) begin
      held      += loads_held[k];
      held_last += last_loads_held[k];
    end
    $display("taps16: %0d switches held a load of the switch before them, %0d of them its last load", held,
             held_last);
    if (held_last == 0 || held == held_last) fail("the case did not hold both the last load and an earlier one");
  endtask
