// Horsetail-DUC reference model

`timescale 1ns/1ps

package hduc_model_pkg;

  localparam int CHAINS = 4;
  localparam int ANTENNAS = 4;
  localparam int RAMP_LENGTH = 64;
  localparam int WARMUP_SAMPLES = 16;
  localparam int FULL_FADE = 32768;
  localparam int NODE_ID_VALUE = 16'h4443;

  typedef struct {
    int stamp;
    int tag;
    int data;
    bit symbol;
  } arrival_t;

  typedef struct {
    int data;
    bit symbol;
  } fifo_entry_t;

  // Number formats

  function automatic int round_sat16(longint value, int shift);
    longint rounded;
    rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (rounded > 32767) return 32767;
    if (rounded < -32768) return -32768;
    return int'(rounded);
  endfunction

  function automatic bit round_saturates16(longint value, int shift);
    longint rounded;
    rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    return (rounded > 32767) || (rounded < -32768);
  endfunction

  function automatic int sat18(longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return int'(value);
  endfunction

  function automatic int upper16(int word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int lower16(int word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int pack16(int high, int low);
    bit [31:0] word;
    word = {high[15:0], low[15:0]};
    return int'(word);
  endfunction

  // Chain types

  function automatic int chain_stages(int chain_type);
    case (chain_type)
      1: return 2;
      2: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int chain_ratio(int chain_type);
    return 1 << chain_stages(chain_type);
  endfunction

  function automatic int chain_delay(int chain_type);
    case (chain_type)
      1: return 25;
      2: return 53;
      default: return 11;
    endcase
  endfunction

  function automatic int start_ahead(int chain_type);
    return 24 + chain_ratio(chain_type) * WARMUP_SAMPLES + chain_delay(chain_type);
  endfunction

  function automatic int stage_pairs(int stage);
    return (stage == 0) ? 6 : 2;
  endfunction

  // Raised-cosine ramp

  function automatic int fade_step(int step);
    real value;
    value = 16384.0 * (1.0 - $cos(3.14159265358979323846 * real'(step + 1) / 65.0));
    return int'($floor(value + 0.5));
  endfunction

  // Quarter-wave lookup

  function automatic int lookup_index(bit [31:0] phase);
    bit [29:0] offset;
    offset = phase[29:0];
    if (phase[30]) offset = ~offset;
    return int'(offset[29:22]);
  endfunction

  function automatic int lookup_value(bit [31:0] phase, bit [31:0] entry);
    bit [29:0] offset;
    int fraction;
    int slope;
    int magnitude;
    offset = phase[29:0];
    if (phase[30]) offset = ~offset;
    fraction = int'(offset[21:12]);
    slope = int'($signed(entry[15:0]));
    magnitude = int'($signed(entry[31:16])) + ((slope * fraction + 512) >>> 10);
    return phase[31] ? -magnitude : magnitude;
  endfunction

  function automatic int intended_table_entry(int index);
    int sample;
    int next;
    sample = int'($floor(32767.0 * $sin(3.14159265358979323846 / 2.0 * real'(index) / 256.0) + 0.5));
    if (index == 255) begin
      next = 32767;
    end else begin
      next = int'($floor(32767.0 * $sin(3.14159265358979323846 / 2.0 * real'(index + 1) / 256.0) + 0.5));
    end
    return pack16(sample, next - sample);
  endfunction

  function automatic int oscillator_value(int wave, int gain, int fade);
    longint level;
    level = (longint'(gain) * longint'(fade)) >>> 15;
    return sat18((longint'(wave) * level + 16384) >>> 15);
  endfunction

  // Half-band stage

  class hduc_halfband;
    int pairs;
    int coef[6];
    int history_i[12];
    int history_q[12];

    function new(int pairs);
      this.pairs = pairs;
      foreach (coef[k]) coef[k] = 0;
      clear();
    endfunction

    function void clear();
      foreach (history_i[k]) begin
        history_i[k] = 0;
        history_q[k] = 0;
      end
    endfunction

    function int filter(ref int history[12]);
      longint sum;
      sum = 0;
      for (int k = 0; k < pairs; k++) begin
        sum += longint'(coef[k]) * longint'(history[k] + history[2 * pairs - 1 - k]);
      end
      return round_sat16(sum, 15);
    endfunction

    // shift in one input, give the even and the centre-tap output
    function void push(int sample_i, int sample_q, output int even_i, output int even_q,
                       output int odd_i, output int odd_q);
      for (int k = 2 * pairs - 1; k > 0; k--) begin
        history_i[k] = history_i[k - 1];
        history_q[k] = history_q[k - 1];
      end
      history_i[0] = sample_i;
      history_q[0] = sample_q;
      even_i = filter(history_i);
      even_q = filter(history_q);
      odd_i = history_i[pairs - 1];
      odd_q = history_q[pairs - 1];
    endfunction
  endclass

  // Interpolator cascade of one chain

  class hduc_cascade;
    int chain_type;
    hduc_halfband stage[3];

    function new();
      int pairs;
      // Pass the pair count through a variable, because the simulator gives 0 for a
      // function call written as a constructor argument.
      for (int s = 0; s < 3; s++) begin
        pairs = stage_pairs(s);
        stage[s] = new(pairs);
      end
      chain_type = 0;
    endfunction

    function void start(int chain_type);
      this.chain_type = chain_type;
      for (int s = 0; s < 3; s++) stage[s].clear();
    endfunction

    function void set_coef(int stage_index, int index, int value);
      stage[stage_index].coef[index] = value;
    endfunction

    // one input sample gives ratio output samples, oldest first
    function void push(int sample_i, int sample_q, ref int out_i[$], ref int out_q[$]);
      int level_i[$];
      int level_q[$];
      int next_i[$];
      int next_q[$];
      int even_i;
      int even_q;
      int odd_i;
      int odd_q;
      level_i.push_back(sample_i);
      level_q.push_back(sample_q);
      for (int s = 0; s < chain_stages(chain_type); s++) begin
        next_i.delete();
        next_q.delete();
        foreach (level_i[k]) begin
          stage[s].push(level_i[k], level_q[k], even_i, even_q, odd_i, odd_q);
          next_i.push_back(even_i);
          next_i.push_back(odd_i);
          next_q.push_back(even_q);
          next_q.push_back(odd_q);
        end
        level_i = next_i;
        level_q = next_q;
      end
      foreach (level_i[k]) begin
        out_i.push_back(level_i[k]);
        out_q.push_back(level_q[k]);
      end
    endfunction
  endclass

  // Core, partitions and time base at the output-period level

  class hduc_model;

    // host settings in the core
    bit [31:0] table_entry[256];
    int coef[2][CHAINS][3][6];
    int cfg_tag[CHAINS];
    int cfg_type[CHAINS];
    int cfg_bank[CHAINS];
    bit [15:0] freq_low_hold[CHAINS];
    bit [31:0] freq[CHAINS];
    int gain[CHAINS];
    int sym_len;
    int sym_long_len;
    int sym_long_every;
    int ho_chains;
    int ho_symbol;
    bit [15:0] table_low_hold;

    // time base
    int period;
    int symbol;
    int sym_start;
    int sym_length;

    // oscillators
    bit [31:0] phase[CHAINS];
    int fade[CHAINS];

    // chains, the same on every antenna
    bit running[CHAINS];
    int start_period[CHAINS];
    int run_type[CHAINS];
    int run_tag[CHAINS];
    int run_bank[CHAINS];
    int first_boundary[CHAINS];
    int planned_release[CHAINS];
    bit started_now[CHAINS];
    bit stopped_now[CHAINS];

    // chain state of each antenna
    hduc_cascade cascade[ANTENNAS][CHAINS];
    fifo_entry_t fifo[ANTENNAS][CHAINS][$];
    int discard[ANTENNAS][CHAINS];
    int out_i[ANTENNAS][CHAINS][$];
    int out_q[ANTENNAS][CHAINS][$];
    int flag_pending[ANTENNAS][CHAINS][$];
    arrival_t arrivals[ANTENNAS][$];
    int fifo_peak[ANTENNAS][CHAINS];

    // handover
    bit ho_armed;
    bit ho_active;
    int ho_target;
    bit ho_new_valid;
    int ho_new;
    bit ho_old_valid;
    int ho_old;
    int ho_boundary;

    // status
    bit refused;
    bit cancel_late;
    bit ho_done;
    bit [3:0] symbol_error;
    bit [3:0] underrun[ANTENNAS];
    bit saturate[ANTENNAS];
    int drop_count[ANTENNAS];
    int underrun_events[ANTENNAS];
    int saturate_events[ANTENNAS];

    // results of the last period
    int egress[ANTENNAS];
    int last_z_i[ANTENNAS][CHAINS];
    int last_z_q[ANTENNAS][CHAINS];
    int last_osc_cos[CHAINS];
    int last_osc_sin[CHAINS];
    int mixed_periods;

    function new();
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int c = 0; c < CHAINS; c++) cascade[a][c] = new();
      end
      foreach (table_entry[k]) table_entry[k] = 0;
      foreach (coef[b, c, s, k]) coef[b][c][s][k] = 0;
      core_reset();
    endfunction

    // Resets

    function void core_reset();
      for (int c = 0; c < CHAINS; c++) begin
        cfg_tag[c] = 0;
        cfg_type[c] = 0;
        cfg_bank[c] = 0;
        freq_low_hold[c] = 0;
        freq[c] = 0;
        gain[c] = 16'h8000;
        phase[c] = 0;
        fade[c] = 0;
        running[c] = 0;
        start_period[c] = 0;
        run_type[c] = 0;
        run_tag[c] = 0;
        run_bank[c] = 0;
        first_boundary[c] = -1;
        planned_release[c] = -1;
        started_now[c] = 0;
        stopped_now[c] = 0;
      end
      sym_len = 1096;
      sym_long_len = 1104;
      sym_long_every = 7;
      ho_chains = 0;
      ho_symbol = 0;
      table_low_hold = 0;
      period = 0;
      symbol = 0;
      sym_start = 0;
      sym_length = symbol_length(0);
      ho_armed = 0;
      ho_active = 0;
      ho_target = 0;
      ho_new_valid = 0;
      ho_new = 0;
      ho_old_valid = 0;
      ho_old = 0;
      ho_boundary = -1;
      refused = 0;
      cancel_late = 0;
      ho_done = 0;
      symbol_error = 0;
      mixed_periods = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        underrun[a] = 0;
        saturate[a] = 0;
        drop_count[a] = 0;
        underrun_events[a] = 0;
        saturate_events[a] = 0;
        egress[a] = 0;
        arrivals[a].delete();
        for (int c = 0; c < CHAINS; c++) begin
          clear_chain(a, c);
          fifo_peak[a][c] = 0;
        end
      end
    endfunction

    function void clear_chain(int a, int c);
      fifo[a][c].delete();
      discard[a][c] = 0;
      out_i[a][c].delete();
      out_q[a][c].delete();
      flag_pending[a][c].delete();
    endfunction

    // Register writes as the core executes them

    function void write(int address, int data);
      bit [15:0] value;
      value = data[15:0];
      if (address < 16'h0008) begin
        if (address[0] == 1'b0) begin
          freq_low_hold[address / 2] = value;
        end else begin
          freq[address / 2] = {value, freq_low_hold[address / 2]};
        end
      end else if (address < 16'h000C) begin
        gain[address - 16'h0008] = int'(value);
      end else if (address == 16'h0010) begin
        sym_len = int'(value);
      end else if (address == 16'h0011) begin
        sym_long_len = int'(value);
      end else if (address == 16'h0012) begin
        sym_long_every = int'(value);
      end else if (address == 16'h0014) begin
        ho_chains = int'(value);
      end else if (address == 16'h0015) begin
        ho_symbol = int'(value);
      end else if (address == 16'h0016) begin
        // Take the cancel before the arm, because a write of both replaces an armed handover.
        if (value[1]) cancel();
        if (value[0]) arm();
      end else if (address == 16'h0017) begin
        if (value[2]) refused = 0;
        if (value[3]) cancel_late = 0;
        if (value[4]) ho_done = 0;
        symbol_error &= ~value[11:8];
      end else if (address >= 16'h0200 && address < 16'h0400) begin
        if (address[0] == 1'b0) begin
          table_low_hold = value;
        end else begin
          table_entry[(address - 16'h0200) / 2] = {value, table_low_hold};
        end
      end else if (address >= 16'h1000 && address < 16'h1400) begin
        partition_write(address - 16'h1000, value);
      end
    endfunction

    function void partition_write(int cfg, bit [15:0] value);
      if (cfg < CHAINS) begin
        cfg_tag[cfg] = int'(value[2:0]);
        cfg_type[cfg] = int'(value[5:4]);
        cfg_bank[cfg] = int'(value[8]);
      end else if (cfg == 16'h010) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          underrun[a] &= ~value[3:0];
          if (value[4]) saturate[a] = 0;
          drop_count[a] = 0;
        end
      end else if (cfg >= 16'h200) begin
        int bank;
        int chain;
        int stage;
        int index;
        bank = (cfg >> 8) & 1;
        chain = (cfg >> 6) & 3;
        stage = (cfg >> 3) & 7;
        index = cfg & 7;
        if (stage < 3 && index < stage_pairs(stage)) begin
          coef[bank][chain][stage][index] = int'($signed(value));
          // a chain running on this bank takes the value within a few periods, as the partition does
          if (running[chain] && run_bank[chain] == bank) begin
            for (int a = 0; a < ANTENNAS; a++) cascade[a][chain].set_coef(stage, index, int'($signed(value)));
          end
        end
      end
    endfunction

    // Readable core registers as the first snapshot carries them

    function int chain_cfg_word(int c);
      return (cfg_bank[c] << 8) | (cfg_type[c] << 4) | cfg_tag[c];
    endfunction

    function int sched_status();
      return (int'(symbol_error) << 8) | (int'(ho_done) << 4) | (int'(cancel_late) << 3)
             | (int'(refused) << 2) | (int'(ho_active) << 1) | int'(ho_armed);
    endfunction

    function int part_status(int a);
      int count;
      count = (drop_count[a] > 255) ? 255 : drop_count[a];
      return (count << 8) | (int'(saturate[a]) << 4) | int'(underrun[a]);
    endfunction

    function int chain_run();
      int value;
      value = 0;
      for (int c = 0; c < CHAINS; c++) value |= int'(running[c]) << c;
      return value;
    endfunction

    // Handover commands

    function void arm();
      bit new_valid;
      bit old_valid;
      int new_chain;
      int old_chain;
      new_valid = ho_chains[7];
      new_chain = (ho_chains >> 4) & 3;
      old_valid = ho_chains[3];
      old_chain = ho_chains & 3;
      if (ho_armed || ho_active) begin
        refused = 1;
      end else if (!new_valid && !old_valid) begin
        refused = 1;
      end else if (new_valid && old_valid && new_chain == old_chain) begin
        refused = 1;
      end else if (new_valid && running[new_chain]) begin
        refused = 1;
      end else if (old_valid && !running[old_chain]) begin
        refused = 1;
      end else begin
        ho_armed = 1;
        ho_target = ho_symbol & 16'hFFFF;
        ho_new_valid = new_valid;
        ho_new = new_chain;
        ho_old_valid = old_valid;
        ho_old = old_chain;
        ho_boundary = -1;
      end
    endfunction

    function void cancel();
      if (ho_armed) begin
        // the old chain keeps running, so its planned release goes
        if (ho_old_valid && ho_boundary >= 0) planned_release[ho_old] = -1;
        ho_armed = 0;
      end else if (ho_active) begin
        cancel_late = 1;
      end
    endfunction

    // Time base

    function int symbol_length(int number);
      if (sym_long_every == 0) return (number == 0) ? sym_long_len : sym_len;
      if ((number % sym_long_every) == 0) return sym_long_len;
      return sym_len;
    endfunction

    // true when a future period starts a symbol, with the present settings
    function bit is_boundary(int when);
      int start;
      int number;
      int length;
      start = sym_start;
      number = symbol;
      length = sym_length;
      if (when < start) return 0;
      while (start + length <= when) begin
        start += length;
        number = (number + 1) & 16'hFFFF;
        length = symbol_length(number);
      end
      return when == start;
    endfunction

    function int boundary_of(int number);
      int start;
      int current;
      start = sym_start;
      current = symbol;
      while (current != number) begin
        start += (current == symbol) ? sym_length : symbol_length(current);
        current = (current + 1) & 16'hFFFF;
      end
      return start;
    endfunction

    // Ingress as the pins see it

    function void ingress(int a, int tag, int data, bit symbol_flag, int stamp);
      arrival_t entry;
      entry.stamp = stamp;
      entry.tag = tag;
      entry.data = data;
      entry.symbol = symbol_flag;
      arrivals[a].push_back(entry);
    endfunction

    function void route_arrivals(int upto);
      for (int a = 0; a < ANTENNAS; a++) begin
        while (arrivals[a].size() > 0 && arrivals[a][0].stamp <= upto) begin
          arrival_t entry;
          int target;
          fifo_entry_t item;
          entry = arrivals[a].pop_front();
          // the lowest running chain with the tag takes the sample
          target = -1;
          for (int c = CHAINS - 1; c >= 0; c--) begin
            if (running[c] && run_tag[c] == entry.tag) target = c;
          end
          if (target < 0) begin
            drop_count[a]++;
          end else if (discard[a][target] > 0) begin
            discard[a][target]--;
          end else begin
            item.data = entry.data;
            item.symbol = entry.symbol;
            fifo[a][target].push_back(item);
            if (fifo[a][target].size() > fifo_peak[a][target]) begin
              fifo_peak[a][target] = fifo[a][target].size();
            end
          end
        end
      end
    endfunction

    // Chain start and release

    function void start_chain(int c, int boundary);
      running[c] = 1;
      start_period[c] = period;
      run_type[c] = (cfg_type[c] == 3) ? 0 : cfg_type[c];
      run_tag[c] = cfg_tag[c];
      run_bank[c] = cfg_bank[c];
      first_boundary[c] = boundary;
      planned_release[c] = -1;
      started_now[c] = 1;
      fade[c] = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        clear_chain(a, c);
        cascade[a][c].start(run_type[c]);
        for (int s = 0; s < 3; s++) begin
          for (int k = 0; k < stage_pairs(s); k++) begin
            cascade[a][c].set_coef(s, k, coef[run_bank[c]][c][s][k]);
          end
        end
      end
    endfunction

    function void stop_chain(int c);
      running[c] = 0;
      planned_release[c] = -1;
      stopped_now[c] = 1;
      fade[c] = 0;
      for (int a = 0; a < ANTENNAS; a++) clear_chain(a, c);
    endfunction

    // Scheduler for this period

    function void schedule();
      if (ho_armed && ho_boundary < 0 && symbol == ((ho_target - 1) & 16'hFFFF)) begin
        ho_boundary = sym_start + sym_length;
        if (ho_old_valid) planned_release[ho_old] = ho_boundary + RAMP_LENGTH;
      end

      if (ho_armed && ho_new_valid && ho_boundary >= 0) begin
        if (period == ho_boundary - start_ahead(cfg_type[ho_new] == 3 ? 0 : cfg_type[ho_new])) begin
          start_chain(ho_new, ho_boundary);
          ho_armed = 0;
          ho_active = 1;
        end
      end

      if (ho_armed && !ho_new_valid && ho_boundary >= 0 && period == ho_boundary) begin
        ho_armed = 0;
        ho_active = 1;
      end

      if (ho_active && period == ho_boundary) begin
        if (ho_new_valid) phase[ho_new] = ho_old_valid ? phase[ho_old] : 32'd0;
      end

      if (ho_active && period == ho_boundary + RAMP_LENGTH) begin
        if (ho_old_valid) stop_chain(ho_old);
        ho_active = 0;
        ho_done = 1;
      end

      for (int c = 0; c < CHAINS; c++) begin
        if (!running[c]) begin
          fade[c] = 0;
        end else if (ho_active && ho_new_valid && c == ho_new) begin
          if (period < ho_boundary) fade[c] = 0;
          else fade[c] = fade_step(period - ho_boundary);
        end else if (ho_active && ho_old_valid && c == ho_old && period >= ho_boundary) begin
          fade[c] = FULL_FADE - fade_step(period - ho_boundary);
        end else begin
          fade[c] = FULL_FADE;
        end
      end
    endfunction

    // One output period

    function void step();
      longint sum_i[ANTENNAS];
      longint sum_q[ANTENNAS];
      int osc_cos[CHAINS];
      int osc_sin[CHAINS];

      for (int c = 0; c < CHAINS; c++) begin
        started_now[c] = 0;
        stopped_now[c] = 0;
      end

      route_arrivals(period - 1);

      // advance the time base
      if (period == sym_start + sym_length) begin
        symbol = (symbol + 1) & 16'hFFFF;
        sym_start = period;
        sym_length = symbol_length(symbol);
      end

      schedule();

      // oscillators of this period
      for (int c = 0; c < CHAINS; c++) begin
        bit [31:0] cos_phase;
        int wave_sin;
        int wave_cos;
        cos_phase = phase[c] + 32'h4000_0000;
        wave_sin = lookup_value(phase[c], table_entry[lookup_index(phase[c])]);
        wave_cos = lookup_value(cos_phase, table_entry[lookup_index(cos_phase)]);
        osc_sin[c] = oscillator_value(wave_sin, gain[c], fade[c]);
        osc_cos[c] = oscillator_value(wave_cos, gain[c], fade[c]);
        last_osc_sin[c] = osc_sin[c];
        last_osc_cos[c] = osc_cos[c];
        phase[c] = phase[c] + freq[c];
      end

      for (int a = 0; a < ANTENNAS; a++) begin
        sum_i[a] = 0;
        sum_q[a] = 0;
        for (int c = 0; c < CHAINS; c++) begin
          int ratio;
          int offset;
          int z_i;
          int z_q;
          bit flag;
          if (!running[c]) continue;
          ratio = chain_ratio(run_type[c]);
          offset = period - start_period[c] - 4;

          // consume one input sample
          if (offset >= 0 && (offset % ratio) == 0) begin
            int sample;
            bit sample_flag;
            if (fifo[a][c].size() > 0) begin
              fifo_entry_t item;
              item = fifo[a][c].pop_front();
              sample = item.data;
              sample_flag = item.symbol;
            end else begin
              sample = 0;
              sample_flag = 0;
              underrun[a][c] = 1;
              underrun_events[a]++;
              discard[a][c]++;
            end
            cascade[a][c].push(upper16(sample), lower16(sample), out_i[a][c], out_q[a][c]);
            if (sample_flag) begin
              flag_pending[a][c].push_back(offset + chain_delay(run_type[c]));
            end
          end

          // mix one output sample
          if (period >= start_period[c] + 24) begin
            z_i = out_i[a][c].pop_front();
            z_q = out_q[a][c].pop_front();
            last_z_i[a][c] = z_i;
            last_z_q[a][c] = z_q;
            flag = flag_for_output(a, c, period - start_period[c] - 24);
            if (flag && !is_boundary(period)) begin
              if (!symbol_error[a]) $display("model: antenna %0d chain %0d flag in period %0d off a boundary", a, c, period);
              symbol_error[a] = 1;
            end
            if (!flag && is_boundary(period) && first_boundary[c] >= 0 && period >= first_boundary[c]) begin
              if (!symbol_error[a]) $display("model: antenna %0d chain %0d no flag at boundary %0d", a, c, period);
              symbol_error[a] = 1;
            end
            sum_i[a] += longint'(z_i) * longint'(osc_cos[c]) - longint'(z_q) * longint'(osc_sin[c]);
            sum_q[a] += longint'(z_i) * longint'(osc_sin[c]) + longint'(z_q) * longint'(osc_cos[c]);
          end
        end
        if (round_saturates16(sum_i[a], 15) || round_saturates16(sum_q[a], 15)) begin
          saturate[a] = 1;
          saturate_events[a]++;
        end
        egress[a] = pack16(round_sat16(sum_i[a], 15), round_sat16(sum_q[a], 15));
      end

      mixed_periods++;
      period++;
    endfunction

    // Input i flagged marks output r*i + gd, which its centre tap reaches.
    function bit flag_for_output(int a, int c, int j);
      bit flag;
      flag = 0;
      while (flag_pending[a][c].size() > 0 && flag_pending[a][c][0] < j) void'(flag_pending[a][c].pop_front());
      if (flag_pending[a][c].size() > 0 && flag_pending[a][c][0] == j) begin
        flag = 1;
        void'(flag_pending[a][c].pop_front());
      end
      return flag;
    endfunction

  endclass

  // Ring node: register image and packet marks

  typedef enum int {
    KIND_UNMAPPED,
    KIND_CORE,
    KIND_RING
  } address_kind_t;

  function automatic address_kind_t address_kind(int address, bit is_read);
    int cfg;
    if (address < 16'h000C) return KIND_CORE;
    if (address >= 16'h0010 && address <= 16'h0012) return KIND_CORE;
    if (address >= 16'h0014 && address <= 16'h0019) return KIND_CORE;
    if (address >= 16'h0200 && address < 16'h0400) return is_read ? KIND_UNMAPPED : KIND_CORE;
    if (address == 16'h0F00 || address == 16'h0F01) return KIND_RING;
    if (address >= 16'h1000 && address < 16'h2000) begin
      cfg = address & 16'h03FF;
      if (is_read) begin
        if (cfg < CHAINS || cfg == 16'h010) return KIND_CORE;
        return KIND_UNMAPPED;
      end
      if (address >= 16'h1400) return KIND_UNMAPPED;
      if (cfg < CHAINS || cfg == 16'h010 || cfg >= 16'h200) return KIND_CORE;
      return KIND_UNMAPPED;
    end
    return KIND_UNMAPPED;
  endfunction

  // read values that the image holds exactly, as opposed to status snapshots
  function automatic bit exact_read(int address);
    if (address < 16'h000C) return 1;
    if (address >= 16'h0010 && address <= 16'h0012) return 1;
    if (address >= 16'h0014 && address <= 16'h0016) return 1;
    if (address == 16'h0F01) return 1;
    if (address >= 16'h1000 && address < 16'h2000 && (address & 16'h03FF) < CHAINS) return 1;
    return 0;
  endfunction

  // word positions at ring_in as the node frames them
  localparam int WORD_IDLE = -1;
  localparam int WORD_UNFRAMED = -2;

  class hduc_ring_model;
    bit core_ready;
    bit refused_sticky;
    bit overflow_sticky;
    int image[int];
    bit idle_seen;
    int next_position;

    function new();
      ring_reset();
    endfunction

    function void ring_reset();
      core_ready = 0;
      refused_sticky = 0;
      overflow_sticky = 0;
      image.delete();
      idle_seen = 0;
      next_position = 0;
    endfunction

    // Take one ring_clk cycle at ring_in, from the first forwarded one after a ring reset, and give the
    // position of its word. A header starts a packet only after the first invalid cycle since the reset, and
    // every word before that cycle is forwarded unexecuted.
    function int frame(bit valid);
      int position;
      if (!valid) begin
        idle_seen = 1;
        next_position = 0;
        return WORD_IDLE;
      end
      if (!idle_seen) return WORD_UNFRAMED;
      position = next_position;
      next_position = (position == 2) ? 0 : position + 1;
      return position;
    endfunction

    function void core_reset();
      core_ready = 0;
    endfunction

    // first snapshot after a reset: every readable register
    function void snapshot(hduc_model core);
      for (int c = 0; c < CHAINS; c++) begin
        image[2 * c] = int'(core.freq_low_hold[c]);
        image[2 * c + 1] = int'(core.freq[c][31:16]);
        image[16'h0008 + c] = core.gain[c];
        for (int a = 0; a < ANTENNAS; a++) image[16'h1000 + (a << 10) + c] = core.chain_cfg_word(c);
      end
      image[16'h0010] = core.sym_len;
      image[16'h0011] = core.sym_long_len;
      image[16'h0012] = core.sym_long_every;
      image[16'h0014] = core.ho_chains;
      image[16'h0015] = core.ho_symbol;
      core_ready = 1;
    endfunction

    function int ring_status();
      return (int'(core_ready) << 2) | (int'(overflow_sticky) << 1) | int'(refused_sticky);
    endfunction

    // what the node must answer; exact is 0 where the read value is a status snapshot
    function void access(bit is_read, int address, int data, output bit done, output bit error,
                         output int read_data, output bit exact);
      address_kind_t kind;
      kind = address_kind(address, is_read);
      done = 0;
      error = 0;
      read_data = 0;
      exact = 1;
      if (kind == KIND_UNMAPPED) begin
        error = 1;
        return;
      end
      if (kind == KIND_CORE && !core_ready) begin
        error = 1;
        refused_sticky = 1;
        return;
      end
      done = 1;
      if (is_read) begin
        exact = exact_read(address);
        if (address == 16'h0F00) begin
          read_data = ring_status();
        end else if (address == 16'h0F01) begin
          read_data = NODE_ID_VALUE;
        end else if (address == 16'h0016) begin
          read_data = 0;
        end else if (image.exists(address)) begin
          read_data = image[address];
        end
      end else begin
        if (address == 16'h0F00) begin
          if (data & 1) refused_sticky = 0;
          if (data & 2) overflow_sticky = 0;
        end else if (exact_read(address) && address != 16'h0016) begin
          image[address] = data & 16'hFFFF;
        end else if (address >= 16'h1000 && address < 16'h1000 + CHAINS) begin
          image[address] = data & 16'hFFFF;
        end
        if (address >= 16'h1000 && address < 16'h1000 + CHAINS) begin
          for (int a = 0; a < ANTENNAS; a++) image[address + (a << 10)] = data & 16'h01FF & ~16'h00C8;
        end
      end
    endfunction
  endclass

endpackage
