// Long underrun run

  localparam int UNDERRUN_LONG_MISSES = 40;
  // The router resumes after this many empty pops. Its late samples take about five periods at one a cycle, so
  // the chain misses two more inputs while they arrive, and they are all discarded.
  localparam int UNDERRUN_LONG_PAUSE = UNDERRUN_LONG_MISSES - 2;

  // pause the router for chain c on every antenna once input index is its next sample
  task automatic underrun_long_pause(int c, int index);
    bit stopped[4];
    for (int a = 0; a < 4; a++) stopped[a] = 0;
    while (!(stopped[0] && stopped[1] && stopped[2] && stopped[3])) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      for (int a = 0; a < 4; a++) begin
        if (!stopped[a] && stream_next[a][c] == index) begin
          stream_idle[a][c] = 1;
          stopped[a] = 1;
        end else if (!stopped[a] && stream_next[a][c] > index) begin
          fail($sformatf("bench: antenna %0d sent input %0d before the pause", a, index));
          stopped[a] = 1;
        end
      end
    end
  endtask

  // One chain of type 0 misses 40 inputs in a row while the router sends nothing of its tag. The router then
  // sends the late samples in stream order and goes back to the full lead. Every late sample must be discarded,
  // so input i is again stream sample i, and a boundary after the outage must carry its flag.
  task automatic test_underrun_long();
    int c;
    int index;
    int resume;
    int last_pop;
    int mismatches_before;
    int underruns_before[4];
    int ready_low_before[4];
    int value;
    bit caught_up;
    bring_up(304, 312, 3, 1);
    c = 1;
    load_coefficients(0, c, 0);
    configure_chain(c, 5, 0, 0, frequency_word(1.7e6), 16'h6000);
    standard_chain_plan(c, 131, 9, 12000);
    arm_handover(1, c, 0, 0, 1);
    wait_until_period(model.boundary_of(1) + 4);
    note($sformatf("chain %0d audible from period %0d, next boundary in period %0d", c, model.boundary_of(1),
                   model.boundary_of(2)));

    // stop the router for the chain's tag
    for (int a = 0; a < 4; a++) begin
      underruns_before[a] = model.underrun_events[a];
      ready_low_before[a] = ready_low_cycles[a];
    end
    index = stream_next[0][c] + 2;
    underrun_long_pause(c, index);
    last_pop = model.start_period[c] + 4 + 2 * (index + UNDERRUN_LONG_MISSES - 1);
    if (model.start_period[c] + 24 + 2 * (index + UNDERRUN_LONG_MISSES) + 11 >= model.boundary_of(2) - 20) begin
      fail("bench: the outage reaches the next boundary");
    end
    resume = model.start_period[c] + 4 + 2 * (index + UNDERRUN_LONG_PAUSE - 1) + 1;
    note($sformatf("router paused for tag 5 from input %0d, %0d empty pops up to period %0d", index,
                   UNDERRUN_LONG_PAUSE, resume - 1));

    // resume with the late samples, whose deadlines lie behind
    while (pin_period() < resume) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
    end
    mismatches_before = mismatches;
    for (int a = 0; a < 4; a++) begin
      stream_missed[a][c] = 1;
      stream_idle[a][c] = 0;
    end
    note($sformatf("router resumed in period %0d with input %0d", pin_period(), index));

    // check deadlines again once the router is back at the full lead
    caught_up = 0;
    while (!caught_up) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      caught_up = 1;
      for (int a = 0; a < 4; a++) begin
        if (stream_next[a][c] < index + UNDERRUN_LONG_MISSES + 9) caught_up = 0;
      end
      if (pin_period() > last_pop + 40) break;
    end
    for (int a = 0; a < 4; a++) stream_missed[a][c] = 0;
    note($sformatf("router back at the full lead in period %0d", pin_period()));
    for (int a = 0; a < 4; a++) begin
      if (model.underrun_events[a] - underruns_before[a] != UNDERRUN_LONG_MISSES) begin
        fail($sformatf("bench: antenna %0d missed %0d inputs in the model, expected %0d", a,
                       model.underrun_events[a] - underruns_before[a], UNDERRUN_LONG_MISSES));
      end
      if (model.discard[a][c] != 0) fail($sformatf("bench: antenna %0d has discards pending in the model", a));
    end

    // run past the next boundary, whose flag sample came after the late ones
    wait_until_period(model.boundary_of(2) + 40);
    note($sformatf("%0d egress samples differ from the model since the router resumed",
                   mismatches - mismatches_before));
    if (mismatches != mismatches_before) begin
      fail({$sformatf("underrun of %0d inputs: %0d egress samples differ from the model after the late samples. ",
                      UNDERRUN_LONG_MISSES, mismatches - mismatches_before),
            "An underrun discards the next sample of its tag once for each missed sample, so the stream keeps its ",
            "sample count."});
    end
    for (int a = 0; a < 4; a++) begin
      if (ready_low_cycles[a] != ready_low_before[a]) begin
        fail({$sformatf("underrun of %0d inputs: ing%0d_ready low for %0d cycles after it. ", UNDERRUN_LONG_MISSES,
                        a, ready_low_cycles[a] - ready_low_before[a]),
              "A router that keeps to the lead never sees ready at 0 outside reset."});
      end
    end

    // underrun flagged, no symbol error
    check_part_status("underrun_long");
    for (int a = 0; a < 4; a++) begin
      read_reg(ADDR_PART + (a << 10) + CFG_PART_STATUS, value);
      if (!value[c]) fail($sformatf("PART_STATUS.underrun[%0d] of antenna %0d not set after the underrun", c, a));
    end
    read_reg(ADDR_SCHED_STATUS, value);
    if (value[11:8] != 0) begin
      fail({$sformatf("underrun of %0d inputs: SCHED_STATUS.symbol_error is 0x%0h. ", UNDERRUN_LONG_MISSES,
                      value[11:8]),
            "With one discard for each missed sample, input i is again stream sample i and the flags stay on the ",
            "boundaries."});
    end
    check_sched_status("underrun_long");
  endtask
