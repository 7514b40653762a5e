// Core resets at the end of long streams of table high halves

  // By the interface specification's section Maximum write rate, high halves alone back up by one entry every 13
  // writes while chain 3's fade is not 0, so at least 3 of a stream of 41 or more still wait in the write FIFO
  // when the last done comes back, and the FIFO does not fill before about 100. Each stream starts with a header
  // sampled in the first cycle of a period, so that every round repeats exactly. Counts 48 and 64 are multiples
  // of 16, the range of the FIFO's 4-bit pointers (design specification, section Reset lengths), and 41 and 57 lie
  // between them.
  localparam int RESET_STREAM_ROUNDS = 4;
  localparam int RESET_STREAM_PHASE = 0;

  function automatic int reset_stream_count(int round);
    case (round)
      0: return 41;
      1: return 48;
      2: return 57;
      default: return 64;
    endcase
  endfunction

  // start chain 3 of type 0 at 0 Hz at the next symbol, so that table writes wait for slot 8 and the chain reads
  // table entries 0 and 255 only
  task automatic reset_stream_chain(int key);
    program_symbols(304, 312, 3);
    configure_chain(3, 4, 0, 1, 0, 16'h6000);
    standard_chain_plan(3, key, 3, 12000);
    add_carrier(3, model.symbol + 1);
  endtask

  // read RING_STATUS, take its sticky bits into the model, and return bit 0
  task automatic reset_stream_status(output bit refused);
    bit done;
    int value;
    ring_loose = 1;
    ring_read(ADDR_RING_STATUS, done, value);
    ring_loose = 0;
    refused = done && value[0];
    ring.refused_sticky = value[0];
    ring.overflow_sticky = value[1];
  endtask

  task automatic test_reset_stream();
    int entries[$];
    int values[$];
    int first;
    int last;
    int count;
    int missed;
    bit refused_in_reset;
    bit refused;
    string rule;
    rule = {"every write whose packet came back with done is either executed exactly once or reported in ",
            "RING_STATUS[0]"};
    missed = 0;
    bring_up(304, 312, 3, 1);
    load_coefficients(1, 3, 0);

    for (int round = 0; round < RESET_STREAM_ROUNDS; round++) begin
      count = reset_stream_count(round);
      reset_stream_chain(200 + round);
      write_reg(ADDR_TABLE, FLAT_SLOPE);

      // TABLE_HI writes alone, back to back at the ring's rate
      entries.delete();
      values.delete();
      reset_inflight_align(RESET_STREAM_PHASE);
      for (int k = 0; k < count; k++) begin
        entries.push_back(random_range(1, 254));
        values.push_back(random_range(0, 16'hFFFF));
        last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * entries[k] + 1, values[k], 0);
      end
      first = last - count + 1;
      wait_packet(last);
      for (int id = first; id <= last; id++) begin
        if (!packets[id].done) begin
          fail($sformatf("bench: round %0d: stream write %0d to 0x%04h came back without done", round, id - first,
                         packets[id].address));
        end
      end

      // core reset as soon as the last done is back, for 320 to 620 ns
      ring_loose = 1;
      assert_core_reset();
      wait_ns(RESET_MIN_NS / 2.0);
      ring_loose = 0;
      reset_stream_status(refused_in_reset);
      wait_ns(RESET_MIN_NS / 2.0 + real'(random_range(0, 300)));
      ring_loose = 1;
      release_core_reset();
      ring_loose = 0;
      wait_timeline();
      wait_snapshot();
      reset_stream_status(refused);
      note($sformatf("round %0d: %0d high halves, core reset after the last done: RING_STATUS[0] %0d in the reset, %0d after the first pass",
                     round, count, refused_in_reset, refused));
      if (!refused_in_reset || !refused) begin
        missed++;
        fail($sformatf("Resets: round %0d: %0d TABLE_HI writes came back with done, the core was reset with some of them still in the write FIFO, and RING_STATUS[0] read %0d in the reset and %0d after the first pass, but %s",
                       round, count, refused_in_reset, refused, rule));
      end
      write_reg(ADDR_RING_STATUS, 16'h0003);

      // reload the stream, as the host does after a report
      write_reg(ADDR_TABLE, FLAT_SLOPE);
      for (int k = 0; k < count; k++) begin
        last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * entries[k] + 1, values[k], 0);
      end
      wait_packet(last);
    end
    note($sformatf("reset_stream: %0d of %0d core resets not reported", missed, RESET_STREAM_ROUNDS));
  endtask
