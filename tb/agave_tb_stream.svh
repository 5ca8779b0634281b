// ==============================================================================
//  agave_tb_stream.svh    Vector streams, output checkers and case handling
// ==============================================================================

  // ------------------------------------------------------------------------------
  //  Lane streams and checkers
  // ------------------------------------------------------------------------------

  for (genvar k = 0; k < 8; k++) begin : lane

    logic [39:0] rx_vector   [MAX_SAMPLES];
    logic [67:0] out_vector  [MAX_SAMPLES];
    logic [17:0] trace       [MAX_SAMPLES];
    real         rx_capture  [MAX_SAMPLES];
    real         rx_write    [MAX_SAMPLES];
    longint      out_cycle   [MAX_SAMPLES];
    real         out_power   [MAX_SAMPLES];
    logic [47:0] reconverge_event [MAX_SWITCHES];
    real         gain_of     [16];
    int          polled_checks = 0;
    int          polled_misses = 0;
    bit          rx_skip     = 1'b0;
    bit          rx_writing  = 1'b0;

    function automatic bit switch_at(input int index);
      return index > 0 && rx_vector[index][35:32] != rx_vector[index - 1][35:32];
    endfunction

    // Pop cycle of a sample whose output has been seen
    function automatic longint pop_cycle(input int index);
      return out_cycle[index] - longint'(case_timing[TIMING_OUTPUT]);
    endfunction

    // Offset of a switch's gain ratio from the pop of the switch before it,
    // or 0 when the sample before it is no switch
    function automatic longint ratio_offset(input int index);
      if (index < 2 || !switch_at(index) || !switch_at(index - 1)) return 0;
      return pop_cycle(index) + case_timing[TIMING_RATIO] - pop_cycle(index - 1);
    endfunction

    // A switch whose gain ratio falls on a load of the switch before it
    // holds that load, and every later one, for one cycle
    function automatic bit load_held(input int index);
      longint offset;
      offset = ratio_offset(index);
      return offset >= case_timing[TIMING_FIRST_LOAD] && offset <= case_timing[TIMING_LAST_LOAD] &&
             offset != case_timing[TIMING_FIRST_LOAD] + case_timing[TIMING_LOAD_GAP];
    endfunction

    // A fixed operation of a later sample holds the update multiplier
    function automatic bit multiplier_busy(input longint cycle, input int first, input int last);
      longint offset;
      for (int index = first; index <= last; index++) begin
        offset = cycle - pop_cycle(index);
        if (offset <= 0) break;
        if (trace[index][16] && offset >= case_timing[TIMING_FIRST_TAP] && offset <= case_timing[TIMING_LAST_TAP])
          return 1'b1;
        if (switch_at(index) && offset == case_timing[TIMING_RATIO]) return 1'b1;
        if (switch_at(index) && offset >= case_timing[TIMING_FIRST_LOAD] && offset <= case_timing[TIMING_LAST_LOAD] &&
            offset != case_timing[TIMING_FIRST_LOAD] + case_timing[TIMING_LOAD_GAP])
          return 1'b1;
        if (switch_at(index) && offset == case_timing[TIMING_LAST_LOAD] + 1 && index + 1 < out_seen[k] &&
            load_held(index + 1))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Cycle in which P takes the record of an unflagged sample, from the pops
    // of every later sample that has left. A run of switches leaves one free
    // cycle in 18 at 16 taps, so a sample four or more places later can still
    // hold the record. Each record of the six before it may still hold the
    // monitor's scale or square stage, which a flagged record passes with no
    // multiplier cycle. The stage times follow the monitor's registers.
    function automatic longint residual_taken(input int index);
      longint cycle;
      longint scale_cycle;
      longint square_cycle;
      longint leave_cycle;
      longint scale_free;
      longint scale_wait;
      longint square_free;
      longint commit_free;
      int     last;
      scale_free  = 0;
      scale_wait  = 0;
      square_free = 0;
      commit_free = 0;
      for (int record = index > 6 ? index - 6 : 0; record <= index; record++) begin
        last  = out_seen[k] - 1;
        cycle = pop_cycle(record) + case_timing[TIMING_SCALE];
        if (cycle < scale_free) cycle = scale_free;
        if (!trace[record][17]) begin
          if (cycle < scale_wait) cycle = scale_wait;
          while (multiplier_busy(cycle, record + 1, last)) cycle++;
          scale_cycle = cycle;
          cycle += case_timing[TIMING_SQUARE];
          while (multiplier_busy(cycle, record + 1, last)) cycle++;
          square_cycle = cycle;
          if (record == index) return square_cycle + case_timing[TIMING_COMMIT];
          scale_free  = scale_cycle + 6;
          scale_wait  = square_cycle + 1;
          square_free = square_cycle + 5;
          commit_free = square_cycle + 7;
        end else begin
          if (cycle < square_free) cycle = square_free;
          leave_cycle = cycle + 1 > commit_free ? cycle + 1 : commit_free;
          scale_free  = cycle + 2;
          scale_wait  = leave_cycle + 1;
          square_free = leave_cycle + 1;
          commit_free = leave_cycle + 3;
        end
      end
      return 0;
    endfunction

    // An unflagged sample followed by four switches
    function automatic bit before_switch_run(input int index);
      if (trace[index][17]) return 1'b0;
      for (int later = index + 1; later <= index + 4; later++) if (!switch_at(later)) return 1'b0;
      return 1'b1;
    endfunction

    // RESIDUAL as it stood in a cycle, from the latest record taken by then
    function automatic logic [15:0] residual_at(input longint cycle, input int newest, output int record);
      for (record = newest; record >= 0; record--)
        if (!trace[record][17] && residual_taken(record) <= cycle) return trace[record][15:0];
      record = -1;
      return 16'h0000;
    endfunction

    // Expected RESTORE_LAST of a switch sample. It is readable a fixed number
    // of cycles after the first core edge behind the rx edge that writes it,
    // and a core edge at the very time of the write may be taken either way.
    task automatic note_restore(input int index);
      int edge_index;
      int figure;
      bit tie;
      edge_index = int'(core_cycle);
      while (edge_index > int'(core_cycle) - EDGE_HISTORY + 1 &&
             core_edge_time[(edge_index - 1) % EDGE_HISTORY] > rx_write[index])
        edge_index--;
      tie    = core_edge_time[(edge_index - 1) % EDGE_HISTORY] == rx_write[index];
      figure = int'(pop_cycle(index)) + int'(case_timing[TIMING_RESTORE_DONE]) -
               (edge_index + int'(case_timing[TIMING_READABLE]));
      restore_last_low[k]  = figure;
      restore_last_high[k] = figure + int'(tie);
      if (restore_switches[k] == 0 || figure > restore_max_low[k]) restore_max_low[k] = figure;
      if (restore_switches[k] == 0 || figure + int'(tie) > restore_max_high[k]) restore_max_high[k] = figure + int'(tie);
      restore_switches[k]++;
    endtask

    // The figure of the switch before a held one grows by the held cycle.
    task automatic note_held(input int index);
      restore_last_low[k]++;
      restore_last_high[k]++;
      if (restore_last_low[k] > restore_max_low[k]) restore_max_low[k] = restore_last_low[k];
      if (restore_last_high[k] > restore_max_high[k]) restore_max_high[k] = restore_last_high[k];
      loads_held[k]++;
      if (ratio_offset(index) == longint'(case_timing[TIMING_LAST_LOAD])) last_loads_held[k]++;
    endtask

    // A burst holds a gain-change sample until at most one sample is ahead of
    // it, so restore_cycles carries no queueing behind a backlog.
    function automatic bit burst_may_send();
      int index;
      if (rx_sent[k] - out_seen[k] >= BURST_LIMIT) return 1'b0;
      index = rx_sent[k] % rx_length[k];
      if (index > 0 && rx_vector[index][35:32] != rx_vector[index - 1][35:32]) return rx_sent[k] - out_seen[k] <= 1;
      return 1'b1;
    endfunction

    function automatic int component(input int index, input int half);
      return int'($signed(rx_vector[index][16 * half +: 16]));
    endfunction

    function automatic int magnitude(input int index, input int half);
      return component(index, half) < 0 ? -component(index, half) : component(index, half);
    endfunction

    // flagged(n) of the detector rule, with a component flagged at or above
    // THRESHOLD in magnitude
    function automatic bit detector_flag(input int index, input logic [15:0] threshold);
      return rx_vector[index][36] || switch_at(index) ||
             magnitude(index, 0) >= int'(threshold) || magnitude(index, 1) >= int'(threshold);
    endfunction

    // The probes and the restore figures take the trace's flags as given, so
    // every flag must follow the detector rule, and a flagged sample must
    // apply no update in its own schedule or two samples later.
    task automatic check_trace(input logic [15:0] threshold);
      int wrong;
      wrong = 0;
      for (int index = 0; index < case_out_count[k] && index < case_rx_count[k]; index++) begin
        if (trace[index][17] !== detector_flag(index, threshold) ||
            (trace[index][17] && (trace[index][16] || (index + 2 < case_out_count[k] && trace[index + 2][16])))) begin
          if (wrong == 0)
            fail($sformatf("case %s lane %0d sample %0d: trace %h breaks the detector rule at THRESHOLD %0d",
                           case_name, k, index, trace[index], threshold));
          wrong++;
        end
      end
    endtask

    // Samples in an adapting lane with one component next to THRESHOLD and
    // nothing else to flag them. Bit 6 * half + 3 * sign + offset stands for
    // the I or Q half, a positive or negative component, and a magnitude of
    // T - 1 + offset.
    function automatic logic [11:0] threshold_cover(input logic [15:0] threshold);
      logic [11:0] covered;
      covered = '0;
      for (int index = 2; index < case_out_count[k] && index < case_rx_count[k]; index++) begin
        if (rx_vector[index][36] || switch_at(index) || trace[index - 1][17] || trace[index - 2][17] ||
            !trace[index - 1][16])
          continue;
        for (int half = 0; half < 2; half++) begin
          if (magnitude(index, 1 - half) >= int'(threshold) - 1) continue;
          for (int offset = 0; offset < 3; offset++) begin
            if (component(index, half) == int'(threshold) - 1 + offset) covered[6 * half + offset] = 1'b1;
            if (component(index, half) == 1 - int'(threshold) - offset) covered[6 * half + 3 + offset] = 1'b1;
          end
        end
      end
      return covered;
    endfunction

    // ----------------------------------------------------------------------------
    //  Reconvergence after gain switches
    // ----------------------------------------------------------------------------

    // Input-referred power of a cleaned sample, scaled by the gain of its tag
    function automatic real input_power(input logic [67:0] word);
      real scale;
      real value_i;
      real value_q;
      scale   = (gain_of[word[67:64]] > 0.0 ? gain_of[word[67:64]] : 1.0) * 65536.0;
      value_i = real'($signed(word[31:0])) / scale;
      value_q = real'($signed(word[63:32])) / scale;
      return value_i * value_i + value_q * value_q;
    endfunction

    function automatic real mean_power(input int first, input int last);
      real sum;
      sum = 0.0;
      for (int index = first; index <= last; index++) sum += out_power[index];
      return sum / real'(last - first + 1);
    endfunction

    function automatic int switch_sample(input int event_index);
      if (event_index >= MAX_SWITCHES || reconverge_event[event_index][47:32] == 16'hFFFF) return -1;
      return int'(reconverge_event[event_index][47:32]);
    endfunction

    // A switch is judged when its state lasts long enough for the target and
    // one more block, and the state before it gives a level over 512 samples.
    function automatic int judge_switches();
      int  judged;
      int  start;
      int  next;
      int  settled;
      real level_before;
      real level_after;
      judged = 0;
      for (int event_index = 0; switch_sample(event_index) >= 0; event_index++) begin
        start = switch_sample(event_index);
        next  = switch_sample(event_index + 1) >= 0 ? switch_sample(event_index + 1) : out_seen[k];
        if (next - start <= RECONVERGE_TARGET + RECONVERGE_BLOCK || start < 2 * RESIDUAL_WINDOW) continue;
        if (event_index > 0 && start - switch_sample(event_index - 1) < 2 * RESIDUAL_WINDOW) continue;
        judged++;

        if (reconverge_event[event_index][15:0] == 16'hFFFF ||
            int'(reconverge_event[event_index][15:0]) > RECONVERGE_TARGET)
          fail($sformatf("case %s lane %0d: the switch at sample %0d from state %0d to %0d sets no RECONVERGE_LAST within %0d samples",
                         case_name, k, start, rx_vector[start - 1][35:32], rx_vector[start][35:32], RECONVERGE_TARGET));

        level_before = mean_power(start - RESIDUAL_WINDOW, start - 1);
        settled = -1;
        for (int first = start + 1; first + RECONVERGE_BLOCK - 1 <= start + RECONVERGE_TARGET && settled < 0;
             first += RECONVERGE_BLOCK)
          if (mean_power(first, first + RECONVERGE_BLOCK - 1) <= level_before * RESIDUAL_LIMIT)
            settled = first + RECONVERGE_BLOCK - 1 - start;
        level_after = mean_power(next - RESIDUAL_WINDOW, next - 1);

        $display("%s lane %0d: switch at %0d, state %0d to %0d, RECONVERGE_LAST %0d, residual within 1 dB after %0d samples, last %0d samples %.2f dB",
                 case_name, k, start, rx_vector[start - 1][35:32], rx_vector[start][35:32],
                 reconverge_event[event_index][15:0] == 16'hFFFF ? -1 : int'(reconverge_event[event_index][15:0]),
                 settled, RESIDUAL_WINDOW, 10.0 * $log10(level_after / level_before));
        if (settled < 0)
          fail($sformatf("case %s lane %0d: after the switch at sample %0d no %0d-sample block within %0d samples is within 1 dB of the residual before it",
                         case_name, k, start, RECONVERGE_BLOCK, RECONVERGE_TARGET));
        if (level_after > level_before * RESIDUAL_LIMIT)
          fail($sformatf("case %s lane %0d: the last %0d samples of the state entered at sample %0d hold the residual %.2f dB above its level before the switch",
                         case_name, k, RESIDUAL_WINDOW, start, 10.0 * $log10(level_after / level_before)));
      end
      return judged;
    endfunction

    // A RECONVERGE_LAST read that falls wholly inside one state, after the
    // sample that ended the count, must show that count.
    function automatic void check_polled(input logic [15:0] value, input int first_seen, input int last_seen);
      int start;
      int next;
      int ended;
      for (int event_index = 0; switch_sample(event_index) >= 0; event_index++) begin
        start = switch_sample(event_index);
        next  = switch_sample(event_index + 1) >= 0 ? switch_sample(event_index + 1) : MAX_SAMPLES;
        ended = int'(reconverge_event[event_index][31:16]);
        if (first_seen <= start || last_seen > next || reconverge_event[event_index][31:16] == 16'hFFFF ||
            first_seen < ended + RECORD_LAG)
          continue;
        polled_checks++;
        if (value !== reconverge_event[event_index][15:0]) begin
          if (polled_misses == 0)
            fail($sformatf("case %s lane %0d: RECONVERGE_LAST %0d read between outputs %0d and %0d, expected %0d from the switch at %0d",
                           case_name, k, value, first_seen, last_seen, reconverge_event[event_index][15:0], start));
          polled_misses++;
        end
      end
    endfunction

    // Vector load
    always @(load_request) begin
      for (int index = 0; index < MAX_SAMPLES; index++) begin
        rx_vector[index]  = '0;
        out_vector[index] = '0;
        out_power[index]  = 0.0;
      end
      for (int index = 0; index < MAX_SWITCHES; index++) reconverge_event[index] = '1;
      for (int state = 0; state < 16; state++)
        gain_of[state] = real'(setup_value(k + 1, LANE_GAIN + 8'(state), 16'h1000)) / 4096.0;
      polled_checks = 0;
      polled_misses = 0;
      $readmemh($sformatf("%s/rx_%0d.hex", case_path, k), rx_vector, 0, case_rx_count[k] - 1);
      $readmemh($sformatf("%s/out_%0d.hex", case_path, k), out_vector, 0, case_out_count[k] - 1);
      $readmemh($sformatf("%s/trace_%0d.hex", case_path, k), trace, 0, case_out_count[k] - 1);
      $readmemh($sformatf("%s/reconverge_%0d.hex", case_path, k), reconverge_event);
      check_trace(setup_value(k + 1, LANE_THRESHOLD, 16'h7FFF));
      lanes_loaded[k] = 1'b1;
    end

    // Stream driver
    always @(negedge rx_clk[k]) begin
      bit send;
      int index;
      send = 1'b0;
      if (rx_mode[k] != STREAM_IDLE && rx_sent[k] < rx_limit[k]) begin
        case (rx_mode[k])
          STREAM_RATED: send = !rx_skip;
          STREAM_BURST: send = burst_may_send();
          default:      send = 1'b1;
        endcase
      end
      rx_skip = send;
      if (send) begin
        index       = rx_sent[k] % rx_length[k];
        rx_i[k]     <= rx_vector[index][15:0];
        rx_q[k]     <= rx_vector[index][31:16];
        rx_gain[k]  <= rx_vector[index][35:32];
        rx_ovr[k]   <= rx_vector[index][36];
        rx_valid[k] <= 1'b1;
        rx_sent[k]++;
      end else begin
        rx_valid[k] <= 1'b0;
      end
    end

    // Capture and FIFO write times
    always @(posedge rx_clk[k]) begin
      if (rx_writing && rx_captured[k] >= 1 && rx_captured[k] <= MAX_SAMPLES) rx_write[rx_captured[k] - 1] = $realtime;
      rx_writing = rx_valid[k];
      if (rx_valid[k]) begin
        if (rx_captured[k] < MAX_SAMPLES) rx_capture[rx_captured[k]] = $realtime;
        rx_captured[k]++;
      end
    end

    // Output checker
    always @(negedge core_clk) begin
      logic [67:0] got;
      int          index;
      longint      bound;
      if (out_monitor_on && out_valid[k]) begin
        got   = {out_gain[k], out_q[k], out_i[k]};
        index = out_seen[k];
        if (index < MAX_SAMPLES) out_cycle[index] = core_cycle;
        if (index < MAX_SAMPLES) out_power[index] = input_power(got);
        if (check_mode[k] == CHECK_EXACT && $realtime < check_until[k]) begin
          if (index >= out_expected[k]) begin
            if (mismatches[k] == 0)
              fail($sformatf("lane %0d: output %0d beyond the %0d expected", k, index, out_expected[k]));
            mismatches[k]++;
          end else if (got !== out_vector[index]) begin
            if (mismatches[k] == 0)
              fail($sformatf("lane %0d sample %0d: expected gain %h q %h i %h, got gain %h q %h i %h",
                             k, index, out_vector[index][67:64], out_vector[index][63:32],
                             out_vector[index][31:0], got[67:64], got[63:32], got[31:0]));
            mismatches[k]++;
          end

          if (index < rx_captured[k] && index < MAX_SAMPLES && switch_at(index)) begin
            if (load_held(index)) note_held(index);
            note_restore(index);
          end

          // The first sample at a new gain state is filtered with the old set,
          // so only the output of the sample after it proves the restore done.
          if (index >= 2 && index < rx_captured[k] && index - 1 < MAX_SAMPLES &&
              rx_vector[index - 1][35:32] != rx_vector[index - 2][35:32]) begin
            bound = longint'(($realtime - rx_capture[index - 1]) / core_period);
            if (bound > port_bound[k]) port_bound[k] = bound;
          end
        end

        if (measure_gaps && index >= 1 && index < rx_captured[k] && index < ref_captured && index < MAX_SAMPLES &&
            rx_capture[index] <= last_out_time[k] - BACKLOG_CYCLES * core_period &&
            ref_capture[index] <= last_out_time[k] - BACKLOG_CYCLES * core_period &&
            core_cycle - last_out_cycle[k] > gap_max[k])
          gap_max[k] = core_cycle - last_out_cycle[k];

        last_out_cycle[k] = core_cycle;
        last_out_time[k]  = $realtime;
        quiet_since       = core_cycle;
        out_seen[k]++;
      end
    end

  end

  // Lane state by a variable index
  function automatic longint out_cycle_of(input int lane_index, input int index);
    case (lane_index)
      0: return lane[0].out_cycle[index];
      1: return lane[1].out_cycle[index];
      2: return lane[2].out_cycle[index];
      3: return lane[3].out_cycle[index];
      4: return lane[4].out_cycle[index];
      5: return lane[5].out_cycle[index];
      6: return lane[6].out_cycle[index];
      default: return lane[7].out_cycle[index];
    endcase
  endfunction

  function automatic logic [17:0] trace_of(input int lane_index, input int index);
    case (lane_index)
      0: return lane[0].trace[index];
      1: return lane[1].trace[index];
      2: return lane[2].trace[index];
      3: return lane[3].trace[index];
      4: return lane[4].trace[index];
      5: return lane[5].trace[index];
      6: return lane[6].trace[index];
      default: return lane[7].trace[index];
    endcase
  endfunction

  function automatic int judge_switches_of(input int lane_index);
    case (lane_index)
      0: return lane[0].judge_switches();
      1: return lane[1].judge_switches();
      2: return lane[2].judge_switches();
      3: return lane[3].judge_switches();
      4: return lane[4].judge_switches();
      5: return lane[5].judge_switches();
      6: return lane[6].judge_switches();
      default: return lane[7].judge_switches();
    endcase
  endfunction

  function automatic void check_polled_of(input int lane_index, input logic [15:0] value, input int first_seen,
                                          input int last_seen);
    case (lane_index)
      0: lane[0].check_polled(value, first_seen, last_seen);
      1: lane[1].check_polled(value, first_seen, last_seen);
      2: lane[2].check_polled(value, first_seen, last_seen);
      3: lane[3].check_polled(value, first_seen, last_seen);
      4: lane[4].check_polled(value, first_seen, last_seen);
      5: lane[5].check_polled(value, first_seen, last_seen);
      6: lane[6].check_polled(value, first_seen, last_seen);
      default: lane[7].check_polled(value, first_seen, last_seen);
    endcase
  endfunction

  function automatic int polled_checks_of(input int lane_index);
    case (lane_index)
      0: return lane[0].polled_checks;
      1: return lane[1].polled_checks;
      2: return lane[2].polled_checks;
      3: return lane[3].polled_checks;
      4: return lane[4].polled_checks;
      5: return lane[5].polled_checks;
      6: return lane[6].polled_checks;
      default: return lane[7].polled_checks;
    endcase
  endfunction

  function automatic logic [11:0] threshold_cover_of(input int lane_index, input logic [15:0] threshold);
    case (lane_index)
      0: return lane[0].threshold_cover(threshold);
      1: return lane[1].threshold_cover(threshold);
      2: return lane[2].threshold_cover(threshold);
      3: return lane[3].threshold_cover(threshold);
      4: return lane[4].threshold_cover(threshold);
      5: return lane[5].threshold_cover(threshold);
      6: return lane[6].threshold_cover(threshold);
      default: return lane[7].threshold_cover(threshold);
    endcase
  endfunction

  function automatic bit before_switch_run_of(input int lane_index, input int index);
    case (lane_index)
      0: return lane[0].before_switch_run(index);
      1: return lane[1].before_switch_run(index);
      2: return lane[2].before_switch_run(index);
      3: return lane[3].before_switch_run(index);
      4: return lane[4].before_switch_run(index);
      5: return lane[5].before_switch_run(index);
      6: return lane[6].before_switch_run(index);
      default: return lane[7].before_switch_run(index);
    endcase
  endfunction

  function automatic logic [15:0] residual_of(input int lane_index, input longint cycle, input int newest,
                                              output int record);
    case (lane_index)
      0: return lane[0].residual_at(cycle, newest, record);
      1: return lane[1].residual_at(cycle, newest, record);
      2: return lane[2].residual_at(cycle, newest, record);
      3: return lane[3].residual_at(cycle, newest, record);
      4: return lane[4].residual_at(cycle, newest, record);
      5: return lane[5].residual_at(cycle, newest, record);
      6: return lane[6].residual_at(cycle, newest, record);
      default: return lane[7].residual_at(cycle, newest, record);
    endcase
  endfunction

  // ------------------------------------------------------------------------------
  //  Reference stream
  // ------------------------------------------------------------------------------

  bit ref_skip = 1'b0;

  function automatic bit ref_room();
    for (int k = 0; k < 8; k++)
      if (ref_watch[k] && ref_sent - out_seen[k] >= BURST_LIMIT) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge ref_clk) begin
    bit          send;
    logic [23:0] word;
    send = 1'b0;
    if (ref_mode != STREAM_IDLE && ref_sent < ref_limit) begin
      case (ref_mode)
        STREAM_RATED: send = !ref_skip;
        STREAM_BURST: send = ref_room();
        default:      send = 1'b1;
      endcase
    end
    ref_skip = send;
    if (send) begin
      word        = case_ref_count > 0 ? ref_vector[ref_sent % case_ref_count] : 24'h000000;
      txref_i     <= word[11:0];
      txref_q     <= word[23:12];
      txref_valid <= 1'b1;
      ref_sent++;
    end else begin
      txref_valid <= 1'b0;
    end
  end

  always @(posedge ref_clk) begin
    if (txref_valid) begin
      if (ref_captured < MAX_SAMPLES) ref_capture[ref_captured] = $realtime;
      ref_captured++;
    end
  end

  // ------------------------------------------------------------------------------
  //  Case files
  // ------------------------------------------------------------------------------

  task automatic load_case(input string name);
    case_name = name;
    case_path = {case_root, "/", name};

    for (int index = 0; index < 17; index++) case_counts[index] = 16'hFFFF;
    for (int index = 0; index < MAX_SETUP; index++) case_setup[index] = '1;
    $readmemh({case_path, "/counts.hex"}, case_counts);
    $readmemh({case_path, "/setup.hex"}, case_setup);
    $readmemh({case_path, "/enable.hex"}, case_enable);
    $readmemh({case_path, "/ctrl.hex"}, case_ctrl);
    $readmemh({case_path, "/status.hex"}, case_status);
    $readmemh({case_path, "/timing.hex"}, case_timing);

    case_ref_count = int'(case_counts[0]);
    if (case_ref_count > MAX_SAMPLES) begin
      fail($sformatf("case %s has %0d reference samples, the bench holds %0d", name, case_ref_count, MAX_SAMPLES));
      case_ref_count = MAX_SAMPLES;
    end
    for (int k = 0; k < 8; k++) begin
      case_rx_count[k]  = int'(case_counts[1 + k]);
      case_out_count[k] = int'(case_counts[9 + k]);
      if (case_rx_count[k] > MAX_SAMPLES || case_out_count[k] > MAX_SAMPLES) begin
        fail($sformatf("case %s lane %0d is longer than the bench holds", name, k));
        case_rx_count[k]  = MAX_SAMPLES;
        case_out_count[k] = MAX_SAMPLES;
      end
    end
    $readmemh({case_path, "/ref.hex"}, ref_vector, 0, case_ref_count - 1);

    case_setup_count = 0;
    while (case_setup_count < MAX_SETUP && case_setup[case_setup_count][27:24] != 4'hF)
      case_setup_count++;

    lanes_loaded = '0;
    -> load_request;
    wait (lanes_loaded == 8'hFF);
  endtask

  // Last value that the case setup writes to a register, else its reset value.
  function automatic logic [15:0] setup_value(input int hop, input logic [7:0] address, input logic [15:0] reset_value);
    logic [15:0] value;
    value = reset_value;
    for (int index = 0; index < case_setup_count; index++)
      if (int'(case_setup[index][27:24]) == hop && case_setup[index][23:16] == address) value = case_setup[index][15:0];
    return value;
  endfunction

  // Reset value of a configuration register, or -1 where there is none.
  function automatic int reset_value_of(input int hop, input logic [7:0] address);
    if (hop == 0) return address == TOP_SYMBOL_LENGTH ? 2192 : address == TOP_SYMBOL_LENGTH_LONG ? 2224 : -1;
    if (address == LANE_DELAY) return 0;
    if (address == LANE_THRESHOLD) return 32'h7FFF;
    if (address >= LANE_SHIFT && address <= LANE_SHIFT + 3) return address == LANE_SHIFT + 3 ? 12 : 8 + int'(address) - int'(LANE_SHIFT);
    if (address >= LANE_LENGTH && address <= LANE_LENGTH + 2) return 128 << (address - LANE_LENGTH);
    if (address >= LANE_GAIN && address <= LANE_INV_GAIN + 15) return 4096;
    return -1;
  endfunction

  // Setup lines for one node, or for every node with hop -1. A line that
  // writes the reset value into a register untouched since reset is left
  // out, because each ring access costs over 200 ns of simulated time.
  task automatic write_case_setup(input int hop);
    int          node;
    logic [7:0]  address;
    logic [15:0] data;
    for (int index = 0; index < case_setup_count; index++) begin
      node    = int'(case_setup[index][27:24]);
      address = case_setup[index][23:16];
      data    = case_setup[index][15:0];
      if (hop >= 0 && node != hop) continue;
      if (registers_at_reset && reset_value_of(node, address) == int'(data)) continue;
      ring_write(node, address, data);
    end
    registers_at_reset = 1'b0;
  endtask

  // Lanes are disabled before setup and enabled after it, with the streams
  // idle, so each pairing starts at sample 0 of both streams.
  task automatic apply_case_setup();
    for (int k = 0; k < 8; k++)
      if (lane_ctrl_shadow[k][0]) lane_ctrl_write(k, lane_ctrl_shadow[k] & ~CTRL_ENABLE);
    write_case_setup(-1);
    for (int k = 0; k < 8; k++)
      if (case_enable[0][k]) lane_ctrl_write(k, case_ctrl[k]);
  endtask

  // Re-enable with status cleared, for lanes in the mask.
  task automatic reenable_lanes(input logic [7:0] mask);
    for (int k = 0; k < 8; k++) begin
      if (!mask[k]) continue;
      lane_ctrl_write(k, case_ctrl[k] & ~CTRL_ENABLE);
      ring_write(k + 1, LANE_STATUS, 16'h000F);
    end
    for (int k = 0; k < 8; k++)
      if (mask[k]) lane_ctrl_write(k, case_ctrl[k]);
  endtask

  // Re-enable with status kept, for a new pass after a pass without faults.
  task automatic restart_lanes(input logic [7:0] mask);
    for (int k = 0; k < 8; k++)
      if (mask[k]) lane_ctrl_write(k, case_ctrl[k] & ~CTRL_ENABLE);
    for (int k = 0; k < 8; k++)
      if (mask[k]) lane_ctrl_write(k, case_ctrl[k]);
  endtask

  task automatic disable_lanes(input logic [7:0] mask);
    for (int k = 0; k < 8; k++)
      if (mask[k] && lane_ctrl_shadow[k][0]) lane_ctrl_write(k, lane_ctrl_shadow[k] & ~CTRL_ENABLE);
  endtask

  // ------------------------------------------------------------------------------
  //  Stream control
  // ------------------------------------------------------------------------------

  // Counters restart for a new pass over the vectors. limit -1 takes the case
  // length. Lanes outside the mask send nothing.
  task automatic prepare_streams(input logic [7:0] mask, input int limit);
    for (int k = 0; k < 8; k++) begin
      rx_mode[k]      = STREAM_IDLE;
      rx_sent[k]      = 0;
      rx_captured[k]  = 0;
      rx_length[k]    = case_rx_count[k] > 0 ? case_rx_count[k] : 1;
      rx_limit[k]     = !mask[k] ? 0 : limit < 0 ? case_rx_count[k] : limit;
      out_seen[k]     = 0;
      out_expected[k] = !mask[k] ? 0 : limit < 0 ? case_out_count[k] : limit;
      mismatches[k]   = 0;
      check_mode[k]   = CHECK_EXACT;
      check_until[k]  = 1.0e12;
      gap_max[k]      = 0;
      port_bound[k]   = 0;
    end
    ref_mode     = STREAM_IDLE;
    ref_sent     = 0;
    ref_captured = 0;
    ref_limit    = limit < 0 ? case_ref_count : limit;
    ref_watch    = mask;
  endtask

  // rx_lead_ns above zero starts the rx streams first, below zero the reference.
  task automatic start_streams(input logic [7:0] mask, input int mode, input real rx_lead_ns);
    if (rx_lead_ns >= 0.0) begin
      for (int k = 0; k < 8; k++) if (mask[k]) rx_mode[k] = mode;
      if (rx_lead_ns > 0.0) #(rx_lead_ns);
      ref_mode = mode;
    end else begin
      ref_mode = mode;
      #(-rx_lead_ns);
      for (int k = 0; k < 8; k++) if (mask[k]) rx_mode[k] = mode;
    end
  endtask

  function automatic bit streams_sent(input logic [7:0] mask);
    if (ref_sent < ref_limit) return 1'b0;
    for (int k = 0; k < 8; k++) if (mask[k] && rx_sent[k] < rx_limit[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit outputs_complete(input logic [7:0] mask);
    for (int k = 0; k < 8; k++) if (mask[k] && out_seen[k] < out_expected[k]) return 1'b0;
    return 1'b1;
  endfunction

  // Waits for every expected output, then for a quiet spell that would show
  // any extra one.
  real outputs_done_time = 0.0;

  task automatic wait_outputs(input logic [7:0] mask, input real timeout_ns);
    real limit_time;
    limit_time = $realtime + timeout_ns;
    while (!(streams_sent(mask) && outputs_complete(mask)) && $realtime < limit_time) #20.0;
    outputs_done_time = $realtime;
    if (!outputs_complete(mask) || !streams_sent(mask)) begin
      for (int k = 0; k < 8; k++)
        if (mask[k] && out_seen[k] < out_expected[k])
          fail($sformatf("case %s lane %0d: %0d of %0d outputs, %0d of %0d rx samples and %0d of %0d reference samples sent",
                         case_name, k, out_seen[k], out_expected[k], rx_sent[k], rx_limit[k], ref_sent, ref_limit));
    end
    wait_quiet(200);
    stop_streams();
  endtask

  task automatic wait_quiet(input int cycles);
    quiet_since = core_cycle;
    while (core_cycle - quiet_since < longint'(cycles)) @(negedge core_clk);
  endtask

  task automatic stop_streams();
    for (int k = 0; k < 8; k++) rx_mode[k] = STREAM_IDLE;
    ref_mode = STREAM_IDLE;
    @(negedge ref_clk);
  endtask

  // Counts and mismatches of a finished pass.
  task automatic check_outputs(input logic [7:0] mask, input string label);
    for (int k = 0; k < 8; k++) begin
      if (!mask[k]) continue;
      if (out_seen[k] != out_expected[k])
        fail($sformatf("%s lane %0d: %0d outputs, expected %0d", label, k, out_seen[k], out_expected[k]));
      if (mismatches[k] > 1)
        fail($sformatf("%s lane %0d: %0d mismatching outputs in all", label, k, mismatches[k]));
    end
  endtask

  // Expected register values of a finished case.
  task automatic check_case_status(input logic [7:0] mask);
    for (int k = 0; k < 8; k++) begin
      if (!mask[k]) continue;
      ring_expect(k + 1, LANE_STATUS, 16'h0000, $sformatf("%s lane %0d STATUS", case_name, k));
      ring_expect(k + 1, LANE_RECONVERGE_LAST, case_status[4 * k],
                  $sformatf("%s lane %0d RECONVERGE_LAST", case_name, k));
      ring_expect(k + 1, LANE_SNAPSHOT_VALID, case_status[4 * k + 1],
                  $sformatf("%s lane %0d SNAPSHOT_VALID", case_name, k));
      ring_expect(k + 1, LANE_SAMPLE_COUNT, case_status[4 * k + 2],
                  $sformatf("%s lane %0d SAMPLE_COUNT", case_name, k));
      ring_expect(k + 1, LANE_RESIDUAL, case_status[4 * k + 3],
                  $sformatf("%s lane %0d RESIDUAL", case_name, k));
    end
  endtask

  // RESTORE_LAST and RESTORE_MAX of every lane, exactly as the switches of
  // the pass give them, and zero in a lane without one. The port timing of
  // the switches bounds them as well.
  task automatic check_restore_figures(input logic [7:0] mask, output int largest);
    logic [15:0] last;
    logic [15:0] most;
    largest = 0;
    for (int k = 0; k < 8; k++) begin
      if (!mask[k]) continue;
      ring_read(k + 1, LANE_RESTORE_LAST, last);
      ring_read(k + 1, LANE_RESTORE_MAX, most);
      if (int'(most) > largest) largest = int'(most);
      if (restore_switches[k] == 0) begin
        if (last != 16'h0000 || most != 16'h0000)
          fail($sformatf("lane %0d RESTORE_LAST %0d and RESTORE_MAX %0d without a gain switch", k, last, most));
        continue;
      end
      if (int'(last) < restore_last_low[k] || int'(last) > restore_last_high[k])
        fail($sformatf("lane %0d RESTORE_LAST %0d, expected %0d from the last of %0d switches", k, last,
                       restore_last_low[k], restore_switches[k]));
      if (int'(most) < restore_max_low[k] || int'(most) > restore_max_high[k])
        fail($sformatf("lane %0d RESTORE_MAX %0d, expected %0d over %0d switches", k, most, restore_max_low[k],
                       restore_switches[k]));
      if (port_bound[k] > 0 && longint'(most) > port_bound[k])
        fail($sformatf("lane %0d RESTORE_MAX %0d exceeds the %0d cycles from the rx port write of a switch sample to the output after it",
                       k, most, port_bound[k]));
    end
  endtask

  // Reads and writes elsewhere leave RESTORE_MAX alone, and any write to it
  // clears it. The lanes are idle, so no restore lands in between.
  task automatic check_restore_max_clear(input logic [7:0] mask);
    logic [15:0] held;
    logic [15:0] last;
    for (int k = 0; k < 8; k++) begin
      if (!mask[k]) continue;
      ring_read(k + 1, LANE_RESTORE_MAX, held);
      if (held == 16'h0000) fail($sformatf("lane %0d RESTORE_MAX is zero after its switches", k));
      ring_read(k + 1, LANE_RESTORE_LAST, last);
      ring_expect(k + 1, LANE_RESTORE_MAX, held, "RESTORE_MAX read twice");
      ring_write(k + 1, LANE_RESTORE_LAST, 16'hFFFF);
      ring_write(k + 1, LANE_RECONVERGE_LAST, 16'h0000);
      ring_expect(k + 1, LANE_RESTORE_MAX, held, "RESTORE_MAX after writes to other registers");
      ring_write(k + 1, LANE_RESTORE_MAX, 16'h5A5A);
      restore_switches[k] = 0;
      ring_expect(k + 1, LANE_RESTORE_MAX, 16'h0000, "RESTORE_MAX after a write");
      ring_expect(k + 1, LANE_RESTORE_LAST, last, "RESTORE_LAST after a RESTORE_MAX write");
    end
  endtask

  function automatic longint largest_port_bound();
    longint largest = 0;
    for (int k = 0; k < 8; k++) if (port_bound[k] > largest) largest = port_bound[k];
    return largest;
  endfunction

  function automatic real pass_timeout(input int samples, input int mode);
    return real'(samples) * (mode == STREAM_RATED ? 2.0 * RX_PERIOD : 20.0 * core_period) + 20000.0;
  endfunction

  // A whole case, from setup to the compare of every output.
  task automatic run_case_pass(input int mode, input real rx_lead_ns);
    int longest;
    longest = case_ref_count;
    for (int k = 0; k < 8; k++) if (case_rx_count[k] > longest) longest = case_rx_count[k];
    prepare_streams(case_enable[0], -1);
    start_streams(case_enable[0], mode, rx_lead_ns);
    wait_outputs(case_enable[0], pass_timeout(longest, mode));
    check_outputs(case_enable[0], case_name);
  endtask
