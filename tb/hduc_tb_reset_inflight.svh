// Acknowledged SRAM writes across a core reset

  localparam real RESET_INFLIGHT_RING_PERIOD_NS = 20.0;
  // Part A resets 0 to 114 ns after the done header, a step shorter than one core cycle
  localparam int RESET_INFLIGHT_STEPS = 20;
  localparam real RESET_INFLIGHT_STEP_NS = 6.0;
  localparam int RESET_INFLIGHT_ENTRY = 243;
  localparam int RESET_INFLIGHT_ENTRY_LOW = 16'h0040;
  localparam int RESET_INFLIGHT_ENTRY_HIGH = 16'h7D9A;
  // Part B samples the high half's header in the first cycle of a period and resets the core 80 ns after its done
  // header, so that the entry can still wait for slot 8 at the reset.
  localparam int RESET_INFLIGHT_PHASE = 0;
  localparam real RESET_INFLIGHT_DELAY_NS = 80.0;

  // times of the last core_clk edge and of the ring_clk edge that samples each header
  realtime reset_inflight_core_edge = 0.0;
  realtime reset_inflight_sample_time[int];

  always @(posedge core_clk) reset_inflight_core_edge = $realtime;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_packet >= 0 && ring_in_position == 0) begin
      reset_inflight_sample_time[ring_in_packet] = $realtime;
    end
  end

  // coefficient slot k of Part A: bank 1, chain 2 for slots 0 to 9 and chain 3 for 10 to 19
  function automatic int reset_inflight_chain(int k);
    return 2 + k / 10;
  endfunction

  function automatic int reset_inflight_stage(int k);
    return (k % 10 < 6) ? 0 : (k % 10 < 8) ? 1 : 2;
  endfunction

  function automatic int reset_inflight_index(int k);
    return (k % 10 < 6) ? k % 10 : (k % 10 < 8) ? k % 10 - 6 : k % 10 - 8;
  endfunction

  function automatic int reset_inflight_address(int k);
    return ADDR_PART + CFG_COEF + (1 << 8) + (reset_inflight_chain(k) << 6) + (reset_inflight_stage(k) << 3)
           + reset_inflight_index(k);
  endfunction

  // a value far from the half-band one that load_coefficients leaves, and the reported one at 0x1389
  function automatic int reset_inflight_value(int k);
    int old_value;
    if (reset_inflight_address(k) == 16'h1389) return 16'hFFD1;
    old_value = halfband_coef(stage_pairs(reset_inflight_stage(k)), reset_inflight_index(k));
    return ((old_value > 0) ? old_value - 16000 : old_value + 16000) & 16'hFFFF;
  endfunction

  // wait for a ring_clk edge after which the next one, which samples a queued header, is in cycle phase of a period
  task automatic reset_inflight_align(int phase);
    int cycle;
    forever begin
      @(posedge ring_clk);
      #0.01;
      cycle = core_cycle + int'($floor(($realtime - 0.01 + RESET_INFLIGHT_RING_PERIOD_NS - reset_inflight_core_edge)
                                       / core_period_ns));
      if (((cycle - period_base) % 9 + 9) % 9 == phase) break;
    end
  endtask

  // Send one write, assert the core reset delay ns after the ring_clk edge at which its done header leaves
  // ring_out, and release it after the minimum length. Read RING_STATUS after the first pass and clear it.
  task automatic reset_inflight_write(int address, int data, real delay, int phase, output bit reported);
    int id;
    int value;
    bit done;
    realtime decision;
    if (phase >= 0) reset_inflight_align(phase);
    ring_loose = 1;
    id = queue_packet(NODE, OP_WRITE, address, data, 0);
    ring_loose = 0;
    while (!reset_inflight_sample_time.exists(id)) @(posedge ring_clk);

    // reset after the decision, 3 ring_clk cycles after the sampling edge
    decision = reset_inflight_sample_time[id] + 3.0 * RESET_INFLIGHT_RING_PERIOD_NS;
    if (decision + delay > $realtime) #(decision + delay - $realtime);
    model.write(address, data);
    ring_loose = 1;
    assert_core_reset();
    wait_ns(RESET_MIN_NS);
    wait_packet(id);
    release_core_reset();
    ring_loose = 0;
    if (!packets[id].done) begin
      fail($sformatf("bench: write of 0x%04h to 0x%04h came back without done", data, address));
    end

    // status after the first pass
    wait_timeline();
    wait_snapshot();
    ring_loose = 1;
    ring_read(ADDR_RING_STATUS, done, value);
    ring_loose = 0;
    reported = value[0];
    ring.refused_sticky = value[0];
    ring.overflow_sticky = value[1];
    write_reg(ADDR_RING_STATUS, 16'h0003);
  endtask

  // compare the egress mismatches since first with none
  task automatic reset_inflight_clean(int first, string what, string rule, output bit clean);
    clean = (mismatches == first);
    if (clean) note($sformatf("%s: egress as written", what));
    else fail($sformatf("Resets: %s, and %0d egress samples differ from the written values, but %s", what,
                        mismatches - first, rule));
  endtask

  task automatic test_reset_inflight();
    bit reported;
    bit table_reported;
    bit chain_clean;
    bit clean;
    int first;
    string kept[2];
    string rule;
    rule = {"every write whose packet came back with done is either executed exactly once or reported in ",
            "RING_STATUS[0]"};
    bring_up(304, 312, 3, 1);
    load_coefficients(1, 2, 0);
    load_coefficients(1, 3, 0);

    // Part B: a table entry while chain 3 is audible, so that its high half waits for slot 8
    configure_chain(3, 4, 0, 1, frequency_word(2.1e6), 16'h6000);
    standard_chain_plan(3, 161, 3, 12000);
    add_carrier(3, 1);
    write_reg(ADDR_TABLE + 2 * RESET_INFLIGHT_ENTRY, RESET_INFLIGHT_ENTRY_LOW);
    reset_inflight_write(ADDR_TABLE + 2 * RESET_INFLIGHT_ENTRY + 1, RESET_INFLIGHT_ENTRY_HIGH,
                         RESET_INFLIGHT_DELAY_NS, RESET_INFLIGHT_PHASE, table_reported);
    note($sformatf("TABLE_HI[%0d] = 0x%04h, core reset %0.0f ns after its done header: RING_STATUS[0] %0d",
                   RESET_INFLIGHT_ENTRY, RESET_INFLIGHT_ENTRY_HIGH, RESET_INFLIGHT_DELAY_NS, table_reported));
    // reload a reported write, as the host does
    if (table_reported) begin
      write_reg(ADDR_TABLE + 2 * RESET_INFLIGHT_ENTRY, RESET_INFLIGHT_ENTRY_LOW);
      write_reg(ADDR_TABLE + 2 * RESET_INFLIGHT_ENTRY + 1, RESET_INFLIGHT_ENTRY_HIGH);
    end

    // Part A: one coefficient write with no chain running, reset at each delay
    for (int k = 0; k < RESET_INFLIGHT_STEPS; k++) begin
      real delay;
      delay = RESET_INFLIGHT_STEP_NS * real'(k);
      reset_inflight_write(reset_inflight_address(k), reset_inflight_value(k), delay, -1, reported);
      note($sformatf("COEF 0x%04h = 0x%04h, core reset %0.0f ns after its done header: RING_STATUS[0] %0d",
                     reset_inflight_address(k), reset_inflight_value(k), delay, reported));
      if (reported) write_reg(reset_inflight_address(k), reset_inflight_value(k));
      else kept[k / 10] = {kept[k / 10], $sformatf(" %0.0f", delay)};
    end
    for (int c = 0; c < 2; c++) if (kept[c] == "") kept[c] = " none";

    // Chain 2 starts at phase 0 and steps 4 periods an entry, so its cosine reads entry 243 in periods 48 to 51
    // after its boundary and no other lookup before chain 3's boundary does. Chain 3 at 0 Hz reads entries 0
    // and 255 only.
    program_symbols(304, 312, 3);
    configure_chain(2, 3, 2, 1, 32'h0010_0000, 16'h6000);
    standard_chain_plan(2, 162, 3, 12000);
    configure_chain(3, 4, 2, 1, 0, 16'h6000);
    standard_chain_plan(3, 163, 3, 12000);

    // coefficients of chain 2, then table entry 243
    first = mismatches;
    arm_handover(1, 2, 0, 0, 1);
    wait_until_period(model.boundary_of(1) + 46);
    reset_inflight_clean(first, {"COEF writes to chain 2 came back with done and RING_STATUS[0] stayed 0 at core ",
                                 $sformatf("resets (ns after the done header:%s)", kept[0])}, rule, chain_clean);
    first = mismatches;
    wait_handover_idle();
    wait_periods(6);
    if (table_reported) begin
      reset_inflight_clean(first, $sformatf("TABLE_HI[%0d] was reloaded after RING_STATUS[0] reported it",
                                            RESET_INFLIGHT_ENTRY), rule, clean);
    end else if (chain_clean) begin
      reset_inflight_clean(first, {$sformatf("TABLE_HI[%0d] came back with done and RING_STATUS[0] stayed 0 ",
                                             RESET_INFLIGHT_ENTRY),
                                   $sformatf("after a core reset %0.0f ns after the done header",
                                             RESET_INFLIGHT_DELAY_NS)}, rule, clean);
    end else begin
      note($sformatf("TABLE_HI[%0d] not judged, because chain 2 already differs", RESET_INFLIGHT_ENTRY));
    end

    // coefficients of chain 3
    first = mismatches;
    add_carrier(3, 2);
    wait_periods(6);
    reset_inflight_clean(first, {"COEF writes to chain 3 came back with done and RING_STATUS[0] stayed 0 at core ",
                                 $sformatf("resets (ns after the done header:%s)", kept[1])}, rule, clean);
  endtask
