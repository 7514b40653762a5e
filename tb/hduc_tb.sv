// Horsetail-DUC top-level testbench

`timescale 1ns/1ps

module hduc_tb;
  import hduc_model_pkg::*;

  // Pin-level constants of the design
  // Cycle k ends with rising edge k, and edge 1 is the first core_clk rising edge after core_rst_n rises.
  // Period n's egress sample is at the pins in cycle 37 + 9n. The bench measures the first one on every
  // release and checks it against this value.
  localparam int FIRST_EGRESS_CYCLE = 37;
  // Period p reaches the partitions in cycle 21 + 9p, and an ingress sample at the pins in cycle k is in the
  // partition's input register in cycle k + 3, so period p starts at the ingress pins in cycle 18 + 9p.
  localparam int PERIOD_START_CYCLE = 18;
  localparam int EGRESS_LAG = FIRST_EGRESS_CYCLE - PERIOD_START_CYCLE;
  localparam int READY_RISE_CYCLES = 8;
  localparam int RING_LATENCY = 4;
  // First ring_clk edge after the ring_rst_n release whose input word is forwarded.
  localparam int RING_FIRST_CYCLE = 3;
  localparam real RESET_MIN_NS = 320.0;
  localparam int NODE = 1;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int EXTRA_LEAD_SAMPLES = 40;
  localparam int FLAT_SLOPE = 100;

  // Register addresses
  localparam int ADDR_GAIN = 16'h0008;
  localparam int ADDR_SYM_LEN = 16'h0010;
  localparam int ADDR_SYM_LONG_LEN = 16'h0011;
  localparam int ADDR_SYM_LONG_EVERY = 16'h0012;
  localparam int ADDR_HO_CHAINS = 16'h0014;
  localparam int ADDR_HO_SYMBOL = 16'h0015;
  localparam int ADDR_HO_CTRL = 16'h0016;
  localparam int ADDR_SCHED_STATUS = 16'h0017;
  localparam int ADDR_SYMBOL_NOW = 16'h0018;
  localparam int ADDR_CHAIN_RUN = 16'h0019;
  localparam int ADDR_TABLE = 16'h0200;
  localparam int ADDR_RING_STATUS = 16'h0F00;
  localparam int ADDR_NODE_ID = 16'h0F01;
  localparam int ADDR_PART = 16'h1000;
  localparam int CFG_PART_STATUS = 16'h010;
  localparam int CFG_COEF = 16'h200;

  // Clocks and resets

  real core_period_ns;
  bit core_clk = 0;
  bit ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    core_period_ns = 7.233;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // Design under test

  logic [127:0] ing_data = 0;
  logic [3:0] ing_valid = 0;
  logic [11:0] ing_slot = 0;
  logic [3:0] ing_symbol = 0;
  wire [3:0] ing_ready;
  wire [127:0] egr_data;
  wire [3:0] egr_valid;
  logic [15:0] ring_in_data = 0;
  logic ring_in_valid = 0;
  // packet and word position of the word at ring_in, -1 for none
  int ring_in_packet = -1;
  int ring_in_position = 0;
  // core cycle of the ring_clk edge that samples a packet's header
  int header_sample_cycle[int];

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_packet >= 0 && ring_in_position == 0) begin
      header_sample_cycle[ring_in_packet] = core_cycle;
    end
  end
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [19:0] scan_out;

  hduc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .ing0_data      (ing_data[31:0]),
    .ing0_valid     (ing_valid[0]),
    .ing0_ready     (ing_ready[0]),
    .ing0_slot      (ing_slot[2:0]),
    .ing0_symbol    (ing_symbol[0]),
    .ing1_data      (ing_data[63:32]),
    .ing1_valid     (ing_valid[1]),
    .ing1_ready     (ing_ready[1]),
    .ing1_slot      (ing_slot[5:3]),
    .ing1_symbol    (ing_symbol[1]),
    .ing2_data      (ing_data[95:64]),
    .ing2_valid     (ing_valid[2]),
    .ing2_ready     (ing_ready[2]),
    .ing2_slot      (ing_slot[8:6]),
    .ing2_symbol    (ing_symbol[2]),
    .ing3_data      (ing_data[127:96]),
    .ing3_valid     (ing_valid[3]),
    .ing3_ready     (ing_ready[3]),
    .ing3_slot      (ing_slot[11:9]),
    .ing3_symbol    (ing_symbol[3]),
    .egr0_data      (egr_data[31:0]),
    .egr0_valid     (egr_valid[0]),
    .egr1_data      (egr_data[63:32]),
    .egr1_valid     (egr_valid[1]),
    .egr2_data      (egr_data[95:64]),
    .egr2_valid     (egr_valid[2]),
    .egr3_data      (egr_data[127:96]),
    .egr3_valid     (egr_valid[3]),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Bench state

  hduc_model model;
  hduc_ring_model ring;
  string test_name;
  bit started = 0;
  int failures = 0;
  int reported = 0;

  task automatic fail(string message);
    failures++;
    if (reported < 40) $display("ERROR at %t: %s", $realtime, message);
    reported++;
  endtask

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Pseudo-random numbers

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  // Core side: cycles, resets, time line

  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_held = 1;
  int core_assert_cycle = 0;
  int core_release_cycle = 0;
  bit ready_seen = 0;
  bit timeline_known = 0;
  int period_base = 0;
  int first_egress = 0;
  int egress_count[4];
  int expected_egress[4][$];
  int mismatches = 0;
  int checked_samples = 0;
  // egress periods that the model does not predict, and that a test checks on its own
  int unchecked_first = 0;
  int unchecked_last = -1;
  int first_valid_cycle[4];
  int last_valid_cycle[4];
  int valid_total[4];
  int first_ready_cycle = -1;
  int ready_low_cycles[4] = '{0, 0, 0, 0};
  bit ready_may_fall[4] = '{0, 0, 0, 0};

  always @(posedge core_clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Streams that the router sends, one per antenna and chain

  bit stream_open[4][4];
  int stream_start[4][4];
  int stream_ratio[4][4];
  int stream_delay[4][4];
  int stream_tag[4][4];
  int stream_next[4][4];
  int stream_lead[4][4];
  int stream_extra[4][4];
  int stream_key[4][4];
  int stream_amplitude[4][4];
  int stream_late[4][4];
  int stream_misflag[4][4];
  int stream_stop[4][4];
  bit stream_idle[4][4];
  bit stream_missed[4][4];

  // test plan for the next start of each chain
  int plan_key[4];
  int plan_lead[4];
  int plan_amplitude[4];
  int plan_late[4][4];
  int plan_extra_lead[4][4];
  int plan_misflag[4][4];
  bit plan_idle[4][4];
  int plan_silence[4];
  int inject_count[4];
  int inject_tag[4];
  int inject_first_ready[4];
  bit offer_while_not_ready;
  int offers_not_ready[4];
  int late_sent[4];

  function automatic int stream_sample(int a, int c, int index);
    int unsigned hash;
    int sample_i;
    int sample_q;
    int when;
    when = stream_start[a][c] + 4 + stream_ratio[a][c] * index;
    hash = mix32(stream_key[a][c] * 32'h9E37_79B9 ^ when * 32'h85EB_CA6B ^ a * 32'hC2B2_AE35);
    sample_i = (int'($signed(hash[31:16])) * stream_amplitude[a][c]) >>> 15;
    sample_q = (int'($signed(hash[15:0])) * stream_amplitude[a][c]) >>> 15;
    return pack16(sample_i, sample_q);
  endfunction

  function automatic void open_streams(int c);
    for (int a = 0; a < 4; a++) begin
      stream_open[a][c] = 1;
      stream_start[a][c] = model.start_period[c];
      stream_ratio[a][c] = chain_ratio(model.run_type[c]);
      stream_delay[a][c] = chain_delay(model.run_type[c]);
      stream_tag[a][c] = model.run_tag[c];
      stream_next[a][c] = 0;
      stream_lead[a][c] = plan_lead[c];
      stream_extra[a][c] = plan_extra_lead[a][c];
      stream_key[a][c] = plan_key[c];
      stream_amplitude[a][c] = plan_amplitude[c];
      stream_late[a][c] = plan_late[a][c];
      stream_misflag[a][c] = plan_misflag[a][c];
      stream_idle[a][c] = plan_idle[a][c];
      stream_stop[a][c] = 32'h7FFF_FFFF;
      stream_missed[a][c] = 0;
      plan_late[a][c] = -1;
      plan_misflag[a][c] = -1;
      plan_idle[a][c] = 0;
      plan_extra_lead[a][c] = 0;
    end
  endfunction

  function automatic void close_streams(int c);
    for (int a = 0; a < 4; a++) stream_open[a][c] = 0;
  endfunction

  function automatic void clear_plans();
    for (int c = 0; c < 4; c++) begin
      plan_key[c] = c + 1;
      plan_lead[c] = 3;
      plan_amplitude[c] = 12000;
      plan_silence[c] = -1;
      for (int a = 0; a < 4; a++) begin
        plan_late[a][c] = -1;
        plan_misflag[a][c] = -1;
        plan_idle[a][c] = 0;
        plan_extra_lead[a][c] = 0;
        stream_open[a][c] = 0;
      end
    end
    for (int a = 0; a < 4; a++) begin
      inject_count[a] = 0;
      inject_tag[a] = 7;
      inject_first_ready[a] = 0;
      late_sent[a] = 0;
    end
  endfunction

  // Model step at the start of each period at the ingress pins

  int trace_from = -1;

  function automatic void model_step();
    model.step();
    for (int a = 0; a < 4; a++) expected_egress[a].push_back(model.egress[a]);
    if (trace_from >= 0 && model.period - 1 >= trace_from && model.period - 1 < trace_from + 200) begin
      $display("TRACE %0d z %0d %0d osc %0d %0d phase %0d fade %0d egress %0d %0d", model.period - 1,
               model.last_z_i[0][0], model.last_z_q[0][0], model.last_osc_cos[0], model.last_osc_sin[0],
               model.phase[0] - model.freq[0], model.fade[0], upper16(model.egress[0]), lower16(model.egress[0]));
    end
    for (int c = 0; c < 4; c++) begin
      if (model.stopped_now[c]) close_streams(c);
      if (model.started_now[c]) begin
        open_streams(c);
        // stop the stream of a chain whose tag the new chain takes
        if (plan_silence[c] >= 0) begin
          for (int a = 0; a < 4; a++) stream_idle[a][plan_silence[c]] = 1;
          plan_silence[c] = -1;
        end
      end
      if (model.planned_release[c] >= 0) begin
        for (int a = 0; a < 4; a++) stream_stop[a][c] = model.planned_release[c] - 3;
      end else if (model.running[c]) begin
        for (int a = 0; a < 4; a++) stream_stop[a][c] = 32'h7FFF_FFFF;
      end
    end
  endfunction

  function automatic int pin_period();
    return (core_cycle - period_base) / 9;
  endfunction

  // Router: one transfer per antenna and cycle, earliest deadline first

  task automatic route(int a);
    int best;
    int best_deadline;
    int period;
    period = pin_period();
    best = -1;
    best_deadline = 32'h7FFF_FFFF;
    for (int c = 0; c < 4; c++) begin
      int index;
      int consume;
      int earliest;
      int deadline;
      if (!stream_open[a][c] || stream_idle[a][c]) continue;
      if (period >= stream_stop[a][c]) continue;
      index = stream_next[a][c];
      consume = stream_start[a][c] + 4 + stream_ratio[a][c] * index;
      deadline = consume - 3;
      if (index == stream_late[a][c]) begin
        earliest = consume + 2;
        deadline = earliest + 4;
      end else begin
        earliest = stream_start[a][c] + 4 + stream_ratio[a][c] * (index - stream_lead[a][c]
                   - ((index < EXTRA_LEAD_SAMPLES) ? stream_extra[a][c] : 0));
        if (earliest < stream_start[a][c]) earliest = stream_start[a][c];
        earliest = earliest + 1;
        if (earliest > deadline) earliest = deadline;
      end
      if (period > deadline && !stream_missed[a][c]) begin
        stream_missed[a][c] = 1;
        fail($sformatf("router: antenna %0d chain %0d input %0d missed its deadline period %0d (ready %b)",
                       a, c, index, deadline, ing_ready[a]));
      end
      if (period >= earliest && deadline < best_deadline) begin
        best = c;
        best_deadline = deadline;
      end
    end

    ing_valid[a] = 0;
    if (!ing_ready[a]) begin
      // offer a stray sample while ready is low, which the block must not take
      if (offer_while_not_ready && best >= 0) begin
        ing_valid[a] = 1;
        ing_data[32 * a +: 32] = next_random();
        ing_slot[3 * a +: 3] = 3'(stream_tag[a][best]);
        ing_symbol[a] = 0;
        offers_not_ready[a]++;
      end
      return;
    end

    if (best >= 0) begin
      int index;
      int data;
      int when;
      bit flag;
      index = stream_next[a][best];
      data = stream_sample(a, best, index);
      when = stream_start[a][best] + 24 + stream_ratio[a][best] * index + stream_delay[a][best];
      flag = model.is_boundary(when);
      if (stream_misflag[a][best] >= 0 && index == stream_misflag[a][best]) flag = 0;
      if (stream_misflag[a][best] >= 0 && index == stream_misflag[a][best] + 1) flag = 1;
      if (index == stream_late[a][best]) late_sent[a]++;
      ing_valid[a] = 1;
      ing_data[32 * a +: 32] = data;
      ing_slot[3 * a +: 3] = 3'(stream_tag[a][best]);
      ing_symbol[a] = flag;
      model.ingress(a, stream_tag[a][best], data, flag, period);
      stream_next[a][best]++;
    end else if (inject_count[a] > 0) begin
      ing_valid[a] = 1;
      ing_data[32 * a +: 32] = next_random();
      ing_slot[3 * a +: 3] = 3'(inject_tag[a]);
      ing_symbol[a] = 0;
      model.ingress(a, inject_tag[a], 0, 0, period);
      inject_count[a]--;
    end
  endtask

  // Per-cycle checks and stimulus of the core side

  always @(negedge core_clk) begin
    if (started) core_tick();
  end

  task automatic core_tick();
    if (!core_rst_n || core_held) begin
      ing_valid = 0;
      if (offer_while_not_ready) begin
        ing_valid = 4'hF;
        ing_data = {next_random(), next_random(), next_random(), next_random()};
        offers_not_ready[0]++;
      end
      if (core_cycle - core_assert_cycle >= 2) begin
        if (ing_ready != 0) fail($sformatf("ing_ready %b during core reset", ing_ready));
        if (egr_valid != 0) fail($sformatf("egr_valid %b during core reset", egr_valid));
      end
      return;
    end

    // ready after the release, with an access in its first cycle
    if (!timeline_known) ing_valid = 0;
    if (!ready_seen) begin
      if (ing_ready != 0) begin
        ready_seen = 1;
        for (int a = 0; a < 4; a++) begin
          if (inject_first_ready[a] && ing_ready[a]) begin
            ing_valid[a] = 1;
            ing_slot[3 * a +: 3] = 3'(inject_tag[a]);
            ing_symbol[a] = 0;
            model.ingress(a, inject_tag[a], 0, 0, -1);
            inject_first_ready[a] = 0;
          end
        end
        first_ready_cycle = core_cycle - core_release_cycle + 2;
        note($sformatf("ing_ready high from cycle %0d after the core reset release", first_ready_cycle));
        if (ing_ready != 4'hF) fail($sformatf("ing_ready rises unevenly: %b", ing_ready));
        if (first_ready_cycle < 2 || first_ready_cycle > READY_RISE_CYCLES) begin
          fail($sformatf("ing_ready rose in cycle %0d after the core reset release", first_ready_cycle));
        end
      end else if (core_cycle - core_release_cycle > READY_RISE_CYCLES + 2) begin
        fail("ing_ready did not rise after the core reset release");
        ready_seen = 1;
      end
    end

    // a router within the lead never sees ready low
    for (int a = 0; a < 4; a++) begin
      if (ready_seen && !ing_ready[a]) begin
        ready_low_cycles[a]++;
        if (!ready_may_fall[a] && ready_low_cycles[a] == 1) fail($sformatf("ing%0d_ready low outside reset", a));
      end
    end

    // time line from the first egress valid
    if (!timeline_known && egr_valid != 0) begin
      if (egr_valid != 4'hF) fail($sformatf("first egress valid only on antennas %b", egr_valid));
      timeline_known = 1;
      first_egress = core_cycle;
      period_base = core_cycle - EGRESS_LAG - 1;
      note($sformatf("first egress valid in cycle %0d after the core reset release", core_cycle - core_release_cycle + 2));
      if (core_cycle - core_release_cycle + 2 != FIRST_EGRESS_CYCLE) begin
        fail($sformatf("first egress valid in cycle %0d, expected in cycle %0d", core_cycle - core_release_cycle + 2,
                       FIRST_EGRESS_CYCLE));
      end
    end

    if (timeline_known) begin
      while (core_cycle >= period_base + 9 * model.period) model_step();
      for (int a = 0; a < 4; a++) check_egress(a);
      for (int a = 0; a < 4; a++) route(a);
    end
  endtask

  task automatic check_egress(int a);
    int due;
    int want;
    int got;
    due = first_egress + 9 * egress_count[a];
    if (egr_valid[a]) begin
      if (valid_total[a] == 0) first_valid_cycle[a] = core_cycle;
      last_valid_cycle[a] = core_cycle;
      valid_total[a]++;
      if (core_cycle != due) begin
        fail($sformatf("antenna %0d egress valid at cycle %0d, expected at %0d", a, core_cycle, due));
      end
      if (expected_egress[a].size() == 0) begin
        fail($sformatf("antenna %0d egress of period %0d before the model computed it", a, egress_count[a]));
        return;
      end
      want = expected_egress[a].pop_front();
      got = int'(egr_data[32 * a +: 32]);
      if (a == 0 && trace_from >= 0 && egress_count[a] >= trace_from && egress_count[a] < trace_from + 200) begin
        $display("GOT %0d %0d %0d", egress_count[a], upper16(got), lower16(got));
      end
      checked_samples++;
      if (got != want && (egress_count[a] < unchecked_first || egress_count[a] > unchecked_last)) begin
        mismatches++;
        if (mismatches <= 12) begin
          fail($sformatf("antenna %0d period %0d: egress I %0d Q %0d, expected I %0d Q %0d", a,
                         egress_count[a], upper16(got), lower16(got), upper16(want), lower16(want)));
        end else begin
          failures++;
        end
      end
      egress_count[a]++;
    end else if (core_cycle == due) begin
      fail($sformatf("antenna %0d egress valid missing at cycle %0d (period %0d)", a, core_cycle, egress_count[a]));
      if (expected_egress[a].size() > 0) void'(expected_egress[a].pop_front());
      egress_count[a]++;
    end
  endtask

  // Core reset control

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_held = 1;
    core_assert_cycle = core_cycle;
    timeline_known = 0;
    ready_seen = 0;
    ing_valid = 0;
    model.core_reset();
    ring.core_reset();
    for (int a = 0; a < 4; a++) begin
      expected_egress[a].delete();
      egress_count[a] = 0;
      for (int c = 0; c < 4; c++) stream_open[a][c] = 0;
    end
  endtask

  task automatic release_core_reset();
    // Release between two edges, because a release on an edge may or may not count it. The first rising
    // edge after the release is edge 1.
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle + 1;
    @(posedge core_clk);
    core_held = 0;
  endtask

  // Ring side: driver, forwarding check and packet answers

  typedef struct {
    bit valid;
    bit [15:0] data;
    int packet;
    int position;
  } ring_word_t;

  typedef struct {
    int cycle;
    ring_word_t word;
  } ring_flight_t;

  typedef struct {
    bit [15:0] header;
    bit [15:0] address;
    bit [15:0] data;
    bit executes;
    bit is_read;
    bit aborted;
    bit loose;
    bit unframed;
    int words;
    bit answered;
    bit done;
    bit error;
    int read_data;
  } packet_t;

  ring_word_t ring_queue[$];
  ring_word_t ring_lost[$];
  bit count_changes = 0;
  int changed_words = 0;
  string first_change;
  ring_flight_t ring_flight[$];
  packet_t packets[int];
  int packet_total = 0;
  bit ring_loose = 0;
  int ring_assert_cycle = 0;
  int ring_release_cycle = -100;
  bit ring_held = 1;
  int ring_words = 0;

  always @(negedge ring_clk) begin
    if (started) ring_tick();
  end

  task automatic ring_tick();
    ring_flight_t flight;
    if (!ring_rst_n || ring_held) begin
      ring_in_valid = 0;
      if (ring_lost.size() > 0) drive_lost_word();
      ring_flight.delete();
      if (ring_cycle - ring_assert_cycle >= 1 && ring_out_valid) fail("ring_out_valid during ring reset");
      return;
    end

    // forwarded word of this cycle
    if (ring_flight.size() > 0 && ring_flight[0].cycle == ring_cycle) begin
      flight = ring_flight.pop_front();
      if (!ring_out_valid) begin
        fail($sformatf("ring word 0x%04h not forwarded after %0d cycles", flight.word.data, RING_LATENCY));
        if (flight.word.packet >= 0) packets[flight.word.packet].answered = 1;
      end else begin
        check_ring_word(flight.word);
      end
    end else if (ring_out_valid) begin
      fail($sformatf("ring_out_valid with no word sent %0d cycles earlier (data 0x%04h)", RING_LATENCY,
                     ring_out_data));
    end

    // next input word
    if (ring_cycle >= ring_release_cycle + RING_FIRST_CYCLE - 2) begin
      ring_word_t word;
      word.valid = 0;
      word.data = 16'h0000;
      word.packet = -1;
      word.position = 0;
      if (ring_queue.size() > 0) word = ring_queue.pop_front();
      ring_in_valid = word.valid;
      ring_in_data = word.data;
      ring_in_packet = word.valid ? word.packet : -1;
      ring_in_position = word.position;
      frame_word(word);
      if (word.valid) begin
        flight.cycle = ring_cycle + RING_LATENCY;
        flight.word = word;
        ring_flight.push_back(flight);
        ring_words++;
      end
    end else if (ring_lost.size() > 0) begin
      drive_lost_word();
    end else begin
      ring_in_valid = 0;
    end
  endtask

  // drive a word in a cycle whose word the node must lose
  function automatic void drive_lost_word();
    ring_word_t word;
    word = ring_lost.pop_front();
    ring_in_valid = word.valid;
    ring_in_data = word.data;
  endfunction

  // Frame the word as the model's node does. A packet whose header comes before the first invalid cycle after
  // a ring reset is forwarded unexecuted.
  task automatic frame_word(ring_word_t word);
    int position;
    position = ring.frame(word.valid);
    if (!word.valid) return;
    if (word.packet >= 0 && word.position == 0) begin
      if (position == WORD_UNFRAMED) begin
        packets[word.packet].executes = 0;
        packets[word.packet].unframed = 1;
      end else if (position != 0) begin
        fail($sformatf("bench: header of packet %0d sent at position %0d", word.packet, position));
      end
    end else if (position == 0) begin
      fail($sformatf("bench: word 0x%04h sent where the node takes a header", word.data));
    end
  endtask

  task automatic check_ring_word(ring_word_t word);
    int id;
    bit [15:0] out;
    out = ring_out_data;
    id = word.packet;
    if (id < 0 || !packets[id].executes || packets[id].aborted) begin
      if (out != word.data && count_changes) begin
        if (changed_words == 0) first_change = $sformatf("sent 0x%04h, got 0x%04h", word.data, out);
        changed_words++;
      end else if (out != word.data) begin
        fail($sformatf("ring word changed: sent 0x%04h, got 0x%04h", word.data, out));
      end
      if (id >= 0 && word.position == packets[id].words - 1) packets[id].answered = 1;
      return;
    end
    case (word.position)
      0: begin
        if (out[15:2] != word.data[15:2]) fail($sformatf("packet header changed: 0x%04h to 0x%04h", word.data, out));
        packets[id].done = out[1];
        packets[id].error = out[0];
      end
      1: begin
        if (out != word.data) fail($sformatf("packet address changed: 0x%04h to 0x%04h", word.data, out));
      end
      default: begin
        packets[id].read_data = int'(out);
        answer_packet(id, out);
      end
    endcase
  endtask

  // keep the image in step with what the node actually did
  function automatic void apply_answer(packet_t packet);
    if (!packet.is_read && packet.done) begin
      if (packet.address == ADDR_RING_STATUS) begin
        if (packet.data[0]) ring.refused_sticky = 0;
        if (packet.data[1]) ring.overflow_sticky = 0;
      end else if (exact_read(packet.address) && packet.address != ADDR_HO_CTRL) begin
        ring.image[packet.address] = int'(packet.data);
      end
      if (packet.address >= ADDR_PART && packet.address < ADDR_PART + 4) begin
        for (int a = 0; a < 4; a++) ring.image[packet.address + (a << 10)] = int'(packet.data);
      end
    end
    if (packet.error && address_kind(packet.address, packet.is_read) == KIND_CORE) ring.refused_sticky = 1;
  endfunction

  // judge one executed packet and apply it to the models
  task automatic answer_packet(int id, bit [15:0] data_out);
    bit done;
    bit error;
    int read_data;
    bit exact;
    packet_t packet;
    packet = packets[id];
    if (packet.done == packet.error) begin
      fail($sformatf("packet to 0x%04h: done %b error %b", packet.address, packet.done, packet.error));
    end
    if (!packet.loose && !ring_loose) begin
      ring.access(packet.is_read, int'(packet.address), int'(packet.data), done, error, read_data, exact);
      if (packet.done != done || packet.error != error) begin
        fail($sformatf("packet %s 0x%04h: done %b error %b, expected done %b error %b",
                       packet.is_read ? "read" : "write", packet.address, packet.done, packet.error, done, error));
      end
      if (packet.is_read && packet.done && exact && data_out != read_data[15:0]) begin
        fail($sformatf("read 0x%04h returned 0x%04h, expected 0x%04h", packet.address, data_out, read_data[15:0]));
      end
    end else begin
      apply_answer(packet);
    end
    if (packet.is_read && packet.error && data_out != 0) begin
      fail($sformatf("refused read of 0x%04h returned 0x%04h", packet.address, data_out));
    end
    if (!packet.is_read && data_out != packet.data) begin
      fail($sformatf("write data to 0x%04h changed to 0x%04h", packet.address, data_out));
    end
    if (!packet.is_read && packet.done && address_kind(packet.address, 0) == KIND_CORE && core_rst_n && !core_held) begin
      model.write(int'(packet.address), int'(packet.data));
    end
    packets[id].answered = 1;
  endtask

  // Ring requests

  function automatic int queue_packet(int node, int op, int address, int data, int gap, int words = 3,
                                      int free = -1);
    packet_t packet;
    ring_word_t word;
    int id;
    bit [7:0] free_bits;
    id = packet_total++;
    free_bits = 8'(next_random());
    if (free >= 0) free_bits = free[7:0];
    packet.header = {node[3:0], op[1:0], free_bits, 2'b00};
    packet.address = address[15:0];
    packet.data = data[15:0];
    packet.executes = (node == NODE) && (op == OP_WRITE || op == OP_READ);
    packet.is_read = (op == OP_READ);
    packet.aborted = (words < 3);
    packet.loose = ring_loose;
    packet.unframed = 0;
    packet.words = words;
    packet.answered = 0;
    packet.done = 0;
    packet.error = 0;
    packet.read_data = 0;
    packets[id] = packet;
    for (int k = 0; k < words; k++) begin
      word.valid = 1;
      word.data = (k == 0) ? packet.header : (k == 1) ? packet.address : packet.data;
      word.packet = id;
      word.position = k;
      ring_queue.push_back(word);
    end
    if (words < 3 && gap == 0) gap = 1;
    for (int k = 0; k < gap; k++) begin
      word.valid = 0;
      word.data = 16'h0000;
      word.packet = -1;
      word.position = 0;
      ring_queue.push_back(word);
    end
    return id;
  endfunction

  task automatic wait_packet(int id);
    int limit;
    limit = 0;
    while (!packets[id].answered) begin
      @(negedge ring_clk);
      limit++;
      if (limit > 4000) begin
        fail($sformatf("ring packet %0d to 0x%04h never came back", id, packets[id].address));
        packets[id].answered = 1;
      end
    end
  endtask

  task automatic ring_write(int address, int data, output bit done);
    int id;
    id = queue_packet(NODE, OP_WRITE, address, data, 0);
    wait_packet(id);
    done = packets[id].done;
  endtask

  task automatic ring_read(int address, output bit done, output int value);
    int id;
    id = queue_packet(NODE, OP_READ, address, 0, 0);
    wait_packet(id);
    done = packets[id].done;
    value = packets[id].read_data;
  endtask

  task automatic write_reg(int address, int data);
    bit done;
    ring_write(address, data, done);
    if (!done) fail($sformatf("write of 0x%04h to 0x%04h refused", data, address));
  endtask

  task automatic read_reg(int address, output int value);
    bit done;
    ring_read(address, done, value);
    if (!done) fail($sformatf("read of 0x%04h refused", address));
  endtask

  // lose the packets in flight when the ring is reset
  task automatic assert_ring_reset();
    ring_rst_n = 0;
    ring_held = 1;
    ring_assert_cycle = ring_cycle;
    ring_queue.delete();
    ring_lost.delete();
    ring_flight.delete();
    foreach (packets[id]) begin
      if (!packets[id].answered) begin
        packets[id].answered = 1;
        packets[id].done = 0;
        packets[id].error = 0;
      end
    end
    ring.ring_reset();
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle + 1;
    @(posedge ring_clk);
    ring_held = 0;
  endtask

  // Waiting

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_periods(int count);
    int target;
    target = model.period + count;
    while (!timeline_known || model.period < target) @(negedge core_clk);
  endtask

  task automatic wait_until_period(int target);
    while (!timeline_known || model.period < target) @(negedge core_clk);
  endtask

  task automatic wait_timeline();
    while (!timeline_known) @(negedge core_clk);
  endtask

  task automatic wait_handover_idle();
    while (!timeline_known || model.ho_armed || model.ho_active) @(negedge core_clk);
  endtask

  // wait until the position inside the present symbol lies in [low, high]
  task automatic wait_symbol_position(int low, int high);
    while (!timeline_known || model.period - model.sym_start < low || model.period - model.sym_start > high) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_snapshot();
    bit done;
    int value;
    int tries;
    tries = 0;
    ring_loose = 1;
    forever begin
      ring_read(ADDR_RING_STATUS, done, value);
      if (done && value[2]) break;
      tries++;
      if (tries > 60) begin
        fail("no snapshot within 30 us after the reset");
        break;
      end
      wait_ns(500.0);
    end
    ring_loose = 0;
    ring.snapshot(model);
    note("snapshot valid");
  endtask

  // Set-up of the design

  task automatic reset_both(real length);
    assert_core_reset();
    assert_ring_reset();
    wait_ns(length);
    fork
      release_core_reset();
      release_ring_reset();
    join
  endtask

  task automatic program_symbols(int length, int long_length, int every);
    write_reg(ADDR_SYM_LEN, length);
    write_reg(ADDR_SYM_LONG_LEN, long_length);
    write_reg(ADDR_SYM_LONG_EVERY, every);
  endtask

  // Variant 1 scales entries 1 to 254 by 3/4. Variant 2 keeps the sine and gives those entries one slope.
  function automatic int table_entry_variant(int variant, int index);
    if (variant == 0 || index == 0 || index == 255) return intended_table_entry(index);
    if (variant == 2) return pack16(upper16(intended_table_entry(index)), FLAT_SLOPE);
    return modified_table_entry(index);
  endfunction

  function automatic int modified_table_entry(int index);
    int sample;
    int next;
    if (index == 0 || index == 255) return intended_table_entry(index);
    sample = (upper16(intended_table_entry(index)) * 3) / 4;
    next = (index == 254) ? upper16(intended_table_entry(255)) : (upper16(intended_table_entry(index + 1)) * 3) / 4;
    return pack16(sample, next - sample);
  endfunction

  // load the whole table at the full ring rate
  task automatic load_table(int variant);
    int id;
    int entry;
    int last;
    note($sformatf("loading the oscillator table (variant %0d)", variant));
    for (int k = 0; k < 256; k++) begin
      entry = table_entry_variant(variant, k);
      id = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * k, entry & 16'hFFFF, 0);
      last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * k + 1, (entry >> 16) & 16'hFFFF, 0);
    end
    wait_packet(last);
    for (int id2 = last - 511; id2 <= last; id2++) begin
      if (!packets[id2].done) fail($sformatf("table write to 0x%04h refused", packets[id2].address));
    end
    note("table loaded");
  endtask

  function automatic int halfband_coef(int pairs, int index);
    real distance;
    real angle;
    real window;
    distance = real'(2 * (pairs - 1 - index) + 1);
    angle = 3.14159265358979323846 * distance / 2.0;
    window = 0.42 + 0.5 * $cos(3.14159265358979323846 * distance / real'(2 * pairs))
             + 0.08 * $cos(2.0 * 3.14159265358979323846 * distance / real'(2 * pairs));
    return int'($floor(32768.0 * $sin(angle) / angle * window + 0.5));
  endfunction

  function automatic int coef_value(int style, int stage, int index);
    int pick;
    if (style == 0) return halfband_coef(stage_pairs(stage), index);
    pick = random_range(0, 9);
    if (pick == 0) return 32767;
    if (pick == 1) return -32768;
    return random_range(-32768, 32767);
  endfunction

  // coefficient writes at the coefficient rate, one every second packet slot
  task automatic load_coefficients(int bank, int chain, int style);
    int id;
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < stage_pairs(s); k++) begin
        id = queue_packet(NODE, OP_WRITE, ADDR_PART + CFG_COEF + (bank << 8) + (chain << 6) + (s << 3) + k,
                          coef_value(style, s, k) & 16'hFFFF, 3);
      end
    end
    wait_packet(id);
  endtask

  function automatic int frequency_word(real hertz);
    real word;
    word = hertz / 15.36e6 * 4294967296.0;
    if (word < 0.0) word += 4294967296.0;
    return int'(longint'(word));
  endfunction

  task automatic configure_chain(int c, int tag, int chain_type, int bank, int freq, int gain);
    write_reg(ADDR_PART + c, (bank << 8) | (chain_type << 4) | tag);
    write_reg(2 * c, freq & 16'hFFFF);
    write_reg(2 * c + 1, (freq >> 16) & 16'hFFFF);
    write_reg(ADDR_GAIN + c, gain);
  endtask

  task automatic arm_handover(bit new_valid, int new_chain, bit old_valid, int old_chain, int symbol);
    int boundary;
    int trigger;
    boundary = model.boundary_of(symbol);
    trigger = new_valid ? boundary - start_ahead(model.cfg_type[new_chain]) : boundary;
    if (trigger - model.period < 16) begin
      fail($sformatf("bench: handover for symbol %0d armed too late (period %0d, trigger %0d)", symbol, model.period,
                     trigger));
    end
    write_reg(ADDR_HO_CHAINS, (new_valid << 7) | (new_chain << 4) | (old_valid << 3) | old_chain);
    write_reg(ADDR_HO_SYMBOL, symbol);
    write_reg(ADDR_HO_CTRL, 1);
    note($sformatf("handover armed: new %0d/%0d old %0d/%0d at symbol %0d (boundary %0d, trigger %0d)", new_valid,
                   new_chain, old_valid, old_chain, symbol, boundary, trigger));
  endtask

  task automatic add_carrier(int c, int symbol);
    arm_handover(1, c, 0, 0, symbol);
    wait_handover_idle();
  endtask

  task automatic bring_up(int length, int long_length, int every, bit with_table);
    clear_plans();
    reset_both(RESET_MIN_NS);
    wait_timeline();
    wait_snapshot();
    if (length != 0) program_symbols(length, long_length, every);
    if (with_table) load_table(0);
  endtask

  // Status checks against the model

  task automatic settle_snapshot();
    wait_ns(3000.0);
  endtask

  task automatic check_part_status(string when);
    int value;
    int want;
    settle_snapshot();
    for (int a = 0; a < 4; a++) begin
      read_reg(ADDR_PART + (a << 10) + CFG_PART_STATUS, value);
      want = model.part_status(a);
      if (want != 0) note($sformatf("%s: PART_STATUS of antenna %0d is 0x%04h", when, a, value));
      if ((value & 16'hFF1F) != want) begin
        fail($sformatf("%s: PART_STATUS of antenna %0d is 0x%04h, expected 0x%04h (bit 5 not compared)", when, a,
                       value, want));
      end
    end
  endtask

  task automatic check_sched_status(string when);
    int value;
    int want;
    settle_snapshot();
    read_reg(ADDR_SCHED_STATUS, value);
    want = model.sched_status();
    note($sformatf("%s: SCHED_STATUS 0x%04h", when, value));
    if ((value & 16'h0F1F) != want) begin
      fail($sformatf("%s: SCHED_STATUS is 0x%04h, expected 0x%04h", when, value, want));
    end
    read_reg(ADDR_CHAIN_RUN, value);
    if ((value & 16'hF) != model.chain_run()) begin
      fail($sformatf("%s: CHAIN_RUN is 0x%04h, expected 0x%04h", when, value, model.chain_run()));
    end
  endtask

  function automatic void standard_chain_plan(int c, int key, int lead, int amplitude);
    plan_key[c] = key;
    plan_lead[c] = lead;
    plan_amplitude[c] = amplitude;
  endfunction

  // Tests

  // three carriers on every antenna, sustained
  task automatic test_workload();
    bring_up(304, 312, 3, 1);
    for (int c = 0; c < 3; c++) load_coefficients(0, c, 0);
    configure_chain(0, 1, 0, 0, frequency_word(-3.0e6), 16'h5000);
    configure_chain(1, 2, 0, 0, frequency_word(2.6e6), 16'h5000);
    configure_chain(2, 3, 2, 0, frequency_word(5.2e6), 16'h5000);
    for (int c = 0; c < 3; c++) standard_chain_plan(c, 11 + c, 3, 9000);
    add_carrier(0, 1);
    add_carrier(1, 2);
    add_carrier(2, 3);
    note("three carriers running");
    wait_periods(600);
    check_part_status("workload");
    check_sched_status("workload");
  endtask

  // add, retune, resize and remove, with handovers at both ends of a long symbol
  task automatic test_handover();
    bring_up(304, 312, 3, 1);
    for (int c = 0; c < 4; c++) load_coefficients(0, c, 0);
    configure_chain(0, 1, 0, 0, frequency_word(-2.0e6), 16'h6000);
    configure_chain(3, 4, 2, 0, frequency_word(4.6e6), 16'h7000);
    standard_chain_plan(0, 21, 4, 11000);
    standard_chain_plan(3, 24, 2, 11000);
    add_carrier(0, 1);
    plan_late[0][3] = 40;
    add_carrier(3, 2);

    // retune at the start of the long symbol 3
    configure_chain(1, 2, 0, 0, frequency_word(-3.1e6), 16'h6000);
    standard_chain_plan(1, 21, 4, 11000);
    arm_handover(1, 1, 1, 0, 3);
    wait_handover_idle();
    note("retune done");

    // resize at the end of the long symbol 3
    configure_chain(2, 3, 1, 0, frequency_word(-2.5e6), 16'h6000);
    standard_chain_plan(2, 23, 5, 11000);
    arm_handover(1, 2, 1, 1, 4);
    wait_handover_idle();
    note("resize done");

    // remove at the start of the long symbol 6, then add again
    arm_handover(0, 0, 1, 2, 6);
    wait_handover_idle();
    note("remove done");
    // the reserved type runs as type 0
    configure_chain(0, 5, 3, 0, frequency_word(1.0e6), 16'h4000);
    standard_chain_plan(0, 25, 6, 11000);
    add_carrier(0, 8);
    wait_periods(40);
    check_part_status("handover");
    check_sched_status("handover");
  endtask

  // every chain type and the worst mix of four chains at full rate
  task automatic test_chains();
    bring_up(304, 312, 3, 1);
    for (int c = 0; c < 4; c++) load_coefficients(1, c, 1);
    configure_chain(0, 1, 0, 1, int'(next_random()), random_range(16'h2000, 16'hFFFF));
    configure_chain(1, 2, 1, 1, int'(next_random()), random_range(16'h2000, 16'hFFFF));
    configure_chain(2, 3, 2, 1, int'(next_random()), random_range(16'h2000, 16'hFFFF));
    configure_chain(3, 4, 2, 1, int'(next_random()), random_range(16'h2000, 16'hFFFF));
    standard_chain_plan(0, 31, 2, 32767);
    standard_chain_plan(1, 32, 5, 20000);
    standard_chain_plan(2, 33, 8, 32767);
    standard_chain_plan(3, 34, 1, 16000);
    add_carrier(0, 1);
    add_carrier(1, 2);
    add_carrier(2, 3);
    add_carrier(3, 4);
    note("four chains running");
    arm_handover(0, 0, 1, 0, 5);
    wait_handover_idle();
    configure_chain(0, 5, 2, 1, int'(next_random()), 16'hFFFF);
    standard_chain_plan(0, 35, 9, 32767);
    arm_handover(1, 0, 0, 0, 6);
    wait_handover_idle();
    wait_periods(100);
    check_part_status("chains");
    check_sched_status("chains");
    test_turn_phase();
  endtask

  // Start chain 2 as type 2 in a period that is a multiple of 4. A period is 9 cycles and the engine serves one
  // chain a cycle, so a chain's turns move by one cycle every period. From such a start the output pair of phase
  // 15 is pushed in the cycle in which the mixer pops the chain's pair FIFO, with one pair in it. Symbols that
  // are multiples of 4 periods long never start a type 2 chain there, so symbol 1 is made 301 periods long. The
  // test ends inside symbol 2, also 301 periods long, whose end would miss the chain's input grid.
  task automatic test_turn_phase();
    bring_up(301, 312, 3, 0);
    configure_chain(2, 3, 2, 1, int'(next_random()), 16'hFFFF);
    standard_chain_plan(2, 36, 4, 32767);
    if ((model.boundary_of(2) - start_ahead(2)) % 4 != 0) fail("bench: chain 2 does not start in a period of 4");
    add_carrier(2, 2);
    wait_periods(100);
    check_part_status("turn phase");
    check_sched_status("turn phase");
  endtask

  // router lead, late sample, idle antenna, misplaced flag, unmapped tags, release with samples left
  task automatic test_ingress();
    int low_before;
    offer_while_not_ready = 1;
    bring_up(304, 312, 3, 1);
    for (int c = 0; c < 3; c++) load_coefficients(0, c, 0);
    configure_chain(0, 1, 0, 0, frequency_word(-3.0e6), 16'h5000);
    configure_chain(1, 2, 2, 0, frequency_word(1.5e6), 16'h5000);
    configure_chain(2, 3, 1, 0, frequency_word(4.0e6), 16'h5000);
    standard_chain_plan(0, 41, 9, 9000);
    standard_chain_plan(1, 42, 1, 9000);
    standard_chain_plan(2, 43, 9, 9000);

    // 5 MHz at the full lead, with a misplaced flag on antenna 3, and on antenna 1 a start past the lead that
    // ready must hold back
    plan_misflag[3][0] = 16 + 304 / 2;
    plan_extra_lead[1][0] = 6;
    ready_may_fall[1] = 1;
    add_carrier(0, 1);
    inject_tag[1] = 7;
    inject_count[1] = 5;
    inject_tag[0] = 6;
    inject_count[0] = 3;

    // 1.4 MHz with one late sample on antenna 2, and on antenna 0 past the lead, which ready must hold back
    plan_late[2][1] = 40;
    note($sformatf("ing1_ready low for %0d cycles with the router past its lead", ready_low_cycles[1]));
    if (ready_low_cycles[1] == 0) fail("ing1_ready never fell with a FIFO past 9 entries");
    ready_may_fall[1] = 0;
    plan_extra_lead[0][1] = 10;
    ready_may_fall[0] = 1;
    low_before = ready_low_cycles[0];
    add_carrier(1, 2);
    wait_periods(60);
    note($sformatf("ing0_ready low for %0d cycles with chain 1 past its lead", ready_low_cycles[0] - low_before));
    if (ready_low_cycles[0] == low_before) fail("ing0_ready never fell with chain 1's FIFO past 9 entries");
    ready_may_fall[0] = 0;

    // 3 MHz at the full lead from its start, antenna 0 idle
    plan_idle[0][2] = 1;
    add_carrier(2, 3);
    note("three carriers running, antenna 0 idle on chain 2");

    // release at the full lead leaves samples in the FIFOs
    arm_handover(0, 0, 1, 0, 5);
    wait_handover_idle();
    note("chain 0 released");
    wait_periods(50);
    if (late_sent[2] != 1) fail("bench: the late sample was not sent");
    note($sformatf("FIFO peak of chain 0 in the model: %0d entries", model.fifo_peak[1][0]));
    note($sformatf("stray samples offered while ready was low: %0d, %0d, %0d, %0d", offers_not_ready[0],
                   offers_not_ready[1], offers_not_ready[2], offers_not_ready[3]));
    if (offers_not_ready[0] == 0) fail("bench: no stray sample was offered while ready was low");
    check_part_status("ingress");
    check_sched_status("ingress");
  endtask

  // every writable register group, write then read in back-to-back packets
  task automatic test_regs();
    int id;
    int value;
    int data;
    int readback;
    int addresses[$];
    bringup_with_one_chain();
    wait_symbol_position(30, 60);

    // rw registers of idle chains and the handover
    addresses = {2, 3, 4, 5, 6, 7, ADDR_GAIN + 1, ADDR_GAIN + 2, ADDR_GAIN + 3, ADDR_HO_CHAINS, ADDR_HO_SYMBOL};
    foreach (addresses[k]) begin
      data = int'(next_random() & 16'hFFFF);
      if (addresses[k] == ADDR_HO_CHAINS) data &= 16'h00BB;
      id = queue_packet(NODE, OP_WRITE, addresses[k], data, 0);
      id = queue_packet(NODE, OP_READ, addresses[k], 0, 0);
      wait_packet(id);
      if (packets[id].read_data != data) begin
        fail($sformatf("back-to-back read of 0x%04h gave 0x%04h after writing 0x%04h", addresses[k],
                       packets[id].read_data, data));
      end
    end
    note("frequency, gain and handover registers read back");

    // symbol registers, restored inside the same symbol
    for (int k = 0; k < 3; k++) begin
      int original;
      original = (k == 0) ? 304 : (k == 1) ? 312 : 3;
      id = queue_packet(NODE, OP_WRITE, ADDR_SYM_LEN + k, 16'h0155 + k, 0);
      id = queue_packet(NODE, OP_READ, ADDR_SYM_LEN + k, 0, 0);
      id = queue_packet(NODE, OP_WRITE, ADDR_SYM_LEN + k, original, 0);
      id = queue_packet(NODE, OP_READ, ADDR_SYM_LEN + k, 0, 0);
      wait_packet(id);
      if (packets[id - 2].read_data != 16'h0155 + k || packets[id].read_data != original) begin
        fail($sformatf("symbol register %0d read back 0x%04h and 0x%04h", k, packets[id - 2].read_data,
                       packets[id].read_data));
      end
    end
    note("symbol registers read back");

    // chain configuration image, seen through every antenna
    for (int c = 0; c < 4; c++) begin
      int original;
      original = model.chain_cfg_word(c);
      data = int'(next_random()) & 16'h0137;
      id = queue_packet(NODE, OP_WRITE, ADDR_PART + c, data, 0);
      for (int a = 0; a < 4; a++) id = queue_packet(NODE, OP_READ, ADDR_PART + (a << 10) + c, 0, 0);
      wait_packet(id);
      for (int a = 0; a < 4; a++) begin
        if (packets[id - 3 + a].read_data != data) fail($sformatf("CHAIN_CFG %0d of antenna %0d", c, a));
      end
      write_reg(ADDR_PART + c, original);
    end
    note("chain configuration read back");

    // commands, constants and status
    read_reg(ADDR_HO_CTRL, value);
    read_reg(ADDR_NODE_ID, value);
    read_reg(ADDR_RING_STATUS, value);
    if (value != 16'h0004) fail($sformatf("RING_STATUS 0x%04h, expected 0x0004", value));

    // clears of sticky status
    write_reg(ADDR_SCHED_STATUS, 16'h0F1C);
    write_reg(ADDR_PART + CFG_PART_STATUS, 16'h003F);
    check_sched_status("after the status clear");
    check_part_status("after the status clear");

    // packets that are not executed
    readback = ring.image[ADDR_GAIN + 1];
    id = queue_packet(2, OP_WRITE, ADDR_GAIN + 1, 16'h1234, 0);
    id = queue_packet(NODE, 0, ADDR_GAIN + 1, 16'h1235, 0);
    id = queue_packet(NODE, 3, ADDR_GAIN + 1, 16'h1236, 0);
    id = queue_packet(NODE, OP_WRITE, ADDR_GAIN + 1, 16'h1237, 0, 2);
    id = queue_packet(NODE, OP_WRITE, ADDR_GAIN + 1, 16'h1238, 0, 1);
    id = queue_packet(NODE, OP_READ, ADDR_GAIN + 1, 0, 0);
    wait_packet(id);
    if (packets[id].read_data != readback) fail("a packet that must not execute changed GAIN[1]");
    note("foreign, other-op and aborted packets passed unchanged");

    // a long run of back-to-back packets
    for (int k = 0; k < 16; k++) begin
      id = queue_packet(NODE, OP_WRITE, ADDR_GAIN + 1 + (k % 3), k * 16'h0111, 0);
      id = queue_packet(NODE, OP_READ, ADDR_GAIN + 1 + (k % 3), 0, 0);
    end
    wait_packet(id);
    wait_periods(50);
    check_sched_status("regs");
  endtask

  task automatic bringup_with_one_chain();
    bring_up(304, 312, 3, 1);
    load_coefficients(0, 0, 0);
    configure_chain(0, 1, 0, 0, frequency_word(1.2e6), 16'h6000);
    standard_chain_plan(0, 51, 3, 12000);
    add_carrier(0, 1);
  endtask

  // refused requests and handover commands
  task automatic test_errors();
    bit done;
    int value;
    int id;
    int unmapped[$];
    bringup_with_one_chain();

    // unmapped addresses and write-only reads
    unmapped = {16'h000C, 16'h0013, 16'h001A, 16'h0100, 16'h0400, 16'h0F02, 16'h2000, 16'h8000, 16'hFFFF};
    foreach (unmapped[k]) begin
      id = queue_packet(NODE, OP_WRITE, unmapped[k], 16'h5A5A, 0);
      id = queue_packet(NODE, OP_READ, unmapped[k], 16'hA5A5, 0);
    end
    wait_packet(id);
    unmapped = {ADDR_TABLE, ADDR_TABLE + 16'h01FF, ADDR_PART + 4, ADDR_PART + 16'h011, ADDR_PART + CFG_COEF,
                ADDR_PART + (3 << 10) + 16'h3FF};
    foreach (unmapped[k]) id = queue_packet(NODE, OP_READ, unmapped[k], 16'h1111, 0);
    wait_packet(id);
    read_reg(ADDR_RING_STATUS, value);
    if (value != 16'h0004) fail($sformatf("RING_STATUS 0x%04h after unmapped accesses, expected 0x0004", value));
    note("unmapped and write-only addresses refused");

    // second arm while one is armed
    load_coefficients(0, 1, 0);
    configure_chain(1, 2, 0, 0, frequency_word(-1.0e6), 16'h5000);
    standard_chain_plan(1, 52, 3, 12000);
    arm_handover(1, 1, 0, 0, 3);
    write_reg(ADDR_HO_CTRL, 1);
    check_sched_status("second arm");

    // cancel before the start
    write_reg(ADDR_HO_CTRL, 2);
    check_sched_status("cancel before the start");
    write_reg(ADDR_SCHED_STATUS, 16'h0004);

    // arm with a running new chain, and with an old chain that is not running
    wait_handover_idle();
    write_reg(ADDR_HO_CHAINS, 16'h0080);
    write_reg(ADDR_HO_CTRL, 1);
    write_reg(ADDR_HO_CHAINS, 16'h00AB);
    write_reg(ADDR_HO_CTRL, 1);
    check_sched_status("refused arms");
    write_reg(ADDR_SCHED_STATUS, 16'h0004);

    // cancel after the start
    arm_handover(1, 1, 0, 0, 4);
    while (!model.running[1]) @(negedge core_clk);
    wait_periods(5);
    write_reg(ADDR_HO_CTRL, 2);
    wait_handover_idle();
    check_sched_status("late cancel");

    // accesses during a core reset
    wait_ns(200.0);
    assert_core_reset();
    wait_ns(120.0);
    ring_write(ADDR_GAIN + 2, 16'h1234, done);
    ring_read(ADDR_GAIN + 0, done, value);
    ring_read(ADDR_NODE_ID, done, value);
    ring_read(ADDR_RING_STATUS, done, value);
    if (value != 16'h0001) fail($sformatf("RING_STATUS 0x%04h during core reset, expected 0x0001", value));
    write_reg(ADDR_RING_STATUS, 16'h0003);
    ring_read(ADDR_SYMBOL_NOW, done, value);
    ring_write(ADDR_HO_CTRL, 1, done);
    wait_ns(RESET_MIN_NS);
    release_core_reset();

    // access before the first snapshot
    ring_read(ADDR_GAIN + 2, done, value);
    ring_write(ADDR_GAIN + 3, 16'h4321, done);
    wait_timeline();
    wait_snapshot();
    read_reg(ADDR_GAIN + 2, value);
    read_reg(ADDR_GAIN + 3, value);
    read_reg(ADDR_RING_STATUS, value);
    if (value != 16'h0005) fail($sformatf("RING_STATUS 0x%04h after the snapshot, expected 0x0005", value));
    check_sched_status("after the core reset");
  endtask

  // registers that no running chain uses, for the reset tests
  int spare_address[6] = '{ADDR_GAIN + 2, ADDR_GAIN + 3, ADDR_HO_SYMBOL, ADDR_HO_CHAINS, ADDR_PART + 2, ADDR_PART + 3};
  int spare_reset[6] = '{16'h8000, 16'h8000, 0, 0, 0, 0};

  function automatic int spare_value(int k, int round);
    int value;
    value = int'(mix32(k * 77 + round * 1009 + 5) & 16'hFFFF);
    if (spare_address[k] == ADDR_HO_CHAINS) value &= 16'h0033;
    if (spare_address[k] >= ADDR_PART) value &= 16'h0137;
    return value;
  endfunction

  // read the spare registers without judging them, and take their values into both models
  task automatic read_spares(output int values[6]);
    bit done;
    ring_loose = 1;
    for (int k = 0; k < 6; k++) begin
      ring_read(spare_address[k], done, values[k]);
      if (!done) fail($sformatf("read of 0x%04h refused after the snapshot", spare_address[k]));
    end
    ring_loose = 0;
    for (int k = 0; k < 6; k++) begin
      model.write(spare_address[k], values[k]);
      ring.image[spare_address[k]] = values[k];
      if (spare_address[k] >= ADDR_PART) begin
        for (int a = 0; a < 4; a++) ring.image[spare_address[k] + (a << 10)] = values[k];
      end
    end
  endtask

  // after a ring reset the executed writes of a burst must be a prefix of it
  task automatic check_prefix(int values[6], int old_values[6], int new_values[6], int first_packet, string when);
    bit gap;
    int executed;
    int acknowledged;
    bit done;
    int status;
    gap = 0;
    executed = 0;
    acknowledged = 0;
    for (int k = 0; k < 6; k++) acknowledged += packets[first_packet + k].done;
    for (int k = 0; k < 6; k++) begin
      if (values[k] == new_values[k] && old_values[k] != new_values[k]) begin
        executed++;
        if (gap) fail($sformatf("%s: burst write %0d applied after an earlier one was lost", when, k));
      end else if (values[k] == old_values[k]) begin
        gap = 1;
      end else begin
        fail($sformatf("%s: register 0x%04h holds 0x%04h, neither 0x%04h nor 0x%04h", when, spare_address[k],
                       values[k], old_values[k], new_values[k]));
      end
    end
    if (executed > acknowledged + 1) fail($sformatf("%s: %0d writes applied, %0d acknowledged", when, executed,
                                                   acknowledged));

    // an acknowledged write that was not applied must be reported
    ring_loose = 1;
    ring_read(ADDR_RING_STATUS, done, status);
    ring_loose = 0;
    if (executed < acknowledged && !status[0]) begin
      fail($sformatf("%s: %0d acknowledged writes lost without RING_STATUS[0]", when, acknowledged - executed));
    end
    if (status[0]) write_reg(ADDR_RING_STATUS, 1);
    ring.refused_sticky = 0;
    note($sformatf("%s: %0d of 6 burst writes applied, %0d acknowledged, RING_STATUS 0x%04h", when, executed,
                   acknowledged, status));
  endtask

  task automatic queue_spare_burst(int round, output int first, output int last);
    for (int k = 0; k < 6; k++) last = queue_packet(NODE, OP_WRITE, spare_address[k], spare_value(k, round), 0);
    first = last - 5;
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    int value;
    bit done;
    int first;
    int last;
    bringup_with_one_chain();
    configure_chain(1, 2, 2, 0, frequency_word(-4.0e6), 16'h5000);
    load_coefficients(0, 1, 0);
    standard_chain_plan(1, 52, 6, 12000);
    add_carrier(1, 3);
    wait_symbol_position(100, 120);

    // reset in the middle of traffic and of a write burst
    queue_spare_burst(1, first, last);
    wait_ns(real'(random_range(0, 300)));
    note("core reset asserted in mid-traffic");
    ring_loose = 1;
    assert_core_reset();
    wait_ns(120.0);
    ring_loose = 0;
    wait_packet(last);
    ring_read(ADDR_NODE_ID, done, value);
    ring_read(ADDR_GAIN, done, value);
    ring_write(ADDR_GAIN + 1, 16'h2222, done);
    wait_ns(RESET_MIN_NS - 120.0);

    // first cycle after the release on both sides
    for (int a = 0; a < 4; a++) begin
      inject_first_ready[a] = 1;
      inject_tag[a] = 5;
    end
    release_core_reset();
    ring_read(ADDR_GAIN + 1, done, value);
    wait_timeline();
    wait_snapshot();

    // every register back at its reset value
    for (int k = 0; k < 6; k++) begin
      read_reg(spare_address[k], value);
      if (value != spare_reset[k]) fail($sformatf("0x%04h is 0x%04h after the core reset", spare_address[k], value));
    end
    for (int k = 0; k < 12; k++) read_reg(k, value);
    read_reg(ADDR_SYM_LEN, value);
    read_reg(ADDR_SYM_LONG_LEN, value);
    read_reg(ADDR_SYM_LONG_EVERY, value);
    check_part_status("after the core reset");
    check_sched_status("after the core reset");

    // traffic again, with the tables kept in the SRAMs
    program_symbols(304, 312, 3);
    configure_chain(0, 1, 0, 0, frequency_word(1.2e6), 16'h6000);
    standard_chain_plan(0, 53, 3, 12000);
    add_carrier(0, 1);
    wait_periods(100);
    check_part_status("traffic after the core reset");
  endtask

  // ring reset alone while the core runs, at every FIFO position of a burst
  task automatic test_reset_ring();
    int value;
    bit done;
    int first;
    int last;
    int old_values[6];
    int values[6];
    int new_values[6];
    bringup_with_one_chain();
    configure_chain(1, 2, 1, 0, frequency_word(-4.0e6), 16'h5000);
    load_coefficients(0, 1, 0);
    standard_chain_plan(1, 62, 4, 12000);
    add_carrier(1, 2);

    for (int round = 0; round < 20; round++) begin
      for (int k = 0; k < 6; k++) write_reg(spare_address[k], spare_value(k, 2 * round));
      wait_ns(1000.0);
      read_spares(old_values);
      for (int k = 0; k < 6; k++) new_values[k] = spare_value(k, 2 * round + 1);
      queue_spare_burst(2 * round + 1, first, last);
      wait_ns(real'(20 * round) + 3.0);
      assert_ring_reset();
      wait_ns(RESET_MIN_NS);
      release_ring_reset();

      // first forwarded cycle after the release
      if (round == 0) begin
        ring_read(ADDR_NODE_ID, done, value);
        ring_read(ADDR_GAIN, done, value);
      end
      wait_snapshot();
      read_spares(values);
      check_prefix(values, old_values, new_values, first, $sformatf("ring reset %0d ns into the burst", 20 * round));

      // check that later passes report nothing more
      wait_ns(2000.0);
      ring_loose = 1;
      ring_read(ADDR_RING_STATUS, done, value);
      ring_loose = 0;
      if (value != 16'h0004) begin
        fail($sformatf("ring reset %0d ns into the burst: RING_STATUS 0x%04h after the clear, expected 0x0004", 20 * round,
                       value));
        write_reg(ADDR_RING_STATUS, 16'h0003);
      end
    end

    // core registers and traffic untouched
    for (int k = 0; k < 12; k++) read_reg(k, value);
    read_reg(ADDR_PART, value);
    read_reg(ADDR_PART + 1, value);
    check_part_status("after the ring resets");
    check_sched_status("after the ring resets");
  endtask

  // resets at their minimum length, alone and together, in each cycle of a crossing
  task automatic test_reset_sweep();
    int first;
    int last;
    int old_values[6];
    int values[6];
    int new_values[6];
    bring_up(0, 0, 0, 0);
    for (int round = 0; round < 108; round++) begin
      int kind;
      real offset;
      kind = round % 3;
      offset = 2.0 + real'(round / 3) * 7.7;
      for (int k = 0; k < 6; k++) write_reg(spare_address[k], spare_value(k, 2 * round));
      wait_ns(1000.0);
      read_spares(old_values);
      for (int k = 0; k < 6; k++) new_values[k] = spare_value(k, 2 * round + 1);
      queue_spare_burst(2 * round + 1, first, last);
      wait_ns(offset);
      ring_loose = 1;
      if (kind != 1) assert_core_reset();
      if (kind != 0) assert_ring_reset();
      wait_ns(RESET_MIN_NS);
      fork
        if (kind != 1) release_core_reset();
        if (kind != 0) release_ring_reset();
      join
      if (kind != 0) wait_timeline();
      if (kind != 1) wait_timeline();
      wait_snapshot();
      read_spares(values);
      if (kind == 1) begin
        check_prefix(values, old_values, new_values, first, $sformatf("ring reset %0.1f ns into the burst", offset));
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (values[k] != spare_reset[k]) begin
            fail($sformatf("%s reset %0.1f ns into the burst: 0x%04h holds 0x%04h", kind == 0 ? "core" : "double",
                           offset, spare_address[k], values[k]));
          end
        end
        note($sformatf("%s reset %0.1f ns into the burst: registers at reset values", kind == 0 ? "core" : "double",
                       offset));
      end
    end
    check_sched_status("after the reset sweep");
  endtask

  // time base with no chain, and symbol register changes at a boundary
  task automatic test_timebase();
    int value;
    bring_up(304, 312, 3, 0);
    for (int symbol = 0; symbol < 8; symbol++) begin
      wait_symbol_position(60, 120);
      if (symbol == 4) program_symbols(400, 416, 2);
      read_reg(ADDR_SYMBOL_NOW, value);
      if (model.period - model.sym_start > 40 && value != model.symbol) begin
        fail($sformatf("SYMBOL_NOW %0d in symbol %0d", value, model.symbol));
      end
      note($sformatf("symbol %0d of %0d periods at period %0d", model.symbol, model.sym_length, model.sym_start));
      wait_periods(model.sym_length - 100);
    end

    check_sched_status("time base");
  endtask

  // table and coefficient loads at the full ring rate during a handover, then a burst above the rate
  task automatic test_coef();
    int id;
    int value;
    int last;
    int refused;
    bit overflow;
    bring_up(304, 312, 3, 0);
    load_table(2);
    load_coefficients(0, 0, 0);
    configure_chain(0, 1, 0, 0, 0, 16'h6000);
    standard_chain_plan(0, 71, 3, 12000);
    add_carrier(0, 1);

    // Table high halves alone at the ring's own rate while a chain runs. Every entry that they touch has the
    // same low half, so the table does not change.
    write_reg(ADDR_TABLE + 2, FLAT_SLOPE);
    for (int k = 0; k < 300; k++) begin
      last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 3 + 2 * (k % 254),
                          upper16(table_entry_variant(2, 1 + k % 254)) & 16'hFFFF, 0);
    end
    wait_packet(last);
    refused = 0;
    for (int id = last - 299; id <= last; id++) refused += packets[id].error;
    read_reg(ADDR_RING_STATUS, value);
    note($sformatf("300 table high halves back to back: %0d refused, RING_STATUS 0x%04h", refused, value));
    if (refused != 0 || value != 16'h0004) fail("table writes at the ring's own rate were refused");
    if (value != 16'h0004) write_reg(ADDR_RING_STATUS, 16'h0003);

    // a carrier at 0 Hz reads table entries 0 and 255 only, which both tables share
    configure_chain(1, 2, 0, 1, frequency_word(3.0e6), 16'h6000);
    standard_chain_plan(1, 71, 3, 12000);
    arm_handover(1, 1, 1, 0, 5);
    load_table(1);
    for (int c = 1; c < 4; c++) begin
      for (int k = 0; k < 10; k++) begin
        int stage;
        int index;
        stage = (k < 6) ? 0 : (k < 8) ? 1 : 2;
        index = (k < 6) ? k : (k < 8) ? k - 6 : k - 8;
        id = queue_packet(NODE, OP_WRITE, ADDR_PART + CFG_COEF + (1 << 8) + (c << 6) + (stage << 3) + index,
                          coef_value(c == 1 ? 0 : 1, stage, index) & 16'hFFFF, (k >= 4) ? 3 : 0);
      end
    end
    wait_packet(id);
    note("table and coefficients loaded during the armed handover");
    wait_handover_idle();
    settle_snapshot();
    for (int a = 0; a < 4; a++) begin
      read_reg(ADDR_PART + (a << 10) + CFG_PART_STATUS, value);
      if (value[5]) fail($sformatf("antenna %0d lost a coefficient written at the stated rate", a));
    end

    // burst above the rate into an unused bank
    for (int k = 0; k < 10; k++) begin
      int stage;
      int index;
      stage = (k < 6) ? 0 : (k < 8) ? 1 : 2;
      index = (k < 6) ? k : (k < 8) ? k - 6 : k - 8;
      id = queue_packet(NODE, OP_WRITE, ADDR_PART + CFG_COEF + (0 << 8) + (3 << 6) + (stage << 3) + index,
                        coef_value(1, stage, index) & 16'hFFFF, 0);
    end
    for (int k = 0; k < 6; k++) begin
      id = queue_packet(NODE, OP_WRITE, ADDR_PART + CFG_COEF + (0 << 8) + (2 << 6) + k,
                        coef_value(1, 0, k) & 16'hFFFF, 0);
    end
    wait_packet(id);
    settle_snapshot();
    overflow = 0;
    for (int a = 0; a < 4; a++) begin
      read_reg(ADDR_PART + (a << 10) + CFG_PART_STATUS, value);
      overflow |= value[5];
    end
    if (overflow) begin
      note("burst of 16 coefficient writes set the overflow bit; rewriting at the stated rate");
      write_reg(ADDR_PART + CFG_PART_STATUS, 16'h0020);
      load_coefficients(0, 3, 1);
    end else begin
      note("burst of 16 coefficient writes kept every write; using them as written");
    end
    configure_chain(3, 4, 0, 0, frequency_word(-2.0e6), 16'h6000);
    standard_chain_plan(3, 74, 3, 12000);
    add_carrier(3, 7);
    wait_periods(60);
    check_part_status("coefficients");
    check_sched_status("coefficients");
  endtask

  // read every register that has a ring-domain image
  task automatic read_images();
    int value;
    int addresses[$];
    addresses = {0, 1, 2, 3, 4, 5, 6, 7, ADDR_GAIN, ADDR_GAIN + 1, ADDR_GAIN + 2, ADDR_GAIN + 3, ADDR_SYM_LEN,
                 ADDR_SYM_LONG_LEN, ADDR_SYM_LONG_EVERY, ADDR_HO_CHAINS, ADDR_HO_SYMBOL};
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 4; c++) addresses.push_back(ADDR_PART + (a << 10) + c);
    end
    foreach (addresses[k]) read_reg(addresses[k], value);
  endtask

  // Set the refused bit, clear it, and read it back in the next packets. A snapshot that the core took before
  // it executed the clear must not show the bit again.
  task automatic check_refused_clear(int round);
    int value;
    int id;
    int first;
    bit done;
    write_reg(ADDR_HO_CHAINS, 16'h0080);
    write_reg(ADDR_HO_CTRL, 1);
    wait_ns(2000.0 + real'(round * 53));
    ring_loose = 1;
    ring_read(ADDR_SCHED_STATUS, done, value);
    ring_loose = 0;
    if (!done || !value[2]) fail($sformatf("round %0d: SCHED_STATUS 0x%04h 2 us after a refused arm", round, value));

    id = queue_packet(NODE, OP_WRITE, ADDR_SCHED_STATUS, 16'h0004, 0);
    ring_loose = 1;
    first = id + 1;
    for (int k = 0; k < 16; k++) id = queue_packet(NODE, OP_READ, ADDR_SCHED_STATUS, 0, 2);
    ring_loose = 0;
    wait_packet(id);
    for (int k = first; k <= id; k++) begin
      if (!packets[k].done || packets[k].read_data[2]) begin
        fail($sformatf("round %0d: read %0d after the clear gave SCHED_STATUS 0x%04h", round, k - first,
                       packets[k].read_data));
      end
    end
  endtask

  // queue table writes so that high halves back up behind slot 8 and low halves meet a waiting entry
  task automatic queue_table_backlog(output int first, output int last);
    int entry;
    entry = 1;
    first = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2, FLAT_SLOPE, 0);
    for (int k = 0; k < 60; k++) begin
      last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * entry + 1, upper16(modified_table_entry(entry)) & 16'hFFFF,
                          0);
      entry++;
    end
    for (int round = 0; round < 10; round++) begin
      last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * entry, FLAT_SLOPE, 0);
      for (int k = 0; k < 12; k++) begin
        last = queue_packet(NODE, OP_WRITE, ADDR_TABLE + 2 * entry + 1,
                            upper16(modified_table_entry(entry)) & 16'hFFFF, 0);
        entry++;
      end
    end
  endtask

  // image writes, status clears against snapshots, bank changes and table writes in a backlog
  task automatic test_requests();
    int value;
    int first;
    int last;
    int writes[$];
    int data[$];
    bringup_with_one_chain();

    // check that writes without an image leave every image register as it was
    writes = {ADDR_HO_CTRL, ADDR_SCHED_STATUS, ADDR_PART + CFG_PART_STATUS, ADDR_TABLE + 14,
              ADDR_PART + CFG_COEF + (1 << 8) + (3 << 6), ADDR_RING_STATUS};
    data = {16'h0000, 16'h0000, 16'h0000, 16'h5A5A, 16'h1357, 16'h0000};
    foreach (writes[k]) begin
      write_reg(writes[k], data[k]);
      read_reg(0, value);
    end
    read_images();
    note("image registers unchanged by writes without an image");

    // clear the refused bit at every count of posted writes
    for (int round = 0; round < 16; round++) check_refused_clear(round);
    note("refused bit set and cleared in 16 rounds");

    // change the bank of running chains, which wait for their next start
    load_coefficients(1, 0, 1);
    write_reg(ADDR_PART, (1 << 8) | 1);
    load_coefficients(0, 2, 0);
    load_coefficients(0, 3, 0);
    configure_chain(2, 3, 0, 0, 0, 16'h3000);
    configure_chain(3, 4, 0, 0, 0, 16'h3000);
    standard_chain_plan(2, 82, 3, 9000);
    standard_chain_plan(3, 83, 3, 9000);
    add_carrier(2, model.symbol + 2);
    add_carrier(3, model.symbol + 2);
    load_coefficients(1, 3, 1);
    write_reg(ADDR_PART + 3, (1 << 8) | 4);
    arm_handover(0, 0, 1, 0, model.symbol + 2);
    wait_handover_idle();
    note("chain 0 released after running on its first bank");

    // back up high halves while chain 3 is heard, with low halves between them
    queue_table_backlog(first, last);
    wait_packet(last);
    for (int id = first; id <= last; id++) begin
      if (!packets[id].done) fail($sformatf("table write to 0x%04h refused", packets[id].address));
    end
    wait_ns(2000.0);
    read_reg(ADDR_RING_STATUS, value);
    note($sformatf("%0d table writes behind slot 8, RING_STATUS 0x%04h", last - first + 1, value));

    // restart chain 0 on its new bank, sweeping the rewritten entries
    configure_chain(0, 1, 0, 1, frequency_word(1.2345678e6), 16'h6000);
    standard_chain_plan(0, 84, 3, 12000);
    add_carrier(0, model.symbol + 2);
    wait_periods(300);
    check_part_status("requests");
    check_sched_status("requests");
  endtask

  // Packets of the ring_cut block. As headers, both its A words 0x1410 and 0x1404 and its D words 0x1404 and
  // 0x1804 decode as requests to this node, and the words after them address FREQ_HI[0], FREQ_LO[0] and GAIN[0]
  // of the live chain 0. The third packet is for node 0 with op 00, whose header 0x0008 is the address of GAIN[0].
  localparam int CUT_PACKETS = 4;
  localparam int CUT_TRAIN = 160;
  localparam int CUT_LOST_WORDS = 18;
  int cut_node[CUT_PACKETS] = '{NODE, NODE, 0, NODE};
  int cut_op[CUT_PACKETS] = '{OP_READ, OP_WRITE, 0, OP_WRITE};
  int cut_free[CUT_PACKETS] = '{16'h0A, 16'h0C, 16'h02, 16'h0E};
  int cut_address[CUT_PACKETS] = '{ADDR_PART + (1 << 10) + CFG_PART_STATUS, 2, 16'h1404, ADDR_GAIN + 3};
  int cut_data[CUT_PACKETS] = '{16'h0001, 16'h1404, 16'h0000, 16'h1804};

  function automatic bit [15:0] cut_word(int index);
    int p;
    p = (index / 3) % CUT_PACKETS;
    case (index % 3)
      0: return {cut_node[p][3:0], cut_op[p][1:0], cut_free[p][7:0], 2'b00};
      1: return cut_address[p][15:0];
      default: return cut_data[p][15:0];
    endcase
  endfunction

  // End a minimum-length ring reset so that the first forwarded word is word offset of a block of back-to-back
  // packets, or with offset 3 * CUT_PACKETS the invalid cycle before the block. The packets go on back to back
  // past the first snapshot, then an invalid cycle ends them.
  task automatic ring_cut_round(int offset);
    ring_word_t word;
    int value;
    int last;
    int first_packet;
    bit gap_first;
    string where;
    gap_first = (offset == 3 * CUT_PACKETS);

    // assert 2 ns after a rising edge, so that the release 16 cycles later lies away from one too
    @(posedge ring_clk);
    #2.0;
    assert_ring_reset();

    // words that the node loses during the reset and its first two cycles
    for (int k = 0; k < CUT_LOST_WORDS; k++) begin
      word.valid = 1;
      word.data = cut_word(offset - CUT_LOST_WORDS + k + 6 * CUT_PACKETS);
      word.packet = -1;
      word.position = 0;
      ring_lost.push_back(word);
    end

    // the rest of the cut packet, then whole packets
    ring_loose = 1;
    if (gap_first) begin
      word.valid = 0;
      word.data = 16'h0000;
      ring_queue.push_back(word);
    end else begin
      for (int k = offset; k % 3 != 0; k++) begin
        word.valid = 1;
        word.data = cut_word(k);
        ring_queue.push_back(word);
      end
    end
    first_packet = gap_first ? 0 : (offset + 2) / 3;
    for (int n = 0; n < CUT_TRAIN; n++) begin
      int p;
      p = (first_packet + n) % CUT_PACKETS;
      last = queue_packet(cut_node[p], cut_op[p], cut_address[p], cut_data[p], (n == CUT_TRAIN - 1) ? 1 : 0, 3,
                          cut_free[p]);
    end
    ring_loose = 0;

    // release 16 cycles later
    repeat (16) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle + 1;
    @(posedge ring_clk);
    ring_held = 0;

    // count the forwarded words that changed, and report them once
    count_changes = 1;
    changed_words = 0;
    wait_packet(last);
    count_changes = 0;
    where = gap_first ? "the gap" : $sformatf("word %0d", offset);
    note($sformatf("ring reset ended at %s: %0d packets forwarded unexecuted", where,
                   count_unframed(last - CUT_TRAIN + 1, last)));
    if (changed_words > 0) begin
      fail($sformatf("ring reset ended at %s: %0d words that must pass unchanged were changed, the first %s", where,
                     changed_words, first_change));
    end
    if (gap_first && count_unframed(last - CUT_TRAIN + 1, last) != 0) fail("bench: packets after the gap unframed");
    if (!gap_first && count_unframed(last - CUT_TRAIN + 1, last) != CUT_TRAIN) begin
      fail("bench: packets before the first gap framed");
    end

    // the status and every register that a misframed word could write
    wait_snapshot();
    read_reg(ADDR_RING_STATUS, value);
    if (value != ring.ring_status()) begin
      fail($sformatf("ring reset ended at %s: RING_STATUS 0x%04h, expected 0x%04h", where, value,
                     ring.ring_status()));
    end
    if (value[0]) write_reg(ADDR_RING_STATUS, 1);
    read_images();
  endtask

  function automatic int count_unframed(int first, int last);
    int count;
    count = 0;
    for (int id = first; id <= last; id++) count += packets[id].unframed;
    return count;
  endfunction

  // a ring reset that ends at every word of a packet and at the gap, while packets go on back to back
  task automatic test_ring_cut();
    bringup_with_one_chain();
    for (int offset = 0; offset <= 3 * CUT_PACKETS; offset++) ring_cut_round(offset);
    check_part_status("ring_cut");
    check_sched_status("ring_cut");
  endtask

  // read the drop count of every antenna and compare it with the stated count and the model
  task automatic check_drop_counts(string when, int expected[4]);
    int value;
    settle_snapshot();
    for (int a = 0; a < 4; a++) begin
      read_reg(ADDR_PART + (a << 10) + CFG_PART_STATUS, value);
      if (value[15:8] != expected[a] || value[15:8] != model.part_status(a) >> 8) begin
        fail($sformatf("%s: drop count of antenna %0d is %0d, expected %0d (model %0d)", when, a, value[15:8],
                       expected[a], model.part_status(a) >> 8));
      end
    end
    note($sformatf("%s: drop counts %0d, %0d, %0d, %0d", when, expected[0], expected[1], expected[2], expected[3]));
  endtask

  task automatic drop_samples(int counts[4]);
    for (int a = 0; a < 4; a++) begin
      inject_tag[a] = 6;
      inject_count[a] = counts[a];
    end
    while (inject_count[0] + inject_count[1] + inject_count[2] + inject_count[3] > 0) @(negedge core_clk);
  endtask

  // drops past the count's range, then the clear by a PART_STATUS write
  task automatic test_drop_saturation();
    bring_up(304, 312, 3, 0);
    drop_samples('{254, 255, 256, 600});
    check_drop_counts("254, 255, 256 and 600 drops", '{254, 255, 255, 255});
    drop_samples('{1, 100, 1, 100});
    check_drop_counts("more drops", '{255, 255, 255, 255});

    // a write with no data bit set clears the count
    write_reg(ADDR_PART + CFG_PART_STATUS, 16'h0000);
    check_drop_counts("after a PART_STATUS write of 0", '{0, 0, 0, 0});
    drop_samples('{3, 1, 0, 2});
    check_drop_counts("drops after the clear", '{3, 1, 0, 2});
    check_part_status("drop_saturation");
  endtask

  // two running chains with one tag: the lower index takes every sample of it
  task automatic test_same_tag();
    bring_up(304, 312, 3, 1);
    for (int c = 0; c < 4; c++) load_coefficients(0, c, 0);

    // chain 1 started on the tag of the running chain 2
    configure_chain(2, 3, 0, 0, frequency_word(2.2e6), 16'h5000);
    standard_chain_plan(2, 91, 3, 11000);
    add_carrier(2, 1);
    configure_chain(1, 3, 1, 0, frequency_word(-2.6e6), 16'h5000);
    standard_chain_plan(1, 92, 3, 11000);
    plan_silence[1] = 2;
    add_carrier(1, 2);
    note("chain 1 runs on the tag of chain 2");

    // chain 3 started on the tag of the running chain 0
    configure_chain(0, 5, 0, 0, frequency_word(-0.8e6), 16'h5000);
    standard_chain_plan(0, 93, 3, 11000);
    add_carrier(0, 3);
    configure_chain(3, 5, 2, 0, frequency_word(4.4e6), 16'h5000);
    standard_chain_plan(3, 94, 3, 11000);
    for (int a = 0; a < 4; a++) plan_idle[a][3] = 1;
    add_carrier(3, 4);
    note("chain 3 runs on the tag of chain 0");
    wait_periods(100);
    check_part_status("same_tag");
    check_sched_status("same_tag");
  endtask

  // Run control

  function automatic real egress_cycles_per_sample();
    real worst;
    real mean;
    worst = 0.0;
    for (int a = 0; a < 4; a++) begin
      if (valid_total[a] < 2) return 0.0;
      mean = real'(last_valid_cycle[a] - first_valid_cycle[a]) / real'(valid_total[a] - 1);
      if (mean > worst) worst = mean;
    end
    return worst;
  endfunction

  task automatic finish();
    note($sformatf("%0d egress samples checked, %0d mismatches, %0d ring words", checked_samples, mismatches,
                   ring_words));
    if (checked_samples == 0) fail("no egress sample was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endtask

  initial begin
    int seed;
    real limit_us;
    $timeformat(-9, 1, " ns", 10);
    model = new();
    ring = new();
    if ($value$plusargs("seed=%d", seed)) random_state = mix32(seed) | 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("trace=%d", trace_from));
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    for (int a = 0; a < 4; a++) begin
      egress_count[a] = 0;
      valid_total[a] = 0;
    end
    clear_plans();
    started = 1;
    note($sformatf("test %s", test_name));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish();
      end
    join_none
    // run each test of a comma-separated list in turn
    begin
      string name;
      name = "";
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          run_test(name);
          name = "";
        end else begin
          name = {name, test_name.substr(k, k)};
        end
      end
    end
    finish();
  end

  `include "hduc_tb_handover.svh"
  `include "hduc_tb_writes.svh"
  `include "hduc_tb_reset_inflight.svh"
  `include "hduc_tb_retype_race.svh"
  `include "hduc_tb_underrun_long.svh"
  `include "hduc_tb_reset_stream.svh"

  task automatic run_test(string name);
    note($sformatf("run %s", name));
    offer_while_not_ready = 0;
    for (int a = 0; a < 4; a++) ready_may_fall[a] = 0;
    case (name)
      "workload": test_workload();
      "handover": test_handover();
      "chains": test_chains();
      "ingress": test_ingress();
      "regs": test_regs();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_sweep": test_reset_sweep();
      "timebase": test_timebase();
      "coef": test_coef();
      "requests": test_requests();
      "ring_cut": test_ring_cut();
      "drop_saturation": test_drop_saturation();
      "same_tag": test_same_tag();
      "handover_commands": test_handover_commands();
      "long_every": test_long_every();
      "write_order": test_write_order();
      "fifo_full": test_fifo_full();
      "discard_race": test_discard_race();
      "coef_bank": test_coef_bank();
      "reset_inflight": test_reset_inflight();
      "retype_race": test_retype_race();
      "underrun_long": test_underrun_long();
      "reset_stream": test_reset_stream();
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (name == "workload") $display("FIGURE egress_cycles_per_sample %0.3f", egress_cycles_per_sample());
  endtask

endmodule
