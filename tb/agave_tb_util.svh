// ==============================================================================
//  agave_tb_util.svh    Failure reporting, random numbers and resets
// ==============================================================================

  // ------------------------------------------------------------------------------
  //  Reporting
  // ------------------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%s", message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  task automatic arm_watchdog(input real length_ns);
    watchdog_time = $realtime + length_ns;
  endtask

  // ------------------------------------------------------------------------------
  //  Random numbers
  // ------------------------------------------------------------------------------

  // Own generator, so a run repeats from its seed alone whatever the simulator
  // does with $urandom.
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 1000000) / 1000000.0;
  endfunction

  // ------------------------------------------------------------------------------
  //  Waiting
  // ------------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------------------------
  //  Resets
  // ------------------------------------------------------------------------------

  // A core reset clears RESTORE_LAST and RESTORE_MAX.
  function automatic void forget_restores();
    for (int k = 0; k < 8; k++) begin
      restore_switches[k] = 0;
      loads_held[k]       = 0;
      last_loads_held[k]  = 0;
    end
  endfunction

  task automatic assert_all_resets();
    forget_restores();
    core_rst_n = 1'b0;
    rx_rst_n   = 8'h00;
    ref_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  // Every reset starts together and each ends at its own minimum length.
  task automatic pulse_all_resets();
    assert_all_resets();
    fork
      begin
        #(RX_RESET_MIN);
        rx_rst_n  = 8'hFF;
        ref_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_MIN);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic pulse_core_reset();
    forget_restores();
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_ref_reset();
    ref_rst_n = 1'b0;
    #(REF_RESET_MIN);
    ref_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int lane_index);
    rx_rst_n[lane_index] = 1'b0;
    #(RX_RESET_MIN);
    rx_rst_n[lane_index] = 1'b1;
  endtask

  // Power-on: the resets are held, released, and the ring answers before any
  // traffic starts.
  task automatic power_on(input real length_ns);
    assert_all_resets();
    if (length_ns > 0.0) begin
      // The rx and reference resets end first, so they are over before the
      // core logic leaves reset and leave no sticky status behind.
      #(length_ns);
      rx_rst_n   = 8'hFF;
      ref_rst_n  = 1'b1;
      #(length_ns);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      pulse_all_resets();
    end
    wait_ring(16);
    $asserton;
    ring_monitor_on    = 1'b1;
    out_monitor_on     = 1'b1;
    registers_at_reset = 1'b1;
    for (int k = 0; k < 8; k++) lane_ctrl_shadow[k] = CTRL_DEFAULT;
    ring_expect(0, TOP_ID, ID_VALUE, "ID after power-on");
  endtask
