// Chain configuration write against a start

  localparam int RETYPE_RACE_ROUNDS = 6;
  localparam real RETYPE_RACE_EARLIEST_NS = 195.0;
  localparam real RETYPE_RACE_LATEST_NS = 120.0;

  // Queue a CHAIN_CFG[c] write whose header is sampled at ring_in ahead ns before the start of period
  // start at the partition's pins, which is edge 19 + 9 start. The ring_clk edge closest to that time within
  // 120 to 195 ns takes it, and lead gives the time it was sampled.
  task automatic retype_race_send(int c, int word, int start, real ahead, output int id, output real lead);
    real first_edge;
    real cycle_ns;
    real period_edge;
    real ring_edge;
    real header_time;
    int cycle;

    // time of the period's first edge from two core_clk falling edges
    wait_until_period(start - 6);
    @(negedge core_clk);
    first_edge = $realtime;
    cycle = core_cycle;
    @(negedge core_clk);
    cycle_ns = $realtime - first_edge;
    period_edge = first_edge + cycle_ns / 2.0 + real'(core_release_cycle + 18 + 9 * start - cycle - 1) * cycle_ns;

    // pick the ring_clk edge
    @(posedge ring_clk);
    ring_edge = $realtime;
    header_time = ring_edge + 20.0 * $floor((period_edge - ahead - ring_edge) / 20.0 + 0.5);
    if (period_edge - header_time < RETYPE_RACE_LATEST_NS) header_time -= 20.0;
    if (period_edge - header_time > RETYPE_RACE_EARLIEST_NS) header_time += 20.0;

    // queue it one ring_clk cycle ahead, so that the next falling edge drives the header
    while ($realtime < header_time - 25.0) @(posedge ring_clk);
    id = queue_packet(NODE, OP_WRITE, ADDR_PART + c, word, 0);
    @(posedge ring_clk);
    lead = period_edge - $realtime;
    if (!ring_in_valid || ring_in_packet != id || ring_in_position != 0) begin
      fail($sformatf("bench: CHAIN_CFG[%0d] header not at ring_in %0.1f ns before period %0d", c, lead, start));
    end
    if (lead < RETYPE_RACE_LATEST_NS - 1.0 || lead > RETYPE_RACE_EARLIEST_NS + 1.0) begin
      fail($sformatf("bench: CHAIN_CFG[%0d] header sampled %0.1f ns before period %0d, outside the window", c, lead,
                     start));
    end
  endtask

  // Hold the model's CHAIN_CFG[c] at word until it has decided the start in period start. The model takes a
  // write when its answer is back at ring_out and decides at the start of the period at the ingress pins, so it
  // would see a write first that reaches the core after the scheduler's decision at the end of period start - 1.
  task automatic retype_race_hold(int c, int word, int start);
    int written;
    bit pending;
    pending = 0;
    while (model.period <= start) begin
      @(negedge ring_clk);
      #0.001;
      if (model.chain_cfg_word(c) != word) begin
        written = model.chain_cfg_word(c);
        pending = 1;
        model.partition_write(c, word[15:0]);
      end
    end
    if (pending) model.partition_write(c, written[15:0]);
  endtask

  // Read the status after the boundary, report what differs from the model, and clear the sticky bits
  task automatic retype_race_verdict(string what, string rule, int c, int word, int mismatches_before,
                                     int ready_low_before);
    int sched;
    int part;
    int image;
    int ready_low;
    string problems;
    problems = "";
    if (mismatches != mismatches_before) begin
      problems = {problems, $sformatf(" %0d egress samples differ from the model,", mismatches - mismatches_before)};
    end
    ready_low = ready_low_cycles[0] + ready_low_cycles[1] + ready_low_cycles[2] + ready_low_cycles[3];
    if (ready_low != ready_low_before) begin
      problems = {problems, $sformatf(" ing_ready low for %0d antenna cycles,", ready_low - ready_low_before)};
    end
    settle_snapshot();
    read_reg(ADDR_SCHED_STATUS, sched);
    if ((sched & 16'h0F1F) != model.sched_status()) begin
      problems = {problems, $sformatf(" SCHED_STATUS 0x%04h (symbol_error 0x%0h), expected 0x%04h,", sched,
                                      (sched >> 8) & 4'hF, model.sched_status())};
    end
    for (int a = 0; a < 4; a++) begin
      read_reg(ADDR_PART + (a << 10) + CFG_PART_STATUS, part);
      if ((part & 16'hFF1F) != model.part_status(a)) begin
        problems = {problems, $sformatf(" PART_STATUS of antenna %0d 0x%04h (underrun 0x%0h), expected 0x%04h,", a,
                                        part, part & 4'hF, model.part_status(a))};
      end
    end
    read_reg(ADDR_PART + c, image);
    if (image != word) begin
      problems = {problems, $sformatf(" CHAIN_CFG[%0d] reads 0x%04h, expected 0x%04h,", c, image, word)};
    end
    if (problems != "") begin
      // keep every verdict in the log once the bench has stopped printing errors
      if (reported >= 40) note($sformatf("ERROR %s:%s %s", what, problems, rule));
      fail($sformatf("%s:%s %s", what, problems, rule));
    end else begin
      note($sformatf("%s: egress, ready, SCHED_STATUS 0x%04h and PART_STATUS as the model", what, sched));
    end
    write_reg(ADDR_SCHED_STATUS, 16'h0F1C);
    write_reg(ADDR_PART + CFG_PART_STATUS, 16'h001F);
  endtask

  // Start chain c as type 0 for symbol, with the other chain as the old one after the first round, and write
  // CHAIN_CFG[c] as type 1 with the same tag just after the scheduler has decided the start.
  task automatic retype_race_round(int round, int symbol, real ahead);
    int c;
    int tag;
    int start;
    int boundary;
    int id;
    int mismatches_before;
    int ready_low_before;
    real lead;
    string what;
    c = round % 2;
    tag = c + 1;

    // arm with CHAIN_CFG[c] at type 0
    wait_handover_idle();
    write_reg(ADDR_PART + c, tag);
    arm_handover(1, c, round > 0, 1 - c, symbol);
    start = handover_start(1, c, symbol);
    boundary = model.boundary_of(symbol);
    mismatches_before = mismatches;
    ready_low_before = ready_low_cycles[0] + ready_low_cycles[1] + ready_low_cycles[2] + ready_low_cycles[3];

    // type 1 after the decision, which the model must not see before its start
    retype_race_send(c, (1 << 4) | tag, start, ahead, id, lead);
    retype_race_hold(c, tag, start);
    if (!model.running[c] || model.start_period[c] != start || model.run_type[c] != 0) begin
      fail($sformatf("bench: model did not start chain %0d as type 0 in period %0d", c, start));
    end
    wait_packet(id);
    if (!packets[id].done) fail($sformatf("bench: CHAIN_CFG[%0d] write refused", c));
    what = $sformatf("round %0d, CHAIN_CFG[%0d] type 1 sampled at ring_in %0.1f ns before period %0d", round, c, lead,
                     start);
    note($sformatf("%s, in which chain %0d starts as type 0 for symbol %0d (boundary %0d)", what, c, symbol,
                   boundary));

    // past the boundary and the fade-in
    wait_until_period(boundary + 60);
    retype_race_verdict(what, {$sformatf("the chain must run as type 0 from period %0d, the type in CHAIN_CFG", start),
                               " when the scheduler decided its start, and the write must wait for its next start",
                               " (interface specification: Handover commands; Partition registers, CHAIN_CFG)"}, c,
                        (1 << 4) | tag, mismatches_before, ready_low_before);
  endtask

  // Start chain c again without a new write, so that it runs as type 1
  task automatic retype_race_next_start(int c, int symbol);
    int start;
    int boundary;
    int mismatches_before;
    int ready_low_before;
    string what;
    wait_handover_idle();
    arm_handover(1, c, 1, 1 - c, symbol);
    start = handover_start(1, c, symbol);
    boundary = model.boundary_of(symbol);
    mismatches_before = mismatches;
    ready_low_before = ready_low_cycles[0] + ready_low_cycles[1] + ready_low_cycles[2] + ready_low_cycles[3];
    wait_until_period(start + 1);
    if (!model.running[c] || model.start_period[c] != start || model.run_type[c] != 1) begin
      fail($sformatf("bench: model did not start chain %0d as type 1 in period %0d", c, start));
    end
    what = $sformatf("next start of chain %0d, as type 1 in period %0d for symbol %0d", c, start, symbol);
    note(what);
    wait_until_period(boundary + 60);
    retype_race_verdict(what, {"a CHAIN_CFG write while the chain runs must take effect at its next start",
                               " (interface specification: Partition registers, CHAIN_CFG)"}, c, (1 << 4) | (c + 1),
                        mismatches_before, ready_low_before);
  endtask

  // CHAIN_CFG type written in the periods between a start decision and the start at the partitions
  task automatic test_retype_race();
    real ahead[RETYPE_RACE_ROUNDS] = '{124.0, 138.0, 152.0, 166.0, 180.0, 194.0};
    bring_up(304, 312, 3, 1);
    load_coefficients(0, 0, 0);
    load_coefficients(0, 1, 0);
    configure_chain(0, 1, 0, 0, frequency_word(-1.9e6), 16'h6000);
    configure_chain(1, 2, 0, 0, frequency_word(2.4e6), 16'h6000);
    standard_chain_plan(0, 161, 3, 11000);
    standard_chain_plan(1, 162, 3, 11000);

    // one start a symbol, chains 0 and 1 in turn, the first an add and the others retunes
    for (int round = 0; round < RETYPE_RACE_ROUNDS; round++) retype_race_round(round, round + 1, ahead[round]);

    // chain 0 again, on the type of its last race write
    retype_race_next_start(0, RETYPE_RACE_ROUNDS + 1);
  endtask
