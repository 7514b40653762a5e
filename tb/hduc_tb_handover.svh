// Handover command and time base runs

  // Common steps

  function automatic int handover_start(bit new_valid, int new_chain, int symbol);
    int boundary;
    boundary = model.boundary_of(symbol);
    return new_valid ? boundary - start_ahead(model.cfg_type[new_chain]) : boundary;
  endfunction

  task automatic write_handover_chains(bit new_valid, int new_chain, bit old_valid, int old_chain, int symbol);
    write_reg(ADDR_HO_CHAINS, (new_valid << 7) | (new_chain << 4) | (old_valid << 3) | old_chain);
    write_reg(ADDR_HO_SYMBOL, symbol);
  endtask

  // write HO_CTRL for the handover that HO_CHAINS and HO_SYMBOL now hold
  task automatic command_handover(int command, bit new_valid, int new_chain, int symbol, string what);
    int start;
    start = handover_start(new_valid, new_chain, symbol);
    if (start - model.period < 16) begin
      fail($sformatf("bench: %s sent too late (period %0d, start %0d)", what, model.period, start));
    end
    write_reg(ADDR_HO_CTRL, command);
    note($sformatf("%s: HO_CTRL 0x%0h in period %0d, symbol %0d starts in period %0d", what, command, model.period,
                   symbol, start));
  endtask

  // Read SYMBOL_NOW 40 or more periods after a boundary, or 9 to 12 before the next one. The snapshot can be up to
  // 1 us (16 periods) old, and the late read still tells a 304-period symbol from a 336-period one.
  task automatic check_symbol_now(bit late);
    int value;
    int symbol;
    if (late) wait_symbol_position(model.sym_length - 12, model.sym_length - 9);
    else wait_symbol_position(40, 60);
    symbol = model.symbol;
    read_reg(ADDR_SYMBOL_NOW, value);
    if (model.symbol != symbol) fail("bench: SYMBOL_NOW read crossed a boundary");
    if (value != symbol) begin
      fail($sformatf("SYMBOL_NOW %0d at position %0d of symbol %0d", value, model.period - model.sym_start, symbol));
    end
    if (late) note($sformatf("symbol %0d of %0d periods from period %0d", symbol, model.sym_length, model.sym_start));
  endtask

  task automatic follow_symbol();
    check_symbol_now(0);
    check_symbol_now(1);
  endtask

  // Tests

  // arm and cancel in one write, and handover registers rewritten while armed and while in progress
  task automatic test_handover_commands();
    int replaced_start;
    bring_up(304, 312, 3, 1);
    for (int c = 0; c < 4; c++) load_coefficients(0, c, 0);
    configure_chain(0, 1, 0, 0, frequency_word(-2.2e6), 16'h6000);
    configure_chain(1, 2, 0, 0, frequency_word(1.4e6), 16'h6000);
    configure_chain(2, 3, 1, 0, frequency_word(3.6e6), 16'h6000);
    configure_chain(3, 4, 2, 0, frequency_word(-4.8e6), 16'h6000);
    for (int c = 0; c < 4; c++) standard_chain_plan(c, 61 + c, 3, 11000);
    add_carrier(0, 1);

    // replace an armed add of chain 1 in symbol 2, after the scheduler has found its boundary
    arm_handover(1, 1, 0, 0, 3);
    replaced_start = handover_start(1, 1, 3);
    while (model.symbol != 2) @(negedge core_clk);
    wait_symbol_position(90, 110);
    write_handover_chains(1, 2, 0, 0, 4);
    if (replaced_start - model.period < 16) fail("bench: armed add replaced too late");
    command_handover(3, 1, 2, 4, "add of chain 2 replaces the add of chain 1");
    check_sched_status("arm and cancel with a handover armed");
    wait_until_period(replaced_start + 20);
    check_sched_status("after the start of the replaced add");
    wait_handover_idle();
    check_sched_status("replacing add done");
    write_reg(ADDR_SCHED_STATUS, 16'h0010);

    // arm and cancel with nothing armed
    write_handover_chains(1, 3, 0, 0, 6);
    command_handover(3, 1, 3, 6, "add of chain 3 with nothing armed");
    check_sched_status("arm and cancel with nothing armed");
    wait_handover_idle();
    check_sched_status("add of chain 3 done");
    write_reg(ADDR_SCHED_STATUS, 16'h0010);

    // retune whose handover registers are rewritten while it is armed and again while it runs
    arm_handover(1, 1, 1, 0, 8);
    write_handover_chains(0, 0, 1, 3, 9);
    check_sched_status("handover registers rewritten while armed");
    while (!model.ho_active) @(negedge core_clk);
    wait_periods(4);
    write_handover_chains(0, 0, 1, 2, 10);
    check_sched_status("handover registers rewritten in progress");
    wait_handover_idle();
    check_sched_status("retune to chain 1 done");
    write_reg(ADDR_SCHED_STATUS, 16'h0010);

    // arm alone takes the values written last, a remove of chain 2
    command_handover(1, 0, 0, 10, "arm with the values written in progress");
    check_sched_status("remove of chain 2 armed");
    wait_handover_idle();
    write_reg(ADDR_SCHED_STATUS, 16'h0010);

    // cancel a retune in symbol S-1, after its boundary is known, so the old chain keeps running
    arm_handover(1, 0, 1, 3, 12);
    while (model.symbol != 11) @(negedge core_clk);
    wait_symbol_position(20, 40);
    write_reg(ADDR_HO_CTRL, 2);
    note($sformatf("retune of chain 3 cancelled in period %0d, symbol 11", model.period));
    check_sched_status("retune cancelled in symbol S-1");
    wait_until_period(model.boundary_of(12) + 80);
    check_sched_status("after the boundary of the cancelled retune");
    wait_periods(20);
    check_part_status("handover_commands");
    check_sched_status("handover_commands");
  endtask

  // only symbol 0 long, every symbol long, and a return to only symbol 0 long, with handovers across long symbols
  task automatic test_long_every();
    bring_up(304, 336, 0, 1);
    for (int c = 0; c < 3; c++) load_coefficients(0, c, 0);
    configure_chain(0, 1, 1, 0, frequency_word(-1.7e6), 16'h6000);
    configure_chain(1, 2, 2, 0, frequency_word(3.3e6), 16'h6000);
    configure_chain(2, 3, 0, 0, frequency_word(0.9e6), 16'h6000);
    for (int c = 0; c < 3; c++) standard_chain_plan(c, 71 + c, 3, 11000);

    // add that starts in the long symbol 0
    arm_handover(1, 0, 0, 0, 1);
    check_symbol_now(1);
    wait_handover_idle();
    check_symbol_now(1);

    // every symbol long from symbol 3 on
    check_symbol_now(0);
    write_reg(ADDR_SYM_LONG_EVERY, 1);
    check_symbol_now(1);
    check_symbol_now(0);

    // retune that starts in the long symbol 4
    arm_handover(1, 1, 1, 0, 5);
    check_symbol_now(1);
    follow_symbol();
    wait_handover_idle();

    // only symbol 0 long again from symbol 6 on, so symbol 7 is short
    write_reg(ADDR_SYM_LONG_EVERY, 0);
    arm_handover(1, 2, 1, 1, 8);
    check_symbol_now(1);
    follow_symbol();
    follow_symbol();
    wait_handover_idle();
    check_symbol_now(1);
    wait_periods(20);
    check_part_status("long_every");
    check_sched_status("long_every");
  endtask
