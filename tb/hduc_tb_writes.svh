// Write order, write FIFO, discard and coefficient bank runs

  // write a register in back-to-back packets, then read it in the next one
  task automatic write_twice(int address, int first, int second);
    int id;
    id = queue_packet(NODE, OP_WRITE, address, first, 0);
    id = queue_packet(NODE, OP_WRITE, address, second, 0);
    id = queue_packet(NODE, OP_READ, address, 0, 0);
    wait_packet(id);
    if (packets[id].read_data != second) begin
      fail($sformatf("write order: 0x%04h read back 0x%04h after 0x%04h and 0x%04h", address, packets[id].read_data,
                     first, second));
    end
  endtask

  task automatic ring_reset_and_snapshot();
    wait_ns(2000.0);
    assert_ring_reset();
    wait_ns(RESET_MIN_NS);
    release_ring_reset();
    wait_snapshot();
  endtask

  // back-to-back writes to core registers and to RING_STATUS
  task automatic test_write_order();
    int id;
    int value;
    int symbol;
    bringup_with_one_chain();

    // gain and frequency of a chain in its warm-up, which is running but not yet heard
    load_coefficients(0, 1, 0);
    configure_chain(1, 2, 0, 0, frequency_word(-2.2e6), 16'h2000);
    standard_chain_plan(1, 101, 3, 12000);
    arm_handover(1, 1, 0, 0, model.symbol + 2);
    while (!model.running[1]) @(negedge core_clk);
    write_twice(ADDR_GAIN + 1, 16'h3000, 16'h7000);
    write_twice(2, frequency_word(3.1e6) & 16'hFFFF, frequency_word(-1.7e6) & 16'hFFFF);
    write_twice(3, (frequency_word(3.1e6) >> 16) & 16'hFFFF, (frequency_word(-1.7e6) >> 16) & 16'hFFFF);
    if (model.period >= model.ho_boundary - 4) fail("bench: chain 1 became audible before its writes");
    note($sformatf("chain 1 gain and frequency written twice in its warm-up, audible from period %0d",
                   model.ho_boundary));
    wait_handover_idle();
    wait_periods(60);

    // symbol length that the next short symbol latches
    wait_symbol_position(30, 100);
    if ((model.symbol + 1) % 3 == 0) begin
      wait_periods(model.sym_length - 50);
      wait_symbol_position(30, 100);
    end
    symbol = model.symbol;
    write_twice(ADDR_SYM_LEN, 340, 320);
    note($sformatf("SYM_LEN written twice in symbol %0d", symbol));
    if (model.boundary_of(symbol + 2) - model.boundary_of(symbol + 1) != 320) begin
      fail("bench: symbol after the writes is not 320 periods long");
    end
    load_coefficients(0, 2, 0);
    configure_chain(2, 3, 0, 0, frequency_word(4.3e6), 16'h5000);
    standard_chain_plan(2, 102, 3, 12000);
    add_carrier(2, symbol + 2);
    wait_periods(40);

    // core values through a fresh snapshot
    ring_reset_and_snapshot();
    read_images();
    note("core registers hold the later values after a new snapshot");

    // RING_STATUS set and clear in either order, during a core reset
    assert_core_reset();
    wait_ns(200.0);
    id = queue_packet(NODE, OP_WRITE, ADDR_GAIN + 3, 16'h1111, 0);
    id = queue_packet(NODE, OP_WRITE, ADDR_RING_STATUS, 16'h0001, 0);
    id = queue_packet(NODE, OP_READ, ADDR_RING_STATUS, 0, 0);
    wait_packet(id);
    if (packets[id].read_data != 0) begin
      fail($sformatf("RING_STATUS 0x%04h after refusal then clear", packets[id].read_data));
    end
    id = queue_packet(NODE, OP_WRITE, ADDR_RING_STATUS, 16'h0001, 0);
    id = queue_packet(NODE, OP_WRITE, ADDR_GAIN + 3, 16'h2222, 0);
    id = queue_packet(NODE, OP_READ, ADDR_RING_STATUS, 0, 0);
    wait_packet(id);
    if (packets[id].read_data != 1) begin
      fail($sformatf("RING_STATUS 0x%04h after clear then refusal", packets[id].read_data));
    end
    id = queue_packet(NODE, OP_WRITE, ADDR_RING_STATUS, 16'h0001, 0);
    id = queue_packet(NODE, OP_WRITE, ADDR_RING_STATUS, 16'h0002, 0);
    id = queue_packet(NODE, OP_READ, ADDR_RING_STATUS, 0, 0);
    wait_packet(id);
    if (packets[id].read_data != 0) fail($sformatf("RING_STATUS 0x%04h after two clears", packets[id].read_data));
    note("RING_STATUS follows packet order");
    wait_ns(RESET_MIN_NS);
    release_core_reset();
    wait_timeline();
    wait_snapshot();
    read_reg(ADDR_RING_STATUS, value);
    wait_periods(20);
  endtask

  // table high halves back to back until the write FIFO is full
  task automatic test_fifo_full();
    int entry;
    int first;
    int last;
    int id;
    int value;
    int refused;
    int first_refused;
    bit refused_before;
    bring_up(304, 312, 3, 1);
    load_coefficients(0, 3, 0);
    load_coefficients(0, 0, 0);

    // chain 3 heard at 0 Hz, which reads only table entries 0 and 255
    configure_chain(3, 4, 0, 0, 0, 16'h6000);
    standard_chain_plan(3, 111, 3, 9000);
    add_carrier(3, 1);

    // two passes over the table with GAIN[1] writes between them
    refused_before = ring.refused_sticky;
    ring_loose = 1;
    first = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2, FLAT_SLOPE, 0);
    for (int k = 0; k < 380; k++) begin
      entry = 1 + k % 254;
      if (k < 254) value = upper16(modified_table_entry(entry));
      else value = upper16(intended_table_entry(entry)) / 2 + entry;
      last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * entry + 1, value & 16'hFFFF, 0);
      if (k % 29 == 28) last = queue_packet(NODE, OP_WRITE, ADDR_GAIN + 1, 16'h1000 + k, 0);
    end
    ring_loose = 0;
    wait_packet(last);

    // answers: done up to the first refusal, then about one write in 13 refused
    refused = 0;
    first_refused = -1;
    for (id = first; id <= last; id++) begin
      if (packets[id].error) begin
        note($sformatf("write %0d to 0x%04h refused", id - first, packets[id].address));
        refused++;
        if (first_refused < 0) first_refused = id - first;
      end
    end
    note($sformatf("%0d writes back to back: %0d refused, the first one being write %0d, GAIN[1] now 0x%04h",
                   last - first + 1, refused, first_refused, model.gain[1]));
    if (refused == 0) fail("no write found the write FIFO full");
    if (first_refused >= 0 && (first_refused < 60 || first_refused > 200)) begin
      fail($sformatf("first write refused for a full FIFO was write %0d, expected about 100", first_refused));
    end
    if (refused > (last - first + 1 - first_refused) / 8) begin
      fail($sformatf("%0d writes refused after the FIFO filled", refused));
    end

    // a full FIFO sets RING_STATUS[1] and not RING_STATUS[0]
    ring.refused_sticky = refused_before;
    ring.overflow_sticky = (refused > 0);
    read_reg(ADDR_RING_STATUS, value);
    if (value != 16'h0006) fail($sformatf("RING_STATUS 0x%04h after the FIFO was full, expected 0x0006", value));
    write_reg(ADDR_RING_STATUS, 16'h0002);
    read_reg(ADDR_RING_STATUS, value);

    // core values through a fresh snapshot
    ring_reset_and_snapshot();
    read_images();

    // sweep the table with chain 0 at full scale
    configure_chain(0, 1, 0, 0, frequency_word(1.2345678e6), 16'h7000);
    standard_chain_plan(0, 112, 3, 12000);
    add_carrier(0, model.symbol + 2);
    wait_periods(400);
    check_part_status("fifo_full");
    check_sched_status("fifo_full");
  endtask

  // Pin cycle, counted from period_base, in which chain c pops its FIFO in period p. The engine serves chain
  // decode_chain in each cycle, which counts from the first cycle after the partition's reset, and pops in the
  // chain's first turn of the period.
  function automatic int pop_cycle(int c, int p);
    return 2 + 9 * p + ((c - 3 - p) % 4 + 4) % 4;
  endfunction

  // drive one sample of the stream at the pins in this cycle
  function automatic void drive_stream_sample(int a, int c, int index);
    int data;
    int when;
    bit flag;
    data = stream_sample(a, c, index);
    when = stream_start[a][c] + 24 + stream_ratio[a][c] * index + stream_delay[a][c];
    flag = model.is_boundary(when);
    ing_valid[a] = 1;
    ing_data[32 * a +: 32] = data;
    ing_slot[3 * a +: 3] = 3'(stream_tag[a][c]);
    ing_symbol[a] = flag;
    model.ingress(a, stream_tag[a][c], data, flag, pin_period());
  endfunction

  // Underrun of input i, then sample i written into the FIFO in the cycle of the pop of input i + 1
  task automatic test_discard_race();
    int c;
    int index;
    int pop_period;
    int target;
    int offset[4] = '{0, -1, 1, -3};
    bit stopped[4];
    bring_up(304, 312, 3, 1);
    c = 2;
    load_coefficients(0, c, 0);
    configure_chain(c, 3, 1, 0, frequency_word(2.7e6), 16'h6000);
    standard_chain_plan(c, 121, 3, 12000);
    add_carrier(c, 1);
    wait_periods(80);

    // stop every antenna's stream before input index
    index = stream_next[0][c] + 2;
    for (int a = 0; a < 4; a++) stopped[a] = 0;
    while (!(stopped[0] && stopped[1] && stopped[2] && stopped[3])) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      for (int a = 0; a < 4; a++) begin
        if (!stopped[a] && stream_next[a][c] == index) begin
          stream_idle[a][c] = 1;
          stopped[a] = 1;
        end else if (!stopped[a] && stream_next[a][c] > index) begin
          fail($sformatf("bench: antenna %0d sent input %0d before the stop", a, index));
          stopped[a] = 1;
        end
      end
    end
    pop_period = model.start_period[c] + 4 + stream_ratio[0][c] * (index + 1);
    target = pop_cycle(c, pop_period);
    note($sformatf("input %0d of chain %0d missed, sample %0d to arrive with the pop of period %0d (cycle %0d)",
                   index, c, index, pop_period, target));

    // the late sample on each antenna, at the pop cycle or next to it
    for (int step = -3; step <= 3; step++) begin
      while (core_cycle - period_base < target + step) @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (core_cycle - period_base != target + step) fail("bench: discard race cycle missed");
      for (int a = 0; a < 4; a++) begin
        if (!ing_ready[a]) fail($sformatf("ing%0d_ready low in the discard race", a));
        if (step == offset[a]) drive_stream_sample(a, c, index);
        if (step == 3) drive_stream_sample(a, c, index + 1);
      end
    end
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    for (int a = 0; a < 4; a++) begin
      stream_next[a][c] = index + 2;
      stream_idle[a][c] = 0;
    end
    wait_periods(120);
    check_part_status("discard_race");
    check_sched_status("discard_race");
    write_reg(ADDR_PART + CFG_PART_STATUS, 16'h00FF);
    late_sample_at_pop(c);
    wait_periods(120);
    check_part_status("late sample at the pop");
    check_sched_status("late sample at the pop");
  endtask

  // Input i missed with no discard pending, and sample i written into the FIFO in the cycle of that pop or later.
  // The arriving sample is the missed one and is discarded, so input i + 1 takes sample i + 1.
  task automatic late_sample_at_pop(int c);
    int index;
    int pop_period;
    int target;
    int offset[4] = '{0, 1, 2, 4};
    bit stopped[4];
    index = stream_next[0][c] + 2;
    for (int a = 0; a < 4; a++) stopped[a] = 0;
    while (!(stopped[0] && stopped[1] && stopped[2] && stopped[3])) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      for (int a = 0; a < 4; a++) begin
        if (!stopped[a] && stream_next[a][c] == index) begin
          stream_idle[a][c] = 1;
          stopped[a] = 1;
        end else if (!stopped[a] && stream_next[a][c] > index) begin
          fail($sformatf("bench: antenna %0d sent input %0d before the stop", a, index));
          stopped[a] = 1;
        end
      end
    end
    pop_period = model.start_period[c] + 4 + stream_ratio[0][c] * index;
    target = pop_cycle(c, pop_period);
    note($sformatf("input %0d of chain %0d to miss, sample %0d to arrive with its pop in period %0d (cycle %0d)",
                   index, c, index, pop_period, target));
    for (int step = 0; step <= 6; step++) begin
      while (core_cycle - period_base < target + step) @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (core_cycle - period_base != target + step) fail("bench: late sample cycle missed");
      for (int a = 0; a < 4; a++) begin
        if (!ing_ready[a]) fail($sformatf("ing%0d_ready low with the late sample", a));
        if (step == offset[a]) drive_stream_sample(a, c, index);
        if (step == 6) drive_stream_sample(a, c, index + 1);
      end
    end
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    for (int a = 0; a < 4; a++) begin
      stream_next[a][c] = index + 2;
      stream_idle[a][c] = 0;
    end
  endtask

  // Coefficient writes to the bank of a running chain in its warm-up, and to the other bank. The chain is not
  // heard before its boundary, so the periods in which old and new values mix stay silent.
  task automatic test_coef_bank();
    int id;
    int boundary;
    int stage[6] = '{0, 0, 1, 2, 0, 2};
    int index[6] = '{0, 3, 1, 0, 2, 1};
    int bank[6] = '{0, 0, 0, 0, 1, 1};
    bring_up(304, 312, 3, 1);
    load_coefficients(0, 0, 0);
    load_coefficients(0, 1, 0);
    load_coefficients(1, 1, 1);
    load_coefficients(1, 2, 1);

    // chain 0 on bank 0 and chain 2 on bank 1 heard throughout
    configure_chain(0, 1, 0, 0, frequency_word(-3.3e6), 16'h5000);
    standard_chain_plan(0, 141, 3, 11000);
    add_carrier(0, 1);
    configure_chain(2, 3, 1, 1, frequency_word(2.1e6), 16'h5000);
    standard_chain_plan(2, 142, 3, 11000);
    add_carrier(2, 2);

    // chain 1 on bank 0, written about 55 periods before it is heard
    configure_chain(1, 2, 2, 0, frequency_word(0.9e6), 16'h6000);
    standard_chain_plan(1, 143, 3, 14000);
    arm_handover(1, 1, 0, 0, model.symbol + 2);
    while (!model.running[1] || model.period < model.ho_boundary - 66) @(negedge core_clk);
    boundary = model.ho_boundary;
    for (int k = 0; k < 6; k++) begin
      id = queue_packet(NODE, OP_WRITE, ADDR_PART + CFG_COEF + (bank[k] << 8) + (1 << 6) + (stage[k] << 3) + index[k],
                        coef_value(1, stage[k], index[k]) & 16'hFFFF, 3);
    end
    wait_packet(id);
    note($sformatf("chain 1 coefficients written in period %0d, heard from period %0d", model.period, boundary));
    if (model.period > boundary - 40) fail("bench: coefficient writes too close to the boundary");
    wait_handover_idle();
    wait_periods(150);
    check_part_status("coefficients of a running chain");

    // restart chain 1 on the other bank
    arm_handover(0, 0, 1, 1, model.symbol + 2);
    wait_handover_idle();
    write_reg(ADDR_PART + 1, (1 << 8) | (2 << 4) | 2);
    add_carrier(1, model.symbol + 2);
    wait_periods(150);
    check_part_status("coef_bank");
    check_sched_status("coef_bank");
    check_change_over();
  endtask

  // Coefficient writes to the bank of an audible chain, checked against replays from a core reset. Slots 0 to 2
  // of change_trace hold the run with the old value for each chain type, slot 3 the run with the new value
  // loaded before the start and slot 4 the run with the write while the chain is heard.

  localparam int CHANGE_CHAIN = 1;
  localparam int CHANGE_WRITE_AFTER = 72;
  localparam int CHANGE_RECORD = 84;
  localparam int PARTITION_PERIOD_CYCLE = 20;
  // The broadcast write is at the partition's pins 14 or 15 core cycles after the ring_clk edge that samples the
  // header, counted as release_cycle() at that edge. The bench takes 14 and requires 15 to fall in the same period.
  localparam int WRITE_LATENCY = 14;
  int header_cycle;

  int change_trace[int];

  function automatic int change_key(int slot, int a, int n);
    return (slot << 24) | (a << 20) | n;
  endfunction

  // cycle number from the core reset release, valid at the falling edge
  function automatic int release_cycle();
    return core_cycle - core_release_cycle + 2;
  endfunction

  function automatic int change_sample(int slot, int a, int n);
    if (!change_trace.exists(change_key(slot, a, n))) return 32'h8000_8000;
    return change_trace[change_key(slot, a, n)];
  endfunction

  function automatic bit change_same(int slot, int other, int n);
    for (int a = 0; a < 4; a++) begin
      if (change_sample(slot, a, n) != change_sample(other, a, n)) return 0;
    end
    return 1;
  endfunction

  // One run from a core reset with chain 1 heard from symbol 1. The coefficient holds start_value at the start,
  // and with_write sends write_value in period boundary + CHANGE_WRITE_AFTER. The partition-pin cycle of that
  // write, from the ring_clk edge that samples its header, comes back in write_cycle. The model takes the write only when its answer is back, some
  // periods after the partition, so its egress is not compared after period p + old_last of that run.
  task automatic change_run(int slot, int chain_type, int stage, int index, int start_value, bit with_write,
                            int write_value, int old_last, output int write_cycle);
    int address;
    int boundary;
    int cycle;
    int id;
    int n;
    int last;
    bit sent;
    real ring_edge;
    address = CFG_COEF + (CHANGE_CHAIN << 6) + (stage << 3) + index;
    assert_core_reset();
    wait_ns(RESET_MIN_NS);

    // Release the core just after a ring_clk edge. The ring and core clocks then keep one phase in every run,
    // so the write reaches the partition in the same cycle of its period.
    forever begin
      @(posedge ring_clk);
      ring_edge = $realtime;
      @(negedge core_clk);
      if ($realtime - ring_edge >= 0.5 && $realtime - ring_edge < 0.8) break;
    end
    release_core_reset();
    clear_plans();
    wait_timeline();
    wait_snapshot();
    program_symbols(304, 312, 3);

    // reload the bank, which the reset keeps
    load_coefficients(0, CHANGE_CHAIN, 0);
    write_reg(ADDR_PART + address, start_value & 16'hFFFF);
    configure_chain(CHANGE_CHAIN, 2, chain_type, 0, frequency_word(1.7e6), 16'h4000);
    standard_chain_plan(CHANGE_CHAIN, 151, 3, 8000);
    add_carrier(CHANGE_CHAIN, 1);
    boundary = model.boundary_of(1);
    last = boundary + CHANGE_WRITE_AFTER + CHANGE_RECORD;
    if (model.period > boundary + CHANGE_WRITE_AFTER - 6) fail("bench: change-over run started too late");

    // record the egress by period, and find the write at the partition's pins
    sent = 0;
    header_cycle = -1;
    write_cycle = -1;
    n = -1;
    while (n < last) begin
      @(negedge core_clk);
      cycle = release_cycle();
      if (with_write && write_cycle < 0 && header_cycle >= 0) begin
        write_cycle = header_cycle + WRITE_LATENCY;
        if ((write_cycle - PARTITION_PERIOD_CYCLE) / 9 != (write_cycle + 1 - PARTITION_PERIOD_CYCLE) / 9) begin
          fail($sformatf("bench: the write may reach the partition in cycle %0d or %0d, in two periods",
                         write_cycle, write_cycle + 1));
        end
        unchecked_first = (write_cycle - PARTITION_PERIOD_CYCLE) / 9 + old_last + 1;
        unchecked_last = 32'h7FFF_FFFF;
      end
      if (egr_valid[0]) begin
        if ((cycle - FIRST_EGRESS_CYCLE) % 9 != 0) fail($sformatf("bench: egress in cycle %0d", cycle));
        n = (cycle - FIRST_EGRESS_CYCLE) / 9;
        for (int a = 0; a < 4; a++) change_trace[change_key(slot, a, n)] = int'(egr_data[32 * a +: 32]);
      end
      if (with_write && !sent && model.period >= boundary + CHANGE_WRITE_AFTER) begin
        id = queue_packet(NODE, OP_WRITE, ADDR_PART + address, write_value & 16'hFFFF, 0);
        sent = 1;

      end
      // find the ring_clk edge that samples the header at ring_in
      if (sent && header_cycle < 0 && header_sample_cycle.exists(id)) begin
        header_cycle = header_sample_cycle[id] - core_release_cycle + 2;
      end
    end
    if (with_write) begin
      wait_packet(id);
      if (write_cycle < 0) fail("bench: coefficient write not seen at the partition's pins");
    end
    unchecked_first = 0;
    unchecked_last = -1;
  endtask

  // Replay one coefficient of one table row: the old value alone up to period p + old_last, the new value
  // alone from period p + new_first.
  task automatic change_row(int chain_type, int stage, int index, int old_last, int new_first,
                            ref bit baseline_done[3]);
    int old_value;
    int new_value;
    int write_cycle;
    int p;
    int boundary;
    int last;
    int first_wrong;
    int differ_mixed;
    int differ_after;
    int measured_old;
    int measured_new;
    string label;
    old_value = halfband_coef(stage_pairs(stage), index);
    new_value = (old_value > 0) ? old_value - 16000 : old_value + 16000;
    label = $sformatf("type %0d stage %0d index %0d", chain_type, stage, index);

    // old value, new value, then the write while heard
    if (!baseline_done[chain_type]) begin
      change_run(chain_type, chain_type, stage, index, old_value, 0, 0, 0, write_cycle);
      baseline_done[chain_type] = 1;
    end
    change_run(3, chain_type, stage, index, new_value, 0, 0, 0, write_cycle);
    change_run(4, chain_type, stage, index, old_value, 1, new_value, old_last, write_cycle);
    p = (write_cycle - PARTITION_PERIOD_CYCLE) / 9;
    boundary = model.boundary_of(1);
    last = boundary + CHANGE_WRITE_AFTER + CHANGE_RECORD;
    note($sformatf("%s: 0x%04h written in cycle %0d at the partition's pins (period %0d, cycle %0d of it)", label,
                   new_value & 16'hFFFF, write_cycle, p, (write_cycle - PARTITION_PERIOD_CYCLE) % 9));

    // the two values must give different samples after the write
    // The centre-tap output of the last stage takes no coefficient of that stage, so only every second sample
    // can differ when that stage is written.
    differ_mixed = 0;
    differ_after = 0;
    for (int n = p + old_last + 1; n <= last; n++) begin
      if (!change_same(chain_type, 3, n)) begin
        if (n <= p + new_first) differ_mixed++;
        else differ_after++;
      end
    end
    note($sformatf("%s: old and new values differ in %0d of periods p + %0d to p + %0d and in %0d of the %0d after",
                   label, differ_mixed, old_last + 1, new_first, differ_after, last - p - new_first));
    if (differ_mixed == 0 || 3 * differ_after < last - p - new_first) begin
      fail($sformatf("bench: %s: the old and new values hardly change the egress", label));
    end

    // old value alone up to p + old_last
    if (!change_trace.exists(change_key(4, 0, p - 4))) fail($sformatf("bench: %s: p - 4 not recorded", label));
    first_wrong = -1;
    for (int n = p - 4; n <= p + old_last; n++) begin
      if (first_wrong < 0 && !change_same(4, chain_type, n)) first_wrong = n;
    end
    if (first_wrong >= 0) begin
      fail($sformatf("%s: egress of period %0d (p + %0d) differs from the run with the old value (bound p + %0d)",
                     label, first_wrong, first_wrong - p, old_last));
    end

    // new value alone from p + new_first
    first_wrong = -1;
    for (int n = last; n >= p + new_first; n--) begin
      if (first_wrong < 0 && !change_same(4, 3, n)) first_wrong = n;
    end
    if (first_wrong >= 0) begin
      fail($sformatf("%s: egress of period %0d (p + %0d) differs from the run with the new value (bound p + %0d)",
                     label, first_wrong, first_wrong - p, new_first));
    end

    // report the measured change-over
    measured_old = p - 4;
    while (measured_old < last && change_same(4, chain_type, measured_old + 1)) measured_old++;
    measured_new = last;
    while (measured_new > p - 4 && change_same(4, 3, measured_new - 1)) measured_new--;
    note($sformatf("%s: old value alone up to p + %0d, new value alone from p + %0d (bounds p + %0d and p + %0d)",
                   label, measured_old - p, measured_new - p, old_last, new_first));
  endtask

  task automatic check_change_over();
    bit baseline_done[3] = '{0, 0, 0};
    change_trace.delete();
    change_row(0, 0, 2, 2, 6, baseline_done);
    change_row(1, 1, 1, 2, 5, baseline_done);
    change_row(1, 0, 2, 7, 16, baseline_done);
    change_row(2, 1, 1, 5, 17, baseline_done);
    change_row(2, 0, 2, 9, 31, baseline_done);
  endtask
