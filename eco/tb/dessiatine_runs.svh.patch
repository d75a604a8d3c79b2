--- a/tb/dessiatine_runs.svh
+++ b/tb/dessiatine_runs.svh
@@ -147,7 +147,10 @@
   task automatic run_rate_switch();
     logic [31:0] status;
     longint stops_before;
+    longint stops_start;
     power_up();
+    // A switch that comes up in mode B is set to mode A by power_up, with a stop of its own.
+    stops_start = stops_seen;
     load_case("short");
     program_table(0);
     feed_line = 0;
@@ -199,8 +202,8 @@
     set_run(1);
     wait_steps(300);
     junk_enable = 0;
-    note($sformatf("rate switch run saw %0d core_clk stops", stops_seen));
-    check(stops_seen == 5, $sformatf("%0d core_clk stops for five rate changes", stops_seen));
+    note($sformatf("rate switch run saw %0d core_clk stops after power-up", stops_seen - stops_start));
+    check(stops_seen - stops_start == 5, $sformatf("%0d core_clk stops for five rate changes", stops_seen - stops_start));
   endtask
 
   // CAPTURE AND CORRELATION
@@ -649,7 +652,7 @@
 
     // UNLISTED FIELDS
     reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
-    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h1FF, "IRQ_EN fields");
+    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h7FF, "IRQ_EN fields");
     reg_write(REG_IRQ_EN, 32'd0);
     reg_write(REG_FB_DELAY, 32'hFFFF_FFFF);
     reg_check(REG_FB_DELAY, 32'hFFFF_FFFF, 32'hFFFF, "FB_DELAY fields");
@@ -678,6 +681,35 @@
     reg_write(REG_FB_DELAY, 32'd0);
     reg_write(REG_COEF, 32'd0);
 
+    // A READ WRITES NOTHING
+    // Each read-write register is read twice after a SCRATCH write, so a decode that took the read for a write would
+    // load the stale write data and show it in the second read.
+    begin
+      logic [15:0] addresses [6];
+      logic [31:0] values [6];
+      addresses = '{REG_IRQ_EN, REG_FB_DELAY, REG_CORR_N, REG_CORR_D, REG_R0, REG_COEF};
+      values = '{32'h0000_0555, 32'h0000_1234, 32'h0000_0456, 32'h0000_0789, 32'h0000_4321, 32'h0000_00A5};
+      foreach (addresses[index]) begin
+        reg_write(addresses[index], values[index]);
+        reg_write(REG_SCRATCH, ~values[index]);
+        reg_check(addresses[index], 32'hFFFF_FFFF, values[index], "first read after a SCRATCH write");
+        reg_check(addresses[index], 32'hFFFF_FFFF, values[index], "second read after a SCRATCH write");
+      end
+    end
+    reg_write(REG_IRQ_EN, 32'd0);
+    reg_write(REG_CORR_N, 32'h800);
+    reg_write(REG_CORR_D, 32'd0);
+    reg_write(REG_R0, 32'h5A82);
+    reg_write(REG_FB_DELAY, 32'd0);
+
+    // A COEFFICIENT LOAD NEEDS BYTE LANE 1
+    write_expect(REG_COEF, 32'h0000_0123, 4'b0001, OKAY, "COEF write with bit 8 set and byte lane 1 off");
+    wait_steps(40);
+    status_read(status);
+    check(!status[LOAD_BUSY] && !status[COEF_READY], $sformatf("a COEF write without byte lane 1 started a load (STATUS 0x%08h)", status));
+    reg_check(REG_COEF, 32'hFFFF_FFFF, 32'h0000_0023, "COEF after a write without byte lane 1");
+    reg_write(REG_COEF, 32'd0);
+
     // BYTE STROBES ON REGISTERS
     reg_write(REG_SCRATCH, 32'h1122_3344);
     write_expect(REG_SCRATCH, 32'hAABB_CCDD, 4'b0101, OKAY, "SCRATCH partial strobe");
@@ -992,6 +1024,39 @@
   endtask
 
   // RESETS
+  // Valid zero samples at R0 = 0x8000 clip both branches under the identity sets, so both clip bits are set and enabled
+  // before a core reset, which must clear them.
+  task automatic raise_clip_bits(input string what);
+    int saved_mode;
+    saved_mode = feed_mode;
+    feed_mode = FEED_QUEUE;
+    wait_steps(LATENCY);
+    reg_write(REG_R0, 32'h8000);
+    bench_r0 = 16'h8000;
+    repeat (2) begin
+      slot_t slot;
+      slot = idle_slot();
+      slot.valid = 1;
+      slot.sample_i = 16'd0;
+      slot.sample_q = 16'd0;
+      slot.exp_data = separate(1, 16'd0, 16'd0);
+      sample_queue.push_back(slot);
+    end
+    wait_queue_drained(LATENCY + 4);
+    reg_write(REG_R0, {16'd0, case_r0});
+    bench_r0 = case_r0;
+    feed_mode = saved_mode;
+    reg_write(REG_IRQ_EN, CLIP_BITS);
+    wait_steps(8);
+    reg_check(REG_STATUS, CLIP_BITS, CLIP_BITS, {what, ": both clip bits before the core reset"});
+    check(irq, $sformatf("%s: irq low with both clip bits set and enabled", what));
+  endtask
+
+  task automatic check_clip_cleared(input string what);
+    check(!irq, $sformatf("%s: irq high after the core reset", what));
+    reg_check(REG_STATUS, CLIP_BITS, 32'd0, {what, ": STATUS[10:9] after the core reset"});
+  endtask
+
   task automatic run_resets();
     logic [31:0] status;
     logic [31:0] data;
@@ -1008,6 +1073,7 @@
     feed_mode = FEED_IDENTITY;
     set_run(1);
     wait_steps(100);
+    raise_clip_bits("rst_n alone");
 
     // rst_n ALONE FROM A RANDOM START
     start_state = $urandom_range(0, 3);
@@ -1023,7 +1089,7 @@
       end
       3: begin
         reg_write(REG_SCRATCH, $urandom);
-        reg_write(REG_IRQ_EN, 32'h1FF);
+        reg_write(REG_IRQ_EN, 32'h7FF);
         reg_write(REG_FB_DELAY, 32'(16'($urandom)));
         reg_write(REG_CORR_N, 32'd1);
         reg_write(REG_CORR_CTRL, 32'd1);
@@ -1041,6 +1107,7 @@
       end
     join
     first_access_after_reset("rst_n alone");
+    check_clip_cleared("rst_n alone");
     check(handshakes_in_reset == 0, $sformatf("%0d AXI handshakes while rst_n was low", handshakes_in_reset));
     reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after rst_n");
     reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h1 << TABLE_FREE, "STATUS after rst_n");
@@ -1073,6 +1140,7 @@
     normal_capture("capture after fb_rst_n");
 
     // BOTH TOGETHER
+    raise_clip_bits("rst_n and fb_rst_n together");
     clear_status(32'h1FF);
     capture_and_wait(status);
     request_frame(frame);
@@ -1082,6 +1150,7 @@
       pulse_fb_rst(16.0);
     join
     first_access_after_reset("rst_n and fb_rst_n together");
+    check_clip_cleared("rst_n and fb_rst_n together");
     wait_status(FB_OWNS, 0, 40, "macros after both resets", status);
     reg_check(REG_STATUS, 32'h00FF_0000 & ~(32'h1 << RATE_B), 32'h1 << TABLE_FREE, "live STATUS after both resets");
     reg_write(REG_R0, {16'd0, case_r0});
@@ -1090,6 +1159,7 @@
     normal_capture("capture after both resets");
 
     // rst_n IN EACH CYCLE OF A TABLE ACCESS
+    raise_clip_bits("rst_n in a table write");
     set_run(0);
     wait_status(TABLE_FREE, 1, 20, "table free", status);
     for (int cycle = 0; cycle < 12; cycle++) begin
@@ -1105,6 +1175,7 @@
         end
       join
       first_access_after_reset($sformatf("rst_n in cycle %0d of a table write", cycle));
+      check_clip_cleared($sformatf("rst_n in cycle %0d of a table write", cycle));
       reg_read(WIN_TABLE + 16'(index * 4), data);
       check(data == old_word || data == {4'd0, ~case_table[index]},
             $sformatf("table word %0d is 0x%08h after rst_n in cycle %0d of its write", index, data, cycle));
@@ -1118,6 +1189,7 @@
         end
       join
       first_access_after_reset($sformatf("rst_n in cycle %0d of a table read", cycle));
+      check_clip_cleared($sformatf("rst_n in cycle %0d of a table read", cycle));
       reg_check(WIN_TABLE + 16'(index * 4), 32'hFFFF_FFFF, old_word, "table word after a read cut by rst_n");
     end
     check(handshakes_in_reset == 0, $sformatf("%0d AXI handshakes while rst_n was low", handshakes_in_reset));
@@ -1134,6 +1206,7 @@
         end
       join
       first_access_after_reset($sformatf("rst_n in cycle %0d of a capture start", cycle));
+      check_clip_cleared($sformatf("rst_n in cycle %0d of a capture start", cycle));
       reg_check(REG_STATUS, ~(32'h1 << RATE_B), 32'h1 << TABLE_FREE, $sformatf("STATUS after rst_n in cycle %0d of a capture start", cycle));
     end
 
@@ -1141,6 +1214,7 @@
     for (int offset = 0; offset < 12; offset++) begin
       reg_write(REG_R0, {16'd0, case_r0});
       set_run(1);
+      raise_clip_bits($sformatf("rst_n %0d cycles after the captured frame", 2050 + 5 * offset));
       clear_status(32'h1FF);
       capture_and_wait(status);
       request_frame(frame);
@@ -1148,6 +1222,7 @@
         @(stepped);
       pulse_rst(55.0);
       first_access_after_reset($sformatf("rst_n %0d cycles after the captured frame", 2050 + 5 * offset));
+      check_clip_cleared($sformatf("rst_n %0d cycles after the captured frame", 2050 + 5 * offset));
       reg_check(REG_STATUS, ~(32'h1 << RATE_B), 32'h1 << TABLE_FREE,
                 $sformatf("STATUS after rst_n %0d cycles after the captured frame", 2050 + 5 * offset));
     end
@@ -1609,3 +1684,484 @@
       wait_steps(200);
     end
   endtask
+
+  // CLIP STATUS
+  // Edges are core_clk rising edges numbered by the sample engine's step, and a sample driven after edge d is taken by
+  // the output registers at edge d + LATENCY.
+  localparam int CLIP_ENTRIES     = 128;
+  localparam int KIND_EDGE        = 0;
+  localparam int KIND_COMPONENT   = 1;
+  localparam int KIND_NEAR        = 2;
+
+  logic [95:0] clip_entries [CLIP_ENTRIES];
+  logic [31:0] clip_library [256];
+  logic [15:0] clip_params [2];
+  int          clip_count;
+  int          edge_entry [3];           // entries of branch 1 alone, branch 2 alone and both
+  int          active_pair;              // set1 + 16 set2, -1 when not known
+
+  task automatic load_clip_case();
+    string folder;
+    string files [3];
+    folder = "tests/cases_eco1/clip/";
+    files = '{"lib.hex", "params.hex", "entries.hex"};
+    foreach (files[index])
+      if (!file_exists({folder, files[index]}))
+        fail({"missing vector file ", folder, files[index]});
+    foreach (clip_entries[index])
+      clip_entries[index] = '0;
+    $readmemh({folder, "lib.hex"}, clip_library);
+    $readmemh({folder, "params.hex"}, clip_params);
+    $readmemh({folder, "entries.hex"}, clip_entries);
+    clip_count = int'(clip_params[0]);
+    check(clip_count > 0 && clip_count <= CLIP_ENTRIES, $sformatf("clip case holds %0d entries", clip_count));
+    for (int branch = 0; branch < 2; branch++)
+      for (int set = 0; set < 16; set++)
+        for (int tap = 0; tap < TAPS; tap++) begin
+          set_c1[branch][set][tap] = clip_library[16 * set + tap];
+          set_c3[branch][set][tap] = clip_library[16 * set + 8 + tap];
+        end
+    foreach (edge_entry[flags])
+      edge_entry[flags] = -1;
+    for (int index = 0; index < clip_count; index++)
+      if (entry_kind(index) == KIND_EDGE)
+        edge_entry[entry_flags(index) - 1] = index;
+    foreach (edge_entry[flags])
+      check(edge_entry[flags] >= 0, $sformatf("clip case has no edge entry with flags %0d", flags + 1));
+    note($sformatf("clip case: %0d zero samples", clip_count));
+  endtask
+
+  function automatic int entry_kind(input int index);
+    return int'(clip_entries[index][95:92]);
+  endfunction
+
+  function automatic logic [1:0] entry_flags(input int index);
+    return clip_entries[index][89:88];
+  endfunction
+
+  function automatic int entry_pair(input int index);
+    return int'(clip_entries[index][83:80]) + 16 * int'(clip_entries[index][87:84]);
+  endfunction
+
+  function automatic logic [15:0] entry_r0(input int index);
+    return clip_entries[index][79:64];
+  endfunction
+
+  function automatic logic [63:0] entry_outputs(input int index);
+    return clip_entries[index][63:0];
+  endfunction
+
+  function automatic slot_t zero_slot(input logic [63:0] outputs, input bit frame);
+    slot_t slot;
+    slot = idle_slot();
+    slot.valid = 1;
+    slot.frame = frame;
+    slot.sample_i = 16'd0;
+    slot.sample_q = 16'd0;
+    slot.exp_data = outputs;
+    return slot;
+  endfunction
+
+  task automatic write_r0(input logic [15:0] value);
+    reg_write(REG_R0, {16'd0, value});
+    bench_r0 = value;
+  endtask
+
+  function automatic longint aclk_edge_from(input longint target);
+    return ((target - aclk_rise_step) % 2 == 0) ? target : target + 1;
+  endfunction
+
+  function automatic bit bus_idle();
+    return reads_queued == reads_answered && writes_queued == writes_answered;
+  endfunction
+
+  // The slot is queued after edge - 1, so the engine drives it after the given edge.
+  task automatic drive_at(input longint target, input slot_t slot, input string what);
+    while (step < target - 1)
+      @(stepped);
+    check(step == target - 1 && sample_queue.size() == 0 && feed_mode == FEED_QUEUE,
+          $sformatf("%s: sample for edge %0d queued after edge %0d", what, target, step));
+    sample_queue.push_back(slot);
+  endtask
+
+  // A read presented after edge - 2 has its AR handshake on the given aclk edge while the bridge is idle.
+  task automatic timed_read(input logic [15:0] address, input longint target, input string what, output logic [31:0] data);
+    int cycles;
+    check(bus_idle(), $sformatf("%s: bus busy before a timed read", what));
+    while (step < target - 2)
+      @(stepped);
+    check(step == target - 2 && (target - aclk_rise_step) % 2 == 0, $sformatf("%s: read for aclk edge %0d presented after edge %0d", what, target, step));
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    @(posedge aclk_out);
+    #(AXI_DRIVE);
+    check(ar_fired && last_ar_step == target, $sformatf("%s: AR taken at edge %0d, planned at %0d", what, last_ar_step, target));
+    s_axi_arvalid = 1'b0;
+    cycles = 0;
+    while (!r_fired && cycles < 40) begin
+      bus_cycle();
+      cycles++;
+    end
+    data = rdata_sampled;
+    check(r_fired && r_sampled == OKAY, $sformatf("%s: timed read of 0x%04h answered %0d after %0d cycles", what, address, r_sampled, cycles));
+    if (address[15:2] == REG_STATUS[15:2])
+      check_clip_read(data, last_ar_step, rvalid_rise_step, what);
+  endtask
+
+  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input longint target,
+                             input string what);
+    int cycles;
+    check(bus_idle(), $sformatf("%s: bus busy before a timed write", what));
+    while (step < target - 2)
+      @(stepped);
+    check(step == target - 2 && (target - aclk_rise_step) % 2 == 0, $sformatf("%s: write for aclk edge %0d presented after edge %0d", what, target, step));
+    s_axi_awaddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = strobe;
+    s_axi_wvalid = 1'b1;
+    @(posedge aclk_out);
+    #(AXI_DRIVE);
+    check(aw_fired && w_fired && last_aw_step == target && last_w_step == target,
+          $sformatf("%s: AW taken at edge %0d and W at %0d, planned at %0d", what, last_aw_step, last_w_step, target));
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    cycles = 0;
+    while (!b_fired && cycles < 40) begin
+      bus_cycle();
+      cycles++;
+    end
+    check(b_fired && b_sampled == OKAY, $sformatf("%s: timed write to 0x%04h answered %0d after %0d cycles", what, address, b_sampled, cycles));
+  endtask
+
+  // The sample must be at the ports alone, at the edge it was planned for.
+  task automatic check_taken(input int index, input longint taken, input string what);
+    check(port_seen[int'(taken % LOG_SIZE)] == {1'b1, entry_outputs(index)},
+          $sformatf("%s: ports after edge %0d hold valid %b %s, planned %s", what, taken, port_seen[int'(taken % LOG_SIZE)][64],
+                    pair_text(port_seen[int'(taken % LOG_SIZE)][63:0]), pair_text(entry_outputs(index))));
+    check(port_clip[int'((taken - 1) % LOG_SIZE)] == 2'b00 && port_clip[int'((taken + 1) % LOG_SIZE)] == 2'b00,
+          $sformatf("%s: a clipped output next to edge %0d", what, taken));
+  endtask
+
+  task automatic commit_pair(input int pair, input string what);
+    logic [31:0] status;
+    int set1;
+    int set2;
+    if (pair == active_pair)
+      return;
+    set1 = pair % 16;
+    set2 = pair / 16;
+    write_r0(clip_params[1]);
+    start_coef_load(4'(set1), 4'(set2));
+    wait_status(COEF_READY, 1, 100, what, status);
+    sample_queue.push_back(zero_slot(pair_for(separate(1, 16'd0, 16'd0), 0, set1, set2), 1));
+    wait_queue_drained(LATENCY + 4);
+    wait_status(COEF_COMMIT, 1, 20, what, status);
+    reg_check(REG_COEF, 32'h00FF_0000, 32'(pair) << 16, {what, ": active sets"});
+    clear_status(32'h1 << COEF_COMMIT);
+    active_pair = pair;
+  endtask
+
+  // Make the entry's bits set, with the bus idle afterwards.
+  task automatic clip_once(input int index, input string what);
+    write_r0(entry_r0(index));
+    sample_queue.push_back(zero_slot(entry_outputs(index), 0));
+    wait_queue_drained(LATENCY + 4);
+    reg_check(REG_STATUS, CLIP_BITS, 32'(entry_flags(index)) << CLIP1, what);
+  endtask
+
+  // EDGE OF THE STICKY BIT
+  // The first pass reads the bits as they stood after edge n + 1 and the second after edge n + 2, where n is the edge
+  // that takes the clipped sample. irq is sampled after every edge, and moves only on aclk edges.
+  task automatic check_set_edge(input int index, input string what);
+    logic [31:0] status;
+    logic [1:0] flags;
+    logic [1:0] expected;
+    longint read_edge;
+    longint taken;
+    longint shown;
+    longint irq_from;
+    flags = entry_flags(index);
+    write_r0(entry_r0(index));
+    clear_status(CLIP_BITS);
+    reg_write(REG_IRQ_EN, 32'(flags) << CLIP1);
+    for (int pass = 0; pass < 2; pass++) begin
+      read_edge = aclk_edge_from(step + LATENCY + 12);
+      taken = read_edge + CLIP_READ_DELAY - 1 - pass;
+      shown = read_edge + CLIP_READ_DELAY;
+      drive_at(taken - LATENCY, zero_slot(entry_outputs(index), 0), what);
+      timed_read(REG_STATUS, read_edge, what, status);
+      expected = (shown >= taken + CLIP_SET_DELAY) ? flags : 2'b00;
+      check(status[CLIP2:CLIP1] == expected, $sformatf("%s: sample taken at edge %0d, STATUS[10:9] after edge %0d reads %b, expected %b",
+                                                       what, taken, shown, status[CLIP2:CLIP1], expected));
+      wait_steps(8);
+      check_taken(index, taken, what);
+      irq_from = aclk_edge_from(taken + CLIP_IRQ_DELAY + 1);
+      for (longint target = taken - 2; target <= irq_from + 2; target++) begin
+        if (target < taken + CLIP_IRQ_DELAY)
+          check(!irq_edge[int'(target % LOG_SIZE)], $sformatf("%s: irq high after edge %0d, sample taken at edge %0d", what, target, taken));
+        else if (target >= irq_from)
+          check(irq_edge[int'(target % LOG_SIZE)], $sformatf("%s: irq low after edge %0d, sample taken at edge %0d", what, target, taken));
+      end
+      reg_check(REG_STATUS, CLIP_BITS, 32'(flags) << CLIP1, {what, ": bits after the edge checks"});
+      clear_status(CLIP_BITS);
+      reg_check(REG_STATUS, CLIP_BITS, 32'd0, {what, ": bits after W1C"});
+      wait_steps(8);
+      check(!irq, $sformatf("%s: irq high after W1C", what));
+      note($sformatf("%s: sample taken at edge %0d (%0.3f ns), STATUS[10:9] after edge %0d (%0.3f ns) read %b", what, taken,
+                     step_time[int'(taken % LOG_SIZE)] - 0.1, shown, step_time[int'(shown % LOG_SIZE)] - 0.1, status[CLIP2:CLIP1]));
+    end
+    reg_write(REG_IRQ_EN, 32'd0);
+  endtask
+
+  // IRQ ENABLES
+  task automatic check_irq_enables(input string what);
+    logic [31:0] enables [4];
+    clear_status(CLIP_BITS);
+    clip_once(edge_entry[2], {what, ": both bits set"});
+    enables = '{32'd0, 32'h1 << CLIP1, 32'h1 << CLIP2, CLIP_BITS};
+    foreach (enables[index]) begin
+      reg_write(REG_IRQ_EN, enables[index]);
+      reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, enables[index], {what, ": IRQ_EN"});
+      wait_steps(8);
+      check(irq == (enables[index] != 0), $sformatf("%s: irq %b with both bits set and IRQ_EN 0x%03h", what, irq, enables[index]));
+    end
+    reg_write(REG_IRQ_EN, 32'h1 << CLIP1);
+    clear_status(32'h1 << CLIP1);
+    reg_check(REG_STATUS, CLIP_BITS, 32'h1 << CLIP2, {what, ": CLIP2 kept after W1C of CLIP1"});
+    wait_steps(8);
+    check(!irq, $sformatf("%s: irq high with CLIP2 set and only CLIP1 enabled", what));
+    reg_write(REG_IRQ_EN, 32'h1FF);
+    wait_steps(8);
+    check(!irq, $sformatf("%s: irq high with CLIP2 set and bits 8:0 enabled", what));
+    reg_write(REG_IRQ_EN, 32'h1 << CLIP2);
+    wait_steps(8);
+    check(irq, $sformatf("%s: irq low with CLIP2 set and enabled", what));
+    clear_status(32'h1 << CLIP2);
+    wait_steps(8);
+    check(!irq, $sformatf("%s: irq high after W1C of CLIP2", what));
+    clip_once(edge_entry[0], {what, ": CLIP1 alone"});
+    wait_steps(8);
+    check(!irq, $sformatf("%s: irq high with CLIP1 set and only CLIP2 enabled", what));
+    reg_write(REG_IRQ_EN, 32'd0);
+    clear_status(CLIP_BITS);
+  endtask
+
+  // W1C
+  task automatic check_clip_w1c(input string what);
+    clip_once(edge_entry[2], {what, ": both bits set"});
+    write_expect(REG_STATUS, CLIP_BITS, 4'b1101, OKAY, {what, ": W1C without byte lane 1"});
+    reg_check(REG_STATUS, CLIP_BITS, CLIP_BITS, {what, ": bits after a write without byte lane 1"});
+    clear_status(32'h1FF);
+    reg_check(REG_STATUS, CLIP_BITS, CLIP_BITS, {what, ": bits after W1C of bits 8:0"});
+    write_expect(REG_STATUS, 32'h1 << CLIP1, 4'b0010, OKAY, {what, ": W1C of CLIP1 with byte lane 1 alone"});
+    reg_check(REG_STATUS, CLIP_BITS, 32'h1 << CLIP2, {what, ": bits after W1C of CLIP1"});
+    clip_once(edge_entry[2], {what, ": both bits set again"});
+    clear_status(32'h1 << CLIP2);
+    reg_check(REG_STATUS, CLIP_BITS, 32'h1 << CLIP1, {what, ": bits after W1C of CLIP2"});
+    clear_status(32'hFFFF_FFFF);
+    reg_check(REG_STATUS, CLIP_BITS, 32'd0, {what, ": bits after W1C of every bit"});
+  endtask
+
+  // CLEAR AND EVENT AT THE SAME EDGE
+  // The W1C write clears at edge c. Samples taken at c - 3, c - 2 and c - 1 set the bit at c - 1, c and c + 1, so the
+  // bit must read 0, 1 and 1: a set at the edge of the clear wins.
+  task automatic check_clear_edge(input int index, input string what);
+    logic [1:0] flags;
+    logic [1:0] expected;
+    longint handshake;
+    longint cleared;
+    longint taken;
+    logic [31:0] status;
+    flags = entry_flags(index);
+    write_r0(entry_r0(index));
+    clear_status(CLIP_BITS);
+    for (int offset = -3; offset <= -1; offset++) begin
+      handshake = aclk_edge_from(step + LATENCY + 12);
+      cleared = handshake + CLIP_CLEAR_DELAY;
+      taken = cleared + offset;
+      drive_at(taken - LATENCY, zero_slot(entry_outputs(index), 0), what);
+      timed_write(REG_STATUS, 32'(flags) << CLIP1, 4'hF, handshake, what);
+      wait_steps(4);
+      check_taken(index, taken, what);
+      expected = (taken + CLIP_SET_DELAY >= cleared) ? flags : 2'b00;
+      reg_read(REG_STATUS, status);
+      check(status[CLIP2:CLIP1] == expected, $sformatf("%s: sample taken at edge %0d, W1C at edge %0d, STATUS[10:9] reads %b, expected %b",
+                                                       what, taken, cleared, status[CLIP2:CLIP1], expected));
+      note($sformatf("%s: sample taken %0d edges before the W1C edge, STATUS[10:9] %b", what, cleared - taken, status[CLIP2:CLIP1]));
+      clear_status(CLIP_BITS);
+    end
+  endtask
+
+  // ONE CORE RESET EDGE
+  // rst_n is low only around edge e - 2, so the synchroniser gives the core reset at edge e alone. That is far below
+  // the 55 ns that the interface asks for, and it is the only way to put a full-scale sample on the ports without
+  // out_valid. The bridge takes the reset an aclk edge later than the bank, if at all, and can then pass its last access
+  // on to the bank once more, so the last access before the reset is an ID read and the bus is idle around it.
+  task automatic read_before_short_reset(input string what);
+    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID read before the reset edge"});
+  endtask
+
+  task automatic short_reset_at(input longint target);
+    real period;
+    period = mode_b ? 1.017 : 2.0 * half_a;
+    while (step < target - 3)
+      @(stepped);
+    #(period - AXI_DRIVE - 0.25);
+    rst_n = 1'b0;
+    #0.5;
+    rst_n = 1'b1;
+  endtask
+
+  task automatic after_short_reset(input longint target, input string what);
+    run_on = 0;
+    quiet_armed = 1;
+    quiet_from = target + 1;
+    while (step < target + 8)
+      @(stepped);
+    check(bus_idle(), $sformatf("%s: bus busy after the reset", what));
+    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL after the reset edge"});
+    reg_check(REG_R0, 32'hFFFF_FFFF, 32'h5A82, {what, ": R0 after the reset edge"});
+    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'd0, {what, ": IRQ_EN after the reset edge"});
+    reg_check(REG_STATUS, CLIP_BITS, 32'd0, {what, ": STATUS[10:9] after the reset edge"});
+    check(!irq, $sformatf("%s: irq high after the reset edge", what));
+    bench_r0 = 16'h5A82;
+    active_pair = 0;
+  endtask
+
+  // A full-scale sample reaches the output registers at the reset edge, which clears out_valid but not the data.
+  task automatic check_invalid_output(input string what);
+    longint target;
+    write_r0(entry_r0(edge_entry[2]));
+    clear_status(CLIP_BITS);
+    read_before_short_reset(what);
+    target = step + LATENCY + 20;
+    grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    drive_at(target - LATENCY, zero_slot(entry_outputs(edge_entry[2]), 0), what);
+    short_reset_at(target);
+    after_short_reset(target, what);
+    check(port_seen[int'(target % LOG_SIZE)] == {1'b0, entry_outputs(edge_entry[2])},
+          $sformatf("%s: ports after the reset edge hold valid %b %s, expected full scale without out_valid", what,
+                    port_seen[int'(target % LOG_SIZE)][64], pair_text(port_seen[int'(target % LOG_SIZE)][63:0])));
+    check(port_seen[int'((target + 1) % LOG_SIZE)] == 65'd0, $sformatf("%s: outputs not zero after the reset edge", what));
+  endtask
+
+  // A clipped valid sample is at the ports in the cycle before the reset edge, so the reset must clear the event it
+  // makes, and the bits and enables set before.
+  task automatic check_event_reset(input string what);
+    longint target;
+    clip_once(edge_entry[2], {what, ": both bits set"});
+    reg_write(REG_IRQ_EN, CLIP_BITS);
+    wait_steps(8);
+    check(irq, $sformatf("%s: irq low with both bits set and enabled", what));
+    read_before_short_reset(what);
+    target = step + LATENCY + 20;
+    grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    drive_at(target - 1 - LATENCY, zero_slot(entry_outputs(edge_entry[2]), 0), what);
+    drive_at(target - LATENCY, zero_slot(entry_outputs(edge_entry[2]), 0), what);
+    short_reset_at(target);
+    after_short_reset(target, what);
+    check(port_seen[int'((target - 1) % LOG_SIZE)] == {1'b1, entry_outputs(edge_entry[2])},
+          $sformatf("%s: ports before the reset edge hold valid %b %s, expected the clipped sample", what,
+                    port_seen[int'((target - 1) % LOG_SIZE)][64], pair_text(port_seen[int'((target - 1) % LOG_SIZE)][63:0])));
+  endtask
+
+  // CORE RESET UNDER TRAFFIC
+  task automatic check_reset_under_traffic(input string what);
+    clip_once(edge_entry[2], {what, ": both bits set"});
+    reg_write(REG_IRQ_EN, CLIP_BITS);
+    commit_pair(0, what);
+    write_r0(case_r0);
+    feed_line = 0;
+    feed_mode = FEED_IDENTITY;
+    wait_steps(100 + $urandom_range(0, 63));
+    check(irq, $sformatf("%s: irq low with both bits set and enabled", what));
+    pulse_rst(55.0);
+    first_access_after_reset(what);
+    check(!irq, $sformatf("%s: irq high after the core reset", what));
+    reg_check(REG_STATUS, CLIP_BITS, 32'd0, {what, ": STATUS[10:9] after the core reset"});
+    reg_check(REG_IRQ_EN, 32'hFFFF_FFFF, 32'd0, {what, ": IRQ_EN after the core reset"});
+    feed_mode = FEED_QUEUE;
+    bench_r0 = 16'h5A82;
+    active_pair = 0;
+    wait_steps(LATENCY + 8);
+    check(!irq, $sformatf("%s: irq high after the core reset", what));
+  endtask
+
+  // EVERY COMPONENT AND VALUES NEXT TO FULL SCALE
+  task automatic check_entries(input string what);
+    int index;
+    int pair;
+    int near_count;
+    index = 0;
+    while (index < clip_count) begin
+      pair = entry_pair(index);
+      commit_pair(pair, $sformatf("%s: sets %0d and %0d", what, pair % 16, pair / 16));
+      near_count = 0;
+      clear_status(CLIP_BITS);
+      for (; index < clip_count && entry_pair(index) == pair; index++) begin
+        write_r0(entry_r0(index));
+        sample_queue.push_back(zero_slot(entry_outputs(index), 0));
+        if (entry_kind(index) == KIND_NEAR) begin
+          near_count++;
+          wait_steps(LATENCY);
+        end else begin
+          wait_queue_drained(LATENCY + 4);
+          reg_check(REG_STATUS, CLIP_BITS, 32'(entry_flags(index)) << CLIP1,
+                    $sformatf("%s: zero sample at R0 0x%04h under sets %0d and %0d, outputs %s", what, entry_r0(index), pair % 16,
+                              pair / 16, pair_text(entry_outputs(index))));
+          clear_status(CLIP_BITS);
+        end
+      end
+      wait_queue_drained(LATENCY + 4);
+      reg_check(REG_STATUS, CLIP_BITS, 32'd0, $sformatf("%s: %0d outputs next to full scale under sets %0d and %0d", what, near_count,
+                                                        pair % 16, pair / 16));
+    end
+  endtask
+
+  task automatic clip_mode(input string what);
+    logic [31:0] status;
+    feed_mode = FEED_QUEUE;
+    set_run(0);
+    wait_status(TABLE_FREE, 1, 20, {what, ": table free"}, status);
+    program_table(0);
+    for (int set = 0; set < 4; set++)
+      for (int word = 0; word < 16; word++) begin
+        reg_write(WIN_LIB1 + 16'((16 * set + word) * 4), clip_library[16 * set + word]);
+        reg_write(WIN_LIB2 + 16'((16 * set + word) * 4), clip_library[16 * set + word]);
+      end
+    reg_write(REG_IRQ_EN, 32'd0);
+    clear_status(32'h7FF);
+    feed_mode = FEED_QUEUE;
+    set_run(1);
+    commit_pair(0, {what, ": identity sets"});
+
+    check_set_edge(edge_entry[0], {what, ", branch 1 alone"});
+    check_set_edge(edge_entry[1], {what, ", branch 2 alone"});
+    check_set_edge(edge_entry[2], {what, ", both branches"});
+    check_irq_enables(what);
+    check_clip_w1c(what);
+    check_clear_edge(edge_entry[0], {what, ", W1C of CLIP1"});
+    check_clear_edge(edge_entry[1], {what, ", W1C of CLIP2"});
+
+    check_invalid_output({what, ", output without out_valid"});
+    write_r0(case_r0);
+    set_run(1);
+    check_event_reset({what, ", reset edge after a clipped output"});
+    write_r0(case_r0);
+    set_run(1);
+    check_reset_under_traffic({what, ", rst_n under traffic"});
+    set_run(1);
+    check_entries(what);
+    note($sformatf("%s: clip checks done", what));
+  endtask
+
+  task automatic run_clip();
+    power_up();
+    load_case("short");
+    load_clip_case();
+    active_pair = -1;
+    clip_mode("mode A");
+    change_rate(1);
+    clip_mode("mode B");
+  endtask
