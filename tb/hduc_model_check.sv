// Reference model self-test

module hduc_model_check;
  import hduc_model_pkg::*;

  int failures = 0;

  function automatic void expect_equal(string what, longint got, longint want);
    if (got != want) begin
      $display("MISMATCH %s: got %0d, expected %0d", what, got, want);
      failures++;
    end
  endfunction

  // Half-band impulse response by the upsample-and-filter formula

  function automatic void stage_taps(int pairs, int coef[6], output int taps[23]);
    foreach (taps[m]) taps[m] = 0;
    for (int k = 0; k < pairs; k++) begin
      taps[2 * k] = coef[k];
      taps[2 * (2 * pairs - 1 - k)] = coef[k];
    end
    taps[2 * pairs - 1] = 32768;
  endfunction

  function automatic void formula_stage(int pairs, int coef[6], ref int samples[$]);
    int taps[23];
    int upsampled[$];
    int result[$];
    longint sum;
    stage_taps(pairs, coef, taps);
    foreach (samples[n]) begin
      upsampled.push_back(samples[n]);
      upsampled.push_back(0);
    end
    for (int k = 0; k < upsampled.size(); k++) begin
      sum = 0;
      for (int m = 0; m <= 4 * pairs - 2; m++) begin
        if (k - m >= 0) sum += longint'(taps[m]) * longint'(upsampled[k - m]);
      end
      result.push_back(round_sat16(sum, 15));
    end
    samples = result;
  endfunction

  task automatic check_cascade(int chain_type, int amplitude, int position);
    hduc_cascade cascade;
    int coef[3][6];
    int inputs = 40;
    int samples[$];
    int model_i[$];
    int model_q[$];
    int ratio;
    ratio = chain_ratio(chain_type);
    cascade = new();
    cascade.start(chain_type);
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 6; k++) begin
        coef[s][k] = (k < stage_pairs(s)) ? int'($urandom_range(0, 40000)) - 20000 : 0;
        if (k < stage_pairs(s)) cascade.set_coef(s, k, coef[s][k]);
      end
    end
    for (int n = 0; n < inputs; n++) begin
      int value;
      value = (n == position) ? amplitude : 0;
      samples.push_back(value);
      cascade.push(value, -value, model_i, model_q);
    end
    for (int s = 0; s < chain_stages(chain_type); s++) formula_stage(stage_pairs(s), coef[s], samples);
    expect_equal($sformatf("type %0d output count", chain_type), model_i.size(), inputs * ratio);
    for (int k = 0; k < samples.size(); k++) begin
      expect_equal($sformatf("type %0d z[%0d] I", chain_type, k), model_i[k], samples[k]);
      expect_equal($sformatf("type %0d z[%0d] Q", chain_type, k), model_q[k], -samples[k]);
    end
    for (int k = 0; k < ratio * position; k++) begin
      expect_equal($sformatf("type %0d z[%0d] before the impulse", chain_type, k), model_i[k], 0);
    end
    expect_equal($sformatf("type %0d centre tap", chain_type), model_i[ratio * position + chain_delay(chain_type)],
                 amplitude);
    $display("cascade type %0d: impulse at input %0d checked over %0d outputs", chain_type, position,
             samples.size());
  endtask

  // Saturation and rounding of one stage

  task automatic check_rounding();
    hduc_halfband stage;
    int even_i;
    int even_q;
    int odd_i;
    int odd_q;
    stage = new(2);
    stage.coef[0] = 32767;
    stage.coef[1] = 32767;
    for (int n = 0; n < 4; n++) stage.push(32767, -32768, even_i, even_q, odd_i, odd_q);
    expect_equal("positive saturation", even_i, 32767);
    expect_equal("negative saturation", even_q, -32768);
    stage = new(2);
    stage.coef[0] = 1;
    stage.push(16384, -16384, even_i, even_q, odd_i, odd_q);
    expect_equal("round half up", even_i, 1);
    expect_equal("round half up negative", even_q, 0);
    expect_equal("round_sat16 half", round_sat16(-3, 1), -1);
    $display("stage rounding and saturation checked");
  endtask

  // Quarter-wave lookup against the sine

  task automatic check_lookup();
    bit [31:0] table_entry[256];
    int worst;
    int error;
    bit [31:0] phase;
    real angle;
    int exact;
    for (int k = 0; k < 256; k++) table_entry[k] = intended_table_entry(k);
    expect_equal("table entry 0 sine", upper16(table_entry[0]), 0);
    expect_equal("table entry 255 next", upper16(table_entry[255]) + lower16(table_entry[255]), 32767);
    worst = 0;
    for (int n = 0; n < 20000; n++) begin
      phase = (n < 16) ? 32'(n) << 28 : $urandom();
      angle = 2.0 * 3.14159265358979323846 * real'(phase) / 4294967296.0;
      exact = int'($floor(32767.0 * $sin(angle) + 0.5));
      error = lookup_value(phase, table_entry[lookup_index(phase)]) - exact;
      if (error < 0) error = -error;
      if (error > worst) worst = error;
    end
    if (worst > 3) begin
      $display("MISMATCH sine lookup: worst error %0d LSB", worst);
      failures++;
    end
    $display("sine lookup: worst error %0d LSB over 20000 phases", worst);
    expect_equal("oscillator at full gain", oscillator_value(32767, 16'h8000, FULL_FADE), 32767);
    expect_equal("oscillator at double gain", oscillator_value(-32767, 16'hFFFF, FULL_FADE), -65533);
    expect_equal("oscillator faded out", oscillator_value(32767, 16'hFFFF, 0), 0);
  endtask

  // Ramp table

  task automatic check_ramp();
    int previous;
    previous = 0;
    for (int j = 0; j < RAMP_LENGTH; j++) begin
      if (fade_step(j) <= previous || fade_step(j) >= FULL_FADE) begin
        $display("MISMATCH ramp step %0d = %0d", j, fade_step(j));
        failures++;
      end
      previous = fade_step(j);
    end
    expect_equal("ramp step 0", fade_step(0), 19);
    expect_equal("ramp step 31", fade_step(31), 15988);
    expect_equal("ramp step 63", fade_step(63), 32749);
    $display("ramp table checked: %0d .. %0d", fade_step(0), fade_step(63));
  endtask

  // Time base and handover timing in the model

  task automatic check_handover();
    hduc_model model;
    int boundary;
    int start;
    int first_nonzero;
    model = new();
    for (int k = 0; k < 256; k++) model.write(16'h0200 + 2 * k, intended_table_entry(k) & 16'hFFFF);
    for (int k = 0; k < 256; k++) begin
      model.write(16'h0200 + 2 * k, intended_table_entry(k) & 16'hFFFF);
      model.write(16'h0201 + 2 * k, (intended_table_entry(k) >> 16) & 16'hFFFF);
    end
    model.write(16'h0010, 304);
    model.write(16'h0011, 312);
    model.write(16'h0012, 3);
    model.write(16'h1002, 16'h0025);
    model.write(16'h1000 + 16'h200 + (2 << 6) + 0, 16384);
    model.write(16'h0004, 0);
    model.write(16'h0005, 16'h1000);
    model.write(16'h0014, 16'h00A0);
    model.write(16'h0015, 1);
    model.write(16'h0016, 1);
    boundary = model.boundary_of(1);
    expect_equal("first boundary", boundary, 1104);
    start = -1;
    first_nonzero = -1;
    while (model.period < 3000) begin
      int stamp;
      model.step();
      if (model.started_now[2]) start = model.period - 1;
      if (model.running[2]) begin
        int index;
        int consume;
        for (int i = 0; i < 400; i++) begin
          consume = model.start_period[2] + 4 + 8 * i;
          if (consume - 3 == model.period - 1) begin
            model.ingress(0, 5, pack16(1000, 1000), model.is_boundary(model.start_period[2] + 24 + 8 * i + 53),
                          model.period - 1);
          end
        end
      end
      if (first_nonzero < 0 && model.egress[0] != 0) first_nonzero = model.period - 1;
    end
    expect_equal("start ahead of type 2", boundary - start, 205);
    expect_equal("first faded-in sample at the boundary", first_nonzero, boundary);
    expect_equal("symbol lengths", model.boundary_of(model.symbol + 1) - model.sym_start, model.sym_length);
    expect_equal("handover done", model.ho_done, 1);
    expect_equal("symbol error of the idle antennas", model.symbol_error, 4'b1110);
    expect_equal("underruns of antenna 0", model.underrun[0], 0);
    expect_equal("underruns of antenna 1", model.underrun[1], 4'b0100);
    expect_equal("long symbol 3", model.symbol_length(3), 312);
    $display("handover add of type 2: start %0d, boundary %0d, symbol now %0d", start, boundary, model.symbol);
  endtask

  // Ring framing after a ring reset

  task automatic check_framing();
    hduc_ring_model ring;
    bit valid[12] = '{1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1};
    int want[12] = '{WORD_UNFRAMED, WORD_UNFRAMED, WORD_UNFRAMED, WORD_UNFRAMED, WORD_IDLE, 0, 1, 2, 0, 1,
                     WORD_IDLE, 0};
    ring = new();
    foreach (valid[k]) expect_equal($sformatf("word %0d after the ring reset", k), ring.frame(valid[k]), want[k]);
    ring.ring_reset();
    expect_equal("first word after a second ring reset", ring.frame(1), WORD_UNFRAMED);
    $display("ring framing after a ring reset checked");
  endtask

  initial begin
    check_framing();
    check_rounding();
    for (int t = 0; t < 3; t++) begin
      check_cascade(t, 12345, 0);
      check_cascade(t, -30000, 3);
    end
    check_lookup();
    check_ramp();
    check_handover();
    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL: %0d mismatches", failures);
    $finish;
  end

endmodule
