  // WORKLOAD
  task automatic wait_line(input int line);
    while (last_line_driven < line)
      @(stepped);
  endtask

  task automatic queue_case_lines(input bit identity);
    foreach (line_step[index])
      line_step[index] = -1;
    last_line_driven = -1;
    for (int line = 0; line < case_lines; line++)
      sample_queue.push_back(line_slot(line, identity));
  endtask

  task automatic wait_queue_drained(input int extra);
    while (sample_queue.size() > 0)
      @(stepped);
    wait_steps(extra);
  endtask

  // Envelope and angle of captured branches under a law: 0.5% of r0 and 0.29 degrees at every address but address 3,
  // which is held to 0.6% with no angle check. A valid zero sample has no direction, so only its envelope counts.
  task automatic check_law_capture(input int law, input longint start_step, input int first, input int count, input string what,
                                   output real worst_envelope);
    int index;
    int judged;
    int wrong;
    logic [5:0] address;
    real envelope;
    real angle;
    real worst_angle;
    real worst_regular;
    real worst_singular;
    real limit;
    worst_envelope = 0.0;
    worst_angle = 0.0;
    worst_regular = 0.0;
    worst_singular = 0.0;
    judged = 0;
    wrong = 0;
    for (int n = first; n < first + count; n++) begin
      index = int'((start_step + n) % LOG_SIZE);
      if (!log_valid[index])
        continue;
      judged++;
      law_errors(law, ref_capture[n], log_i[index], log_q[index], envelope, angle);
      if (log_i[index] == 0 && log_q[index] == 0) begin
        address = 6'd0;
        angle = 0.0;
      end else begin
        address = table_address(power_of(log_i[index], log_q[index]));
        if (law == LAW_EXAMPLE && case_has_law && case_sep_holds() && log_line[index] >= 0)
          check_law_line(log_line[index], address, log_i[index], log_q[index]);
      end
      limit = (address == 6'd3) ? SINGULAR_BUDGET : ENVELOPE_BUDGET;
      if (envelope > worst_envelope)
        worst_envelope = envelope;
      if (address == 6'd3 && envelope > worst_singular)
        worst_singular = envelope;
      if (address != 6'd3 && envelope > worst_regular)
        worst_regular = envelope;
      if (address != 6'd3 && angle > worst_angle)
        worst_angle = angle;
      if (envelope > limit || (address != 6'd3 && angle > ANGLE_BUDGET_DEG)) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: s = (%0d,%0d) at address %0d gives %s, envelope %0.3f%% of r0, angle %0.3f degrees off the law",
                         what, sx16(log_i[index]), sx16(log_q[index]), address, pair_text(ref_capture[n]), 100.0 * envelope, angle));
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d valid samples outside the envelope or angle budget", what, wrong, judged));
    check(judged > 0, $sformatf("%s: no valid sample to judge", what));
    note($sformatf("%s: %0d valid samples under the %0s law, worst envelope %0.3f%% of r0 and angle %0.3f degrees away from address 3, envelope %0.3f%% at address 3",
                   what, judged, law == LAW_IDEAL ? "ideal" : "example", 100.0 * worst_regular, worst_angle, 100.0 * worst_singular));
  endtask

  // The bench's own law must agree with the address and angle that the model gives for the line.
  task automatic check_law_line(input int line, input logic [5:0] address, input logic [15:0] sample_i, input logic [15:0] sample_q);
    real amplitude;
    real theta;
    real listed;
    amplitude = $sqrt(real'(sx16(sample_i) * sx16(sample_i) + sx16(sample_q) * sx16(sample_q))) / 32768.0;
    theta = law_angle(LAW_EXAMPLE, amplitude, real'(sx16(bench_r0)) / 32768.0) * 180.0 / PI;
    listed = real'(case_law[line][23:0]) / 65536.0;
    if (case_law[line][31:24] != {2'd0, address} || theta - listed > 0.001 || listed - theta > 0.001)
      fail($sformatf("law line %0d: address %0d and angle %0.4f degrees, law.hex gives %0d and %0.4f", line, address, theta,
                     case_law[line][31:24], listed));
  endtask

  // Gram passes depend only on the capture and the power record, so a run that matches one of the case's
  // correlations is also held to the model's results.
  task automatic check_gram_with_case(input int count, input int delay, input string what);
    int run;
    int wrong;
    run = -1;
    for (int index = 0; index < case_runs; index++)
      if (int'(case_params[9 + 2 * index]) == count && case_params[10 + 2 * index][11:0] == 12'(delay))
        run = index;
    if (run < 0) begin
      fail($sformatf("%s: the case has no correlation with N %0d and d %0d", what, count, delay));
      return;
    end
    wrong = 0;
    for (int pass = 0; pass < TERMS * (TERMS + 1) / 2; pass++) begin
      if (held_re[pass] != longint'(case_corr[PASSES * run + pass][63:0]) ||
          held_im[pass] != longint'(case_corr[PASSES * run + pass][127:64])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: Gram pass %0d is (%0d, %0d), corr.hex gives (%0d, %0d)", what, pass, held_re[pass], held_im[pass],
                         longint'(case_corr[PASSES * run + pass][63:0]), longint'(case_corr[PASSES * run + pass][127:64])));
      end
    end
    check(wrong == 0, $sformatf("%s: %0d Gram passes differ from corr.hex", what, wrong));
  endtask

  // Power words read back against power.hex, for a capture that starts on the case's capture line.
  task automatic check_power_with_case(input string what);
    int wrong;
    logic [127:0] word;
    wrong = 0;
    for (int w = 0; w < POWER_WORDS; w++) begin
      if (!ref_power_read[w])
        read_power(w, 1, what);
      for (int lane = 0; lane < 8; lane++)
        word[16 * lane +: 16] = ref_power[8 * w + lane];
      if (word != case_power[w]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: power word %0d is %032h, power.hex gives %032h", what, w, word, case_power[w]));
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d power words differ from power.hex", what, wrong, POWER_WORDS));
  endtask

  // Case traffic as release 1.0 drives it: both commits, a capture from the frame on the case's capture line, every
  // output against expect.hex, and every captured word and power word against the case. Without in_phase the
  // in-phase window and INPHASE are left as reset leaves them.
  task automatic case_traffic(input bit in_phase, input string what, output int capture_frame);
    logic [31:0] status;
    longint request_step;
    int last_frame;
    int ready_line;
    int gap_lines;

    program_tables(1, in_phase);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, {31'd0, case_enable}, {what, ": INPHASE after the tables"});
    reg_write(REG_FB_DELAY, 32'd0);
    start_coef_load(case_sets1[3:0], case_sets1[7:4]);
    wait_status(COEF_READY, 1, 100, "first coefficient load", status);
    set_run(1);

    queue_case_lines(0);
    inorder = 1;
    feed_mode = FEED_QUEUE;

    // FIRST COMMIT ON LINE 0
    wait_status(COEF_COMMIT, 1, 300, "first commit", status);
    check(!status[COEF_READY], "ready still set after the first commit");
    reg_check(REG_COEF, 32'h00FF_0000, {8'd0, case_sets1, 16'd0}, "active sets after the first commit");
    clear_status(32'h1 << COEF_COMMIT);

    // CAPTURE FROM THE NEXT FRAME
    wait_line(64);
    request_step = step;
    reg_write(REG_CAPTURE, 32'd1);
    wait_status(FB_OWNS, 1, 100, "feedback macros handed over", status);
    capture_frame = -1;
    for (int line = 0; line < case_lines && capture_frame < 0; line++) begin
      if (case_stim[line][33] && case_stim[line][32]) begin
        if (line_step[line] > request_step)
          fail($sformatf("frame line %0d was presented during the handover, so the capture start is not known", line));
        if (line_step[line] < 0)
          capture_frame = line;
      end
    end
    check(capture_frame == case_capture_line, $sformatf("capture from frame line %0d, the case records from line %0d",
                                                        capture_frame, case_capture_line));

    // SECOND LOAD AFTER THE LAST FRAME BEFORE F2
    last_frame = 0;
    for (int line = 0; line < case_f2; line++)
      if (case_stim[line][33] && case_stim[line][32])
        last_frame = line;
    wait_line(last_frame + 32);
    start_coef_load(case_sets2[3:0], case_sets2[7:4]);
    wait_status(COEF_READY, 1, 200, "second coefficient load", status);
    ready_line = last_line_driven;
    check(ready_line < case_f2, $sformatf("second load ready only at line %0d, after F2 = %0d", ready_line, case_f2));
    wait_line(case_f2 + LATENCY + 8);
    wait_status(COEF_COMMIT, 1, 100, "second commit", status);
    reg_check(REG_COEF, 32'h00FF_0000, {8'd0, case_sets2, 16'd0}, "active sets after the second commit");

    // CAPTURE STATUS
    wait_status(CAP_DONE, 1, 3000, {what, " capture"}, status);
    gap_lines = 0;
    for (int line = capture_frame; line < capture_frame + CAPTURE_WORDS; line++)
      if (line >= case_lines || !case_stim[line][32])
        gap_lines++;
    check(status[CAP_GAP] == (gap_lines > 0), $sformatf("CAP_GAP is %0d with %0d captured cycles without a sample", status[CAP_GAP], gap_lines));
    check(status[FB_RESET:FB_GAP] == 3'b000, $sformatf("feedback error bits set in a clean capture (STATUS 0x%08h)", status));
    check(!status[CAP_BUSY] && !status[FB_OWNS], $sformatf("capture still busy after CAP_DONE (STATUS 0x%08h)", status));

    wait_queue_drained(LATENCY + 8);
    check(expect_pointer == case_expect_lines, $sformatf("%0d valid outputs for %0d expect lines", expect_pointer, case_expect_lines));
    inorder = 0;

    // CAPTURED WORDS AND POWER LANES AGAINST THE CASE
    clear_reference_records();
    for (int chunk = 0; chunk < CAPTURE_WORDS; chunk += 256) begin
      read_capture(chunk, 256, {what, " capture"});
      check_capture_words(line_step[capture_frame], chunk, 256, 1, {what, " capture"});
    end
    check_power_with_case({what, " power record"});
    note($sformatf("%s: capture from frame line %0d checked, %0d words and their power lanes", what, capture_frame, CAPTURE_WORDS));
  endtask

  task automatic run_workload(input bit use_b);
    int capture_frame;
    int best_first;
    int best_last;
    int run_first;
    int valid_before;
    int first_index;
    int last_index;
    real samples_per_cycle;
    real envelope;
    longint latency;

    power_up();
    if (use_b)
      change_rate(1);
    load_case("law");
    case_traffic(1, "workload", capture_frame);
    check_law_capture(LAW_EXAMPLE, line_step[capture_frame], 0, CAPTURE_WORDS, "workload capture", envelope);

    // CORRELATION OVER THE WORKLOAD CAPTURE
    if (use_b) begin
      correlate(1024, -9, "workload correlation");
    end else begin
      correlate(1024, 5, "workload correlation");
      check_gram_with_case(1024, 5, "workload correlation");
    end

    // FIGURES
    best_first = 0;
    best_last = -1;
    run_first = 0;
    for (int line = 0; line < case_lines; line++) begin
      if (!case_stim[line][32]) begin
        run_first = line + 1;
      end else if (line - run_first > best_last - best_first) begin
        best_first = run_first;
        best_last = line;
      end
    end
    valid_before = 0;
    for (int line = 0; line < best_first; line++)
      if (case_stim[line][32])
        valid_before++;
    first_index = valid_before;
    last_index = valid_before + (best_last - best_first);
    samples_per_cycle = real'(log_output_count[last_index] - log_output_count[first_index] + 1) /
                        real'(log_dclk[last_index] - log_dclk[first_index] + 1);
    latency = first_valid_output - first_valid_drive;
    note($sformatf("steady stream lines %0d to %0d, %0d outputs over %0d %s cycles", best_first, best_last,
                   log_output_count[last_index] - log_output_count[first_index] + 1,
                   log_dclk[last_index] - log_dclk[first_index] + 1, use_b ? "dclk_b" : "dclk_a"));
    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE envelope_error_pct %0.3f", 100.0 * envelope);
    check(latency == LATENCY, $sformatf("latency %0d cycles, specified %0d", latency, LATENCY));
    check(samples_per_cycle > 0.999, $sformatf("throughput %0.4f samples per cycle", samples_per_cycle));
  endtask

  // RATE SWITCH
  task automatic run_rate_switch();
    logic [31:0] status;
    longint stops_before;
    longint stops_start;
    power_up();
    // A switch that comes up in mode B is set to mode A by power_up, with a stop of its own.
    stops_start = stops_seen;
    load_case("law");
    program_table(0);
    feed_line = 0;
    feed_mode = FEED_IDENTITY;
    wait_steps(40);
    set_run(1);
    wait_steps(300);

    // The B handshake of the rate write is taken under each READY policy.
    junk_enable = 1;
    change_rate(1);
    wait_steps(300);
    ready_policy = 1;
    change_rate(0);
    wait_steps(300);
    ready_policy = 2;
    change_rate(1);
    wait_steps(300);
    ready_policy = 0;
    change_rate(0);
    wait_steps(300);

    // A write of the running rate must not switch.
    stops_before = stops_seen;
    reg_write(REG_CLOCK, 32'd0);
    wait_steps(100);
    status_read(status);
    check(!status[RATE_DONE], "RATE_DONE set by a write of the running rate");
    check(stops_seen == stops_before, "core_clk stopped after a write of the running rate");

    // CORE RESET IN MODE B
    change_rate(1);
    wait_steps(100 + $urandom_range(0, 63));
    pulse_rst(55.0);
    first_access_after_reset("rst_n in mode B");
    reg_check(REG_CLOCK, 32'h1, 32'h1, "CLOCK.rate after rst_n in mode B");
    status_read(status);
    check(status[RATE_B] && !status[RUN_SET], $sformatf("STATUS 0x%08h after rst_n in mode B", status));
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE after rst_n in mode B");
    begin
      realtime start;
      real measured;
      wait_steps(4);
      start = last_edge;
      wait_steps(64);
      measured = (last_edge - start) / 64.0;
      check(measured > 1.0172 * 0.99 && measured < 1.0172 * 1.01, $sformatf("core_clk period %0.4f ns after rst_n in mode B", measured));
    end
    wait_steps(40);
    set_inphase(1);
    set_run(1);
    wait_steps(300);
    junk_enable = 0;
    note($sformatf("rate switch run saw %0d core_clk stops after power-up", stops_seen - stops_start));
    check(stops_seen - stops_start == 5, $sformatf("%0d core_clk stops for five rate changes", stops_seen - stops_start));
  endtask

  // CAPTURE AND CORRELATION
  task automatic clear_reference_records();
    for (int n = 0; n < CAPTURE_WORDS; n++)
      ref_capture_read[n] = 0;
    for (int w = 0; w < POWER_WORDS; w++)
      ref_power_read[w] = 0;
    for (int w = 0; w < FEEDBACK_WORDS; w++)
      ref_feedback_read[w] = 0;
  endtask

  // Capture the short case from its line 0 and return the step of that frame.
  task automatic capture_case_lines(input int delay, output longint start_step);
    logic [31:0] status;
    logic [31:0] data;
    clear_status(32'h1FF);
    reg_write(REG_FB_DELAY, 32'(delay));
    capture_and_wait(status);
    read_expect(WIN_POWER + 16'(16 * $urandom_range(0, 255)), SLVERR, "power read while a capture waits for its frame", data);
    queue_case_lines(1);
    feed_mode = FEED_QUEUE;
    wait_line(0);
    start_step = line_step[0];
    read_expect(WIN_POWER + 16'h0FF0, SLVERR, "power read while a capture records", data);
    if (delay != 0)
      reg_write(REG_FB_DELAY, 32'd0);
    wait_status(CAP_DONE, 1, 3000, "capture", status);
    check(status[CAP_GAP] == (case_lines < CAPTURE_WORDS), $sformatf("CAP_GAP is %0d for a %0d-line capture", status[CAP_GAP], case_lines));
    check(status[FB_TIMEOUT:FB_GAP] == 3'b000, $sformatf("feedback error bits set in a clean capture (STATUS 0x%08h)", status));
    check(!status[CAP_BUSY] && !status[FB_OWNS], $sformatf("capture still busy after CAP_DONE (STATUS 0x%08h)", status));
    wait_queue_drained(LATENCY + 4);
    clear_reference_records();
  endtask

  // Time from the frame sample on the ports to the fb_clk edge that wrote feedback word 0, in core cycles.
  function automatic real feedback_offset(input longint start_step, input longint start_cycle, input real period);
    return (fb_time[int'(start_cycle % LOG_SIZE)] - step_time[int'(start_step % LOG_SIZE)]) / period;
  endfunction

  // Random samples, with samples mixed in whose order-3 products x * P16 end in 15 ones or 15 zeros for every branch
  // component. A product bit forced the wrong way then carries or borrows into the basis term, which random data
  // reaches only once in thousands of samples.
  task automatic queue_boundary_samples(input int count, input int per_target, output int boundary);
    slot_t slot;
    slot_t found [$];
    int hits [4][2];
    logic [63:0] word;
    longint product;
    longint p16;
    bit wanted;
    int trials;
    int missing;
    foreach (hits[component, target])
      hits[component][target] = 0;
    trials = 0;
    missing = 8 * per_target;
    while (missing > 0 && trials < 2000000) begin
      trials++;
      slot = idle_slot();
      slot.valid = 1;
      slot.sample_i = 16'($urandom_range(0, 46000) - 23000);
      slot.sample_q = 16'($urandom_range(0, 46000) - 23000);
      p16 = p16_of(slot.sample_i, slot.sample_q);
      if (p16 == 0)
        continue;
      word = separate(1, slot.sample_i, slot.sample_q);
      wanted = 0;
      for (int component = 0; component < 4; component++) begin
        product = sx16(word[16 * component +: 16]) * p16;
        if (product == 0 || product >= 64'sd1073741824 || product < -64'sd1073741824)
          continue;
        for (int target = 0; target < 2; target++) begin
          if (hits[component][target] < per_target && (product & 32'h7FFF) == (target ? 32'h7FFF : 32'h0)) begin
            hits[component][target]++;
            missing--;
            wanted = 1;
          end
        end
      end
      if (wanted) begin
        slot.exp_data = word;
        found.push_back(slot);
      end
    end
    check(missing == 0, $sformatf("%0d boundary products still missing after %0d trials", missing, trials));
    note($sformatf("%0d boundary samples found in %0d trials", found.size(), trials));
    boundary = found.size();
    for (int index = 0; index < count; index++) begin
      if (found.size() > 0 && index % (count / (boundary + 1)) == 1) begin
        slot = found.pop_front();
      end else begin
        slot = idle_slot();
        slot.valid = 1;
        slot.sample_i = 16'($urandom);
        slot.sample_q = 16'($urandom);
        slot.exp_data = separate(1, slot.sample_i, slot.sample_q);
      end
      sample_queue.push_back(slot);
    end
    while (found.size() > 0)
      sample_queue.push_back(found.pop_front());
  endtask

  task automatic run_capture_corr();
    logic [31:0] status;
    logic [31:0] data;
    longint start_step;
    longint start_cycle;
    real offset_zero;
    real offset_delay;
    int checked;

    power_up();
    load_case("short");
    program_table(0);
    set_run(1);

    capture_case_lines(0, start_step);
    checked = (case_lines + 32 < CAPTURE_WORDS) ? case_lines + 32 : CAPTURE_WORDS;
    read_capture(0, checked, "capture");
    check_capture_words(start_step, 0, checked, 1, "capture");
    for (int n = checked; n < CAPTURE_WORDS; n += 61) begin
      read_capture(n, 1, "capture");
      check_capture_words(start_step, n, 1, 1, "capture");
    end
    read_capture(CAPTURE_WORDS - 1, 1, "capture");
    check_capture_words(start_step, CAPTURE_WORDS - 1, 1, 1, "capture");
    check_power_with_case("power record");
    read_feedback(0, 40, "feedback");
    read_feedback(FEEDBACK_WORDS - 24, 24, "feedback");
    check_feedback_words(0, FEEDBACK_WORDS, "feedback", start_cycle);
    offset_zero = feedback_offset(start_step, start_cycle, 0.814);

    // CORRELATIONS
    correlate(16, 0, "N 16 d 0");
    check_gram_with_case(16, 0, "N 16 d 0");
    begin
      // Collisions while a correlation runs.
      clear_status(32'h1FF);
      reg_write(REG_CORR_N, 32'd64);
      reg_write(REG_CORR_D, 32'd3);
      reg_write(REG_CORR_CTRL, 32'd1);
      reg_write(REG_CORR_N, 32'd20);
      reg_write(REG_CORR_D, 32'hFFE);
      reg_check(REG_CORR_N, 32'hFFFF_FFFF, 32'd20, "CORR_N written while a correlation runs");
      reg_check(REG_CORR_D, 32'hFFFF_FFFF, 32'hFFE, "CORR_D written while a correlation runs");
      write_expect(REG_CORR_CTRL, 32'd1, 4'hF, SLVERR, "correlation start while a correlation runs");
      write_expect(REG_CAPTURE, 32'd1, 4'hF, SLVERR, "capture start while a correlation runs");
      read_expect(WIN_RESULTS, SLVERR, "results read while a correlation runs", data);
      read_expect(WIN_CAPTURE, SLVERR, "capture read while a correlation runs", data);
      read_expect(WIN_FEEDBACK, SLVERR, "feedback read while a correlation runs", data);
      read_expect(WIN_POWER, SLVERR, "power read while a correlation runs", data);
      read_expect(WIN_POWER + 16'h0FFC, SLVERR, "power read while a correlation runs", data);
      status_read(status);
      check(status[CORR_BUSY], "STATUS[17] low while a correlation runs");
      wait_status(CORR_DONE, 1, 2000, "N 64 d 3", status);
      check(!status[CAP_BUSY] && !status[FB_OWNS], "a refused capture start took the macros");
      read_capture(0, 64, "N 64 d 3");
      read_power(0, 8, "N 64 d 3");
      read_feedback(0, 40, "N 64 d 3");
      correlate_reference(64, 3);
      begin
        longint result_re [PASSES];
        longint result_im [PASSES];
        int wrong;
        read_results("N 64 d 3", result_re, result_im);
        wrong = 0;
        for (int pass = 0; pass < PASSES; pass++) begin
          if (result_re[pass] != ref_result_re[pass] || result_im[pass] != ref_result_im[pass]) begin
            wrong++;
            if (wrong <= 6)
              fail($sformatf("N 64 d 3 result %0d is (%0d, %0d), expected (%0d, %0d)", pass, result_re[pass], result_im[pass],
                             ref_result_re[pass], ref_result_im[pass]));
          end
          held_re[pass] = result_re[pass];
          held_im[pass] = result_im[pass];
        end
        check(wrong == 0, $sformatf("N 64 d 3: %0d of %0d results differ", wrong, PASSES));
        check_gram_with_case(64, 3, "N 64 d 3");
        note("N 64 d 3 compared with collisions and CORR_N and CORR_D writes during the passes");
      end
    end
    correlate(16, 2047 - 15, "largest legal d");
    correlate(16, 2047 - 15 + 1, "d one beyond the record");
    correlate(TAPS, 0, "N = TAPS");
    correlate(16, -5, "negative d");
    correlate(16, -15, "negative d with one sample");
    check_gram_with_case(16, -15, "negative d with one sample");
    correlate(16, -16, "d that leaves no samples");
    correlate(TAPS - 1, 0, "N below TAPS");
    correlate(2049, -1, "N above 2048");
    for (int n = 0; n < CAPTURE_WORDS; n++)
      if (!ref_capture_read[n])
        read_capture(n, 1, "largest N");
    for (int w = 0; w < FEEDBACK_WORDS; w++)
      if (!ref_feedback_read[w])
        read_feedback(w, 1, "largest N");
    read_power(0, POWER_WORDS, "largest N");
    check_capture_words(start_step, 0, CAPTURE_WORDS, 1, "largest N");
    check_feedback_words(0, FEEDBACK_WORDS, "largest N", start_cycle);
    correlate(2048, 0, "largest N");
    check_gram_with_case(2048, 0, "largest N");

    // FEEDBACK DELAY, CHANGED WHILE THE CAPTURE RUNS
    capture_case_lines(200, start_step);
    reg_check(REG_FB_DELAY, 32'hFFFF_FFFF, 32'd0, "FB_DELAY written while the capture ran");
    read_capture(0, 8, "delayed capture");
    check_capture_words(start_step, 0, 8, 1, "delayed capture");
    read_feedback(0, 8, "delayed feedback");
    check_feedback_words(0, 8, "delayed feedback", start_cycle);
    offset_delay = feedback_offset(start_step, start_cycle, 0.814);
    note($sformatf("feedback word 0 follows the frame sample by %0.1f cycles at D = 0 and %0.1f at D = 200", offset_zero, offset_delay));
    check(offset_delay - offset_zero > 200.0 - 4.0 && offset_delay - offset_zero < 200.0 + 4.0,
          $sformatf("FB_DELAY 200 moved the feedback record by %0.1f core cycles", offset_delay - offset_zero));

    // BOUNDARY PRODUCTS UNDER THE LAW TABLES
    // With a != 1/2 the P16 that release 1.0 rebuilt from x1 + x2 is wrong, so this correlation holds the engine to the
    // power record.
    begin
      int boundary;
      wait_queue_drained(LATENCY + 4);
      feed_mode = FEED_IDLE;
      set_run(0);
      wait_status(TABLE_FREE, 1, 20, "table free for the law tables", status);
      load_case("law");
      program_table(0);
      set_run(1);
      queue_boundary_samples(400, 4, boundary);
      sample_queue[0].frame = 1;
      clear_status(32'h1FF);
      capture_and_wait(status);
      frame_step = -1;
      feed_mode = FEED_QUEUE;
      wait_queue_drained(LATENCY + 4);
      start_step = frame_step;
      wait_status(CAP_DONE, 1, 3000, "boundary capture", status);
      clear_reference_records();
      read_capture(0, 400 + boundary, "boundary capture");
      check_capture_words(start_step, 0, 400 + boundary, 0, "boundary capture");
      correlate(400 + boundary, 7, "boundary products");
    end
  endtask

  // FEEDBACK FAULTS
  task automatic normal_capture(input string what);
    logic [31:0] status;
    longint frame;
    longint start_cycle;
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame(frame);
    wait_status(CAP_DONE, 1, 3000, what, status);
    check(status[FB_TIMEOUT:FB_GAP] == 3'b000, $sformatf("%s: feedback error bits set (STATUS 0x%08h)", what, status));
    check(!status[CAP_BUSY] && !status[FB_OWNS], $sformatf("%s: capture still busy after CAP_DONE (STATUS 0x%08h)", what, status));
    clear_reference_records();
    read_capture(0, 64, what);
    check_capture_words(frame, 0, 64, 1, what);
    if (case_has_law && case_sep_holds()) begin
      real envelope;
      check_law_capture(LAW_EXAMPLE, frame, 0, 64, what, envelope);
    end
    read_feedback(0, 16, what);
    read_feedback(FEEDBACK_WORDS - 4, 4, what);
    check_feedback_words(0, FEEDBACK_WORDS, what, start_cycle);
  endtask

  // Abort the running record with the given fault and check the handover back to the core.
  task automatic check_aborted_capture(input int error_bit, input string what);
    logic [31:0] status;
    logic [31:0] data;
    wait_status(CAP_DONE, 1, 400, what, status);
    check(status[error_bit], $sformatf("%s: STATUS[%0d] not set (STATUS 0x%08h)", what, error_bit, status));
    check(!status[CAP_BUSY], $sformatf("%s: capture still running (STATUS 0x%08h)", what, status));
    wait_status(FB_OWNS, 0, 40, $sformatf("%s: macros returned", what), status);
    read_expect(WIN_FEEDBACK, OKAY, $sformatf("%s: feedback window after the abort", what), data);
    read_expect(WIN_CAPTURE, OKAY, $sformatf("%s: capture window after the abort", what), data);
  endtask

  // Capture word n and its power lane both hold the sample driven n steps after the frame.
  task automatic captured_as_driven(input longint frame, input int n, input string what, output bit same);
    int index;
    index = int'((frame + n) % LOG_SIZE);
    read_capture(n, 1, what);
    read_power(n / 8, 1, what);
    same = ref_capture[n] == separate(log_valid[index], log_i[index], log_q[index]) &&
           ref_power[n] == (log_valid[index] ? 16'(p16_of(log_i[index], log_q[index])) : 16'd0);
  endtask

  // An aborted capture leaves the words it reached followed by those of the capture before. A power word that the
  // abort left part-filled must hold zeros in the lanes that no captured cycle reached, as for cycles without a sample.
  task automatic check_abort_boundary(input longint frame, input string what, inout int part_filled);
    int low;
    int high;
    int middle;
    int first;
    bit same;
    logic [15:0] expected;
    clear_reference_records();
    low = -1;
    high = CAPTURE_WORDS;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      captured_as_driven(frame, middle, what, same);
      if (same)
        low = middle;
      else
        high = middle;
    end
    if (low < 0) begin
      fail($sformatf("%s: no capture word holds the samples driven from the frame", what));
      return;
    end
    first = low - low % 8;
    for (int n = first; n <= low; n++) begin
      captured_as_driven(frame, n, what, same);
      check(same, $sformatf("%s: capture word %0d or its power lane does not hold its sample, word %0d does", what, n, low));
    end
    for (int n = low + 1; n < first + 8; n++) begin
      expected = 16'd0;
      check(ref_power[n] == expected, $sformatf("%s: power lane %0d past the last captured word %0d is %0d, expected 0", what, n, low, ref_power[n]));
    end
    if (low % 8 != 7)
      part_filled++;
    note($sformatf("%s: the capture reached word %0d, lane %0d of power word %0d", what, low, low % 8, low / 8));
    clear_reference_records();
  endtask

  // The words written before fb_clk stopped must read back while it is still stopped. A write leg that stopped high
  // holds its gated clock high, so the macros see the core clock only through the force gate.
  task automatic check_record_before_stop(input longint frame_cycle, input string what);
    longint start_cycle;
    clear_reference_records();
    read_feedback(0, 16, what);
    check_feedback_words(0, 16, what, start_cycle);
    check(start_cycle > frame_cycle && start_cycle < frame_cycle + 32,
          $sformatf("%s: record starts at fb_clk cycle %0d, the frame was presented in cycle %0d", what, start_cycle, frame_cycle));
  endtask

  // A capture started while fb_clk is stopped can never see the write leg close, whether the leg stopped open or a core
  // reset cleared the toggles that showed it closed, so it must end in FB_TIMEOUT without handing the macros over or
  // writing a capture word.
  task automatic capture_with_stopped_clock(input string what);
    logic [31:0] status;
    logic [63:0] earlier [8];
    longint start_step;
    longint elapsed;
    int reads;
    clear_reference_records();
    read_capture(0, 8, what);
    foreach (earlier[n])
      earlier[n] = ref_capture[n];
    clear_status(32'h1FF);
    start_step = step;
    reg_write(REG_CAPTURE, 32'd1);
    status_read(status);
    check(status[CAP_BUSY], $sformatf("%s: capture not running after its start (STATUS 0x%08h)", what, status));
    reads = 0;
    while (!status[CAP_DONE] && reads < 200) begin
      check(!status[FB_OWNS], $sformatf("%s: macros handed to the feedback side (STATUS 0x%08h)", what, status));
      status_read(status);
      reads++;
    end
    check(status[CAP_DONE] && status[FB_TIMEOUT], $sformatf("%s: no CAP_DONE with FB_TIMEOUT (STATUS 0x%08h)", what, status));
    check(status[FB_RESET:CAP_GAP] == 3'b000, $sformatf("%s: gap or reset bits set (STATUS 0x%08h)", what, status));
    check(!status[CAP_BUSY] && !status[FB_OWNS], $sformatf("%s: capture still busy after CAP_DONE (STATUS 0x%08h)", what, status));
    elapsed = step - start_step;
    check(elapsed > 256 && elapsed < 256 + 128,
          $sformatf("%s: capture ended %0d core cycles after its start, the timeout is 256", what, elapsed));
    clear_reference_records();
    read_capture(0, 8, what);
    foreach (earlier[n])
      check(ref_capture[n] == earlier[n], $sformatf("%s: capture word %0d changed from %s to %s", what, n,
                                                   pair_text(earlier[n]), pair_text(ref_capture[n])));
    note($sformatf("%s: FB_TIMEOUT seen %0d core cycles after the start", what, elapsed));
  endtask

  // Frame on the first valid sample driven after an fb_clk rising edge, so that records with the same FB_DELAY start
  // the same number of fb_clk cycles after their frames.
  task automatic request_frame_after_fb_edge(output longint frame, output longint frame_cycle);
    longint edge_cycle;
    do begin
      @(posedge fb_clk);
      #0.05;  // after fb_cycle has counted the edge
    end while (!case_stim[feed_line][32]);
    edge_cycle = fb_cycle;
    request_frame(frame);
    frame_cycle = fb_cycle;
    check(frame_cycle == edge_cycle, $sformatf("frame presented in fb_clk cycle %0d, planned for cycle %0d", frame_cycle, edge_cycle));
  endtask

  // fb_clk is held high from the rising edge that comes edges_after cycles after the one that sampled the last record
  // word. The write leg's enable falls on one of these edges, and its clock gate passes the pulse of that edge, so the
  // macro clock stays high unless the force gate closes at the hand-back.
  task automatic stop_high_after_record(input int edges_after, input int delay, input longint record_offset);
    logic [31:0] status;
    longint frame;
    longint frame_cycle;
    longint start_cycle;
    longint stop_edge;
    longint stop_step;
    longint elapsed;
    int written;
    string what;
    string timeout_seen;
    what = $sformatf("fb_clk stopped high on edge %0d after the last record sample (FB_DELAY %0d)", edges_after, delay);
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame_after_fb_edge(frame, frame_cycle);
    stop_edge = frame_cycle + record_offset + FEEDBACK_WORDS - 1 + edges_after;

    // The stop is set in the time step of the rising edge, so fb_clk stays high from that edge on.
    wait (fb_cycle >= stop_edge);
    fb_stop_level = 1'b1;
    fb_running = 0;
    stop_step = step;

    // HAND-BACK
    // STATUS is read once more after the busy bit falls, because CAP_DONE is set one core cycle after cap_busy falls.
    wait_status(CAP_BUSY, 0, 400, what, status);
    elapsed = step - stop_step;
    status_read(status);
    check(fb_clk && fb_cycle == stop_edge,
          $sformatf("%s: fb_clk is %b after %0d rising edges, the stop was on edge %0d", what, fb_clk, fb_cycle, stop_edge));
    check(status[CAP_DONE] && !status[CAP_BUSY] && !status[FB_OWNS],
          $sformatf("%s: no CAP_DONE, or macros not returned (STATUS 0x%08h)", what, status));
    check(!status[FB_RESET] && !status[FB_GAP], $sformatf("%s: FB_RESET or FB_GAP set (STATUS 0x%08h)", what, status));
    if (status[FB_TIMEOUT])
      check(elapsed > 256 && elapsed < 256 + 128,
            $sformatf("%s: capture ended with FB_TIMEOUT %0d core cycles after the stop, the timeout is 256", what, elapsed));
    else
      check(elapsed < 256, $sformatf("%s: capture ended without FB_TIMEOUT %0d core cycles after the stop", what, elapsed));

    // RECORD AND CORRELATION, CLOCK STILL STOPPED
    // The last word reaches its macro on the second edge after it was sampled. The start, both words at every macro
    // boundary and the end of the record are read.
    written = (edges_after >= 2) ? FEEDBACK_WORDS : FEEDBACK_WORDS - 2 + edges_after;
    clear_reference_records();
    read_feedback(0, 16, what);
    for (int boundary = 128; boundary < FEEDBACK_WORDS; boundary += 128)
      read_feedback(boundary - 1, 2, what);
    read_feedback(written - 16, 16, what);
    check_feedback_words(0, written, what, start_cycle);
    check(start_cycle == frame_cycle + record_offset,
          $sformatf("%s: record starts at fb_clk cycle %0d, expected %0d", what, start_cycle, frame_cycle + record_offset));
    clear_reference_records();
    correlate(16, 0, what);
    timeout_seen = status[FB_TIMEOUT] ? "set" : "clear";
    note($sformatf("%s: FB_TIMEOUT %s, STATUS[16] read 0 %0d core cycles after the stop", what, timeout_seen, elapsed));

    fb_running = 1;
    wait_steps(20);
    pulse_fb_rst(16.0);
    wait_steps(20);
  endtask

  task automatic run_fb_faults();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint frame;
    longint frame_cycle;
    longint start_cycle;
    longint gap_cycle [3];
    longint stop_step;
    longint record_offset [4];
    int word;
    int part_filled;

    power_up();
    load_case("law");
    program_table(0);
    feed_line = 0;
    feed_mode = FEED_IDENTITY;
    set_run(1);

    // GAPS IN fb_valid
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame(frame);
    gap_cycle[0] = fb_cycle + 60;
    gap_cycle[1] = fb_cycle + 400;
    gap_cycle[2] = fb_cycle + 401;
    foreach (gap_cycle[index])
      fb_gap[int'(gap_cycle[index] % LOG_SIZE)] = 1;
    wait_status(CAP_DONE, 1, 3000, "capture with fb_valid gaps", status);
    check(status[FB_GAP], $sformatf("FB_GAP not set after fb_valid gaps (STATUS 0x%08h)", status));
    check(!status[FB_RESET] && !status[FB_TIMEOUT], $sformatf("fault bits set by fb_valid gaps (STATUS 0x%08h)", status));
    clear_reference_records();
    read_feedback(0, 4, "gapped record");
    check_feedback_words(0, 4, "gapped record start", start_cycle);
    foreach (gap_cycle[index]) begin
      word = int'(gap_cycle[index] - start_cycle);
      if (word < 4 || word > FEEDBACK_WORDS - 4)
        fail($sformatf("gap at fb_clk cycle %0d falls outside the record that starts at %0d", gap_cycle[index], start_cycle));
      else
        read_feedback(word - 3, 7, "gapped record");
    end
    read_feedback(FEEDBACK_WORDS - 8, 8, "gapped record");
    check_feedback_words(0, FEEDBACK_WORDS, "gapped record", start_cycle);
    foreach (gap_cycle[index])
      fb_gap[int'(gap_cycle[index] % LOG_SIZE)] = 0;
    correlate(16, 0, "correlation on the gapped record");
    note("fb_valid gaps: FB_GAP set and later words not shifted");

    // fb_rst_n IN THE MIDDLE OF A RECORD
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame(frame);
    wait_steps(300);
    pulse_fb_rst(16.0);
    axi_read(WIN_FEEDBACK, data, response, done);
    check(done && (response == OKAY || response == SLVERR),
          $sformatf("feedback read right after fb_rst_n answered %0d", response));
    check_aborted_capture(FB_RESET, "fb_rst_n mid-record");
    part_filled = 0;
    check_abort_boundary(frame, "fb_rst_n mid-record", part_filled);
    normal_capture("capture after fb_rst_n");

    // fb_clk STOPPED LOW, THEN HIGH
    for (int level = 0; level < 2; level++) begin
      string what;
      what = level ? "fb_clk stopped high" : "fb_clk stopped low";
      clear_status(32'h1FF);
      capture_and_wait(status);
      request_frame(frame);
      frame_cycle = fb_cycle;
      wait_steps(300);
      fb_stop_level = level[0];
      fb_running = 0;
      stop_step = step;
      check_aborted_capture(FB_TIMEOUT, what);
      note($sformatf("%s: FB_TIMEOUT seen %0d core cycles after the stop", what, step - stop_step));
      check(step - stop_step > 256 && step - stop_step < 256 + 128,
            $sformatf("%s: capture aborted %0d core cycles after the stop, the timeout is 256", what, step - stop_step));
      check_abort_boundary(frame, what, part_filled);
      check_record_before_stop(frame_cycle, $sformatf("record read with %s", what));
      clear_reference_records();
      correlate(16, 0, $sformatf("correlation with %s", what));
      capture_with_stopped_clock($sformatf("capture started with %s", what));
      check_record_before_stop(frame_cycle, $sformatf("record read again with %s", what));
      fb_running = 1;
      wait_steps(20);
      pulse_fb_rst(16.0);
      wait_steps(20);
      normal_capture($sformatf("capture after %s", what));
    end

    // fb_clk STOPPED, THEN fb_rst_n
    // The reset is seen at once through the core's own synchroniser, but the write leg cannot close without fb_clk,
    // so the macros come back only at the timeout, which must then be reported as well.
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame(frame);
    frame_cycle = fb_cycle;
    wait_steps(300);
    fb_stop_level = 1'b1;
    fb_running = 0;
    stop_step = step;
    wait_steps(40);
    pulse_fb_rst(16.0);
    wait_steps(30);
    status_read(status);
    check(status[FB_RESET] && !status[FB_TIMEOUT] && !status[CAP_DONE],
          $sformatf("fb_rst_n with fb_clk stopped: FB_RESET alone expected before the timeout (STATUS 0x%08h)", status));
    check(status[CAP_BUSY] && status[FB_OWNS],
          $sformatf("fb_rst_n with fb_clk stopped: macros returned before the write leg closed (STATUS 0x%08h)", status));
    wait_status(CAP_DONE, 1, 400, "fb_rst_n with fb_clk stopped", status);
    check(status[FB_RESET] && status[FB_TIMEOUT],
          $sformatf("fb_rst_n with fb_clk stopped: FB_RESET and FB_TIMEOUT expected with CAP_DONE (STATUS 0x%08h)", status));
    note($sformatf("fb_rst_n with fb_clk stopped: FB_TIMEOUT seen %0d core cycles after the stop", step - stop_step));
    check(step - stop_step > 256 && step - stop_step < 256 + 128,
          $sformatf("fb_rst_n with fb_clk stopped: capture ended %0d core cycles after the stop, the timeout is 256", step - stop_step));
    wait_status(FB_OWNS, 0, 40, "fb_rst_n with fb_clk stopped: macros returned", status);
    check_abort_boundary(frame, "fb_rst_n with fb_clk stopped", part_filled);
    check(part_filled > 0, "no aborted capture ended inside a power word");
    check_record_before_stop(frame_cycle, "record read after fb_rst_n with fb_clk stopped");
    fb_running = 1;
    wait_steps(20);
    pulse_fb_rst(16.0);
    wait_steps(20);
    normal_capture("capture after fb_rst_n with fb_clk stopped");

    // fb_clk STOPPED HIGH AROUND THE END OF A RECORD
    // A capture without a stop gives, for each FB_DELAY, the fb_clk cycle of feedback word 0 after the frame.
    for (int delay = 0; delay < 4; delay++) begin
      string what;
      what = $sformatf("record start with FB_DELAY %0d", delay);
      reg_write(REG_FB_DELAY, 32'(delay));
      clear_status(32'h1FF);
      capture_and_wait(status);
      request_frame_after_fb_edge(frame, frame_cycle);
      wait_status(CAP_DONE, 1, 3000, what, status);
      check(status[FB_TIMEOUT:FB_GAP] == 3'b000, $sformatf("%s: feedback error bits set (STATUS 0x%08h)", what, status));
      clear_reference_records();
      read_feedback(0, 4, what);
      check_feedback_words(0, 4, what, start_cycle);
      record_offset[delay] = start_cycle - frame_cycle;
    end
    for (int edges_after = 1; edges_after <= 8; edges_after++) begin
      reg_write(REG_FB_DELAY, 32'(edges_after % 4));
      stop_high_after_record(edges_after, edges_after % 4, record_offset[edges_after % 4]);
    end
    reg_write(REG_FB_DELAY, 32'd0);
    normal_capture("capture after the stops around the record end");

    // CORE RESET WITH fb_clk STOPPED, THEN A CAPTURE
    // rst_n clears the count of fb_clk toggles that shows the write leg closed, and a stopped clock cannot count it up
    // again, so the capture must time out with the macros kept on the core side.
    for (int level = 0; level < 2; level++) begin
      string what;
      what = level ? "capture after rst_n with fb_clk stopped high" : "capture after rst_n with fb_clk stopped low";
      wait_steps(20);
      fb_stop_level = level[0];
      fb_running = 0;
      wait_steps(40);
      pulse_rst(55.0);
      first_access_after_reset(what);
      reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1 << TABLE_FREE, {what, ": STATUS after rst_n"});
      capture_with_stopped_clock(what);
      fb_running = 1;
      wait_steps(20);
      pulse_fb_rst(16.0);
      wait_steps(20);
      resume_after_reset(what);
      wait_steps(100);
      normal_capture($sformatf("capture after fb_clk restarted, %s", level ? "high" : "low"));
    end
  endtask

  // AXI
  // The first write's address is taken alone and its data withheld, while a second address is kept valid behind it, a
  // write to FB_DELAY or a read of SCRATCH. Each write's data follow its address handshake after data_delay cycles.
  // While any address taken has had no response, AWREADY and ARREADY must be low.
  task automatic address_ahead_of_data(input bit second_read, input int data_delay, input string what);
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] read_data;
    logic [1:0] first_response;
    logic [1:0] second_response;
    longint aw_before;
    longint w_before;
    longint b_before;
    longint ar_before;
    longint r_before;
    int cycles;
    int second_cycle;
    int taken;
    int answered;
    bit first_sent;
    bit second_sent;
    bit ready_high;

    first_data = 32'hA5C3_0000 + 32'(data_delay);
    second_data = 32'h0000_3C00 + 32'(data_delay);
    reg_write(REG_SCRATCH, ~first_data);
    reg_write(REG_FB_DELAY, 32'd0);
    aw_before = aw_count;
    w_before = w_count;
    b_before = b_count;
    ar_before = ar_count;
    r_before = r_count;

    // FIRST ADDRESS ALONE
    bus_cycle();
    s_axi_awaddr = REG_SCRATCH;
    s_axi_awvalid = 1'b1;
    cycles = 0;
    do begin
      bus_cycle();
      cycles++;
    end while (!aw_fired && cycles < 20);
    if (!aw_fired) begin
      fail($sformatf("%s: first write address not taken in 20 aclk cycles", what));
      s_axi_awvalid = 1'b0;
      return;
    end

    // SECOND ADDRESS BEHIND IT
    if (second_read) begin
      s_axi_awvalid = 1'b0;
      s_axi_araddr = REG_SCRATCH;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr = REG_FB_DELAY;
    end
    taken = 1;
    answered = 0;
    first_sent = 0;
    second_sent = 0;
    ready_high = 0;
    second_cycle = -1;
    cycles = 0;
    while (answered < 2 && cycles < 200) begin
      if (taken > answered && (s_axi_awready || s_axi_arready) && !ready_high) begin
        fail($sformatf("%s: AWREADY %b ARREADY %b with %0d addresses taken and %0d answered", what, s_axi_awready,
                       s_axi_arready, taken, answered));
        ready_high = 1;
      end
      if (!first_sent && cycles == data_delay) begin
        s_axi_wdata = first_data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      if (first_sent && !second_read && !second_sent && second_cycle >= 0 && cycles >= second_cycle + data_delay) begin
        s_axi_wdata = second_data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      bus_cycle();
      cycles++;

      if (second_read ? ar_fired : aw_fired) begin
        check(answered > 0, $sformatf("%s: second address taken before the first write's B handshake", what));
        taken++;
        second_cycle = cycles;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (w_fired) begin
        if (first_sent)
          second_sent = 1;
        first_sent = 1;
        s_axi_wvalid = 1'b0;
      end
      if (b_fired && answered == 0)
        first_response = b_sampled;
      else if (b_fired || (second_read && r_fired)) begin
        second_response = second_read ? r_sampled : b_sampled;
        read_data = rdata_sampled;
      end
      if (b_fired || (second_read && r_fired))
        answered++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    // RESPONSES AND LANDING
    check(answered == 2, $sformatf("%s: %0d of 2 transfers answered after %0d aclk cycles", what, answered, cycles));
    if (answered > 0)
      check(first_response == OKAY, $sformatf("%s: first write answered %0d", what, first_response));
    if (answered > 1)
      check(second_response == OKAY, $sformatf("%s: second transfer answered %0d", what, second_response));
    if (second_read) begin
      check(answered < 2 || read_data == first_data,
            $sformatf("%s: read behind the write returned 0x%08h, expected 0x%08h", what, read_data, first_data));
      check(aw_count - aw_before == 1 && b_count - b_before == 1 && ar_count - ar_before == 1 && r_count - r_before == 1,
            $sformatf("%s: %0d AW, %0d B, %0d AR and %0d R beats, expected one each", what, aw_count - aw_before,
                      b_count - b_before, ar_count - ar_before, r_count - r_before));
    end else begin
      check(aw_count - aw_before == 2 && w_count - w_before == 2 && b_count - b_before == 2,
            $sformatf("%s: %0d AW, %0d W and %0d B beats, expected two each", what, aw_count - aw_before,
                      w_count - w_before, b_count - b_before));
      reg_check(REG_FB_DELAY, 32'hFFFF_FFFF, second_data, {what, ": FB_DELAY"});
    end
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, first_data, {what, ": SCRATCH"});
    reg_write(REG_FB_DELAY, 32'd0);
    note($sformatf("%s: second address taken %0d aclk cycles after the first, both answered", what, second_cycle));
  endtask

  task automatic run_axi();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    bit done;
    logic [15:0] decode_errors [8];

    power_up();

    // RESET VALUES
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reset");
    reg_check(REG_CLOCK, 32'hFFFF_FFFF, 32'd0, "CLOCK in mode A");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1 << TABLE_FREE, "STATUS reset");
    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'd0, "IRQ_EN reset");
    reg_check(REG_COEF, 32'hFFFF_FFFF, 32'd0, "COEF reset");
    reg_check(REG_FB_DELAY, 32'hFFFF_FFFF, 32'd0, "FB_DELAY reset");
    reg_check(REG_CORR_N, 32'hFFFF_FFFF, 32'h800, "CORR_N reset");
    reg_check(REG_CORR_D, 32'hFFFF_FFFF, 32'd0, "CORR_D reset");
    reg_check(REG_CORR_CTRL, 32'hFFFF_FFFF, 32'd0, "CORR_CTRL reset");
    reg_check(REG_R0, 32'hFFFF_FFFF, 32'h5A82, "R0 reset");
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH reset");
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE reset");
    check(!irq, "irq high after reset");

    // UNLISTED FIELDS
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h1FF, "IRQ_EN fields");
    reg_write(REG_IRQ_EN, 32'd0);
    reg_write(REG_FB_DELAY, 32'hFFFF_FFFF);
    reg_check(REG_FB_DELAY, 32'hFFFF_FFFF, 32'hFFFF, "FB_DELAY fields");
    reg_write(REG_CORR_N, 32'hFFFF_FFFF);
    reg_check(REG_CORR_N, 32'hFFFF_FFFF, 32'hFFF, "CORR_N fields");
    reg_write(REG_CORR_D, 32'hFFFF_FFFF);
    reg_check(REG_CORR_D, 32'hFFFF_FFFF, 32'hFFF, "CORR_D fields");
    reg_write(REG_R0, 32'hFFFF_FFFF);
    reg_check(REG_R0, 32'hFFFF_FFFF, 32'hFFFF, "R0 fields");
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH fields");
    reg_write(REG_COEF, 32'hFFFF_FEFF);
    reg_check(REG_COEF, 32'hFFFF_FFFF, 32'h0000_00FF, "COEF fields without load");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL fields");
    reg_write(REG_CORR_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CORR_CTRL, 32'hFFFF_FFFF, 32'd0, "CORR_CTRL fields");
    reg_write(REG_INPHASE, 32'hFFFF_FFFF);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd1, "INPHASE fields");
    reg_write(REG_INPHASE, 32'hFFFF_FFFE);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE cleared with its other fields set");
    write_expect(REG_ID, 32'h0, 4'hF, OKAY, "ID write");
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1 << TABLE_FREE, "STATUS after the field writes");
    reg_check(16'h0038, 32'hFFFF_FFFF, 32'd0, "unlisted register address 0x38");
    reg_check(16'h00FC, 32'hFFFF_FFFF, 32'd0, "unlisted register address 0xFC");
    reg_write(REG_CORR_N, 32'h800);
    reg_write(REG_CORR_D, 32'd0);
    reg_write(REG_R0, 32'h5A82);
    reg_write(REG_FB_DELAY, 32'd0);
    reg_write(REG_COEF, 32'd0);

    // BYTE STROBES ON REGISTERS
    reg_write(REG_SCRATCH, 32'h1122_3344);
    write_expect(REG_SCRATCH, 32'hAABB_CCDD, 4'b0101, OKAY, "SCRATCH partial strobe");
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'h11BB_33DD, "SCRATCH after strobe 0101");
    write_expect(REG_SCRATCH, 32'h5566_7788, 4'b1000, OKAY, "SCRATCH partial strobe");
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'h55BB_33DD, "SCRATCH after strobe 1000");
    write_expect(REG_INPHASE, 32'd1, 4'b1110, OKAY, "INPHASE with the low strobe clear");
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE after a write without its byte");
    write_expect(REG_INPHASE, 32'hFFFF_FF01, 4'b0001, OKAY, "INPHASE with the low strobe alone");
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd1, "INPHASE after a write of its byte");
    write_expect(REG_INPHASE, 32'd0, 4'b0001, OKAY, "INPHASE cleared");
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE after a write of zero");

    // DECODE ERRORS
    decode_errors = '{16'h0300, 16'h05FC, 16'h0600, 16'h07FC, 16'h9000, 16'hA000, 16'hC004, 16'hFFFC};
    foreach (decode_errors[index]) begin
      read_expect(decode_errors[index], DECERR, "address outside every window", data);
      write_expect(decode_errors[index], 32'h1234_5678, 4'hF, DECERR, "address outside every window");
    end
    write_expect(16'h0302, 32'h0, 4'hF, DECERR, "unaligned address outside every window");
    read_expect(16'h9004, DECERR, "address above the power window", data);

    // READ-ONLY WINDOWS
    write_expect(WIN_RESULTS, 32'h1, 4'hF, SLVERR, "write to the results window");
    write_expect(WIN_RESULTS + 16'h0FFC, 32'h1, 4'hF, SLVERR, "write to the results window");
    write_expect(WIN_FEEDBACK, 32'h1, 4'hF, SLVERR, "write to the feedback window");
    write_expect(WIN_FEEDBACK + 16'h1FFC, 32'h1, 4'hF, SLVERR, "write to the feedback window");
    write_expect(WIN_CAPTURE, 32'h1, 4'hF, SLVERR, "write to the capture window");
    write_expect(WIN_CAPTURE + 16'h3FFC, 32'h1, 4'hF, SLVERR, "write to the capture window");
    write_expect(WIN_POWER, 32'h1, 4'hF, SLVERR, "write to the power window");
    write_expect(WIN_POWER + 16'h0FFC, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to the power window");
    write_expect(WIN_POWER + 16'h0404, 32'h1234_5678, 4'b0011, SLVERR, "partial write to the power window");

    // TABLE AND LIBRARIES
    load_case("law");
    program_table(1);
    reg_check(WIN_TABLE + 16'd20, 32'hFFFF_FFFF, {4'd0, case_table[5]}, "table word 5");
    reg_check(WIN_TABLE + 16'h00FC, 32'hFFFF_FFFF, {4'd0, case_table[63]}, "table word 63");
    reg_check(WIN_INPHASE, 32'hFFFF_FFFF, {4'd0, case_inphase[0]}, "in-phase word 0");
    reg_check(WIN_INPHASE + 16'd20, 32'hFFFF_FFFF, {4'd0, case_inphase[5]}, "in-phase word 5");
    reg_check(WIN_INPHASE + 16'h00FC, 32'hFFFF_FFFF, {4'd0, case_inphase[63]}, "in-phase word 63");
    reg_write(WIN_INPHASE + 16'd40, 32'hFFFF_FFFF);
    reg_check(WIN_INPHASE + 16'd40, 32'hFFFF_FFFF, 32'h0FFF_FFFF, "in-phase word 10 holds 28 bits");
    reg_check(WIN_TABLE + 16'd40, 32'hFFFF_FFFF, {4'd0, case_table[10]}, "table word 10 after an in-phase write");
    reg_write(WIN_INPHASE + 16'd40, {4'd0, case_inphase[10]});
    reg_check(WIN_LIB1 + 16'h03FC, 32'hFFFF_FFFF, case_lib1[255], "library 1 word 255");
    reg_check(WIN_LIB2 + 16'h0004, 32'hFFFF_FFFF, case_lib2[1], "library 2 word 1");
    write_expect(WIN_TABLE + 16'd20, 32'h0ABC_DEF0, 4'b0111, SLVERR, "table write with a strobe low");
    write_expect(WIN_LIB1 + 16'd8, 32'h0ABC_DEF0, 4'b1110, SLVERR, "library 1 write with a strobe low");
    write_expect(WIN_LIB2 + 16'd12, 32'h0ABC_DEF0, 4'b0000, SLVERR, "library 2 write with no strobe");
    write_expect(WIN_INPHASE + 16'd20, 32'h0ABC_DEF0, 4'b1011, SLVERR, "in-phase write with a strobe low");
    write_expect(WIN_INPHASE + 16'd24, 32'h0ABC_DEF0, 4'b0001, SLVERR, "in-phase write with three strobes low");
    reg_check(WIN_TABLE + 16'd20, 32'hFFFF_FFFF, {4'd0, case_table[5]}, "table word 5 after a refused write");
    reg_check(WIN_LIB1 + 16'd8, 32'hFFFF_FFFF, case_lib1[2], "library 1 word 2 after a refused write");
    reg_check(WIN_LIB2 + 16'd12, 32'hFFFF_FFFF, case_lib2[3], "library 2 word 3 after a refused write");
    reg_check(WIN_INPHASE + 16'd20, 32'hFFFF_FFFF, {4'd0, case_inphase[5]}, "in-phase word 5 after a refused write");
    reg_check(WIN_INPHASE + 16'd24, 32'hFFFF_FFFF, {4'd0, case_inphase[6]}, "in-phase word 6 after a refused write");

    // TABLE WHILE RUNNING
    feed_line = 0;
    feed_mode = FEED_IDENTITY;
    set_run(1);
    status_read(status);
    check(!status[TABLE_FREE], $sformatf("STATUS[23] set while running (STATUS 0x%08h)", status));
    read_expect(WIN_TABLE + 16'd20, SLVERR, "table read while running", data);
    write_expect(WIN_TABLE + 16'd20, 32'h0123_4567, 4'hF, SLVERR, "table write while running");
    read_expect(WIN_INPHASE + 16'd20, SLVERR, "in-phase read while running", data);
    write_expect(WIN_INPHASE + 16'd20, 32'h0123_4567, 4'hF, SLVERR, "in-phase write while running");
    write_expect(WIN_INPHASE + 16'h00FC, 32'h0765_4321, 4'hF, SLVERR, "in-phase write while running");
    reg_check(WIN_LIB1 + 16'd8, 32'hFFFF_FFFF, case_lib1[2], "library read while running");

    // INPHASE WHILE RUNNING
    // Samples already past the table read may take either value, so outputs are compared again only for samples
    // driven after the write was answered.
    hold_checks(LATENCY + 48);
    set_inphase(0);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE cleared while running");
    wait_steps(LATENCY + 200);
    hold_checks(LATENCY + 48);
    set_inphase(1);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd1, "INPHASE set while running");
    wait_steps(LATENCY + 200);
    feed_mode = FEED_IDLE;
    wait_steps(LATENCY + 4);
    set_run(0);
    wait_status(TABLE_FREE, 1, 20, "table free after run cleared", status);
    reg_check(WIN_TABLE + 16'd20, 32'hFFFF_FFFF, {4'd0, case_table[5]}, "table word 5 after writes while running");
    reg_check(WIN_INPHASE + 16'd20, 32'hFFFF_FFFF, {4'd0, case_inphase[5]}, "in-phase word 5 after writes while running");
    reg_check(WIN_INPHASE + 16'h00FC, 32'hFFFF_FFFF, {4'd0, case_inphase[63]}, "in-phase word 63 after writes while running");

    // WRITE AND READ IN THE SAME CYCLE
    for (int trial = 0; trial < 3; trial++) begin
      logic [1:0] write_response;
      bit write_done;
      bit read_done;
      fork
        axi_write(REG_SCRATCH, 32'hC0DE_0000 + 32'(trial), 4'hF, write_response, write_done);
        axi_read(REG_SCRATCH, read_data, response, read_done);
      join
      check(write_done && read_done && write_response == OKAY && response == OKAY, "simultaneous write and read did not both complete");
      check(read_data == 32'hC0DE_0000 + 32'(trial), $sformatf("read presented with a write returned 0x%08h, the write goes first", read_data));
      check(last_ar_fire == last_aw_fire, $sformatf("read address taken at %0.3f ns and write address at %0.3f ns, not on the same edge",
                                                    last_ar_fire, last_aw_fire));
    end

    // WRITE ADDRESS AHEAD OF ITS DATA
    address_ahead_of_data(0, 8, "write behind a write whose data wait 8 cycles");
    ready_policy = 2;
    address_ahead_of_data(0, 1, "write behind a write whose data wait 1 cycle, random BREADY");
    ready_policy = 1;
    address_ahead_of_data(1, 8, "read behind a write whose data wait 8 cycles, toggling RREADY");
    ready_policy = 0;

    // STICKY BITS, W1C AND irq
    reg_write(REG_IRQ_EN, 32'h1 << CORR_ERR);
    wait_steps(8);
    check(!irq, "irq high with no sticky bit set");
    reg_write(REG_CORR_N, 32'd1);
    reg_write(REG_CORR_CTRL, 32'd1);
    wait_status(CORR_ERR, 1, 20, "CORR_ERR from N = 1", status);
    wait_steps(8);
    check(irq, "irq low with CORR_ERR set and enabled");
    clear_status(32'h0);
    reg_check(REG_STATUS, 32'h1 << CORR_ERR, 32'h1 << CORR_ERR, "CORR_ERR after writing zero");
    clear_status(32'h1FF & ~(32'h1 << CORR_ERR));
    reg_check(REG_STATUS, 32'h1 << CORR_ERR, 32'h1 << CORR_ERR, "CORR_ERR after clearing other bits");
    reg_write(REG_IRQ_EN, 32'h1FF & ~(32'h1 << CORR_ERR));
    wait_steps(8);
    check(!irq, "irq high with CORR_ERR set but not enabled");
    reg_write(REG_IRQ_EN, 32'h1FF);
    wait_steps(8);
    check(irq, "irq low with every bit enabled");
    clear_status(32'h1 << CORR_ERR);
    reg_check(REG_STATUS, 32'h1FF, 32'd0, "STATUS after W1C");
    wait_steps(8);
    check(!irq, "irq still high after W1C");
    reg_write(REG_IRQ_EN, 32'd0);
    reg_write(REG_CORR_N, 32'h800);

    // STARTS WHILE BUSY
    clear_status(32'h1FF);
    reg_write(REG_CAPTURE, 32'd1);
    wait_status(FB_OWNS, 1, 100, "handover", status);
    check(status[CAP_BUSY], "STATUS[16] low while a capture waits for its frame");
    write_expect(REG_CAPTURE, 32'd1, 4'hF, SLVERR, "capture start while a capture runs");
    write_expect(REG_CORR_CTRL, 32'd1, 4'hF, SLVERR, "correlation start while a capture runs");
    read_expect(WIN_CAPTURE + 16'h0010, SLVERR, "capture read while a capture runs", data);
    read_expect(WIN_FEEDBACK + 16'h0010, SLVERR, "feedback read while a capture runs", data);
    read_expect(WIN_POWER + 16'h0010, SLVERR, "power read while a capture runs", data);
    reg_check(WIN_INPHASE + 16'h0010, 32'hFFFF_FFFF, {4'd0, case_inphase[4]}, "in-phase read while a capture waits with run clear");
    set_run(1);
    feed_mode = FEED_IDENTITY;
    begin
      longint frame;
      request_frame(frame);
      wait_steps(40);
      read_expect(WIN_POWER + 16'h0FF4, SLVERR, "power read while a capture records", data);
      wait_status(CAP_DONE, 1, 3000, "capture", status);
      check(!status[CORR_BUSY] && !status[CORR_DONE], "a refused correlation start ran");
      clear_reference_records();
      read_capture(0, 40, "capture in the axi run");
      check_capture_words(frame, 0, 40, 1, "capture in the axi run");
    end
    feed_mode = FEED_IDLE;
    wait_steps(LATENCY + 4);
    set_run(0);
    wait_status(TABLE_FREE, 1, 20, "table free before the READY policies", status);

    // READY POLICIES ON B AND R
    for (int policy = 0; policy < 3; policy++) begin
      ready_policy = policy;
      for (int index = 0; index < 24; index++) begin
        reg_check(WIN_LIB1 + 16'(index * 4), 32'hFFFF_FFFF, case_lib1[index], $sformatf("library 1 word %0d, ready policy %0d", index, policy));
        reg_write(REG_SCRATCH, 32'h5000_0000 + 32'(policy * 256 + index));
        reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5000_0000 + 32'(policy * 256 + index), $sformatf("SCRATCH, ready policy %0d", policy));
        reg_check(WIN_INPHASE + 16'(index * 4), 32'hFFFF_FFFF, {4'd0, case_inphase[index]}, $sformatf("in-phase word %0d, ready policy %0d", index, policy));
        read_expect(WIN_POWER + 16'(index * 4), OKAY, $sformatf("power record, ready policy %0d", policy), data);
      end
      write_expect(WIN_POWER + 16'h0020, 32'h0, 4'hF, SLVERR, $sformatf("power write, ready policy %0d", policy));
      read_expect(16'h9000, DECERR, $sformatf("DECERR, ready policy %0d", policy), data);
      write_expect(WIN_RESULTS, 32'h0, 4'hF, SLVERR, $sformatf("SLVERR, ready policy %0d", policy));
      note($sformatf("ready policy %0d: %0d writes and %0d reads answered once each", policy, b_count, r_count));
    end
    ready_policy = 0;
    check(aw_count == b_count && ar_count == r_count, $sformatf("%0d writes with %0d responses, %0d reads with %0d responses",
                                                              aw_count, b_count, ar_count, r_count));
  endtask

  // COEFFICIENT SETS
  logic [31:0] set_c1 [2][16][TAPS];
  logic [31:0] set_c3 [2][16][TAPS];

  function automatic logic [63:0] pair_for(input logic [63:0] x, input longint p16, input int set1, input int set2);
    logic [31:0] y1;
    logic [31:0] y2;
    y1 = predistort_constant(x[31:0], p16, set_c1[0][set1], set_c3[0][set1]);
    y2 = predistort_constant(x[63:32], p16, set_c1[1][set2], set_c3[1][set2]);
    return {y2, y1};
  endfunction

  task automatic expect_commit(input logic [63:0] next, input int set1, input int set2, input string what);
    logic [31:0] status;
    longint frame;
    const_next = next;
    const_next_valid = 1;
    request_frame(frame);
    wait_steps(LATENCY + 8);
    wait_status(COEF_COMMIT, 1, 20, what, status);
    check(!status[COEF_READY], $sformatf("%s: ready still set after the commit", what));
    reg_check(REG_COEF, 32'h00FF_0000, 32'(set2 * 16 + set1) << 16, $sformatf("%s: active sets", what));
    clear_status(32'h1 << COEF_COMMIT);
  endtask

  task automatic run_coef();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] x;
    longint p16;
    int sets [6][2];
    int restarts [2][4];    // sets ready, then the sets of the restarted load

    power_up();
    load_case("law");
    program_table(0);

    // OWN SETS, DISTINCT PER BRANCH AND SET
    for (int branch = 0; branch < 2; branch++) begin
      for (int set = 0; set < 16; set++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          set_c1[branch][set][tap] = '0;
          set_c3[branch][set][tap] = '0;
        end
      end
      set_c1[branch][0][0] = 32'h0000_4000;
      for (int set = 1; set <= 5; set++) begin
        set_c1[branch][set][0] = {16'(set * 256 - branch * 128), 16'(16384 - set * 384 - branch * 64)};
        set_c1[branch][set][1] = {16'(-144 * (branch + 1)), 16'(set * 512)};
        set_c3[branch][set][0] = {16'(288 * (branch + 1)), 16'(-768 * set)};
        set_c3[branch][set][1] = {16'(51), 16'(85 * set)};
        for (int tap = 0; tap < TAPS; tap++) begin
          reg_write((branch ? WIN_LIB2 : WIN_LIB1) + 16'((16 * set + tap) * 4), set_c1[branch][set][tap]);
          reg_write((branch ? WIN_LIB2 : WIN_LIB1) + 16'((16 * set + 8 + tap) * 4), set_c3[branch][set][tap]);
        end
      end
    end

    // IDENTITY GIVES THE BRANCHES
    const_i = 16'h2400;
    const_q = 16'hED00;
    const_expect = '0;
    const_has_data = 0;
    feed_mode = FEED_CONSTANT;
    find_write_landing();
    set_run(1);
    wait_steps(LATENCY + 8);
    x = {out2_q, out2_i, out1_q, out1_i};
    check(x == separate(1, const_i, const_q), $sformatf("identity outputs %s, separator reference %s", pair_text(x), pair_text(separate(1, const_i, const_q))));
    p16 = p16_of(const_i, const_q);
    const_expect = x;
    const_has_data = 1;
    wait_steps(40);

    // COMMIT ON THE FRAME SAMPLE
    start_coef_load(1, 2);
    wait_status(COEF_READY, 1, 100, "load of sets 1 and 2", status);
    wait_steps(60);
    expect_commit(pair_for(x, p16, 1, 2), 1, 2, "sets 1 and 2");
    begin
      longint frame;
      request_frame(frame);
      wait_steps(LATENCY + 8);
      status_read(status);
      check(!status[COEF_COMMIT], "a frame without a load committed again");
    end

    // LOAD RESTARTED AFTER READY
    start_coef_load(3, 4);
    wait_status(COEF_READY, 1, 100, "load of sets 3 and 4", status);
    start_coef_load(4, 3);
    wait_status(COEF_READY, 1, 100, "restarted load of sets 4 and 3", status);
    expect_commit(pair_for(x, p16, 4, 3), 4, 3, "restart after ready");

    // LOAD RESTARTED WHILE RUNNING
    fork
      start_coef_load(5, 1);
      begin
        bus_cycle();
        start_coef_load(2, 5);
      end
    join
    wait_status(COEF_READY, 1, 100, "restarted load of sets 2 and 5", status);
    expect_commit(pair_for(x, p16, 2, 5), 2, 5, "restart while loading");

    // LIBRARY WRITE TO A WORD THAT THE LOAD READS
    // The shadow may take the old or the new word, so the outputs after the commit must match one of the two sets.
    begin
      logic [63:0] with_old;
      logic [63:0] with_new;
      logic [63:0] seen;
      logic [31:0] old_word;
      longint frame;
      old_word = set_c1[0][3][0];
      with_old = pair_for(x, p16, 3, 3);
      set_c1[0][3][0] = old_word ^ 32'h0040_0100;
      with_new = pair_for(x, p16, 3, 3);
      fork
        start_coef_load(3, 3);
        begin
          bus_cycle();
          reg_write(WIN_LIB1 + 16'((16 * 3) * 4), set_c1[0][3][0]);
        end
      join
      wait_status(COEF_READY, 1, 100, "load with a library write", status);
      grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
      request_frame(frame);
      wait_steps(LATENCY + 8);
      seen = {out2_q, out2_i, out1_q, out1_i};
      check(seen == with_old || seen == with_new, $sformatf("outputs %s after a load with a library write, expected %s or %s",
                                                             pair_text(seen), pair_text(with_old), pair_text(with_new)));
      note($sformatf("library write during the load: the shadow took the %s word", seen == with_new ? "new" : "old"));
      const_expect = seen;
      wait_steps(2);
      hold_checks(LATENCY + 2);
      clear_status(32'h1 << COEF_COMMIT);
    end

    // BOTH BRANCHES ON ONE FRAME WHILE A LIBRARY ACCESS STALLS ONE LOADER
    sets = '{'{1, 1}, '{3, 5}, '{5, 3}, '{2, 4}, '{4, 2}, '{1, 3}};
    frame_always = 1;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int set1;
      int set2;
      int old1;
      int old2;
      set1 = sets[attempt][0];
      set2 = sets[attempt][1];
      old1 = (attempt == 0) ? 3 : sets[attempt - 1][0];
      old2 = (attempt == 0) ? 3 : sets[attempt - 1][1];
      const_alternate = pair_for(x, p16, set1, set2);
      const_switched = 0;
      const_has_alternate = 1;
      clear_status(32'h1 << COEF_COMMIT);
      wait_steps(LATENCY + 4);
      fork
        start_coef_load(4'(set1), 4'(set2));
        begin
          int branch;
          int set;
          branch = attempt % 2;
          set = branch ? set2 : set1;
          repeat (1 + attempt % 3) bus_cycle();
          for (int tap = 0; tap < TAPS; tap++) begin
            reg_check((branch ? WIN_LIB2 : WIN_LIB1) + 16'((16 * set + tap) * 4), 32'hFFFF_FFFF, set_c1[branch][set][tap],
                      "library read during a load");
            reg_check((branch ? WIN_LIB2 : WIN_LIB1) + 16'((16 * set + 8 + tap) * 4), 32'hFFFF_FFFF, set_c3[branch][set][tap],
                      "library read during a load");
          end
        end
      join
      wait_status(COEF_COMMIT, 1, 40, "commit with every sample a frame", status);
      wait_steps(LATENCY + 4);
      check(const_switched, $sformatf("attempt %0d: outputs never showed sets %0d and %0d", attempt, set1, set2));
      reg_check(REG_COEF, 32'h00FF_0000, 32'(set2 * 16 + set1) << 16, "active sets after a stalled load");
      const_expect = const_alternate;
      const_has_alternate = 0;
      note($sformatf("attempt %0d: both branches moved from sets %0d/%0d to %0d/%0d at step %0d", attempt, old1, old2, set1, set2, const_switch_step));
      wait_steps(LATENCY + 4);
    end
    frame_always = 0;
    wait_steps(40);

    // READY FLAG TESTED IN CYCLE N + 10
    // coef_load is asserted in the cycle e in which the COEF write lands, and the flag is set 2 TAPS + 3 cycles later.
    // With every sample a frame, the commit must fall on the sample of cycle e + 2 TAPS + 3 - 10.
    begin
      longint handshake;
      longint landing;
      longint wanted;
      clear_status(32'h1 << COEF_COMMIT);
      const_alternate = pair_for(x, p16, 5, 4);
      const_switched = 0;
      const_has_alternate = 1;
      frame_always = 1;
      handshake = plan_handshake(step + 8);
      landing = handshake + write_landing;
      timed_write(REG_COEF, {23'd0, 1'b1, 4'd4, 4'd5}, handshake);
      wait_status(COEF_COMMIT, 1, 40, "commit as the ready flag rises", status);
      wait_steps(LATENCY + 4);
      frame_always = 0;
      wanted = landing + 2 * TAPS + 3 - 10;
      if (!const_switched)
        fail("load landing in cycle e with every sample a frame: sets 5 and 4 never reached the outputs");
      else if (const_switch_step - LATENCY != wanted)
        fail($sformatf("load landing in cycle e with every sample a frame: first sample with sets 5 and 4 from cycle e - %0d, expected e - %0d",
                       landing - (const_switch_step - LATENCY), landing - wanted));
      else
        note($sformatf("load landing in cycle e with every sample a frame: committed on the sample of cycle e - %0d", landing - wanted));
      reg_check(REG_COEF, 32'h00FF_0000, 32'(4 * 16 + 5) << 16, "active sets after the ready flag rose");
      const_expect = const_alternate;
      const_has_alternate = 0;
      clear_status(32'h1 << COEF_COMMIT);
      wait_steps(LATENCY + 4);
    end

    // LOAD STARTED IN THE CYCLE OF THE TEST
    // A load restarted in cycle e clears the flag from e + 1, so a lone frame sample of cycle e - 10 still commits the sets
    // that were ready, and one of cycle e - 9 commits nothing until the new sets are ready.
    restarts = '{'{2, 3, 3, 1}, '{1, 4, 4, 5}};
    for (int trial = 0; trial < 2; trial++) begin
      longint handshake;
      longint landing;
      int ready1;
      int ready2;
      int next1;
      int next2;
      ready1 = restarts[trial][0];
      ready2 = restarts[trial][1];
      next1 = restarts[trial][2];
      next2 = restarts[trial][3];
      start_coef_load(4'(ready1), 4'(ready2));
      wait_status(COEF_READY, 1, 100, "load before the restart", status);
      clear_status(32'h1 << COEF_COMMIT);
      const_alternate = pair_for(x, p16, ready1, ready2);
      const_switched = 0;
      const_has_alternate = 1;
      handshake = plan_handshake(step + 24);
      landing = handshake + write_landing;
      frame_at = landing - 10 + trial;
      timed_write(REG_COEF, {23'd0, 1'b1, 4'(next2), 4'(next1)}, handshake);
      while (step < frame_at + LATENCY + 4)
        @(stepped);
      frame_at = -1;
      status_read(status);
      if (trial == 0) begin
        if (!const_switched)
          fail($sformatf("frame sample of cycle e - 10 with a load restarted in cycle e did not commit sets %0d and %0d", ready1, ready2));
        else if (const_switch_step - LATENCY != landing - 10)
          fail($sformatf("load restarted in cycle e: sets %0d and %0d first on the sample of cycle e - %0d, expected e - 10",
                         ready1, ready2, landing - (const_switch_step - LATENCY)));
        check(status[COEF_COMMIT], "frame sample of cycle e - 10 did not set COEF_COMMIT");
        reg_check(REG_COEF, 32'h00FF_0000, 32'(ready2 * 16 + ready1) << 16, "active sets after a commit in the cycle of a load");
        const_expect = const_alternate;
      end else begin
        check(!const_switched, $sformatf("frame sample of cycle e - 9 with a load restarted in cycle e committed sets %0d and %0d",
                                         ready1, ready2));
        check(!status[COEF_COMMIT], "frame sample of cycle e - 9 set COEF_COMMIT");
      end
      const_has_alternate = 0;
      if (const_switched)
        note($sformatf("load restarted in cycle e: the frame sample of cycle e - %0d committed", 10 - trial));
      else
        note($sformatf("load restarted in cycle e: the frame sample of cycle e - %0d did not commit", 10 - trial));
      clear_status(32'h1 << COEF_COMMIT);
      wait_status(COEF_READY, 1, 100, "restarted load", status);
      expect_commit(pair_for(x, p16, next1, next2), next1, next2, "restarted load");
    end
    wait_steps(40);
  endtask

  // RESETS
  // rst_n keeps both tables but clears the in-phase enable, which software sets again before run (DV-03).
  task automatic resume_after_reset(input string what);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, {what, ": INPHASE after rst_n"});
    reg_write(REG_R0, {16'd0, case_r0});
    set_inphase(1);
    set_run(1);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [1:0] response;
    bit done;
    longint frame;
    int start_state;

    logic [15:0] power_before [64];

    power_up();
    load_case("law");
    program_table(1);
    feed_line = 0;
    feed_mode = FEED_IDENTITY;
    set_run(1);
    wait_steps(100);
    normal_capture("capture before the resets");
    foreach (power_before[n])
      power_before[n] = ref_power[n];

    // rst_n ALONE FROM A RANDOM START
    start_state = $urandom_range(0, 3);
    note($sformatf("random start state %0d", start_state));
    case (start_state)
      1: begin
        capture_and_wait(status);
        request_frame(frame);
      end
      2: begin
        start_coef_load(4'($urandom_range(0, 15)), 4'($urandom_range(0, 15)));
        wait_status(COEF_READY, 1, 100, "load before reset", status);
      end
      3: begin
        reg_write(REG_SCRATCH, $urandom);
        reg_write(REG_IRQ_EN, 32'h1FF);
        reg_write(REG_FB_DELAY, 32'(16'($urandom)));
        reg_write(REG_CORR_N, 32'd1);
        reg_write(REG_CORR_CTRL, 32'd1);
      end
      default: ;
    endcase
    wait_steps($urandom_range(1, 200));
    fork
      begin
        axi_read(WIN_LIB1 + 16'($urandom_range(0, 255) * 4), data, response, done);
      end
      begin
        #($urandom_range(0, 4000) / 1000.0);
        pulse_rst(55.0);
      end
    join
    first_access_after_reset("rst_n alone");
    check(handshakes_in_reset == 0, $sformatf("%0d AXI handshakes while rst_n was low", handshakes_in_reset));
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after rst_n");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1 << TABLE_FREE, "STATUS after rst_n");
    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'd0, "IRQ_EN after rst_n");
    reg_check(REG_COEF, 32'hFFFF_FFFF, 32'd0, "COEF after rst_n");
    reg_check(REG_FB_DELAY, 32'hFFFF_FFFF, 32'd0, "FB_DELAY after rst_n");
    reg_check(REG_CORR_N, 32'hFFFF_FFFF, 32'h800, "CORR_N after rst_n");
    reg_check(REG_CORR_D, 32'hFFFF_FFFF, 32'd0, "CORR_D after rst_n");
    reg_check(REG_R0, 32'hFFFF_FFFF, 32'h5A82, "R0 after rst_n");
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH after rst_n");
    reg_check(REG_CLOCK, 32'hFFFF_FFFF, 32'd0, "CLOCK after rst_n");
    check(!irq, "irq high after rst_n");
    reg_check(WIN_TABLE + 16'h0040, 32'hFFFF_FFFF, {4'd0, case_table[16]}, "table kept over rst_n");
    reg_check(WIN_LIB2 + 16'h0200, 32'hFFFF_FFFF, case_lib2[128], "library kept over rst_n");
    reg_check(WIN_INPHASE + 16'h0044, 32'hFFFF_FFFF, {4'd0, case_inphase[17]}, "in-phase table kept over rst_n");
    reg_check(WIN_INPHASE + 16'h00F8, 32'hFFFF_FFFF, {4'd0, case_inphase[62]}, "in-phase table kept over rst_n");
    if (start_state != 1) begin
      clear_reference_records();
      read_power(0, 8, "power record after rst_n");
      foreach (power_before[n])
        check(ref_power[n] == power_before[n], $sformatf("power lane %0d is %0d after rst_n, %0d before", n, ref_power[n], power_before[n]));
    end

    // Before the enable is set again the outputs must follow a = 1/2.
    wait_steps(LATENCY + 8);
    reg_write(REG_R0, {16'd0, case_r0});
    set_run(1);
    wait_steps(100);
    normal_capture("capture after rst_n, enable clear");
    set_run(0);
    resume_after_reset("rst_n alone");
    wait_steps(200);
    normal_capture("capture after rst_n");

    // fb_rst_n ALONE IN THE MIDDLE OF A RECORD
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame(frame);
    wait_steps($urandom_range(50, 1500));
    pulse_fb_rst(16.0);
    axi_read(WIN_FEEDBACK, data, response, done);
    check(done && (response == OKAY || response == SLVERR), $sformatf("feedback read right after fb_rst_n answered %0d", response));
    check_aborted_capture(FB_RESET, "fb_rst_n alone");
    normal_capture("capture after fb_rst_n");

    // BOTH TOGETHER
    clear_status(32'h1FF);
    capture_and_wait(status);
    request_frame(frame);
    wait_steps($urandom_range(50, 1500));
    fork
      pulse_rst(55.0);
      pulse_fb_rst(16.0);
    join
    first_access_after_reset("rst_n and fb_rst_n together");
    wait_status(FB_OWNS, 0, 40, "macros after both resets", status);
    reg_check(REG_STATUS, 32'h00FF_0000 & ~(32'h1 << RATE_B), 32'h1 << TABLE_FREE, "live STATUS after both resets");
    resume_after_reset("rst_n and fb_rst_n together");
    wait_steps(100);
    normal_capture("capture after both resets");

    // rst_n IN EACH CYCLE OF A TABLE ACCESS, BOTH WINDOWS
    set_run(0);
    wait_status(TABLE_FREE, 1, 20, "table free", status);
    for (int cycle = 0; cycle < 12; cycle++) begin
      for (int window = 0; window < 2; window++) begin
        int index;
        logic [15:0] address;
        logic [27:0] word;
        string name;
        index = cycle + 20;
        address = (window ? WIN_INPHASE : WIN_TABLE) + 16'(index * 4);
        word = window ? case_inphase[index] : case_table[index];
        name = window ? "in-phase" : "table";
        old_word = {4'd0, word};
        fork
          axi_write(address, {4'd0, ~word}, 4'hF, response, done);
          begin
            bus_cycle();
            repeat (cycle) bus_cycle();
            pulse_rst(55.0);
          end
        join
        first_access_after_reset($sformatf("rst_n in cycle %0d of a %s write", cycle, name));
        reg_read(address, data);
        check(data == old_word || data == {4'd0, ~word},
              $sformatf("%s word %0d is 0x%08h after rst_n in cycle %0d of its write", name, index, data, cycle));
        reg_write(address, old_word);
        fork
          axi_read(address, data, response, done);
          begin
            bus_cycle();
            repeat (cycle) bus_cycle();
            pulse_rst(55.0);
          end
        join
        first_access_after_reset($sformatf("rst_n in cycle %0d of a %s read", cycle, name));
        reg_check(address, 32'hFFFF_FFFF, old_word, $sformatf("%s word after a read cut by rst_n", name));
      end
    end
    check(handshakes_in_reset == 0, $sformatf("%0d AXI handshakes while rst_n was low", handshakes_in_reset));

    // rst_n IN EACH CYCLE OF THE HANDOVER TO THE FEEDBACK SIDE
    for (int cycle = 0; cycle < 10; cycle++) begin
      clear_status(32'h1FF);
      fork
        reg_write(REG_CAPTURE, 32'd1);
        begin
          bus_cycle();
          repeat (cycle) bus_cycle();
          pulse_rst(55.0);
        end
      join
      first_access_after_reset($sformatf("rst_n in cycle %0d of a capture start", cycle));
      reg_check(REG_STATUS, ~(32'h1 << RATE_B), 32'h1 << TABLE_FREE, $sformatf("STATUS after rst_n in cycle %0d of a capture start", cycle));
    end

    // rst_n AROUND THE HANDOVER BACK AT THE END OF A RECORD
    for (int offset = 0; offset < 12; offset++) begin
      resume_after_reset($sformatf("handback sweep %0d", offset));
      clear_status(32'h1FF);
      capture_and_wait(status);
      request_frame(frame);
      while (step < frame + 2050 + 5 * offset)
        @(stepped);
      pulse_rst(55.0);
      first_access_after_reset($sformatf("rst_n %0d cycles after the captured frame", 2050 + 5 * offset));
      reg_check(REG_STATUS, ~(32'h1 << RATE_B), 32'h1 << TABLE_FREE,
                $sformatf("STATUS after rst_n %0d cycles after the captured frame", 2050 + 5 * offset));
    end
    resume_after_reset("handback sweeps");
    normal_capture("capture after the handover sweeps");

    // fb_rst_n IN EACH CYCLE OF THE FEEDBACK START CROSSING
    for (int cycle = 0; cycle < 16; cycle++) begin
      clear_status(32'h1FF);
      capture_and_wait(status);
      request_frame(frame);
      repeat (cycle) @(posedge fb_clk);
      #0.3;
      pulse_fb_rst(16.0);
      check_aborted_capture(FB_RESET, $sformatf("fb_rst_n %0d fb_clk cycles after the frame", cycle));
    end
    normal_capture("capture after the crossing sweep");
  endtask

  // ZERO POWER AND SEGMENT SWEEP
  task automatic run_zero_and_edges();
    logic [31:0] status;
    longint start_step;
    slot_t slot;
    int count;
    int wrong;
    bit covered [64];
    int missing;
    real r0;
    real magnitude;
    real tolerance;
    logic [15:0] corners [8][2];
    logic [15:0] r0_values [4];

    power_up();
    load_case("law");
    program_table(0);
    const_i = 16'd0;
    const_q = 16'd0;
    const_has_data = 0;
    feed_mode = FEED_CONSTANT;
    find_write_landing();
    feed_mode = FEED_IDLE;
    set_run(1);
    r0 = real'(case_r0);
    // 0x7C01 and 0x83FF put x2 within 2,048 LSB of each saturation limit.
    r0_values = '{16'h4000, 16'h8000, 16'h7C01, 16'h83FF};

    // SWEEP OF EVERY SEGMENT AND ENTRY
    foreach (covered[index])
      covered[index] = 0;
    count = 0;
    for (int segment = 0; segment < 8; segment++) begin
      for (int entry = 0; entry < 8; entry++) begin
        for (int part = 0; part < 3; part++) begin
          logic [31:0] mantissa;
          int pairs;
          real power;
          real angle;
          longint value_i;
          longint value_q;
          pairs = (segment < 7) ? segment : 7 + 3 * part;
          if (entry < 4)
            mantissa = 32'h4000_0000 | (32'(entry) << 28) | (32'(8 + 120 * part) << 20);
          else
            mantissa = 32'h8000_0000 | (32'(entry - 4) << 29) | (32'(8 + 120 * part) << 21);
          power = real'(mantissa) / (4.0 ** pairs);
          magnitude = $sqrt(power);
          if (magnitude > 46340.0)
            continue;
          angle = (magnitude > 32000.0) ? 0.7854 + 0.02 * (real'($urandom_range(0, 100)) / 100.0 - 0.5) * (46341.0 - magnitude) / 14341.0
                                        : 6.2832 * real'($urandom_range(0, 9999)) / 10000.0;
          value_i = longint'(magnitude * $cos(angle));
          value_q = longint'(magnitude * $sin(angle));
          slot = idle_slot();
          slot.valid = 1;
          slot.sample_i = 16'(sat16(value_i));
          slot.sample_q = 16'(sat16(value_q));
          slot.exp_data = separate(1, slot.sample_i, slot.sample_q);
          sample_queue.push_back(slot);
          count++;
        end
      end
    end

    // ZERO POWER, THE 3 0 -3 PATTERN, GAPS AND CORNERS
    corners = '{'{16'h8000, 16'h8000}, '{16'h7FFF, 16'h7FFF}, '{16'h8000, 16'h0000}, '{16'h0000, 16'h8000},
                '{16'h7FFF, 16'h8000}, '{16'h0001, 16'h0000}, '{16'h0000, 16'h0001}, '{16'hFFFF, 16'hFFFF}};
    for (int index = 0; index < 20; index++) begin
      slot = idle_slot();
      slot.valid = (index % 5) != 4;
      if (index < 8) begin
        slot.sample_i = (index % 4 == 0) ? 16'd3 : (index % 4 == 2) ? 16'hFFFD : 16'd0;
        slot.sample_q = 16'd0;
      end else if (index < 16) begin
        slot.sample_i = corners[index - 8][0];
        slot.sample_q = corners[index - 8][1];
      end else begin
        slot.sample_i = 16'd0;
        slot.sample_q = 16'd0;
      end
      slot.exp_data = separate(slot.valid, slot.sample_i, slot.sample_q);
      sample_queue.push_back(slot);
      count++;
    end
    for (int index = 0; index < sample_queue.size(); index++)
      if (sample_queue[index].valid && (sample_queue[index].sample_i != 0 || sample_queue[index].sample_q != 0))
        covered[table_address(power_of(sample_queue[index].sample_i, sample_queue[index].sample_q))] = 1;
    missing = 0;
    for (int address = 0; address < 64; address++)
      if (!covered[address] && !(address >= 5 && address <= 7))
        missing++;
    check(missing == 0, $sformatf("the sweep misses %0d reachable table addresses", missing));

    // CAPTURE THE SWEEP
    sample_queue[0].frame = 1;
    clear_status(32'h1FF);
    capture_and_wait(status);
    frame_step = -1;
    feed_mode = FEED_QUEUE;
    wait_queue_drained(LATENCY + 4);
    start_step = frame_step;
    wait_status(CAP_DONE, 1, 3000, "sweep capture", status);
    check(status[CAP_GAP], "CAP_GAP not set by a capture with gaps");
    read_capture(0, count + 8, "sweep capture");
    check_capture_words(start_step, 0, count + 8, 0, "sweep capture");

    // BRANCH ENVELOPE AND ANGLE UNDER THE LAW, AND ZERO POWER
    wrong = 0;
    for (int n = 0; n < count; n++) begin
      int index;
      index = int'((start_step + n) % LOG_SIZE);
      if (log_valid[index] && log_i[index] == 0 && log_q[index] == 0 &&
          ref_capture[n] != pack_pair(0, sx16(case_r0), 0, sat16(-sx16(case_r0)))) begin
        wrong++;
        fail($sformatf("zero-power sample captured as %s", pair_text(ref_capture[n])));
      end
    end
    check(wrong == 0, $sformatf("%0d zero-power errors over %0d swept samples", wrong, count));
    begin
      real envelope;
      check_law_capture(LAW_EXAMPLE, start_step, 0, count, "sweep capture", envelope);
    end
    note($sformatf("sweep of %0d samples over every reachable table address checked", count));

    // R0 TAKEN IN CYCLE N + 11
    // Every sample is a valid zero, so each output shows the R0 that its sample met in branch generation. A write that
    // lands in cycle e must reach exactly the samples presented from cycle e - 11 on, and none before.
    const_i = 16'd0;
    const_q = 16'd0;
    const_has_alternate = 0;
    foreach (r0_values[trial]) begin
      logic [15:0] old_r0;
      logic [15:0] used_r0;
      logic [63:0] expected;
      logic [63:0] seen;
      longint handshake;
      longint landing;
      longint sample;
      int checked;
      old_r0 = bench_r0;
      const_has_data = 0;
      feed_mode = FEED_CONSTANT;
      wait_steps(LATENCY + 4);
      handshake = plan_handshake(step + 8);
      landing = handshake + write_landing;
      checked = 0;
      wrong = 0;
      fork
        timed_write(REG_R0, {16'd0, r0_values[trial]}, handshake);
        while (step < landing - 11 + 8 + LATENCY) begin
          @(stepped);
          sample = step - LATENCY;
          if (sample >= landing - 11 - 8 && sample < landing - 11 + 8) begin
            used_r0 = (sample >= landing - 11) ? r0_values[trial] : old_r0;
            expected = pack_pair(0, sx16(used_r0), 0, sat16(-sx16(used_r0)));
            seen = {out2_q, out2_i, out1_q, out1_i};
            checked++;
            if (!out_valid || seen != expected) begin
              wrong++;
              fail($sformatf("R0 0x%04h to 0x%04h landing in cycle e: the zero sample of cycle e - %0d gives valid %b %s, expected %s",
                             old_r0, r0_values[trial], landing - sample, out_valid, pair_text(seen), pair_text(expected)));
            end
          end
        end
      join
      bench_r0 = r0_values[trial];
      check(checked == 16 && wrong == 0, $sformatf("R0 0x%04h: %0d of %0d zero samples around the write wrong", r0_values[trial], wrong, checked));
      if (checked == 16 && wrong == 0)
        note($sformatf("R0 0x%04h to 0x%04h reached exactly the zero samples from cycle e - 11 on", old_r0, r0_values[trial]));

      feed_mode = FEED_QUEUE;
      for (int index = 0; index < 6; index++) begin
        slot = idle_slot();
        slot.valid = (index != 3);
        slot.sample_i = 16'd0;
        slot.sample_q = 16'd0;
        slot.exp_data = separate(slot.valid, 16'd0, 16'd0);
        sample_queue.push_back(slot);
      end
      wait_queue_drained(LATENCY + 4);
      note($sformatf("zero-power samples checked at R0 = 0x%04h", r0_values[trial]));
    end
    reg_write(REG_R0, {16'd0, case_r0});
    bench_r0 = case_r0;
    wait_steps(LATENCY);

    // RUN CLEARED UNDER TRAFFIC
    for (int index = 0; index < 200; index++) begin
      slot = idle_slot();
      slot.valid = 1;
      slot.sample_i = 16'($urandom);
      slot.sample_q = 16'($urandom);
      slot.exp_data = separate(1, slot.sample_i, slot.sample_q);
      sample_queue.push_back(slot);
    end
    wait_steps(60);
    set_run(0);
    wait_queue_drained(LATENCY + 4);
    note("run cleared under traffic: inputs ignored and outputs zero");

    // SATURATION WITH EXTREME TABLES
    // Both functions at their largest (v = 65535, d = 2047), then the in-phase function alone, so the branches reach
    // about 2 abs(s) in phase and saturate from abs(s) = 1/2 on.
    for (int trial = 0; trial < 2; trial++) begin
      fill_tables(trial ? 28'h000_0000 : 28'hFFF_F7FF, 28'hFFF_F7FF);
      set_run(1);
      for (int index = 0; index < 64; index++) begin
        slot = idle_slot();
        slot.valid = 1;
        slot.sample_i = (index % 2) ? 16'(16'h7FFF >> (index / 4)) : 16'(-(16'h4000 >> (index / 4)));
        slot.sample_q = 16'(index * 911);
        slot.exp_data = separate(1, slot.sample_i, slot.sample_q);
        sample_queue.push_back(slot);
      end
      wait_queue_drained(LATENCY + 4);
      set_run(0);
    end
    restore_case_tables();
    note("saturating tables checked against the reference");

    // BRANCHES NEAR FULL SCALE
    // Both tables scaled by 1.42 give branches of 32,700 to 32,900, so every branch component can be brought within
    // 2,048 of either limit without saturating.
    begin
      int hits [4][2];
      int missing;
      int trials;
      int offset;
      longint value;
      bit wanted;
      logic [63:0] word;
      for (int address = 0; address < 64; address++) begin
        bench_table[address] = scaled_word(case_table[address], 142);
        bench_inphase[address] = scaled_word(case_inphase[address], 142);
        reg_write(WIN_TABLE + 16'(address * 4), {4'd0, bench_table[address]});
        reg_write(WIN_INPHASE + 16'(address * 4), {4'd0, bench_inphase[address]});
      end
      case_tables = 0;
      set_run(1);
      foreach (hits[component, side])
        hits[component][side] = 0;
      missing = 8;
      trials = 0;
      while (missing > 0 && trials < 400000) begin
        trials++;
        slot = idle_slot();
        slot.valid = 1;
        slot.sample_i = 16'($urandom_range(0, 18000) - 9000);
        slot.sample_q = 16'($urandom_range(0, 18000) - 9000);
        word = separate(1, slot.sample_i, slot.sample_q);
        wanted = 0;
        for (int component = 0; component < 4; component++) begin
          value = sx16(word[16 * component +: 16]);
          for (int side = 0; side < 2; side++) begin
            offset = side ? int'(32767 - value) : int'(value + 32768);
            if (offset >= 1 && offset < 2048 && hits[component][side] < 4) begin
              hits[component][side]++;
              if (hits[component][side] == 4)
                missing--;
              wanted = 1;
            end
          end
        end
        if (wanted) begin
          slot.exp_data = word;
          sample_queue.push_back(slot);
        end
      end
      check(missing == 0, $sformatf("%0d branch components not brought within 2,048 of a limit in %0d trials", missing, trials));
      note($sformatf("%0d samples near full scale found in %0d trials", sample_queue.size(), trials));
      wait_queue_drained(LATENCY + 4);
      set_run(0);
      restore_case_tables();
    end

    // TABLE LINES BELOW ZERO
    // An entry with v = 256 and d = -2048 gives 256 and 128 for f = 0 and 1, and 0 or less from f = 2 on, where the
    // clamp makes the function 0. With the quadrature table so, x1 = x2 = s a exactly. With both tables so, a valid
    // sample of any size gives zero branches.
    for (int trial = 0; trial < 2; trial++) begin
      int found [8][5];
      int missing;
      int trials;
      int segment;
      int group;
      int shift;
      longint s_i;
      longint s_q;
      longint ha;
      logic [31:0] power;
      logic [7:0] fraction;
      if (trial == 0) begin
        for (int address = 0; address < 64; address++) begin
          reg_write(WIN_TABLE + 16'(address * 4), 32'h0010_0800);
          bench_table[address] = 28'h010_0800;
        end
        case_tables = 0;
      end else begin
        fill_tables(28'h010_0800, 28'h010_0800);
      end
      set_run(1);
      foreach (found[segment_index, group_index])
        found[segment_index][group_index] = 0;
      missing = 40;
      trials = 0;
      while (missing > 0 && trials < 200000) begin
        trials++;
        shift = $urandom_range(0, 12);
        s_i = sx16(16'($urandom)) >>> shift;
        s_q = sx16(16'($urandom)) >>> shift;
        power = power_of(16'(s_i), 16'(s_q));
        if (power == 0)
          continue;
        segment = int'(table_address(power) >> 3);
        fraction = table_fraction(power);
        group = (fraction < 4) ? int'(fraction) : 4;
        if (found[segment][group] >= 2)
          continue;
        found[segment][group]++;
        if (found[segment][group] == 2)
          missing--;
        slot = idle_slot();
        slot.valid = 1;
        slot.sample_i = 16'(s_i);
        slot.sample_q = 16'(s_q);
        ha = interpolate(bench_inphase[table_address(power)], fraction);
        if (fraction >= 2)
          slot.exp_data = pack_pair(sat16((s_i * ha + 16384) >>> 15), sat16((s_q * ha + 16384) >>> 15),
                                    sat16((s_i * ha + 16384) >>> 15), sat16((s_q * ha + 16384) >>> 15));
        else
          slot.exp_data = separate(1, slot.sample_i, slot.sample_q);
        if (trial == 1 && fraction >= 2 && slot.exp_data != 64'd0)
          fail($sformatf("the reference gives %s for s = (%0d,%0d) with both functions at zero", pair_text(slot.exp_data), s_i, s_q));
        sample_queue.push_back(slot);
      end
      check(missing == 0, $sformatf("%0d segment and fraction groups not reached in %0d trials", missing, trials));
      note($sformatf("%0d samples on %0s below zero, found in %0d trials", sample_queue.size(), trial ? "both tables" : "the quadrature table", trials));
      wait_queue_drained(LATENCY + 4);
      set_run(0);
      restore_case_tables();
    end
  endtask

  task automatic fill_tables(input logic [27:0] quadrature, input logic [27:0] in_phase);
    for (int address = 0; address < 64; address++) begin
      reg_write(WIN_TABLE + 16'(address * 4), {4'd0, quadrature});
      reg_write(WIN_INPHASE + 16'(address * 4), {4'd0, in_phase});
      bench_table[address] = quadrature;
      bench_inphase[address] = in_phase;
    end
    case_tables = 0;
  endtask

  task automatic restore_case_tables();
    for (int address = 0; address < 64; address++) begin
      reg_write(WIN_TABLE + 16'(address * 4), {4'd0, case_table[address]});
      reg_write(WIN_INPHASE + 16'(address * 4), {4'd0, case_inphase[address]});
      bench_table[address] = case_table[address];
      bench_inphase[address] = case_inphase[address];
    end
    case_tables = 1;
  endtask

  function automatic logic [27:0] scaled_word(input logic [27:0] word, input longint percent);
    longint value;
    longint slope;
    value = (longint'(word[27:12]) * percent) / 100;
    slope = (longint'($signed(word[11:0])) * percent) / 100;
    value = (value > 65535) ? 65535 : value;
    slope = (slope > 2047) ? 2047 : (slope < -2048) ? -2048 : slope;
    return {value[15:0], slope[11:0]};
  endfunction

  // TEST MODE
  function automatic string start_name(input int start);
    case (start)
      0: return "mode A";
      1: return "mode B";
      default: return "a rate change";
    endcase
  endfunction

  task automatic check_core_period(input string what);
    realtime start;
    real measured;
    real expected;
    wait_steps(4);
    start = last_edge;
    wait_steps(64);
    measured = (last_edge - start) / 64.0;
    expected = mode_b ? 1.01725 : 0.8138;
    check(measured > expected * 0.99 && measured < expected * 1.01,
          $sformatf("%s: core_clk period %0.4f ns in mode %s", what, measured, mode_b ? "B" : "A"));
  endtask

  // Every scan_clk edge must give exactly one aclk_out edge of the same sense at the same time, and nothing between.
  task automatic scan_cycles(input int count, input string what);
    longint rises;
    longint falls;
    realtime edge_time;
    int wrong;
    wrong = 0;
    for (int cycle = 0; cycle < count; cycle++) begin
      rises = aclk_rises;
      falls = aclk_falls;
      edge_time = $realtime;
      scan_clk = 1'b1;
      #5.0;
      if (aclk_rises != rises + 1 || aclk_falls != falls || aclk_out !== 1'b1 || last_aclk_rise - edge_time > 0.05) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("%s: scan_clk high phase %0d gave %0d aclk_out rises and %0d falls, aclk_out %b, first rise %0.3f ns after scan_clk",
                         what, cycle, aclk_rises - rises, aclk_falls - falls, aclk_out, last_aclk_rise - edge_time));
      end
      rises = aclk_rises;
      falls = aclk_falls;
      scan_clk = 1'b0;
      #5.0;
      if (aclk_falls != falls + 1 || aclk_rises != rises || aclk_out !== 1'b0) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("%s: scan_clk low phase %0d gave %0d aclk_out rises and %0d falls, aclk_out %b",
                         what, cycle, aclk_rises - rises, aclk_falls - falls, aclk_out));
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d scan_clk phases wrong on aclk_out", what, wrong, 2 * count));
  endtask

  task automatic run_test_mode();
    logic [31:0] status;
    logic [31:0] clock;
    longint rises;
    longint falls;

    power_up();
    load_case("law");
    program_table(0);
    feed_line = 0;
    feed_mode = FEED_IDENTITY;
    set_run(1);

    for (int start = 0; start < 3; start++) begin
      string what;
      what = {"test mode from ", start_name(start)};

      // START STATE
      if (start == 1 && !mode_b)
        change_rate(1);
      if (start == 2 && mode_b)
        change_rate(0);
      wait_steps(100 + $urandom_range(0, 63));
      if (start == 2) begin
        // The reset and test_mode arrive while the switch is between legs, so its registers start from a mixed state.
        stop_allowed = 1;
        reg_write(REG_CLOCK, 32'd1);
        #($urandom_range(0, 3000) / 1000.0);
        assert_rst();
        #1.0;
      end else begin
        assert_rst();
        #60.0;
      end
      edges_armed = 0;

      // ENTRY WITH scan_clk LOW
      check(scan_clk == 1'b0, $sformatf("%s: scan_clk high before test_mode rises", what));
      test_mode = 1'b1;
      #2.0;
      // aclk_out follows core_clk here, two steps a cycle, and the reset may not have passed the synchroniser yet.
      quiet_from = step + 8;
      rises = aclk_rises;
      falls = aclk_falls;
      #40.0;
      check(aclk_rises == rises && aclk_falls == falls && aclk_out == 1'b0,
            $sformatf("%s: aclk_out made %0d rises and %0d falls in 40 ns with scan_clk low (aclk_out %b)", what,
                      aclk_rises - rises, aclk_falls - falls, aclk_out));

      // SCAN CLOCK ALONE
      scan_cycles(40, what);

      // EXIT
      #5.0;
      test_mode = 1'b0;
      #60.0;
      rst_n = 1'b1;
      first_access_after_reset({what, ": exit"});
      stop_allowed = 0;
      reg_read(REG_CLOCK, clock);
      mode_b = clock[0];
      fb_half = mode_b ? 1.017 : 0.814;
      reg_check(REG_STATUS, 32'h1 << RATE_B, 32'(clock[0]) << RATE_B, {what, ": STATUS[21] against CLOCK.rate after the exit"});
      check_core_period({what, ": exit"});
      edges_armed = 1;
      reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID after the exit"});
      reg_write(REG_SCRATCH, 32'h7E57_0000 + 32'(start));
      reg_check(REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0000 + 32'(start), {what, ": SCRATCH after the exit"});
      note($sformatf("%s: aclk_out followed scan_clk alone, block back in mode %s", what, mode_b ? "B" : "A"));

      // TRAFFIC AFTER THE EXIT
      program_table(0);
      set_run(1);
      wait_steps(200);
    end
  endtask

  // RELEASE 1.0 DRIVER AFTER RESET (CR-3)
  task automatic run_inphase_default();
    logic [31:0] status;
    int capture_frame;
    int index;
    int line;
    int judged;
    int wrong;
    real envelope;
    logic [63:0] word;
    logic [63:0] release_word;

    power_up();

    // A law in-phase table and a set enable before the reset, so that only the reset can give a = 1/2 afterwards.
    load_case("law");
    program_table(0);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd1, "INPHASE before the reset");
    pulse_rst(55.0);
    first_access_after_reset("reset before the release 1.0 sequence");

    // RELEASE 1.0 SEQUENCE
    // The quadrature window, libraries and R0 only. The outputs must match the model with the enable at 0, and the
    // captured branches the release 1.0 model within one LSB.
    load_case("workload");
    load_release_words("workload");
    check(!case_enable, "the workload case must leave INPHASE at 0");
    case_traffic(0, "release 1.0 sequence", capture_frame);
    judged = 0;
    wrong = 0;
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      index = int'((line_step[capture_frame] + n) % LOG_SIZE);
      line = log_line[index];
      if (line < 0 || !log_valid[index])
        continue;
      judged++;
      word = ref_capture[n];
      release_word = release_sep[line];
      for (int component = 0; component < 4; component++) begin
        if (sx16(word[16 * component +: 16]) - sx16(release_word[16 * component +: 16]) > 1 ||
            sx16(release_word[16 * component +: 16]) - sx16(word[16 * component +: 16]) > 1) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("line %0d: captured %s, release 1.0 gives %s", line, pair_text(word), pair_text(release_word)));
          break;
        end
      end
    end
    check(judged > 0 && wrong == 0, $sformatf("%0d of %0d captured samples more than one LSB from release 1.0", wrong, judged));
    note($sformatf("release 1.0 sequence: %0d captured samples within one LSB of release 1.0", judged));
    check_law_capture(LAW_IDEAL, line_step[capture_frame], 0, CAPTURE_WORDS, "release 1.0 sequence capture", envelope);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd0, "INPHASE after the release 1.0 sequence");

    // COMPENSATED TABLE AFTER ANOTHER RESET
    // The reset returns the coefficients to the identity, so the outputs are the branches themselves.
    pulse_rst(55.0);
    first_access_after_reset("reset before the law tables");
    load_case("law");
    program_table(0);
    reg_check(REG_INPHASE, 32'hFFFF_FFFF, 32'd1, "INPHASE after the law tables");
    set_run(1);
    queue_case_lines(1);
    feed_mode = FEED_QUEUE;
    wait_line(64);
    capture_and_wait(status);
    capture_frame = -1;
    for (int frame_line = 0; frame_line < case_lines && capture_frame < 0; frame_line++)
      if (case_stim[frame_line][33] && case_stim[frame_line][32] && line_step[frame_line] < 0)
        capture_frame = frame_line;
    check(capture_frame == case_capture_line, $sformatf("law capture from frame line %0d, the case records from line %0d",
                                                        capture_frame, case_capture_line));
    wait_status(CAP_DONE, 1, 3000, "law capture", status);
    wait_queue_drained(LATENCY + 8);
    clear_reference_records();
    read_capture(0, CAPTURE_WORDS, "law capture");
    check_capture_words(line_step[capture_frame], 0, CAPTURE_WORDS, 1, "law capture");
    check_power_with_case("law power record");
    check_law_capture(LAW_EXAMPLE, line_step[capture_frame], 0, CAPTURE_WORDS, "law capture", envelope);
  endtask
