diff -ruN -x __pycache__ a/designs/eq_feedline.json b/designs/eq_feedline.json
--- a/designs/eq_feedline.json	2026-12-26 09:38:09.625911899 +0000
+++ b/designs/eq_feedline.json	2026-12-26 09:39:52.098984776 +0000
@@ -68,7 +68,7 @@
       "+test=gaps",
       "+test=underrun",
       "+test=iir",
-      "+test=saturate",
+      "+test=format",
       "+test=config",
       "+test=calibration",
       "+test=resets",
diff -ruN -x __pycache__ a/designs/eq_top.json b/designs/eq_top.json
--- a/designs/eq_top.json	2026-12-26 09:38:09.625954703 +0000
+++ b/designs/eq_top.json	2026-12-26 09:39:52.099729085 +0000
@@ -89,7 +89,7 @@
       "+test=gaps",
       "+test=underrun",
       "+test=iir",
-      "+test=saturate",
+      "+test=format",
       "+test=config",
       "+test=calibration",
       "+test=resets",
diff -ruN -x __pycache__ a/model/arithmetic.py b/model/arithmetic.py
--- a/model/arithmetic.py	2026-12-26 09:38:09.624127793 +0000
+++ b/model/arithmetic.py	2026-12-26 09:39:46.683456043 +0000
@@ -71,6 +71,16 @@
     return (i * cosine(phase) - q * sine(phase)) >> 11
 
 
+# DAC FORMAT
+
+OFFSET_BINARY = 0x80008000
+
+
+def offset_binary(word):
+    """A DAC word of two 16-bit samples with each sample's sign bit inverted."""
+    return word ^ OFFSET_BINARY
+
+
 # COEFFICIENT WORD
 
 def coefficient_fields(word):
diff -ruN -x __pycache__ a/model/feedline.py b/model/feedline.py
--- a/model/feedline.py	2026-12-26 09:38:09.624161293 +0000
+++ b/model/feedline.py	2026-12-26 09:39:46.683675478 +0000
@@ -1,11 +1,16 @@
 from .arithmetic import (MASK32, coefficient_fields, complex_gain, interpolate,
-                         mix, sat16, signed, IirSection)
+                         mix, offset_binary, sat16, signed, IirSection)
 
 ADDRESS_FTW0 = 0x100
 ADDRESS_FTW1 = 0x101
 ADDRESS_IIR_BASE = 0x110
 ADDRESS_IIR_ENABLE = 0x130
 ADDRESS_IIR_COMMIT = 0x131
+ADDRESS_DAC_FORMAT = 0x132
+
+# From the edge that accepts a write to dac_format on the stream, with the
+# configuration queue empty, to the first DAC word in the new format.
+FORMAT_CYCLES = 4
 
 
 class ScheduleError(Exception):
@@ -36,6 +41,8 @@
         self.active_enable = 0
         self.iir = [IirSection() for _ in range(sections)]
         self.commit_edge = None
+        self.dac_format = 0
+        self.format_changes = []
 
         self.history = [[], []]
         self.previous_read = [(0, 0), (0, 0)]
@@ -70,6 +77,11 @@
                 self._apply(self.shadow, self.shadow_enable)
             else:
                 self.commit_edge = edge + self.config_latency
+        elif address == ADDRESS_DAC_FORMAT:
+            if edge is None:
+                self.dac_format = data & 1
+            else:
+                self.format_changes.append((edge + FORMAT_CYCLES, data & 1))
 
     def _static(self, edge, address):
         if edge is not None:
@@ -132,6 +144,8 @@
     # DAC
 
     def dac_word(self, edge):
+        while self.format_changes and self.format_changes[0][0] <= edge:
+            self.dac_format = self.format_changes.pop(0)[1]
         event = self.events.pop(edge, {})
         if "envelope" in event:
             self.envelope = event["envelope"]
@@ -153,7 +167,8 @@
 
         for tone in range(2):
             self.phase[tone] = (self.phase[tone] + 2 * self.ftw[tone]) & MASK32
-        return ((lanes[1] & 0xFFFF) << 16) | (lanes[0] & 0xFFFF)
+        word = ((lanes[1] & 0xFFFF) << 16) | (lanes[0] & 0xFFFF)
+        return offset_binary(word) if self.dac_format else word
 
     def quiet(self):
         """True when no enabled word can still be read and every state is zero."""
diff -ruN -x __pycache__ a/tb/eq_feedline_ports_tb.sv b/tb/eq_feedline_ports_tb.sv
--- a/tb/eq_feedline_ports_tb.sv	2026-12-26 09:38:09.622205893 +0000
+++ b/tb/eq_feedline_ports_tb.sv	2026-12-26 11:06:35.157041575 +0000
@@ -65,6 +65,9 @@
     .dac_data        (dac_data)
   );
 
+  localparam int FORMAT_CYCLES = 2;              // write accepted to the first word in the new format
+  localparam logic [31:0] OFFSET_BINARY = 32'h8000_8000;
+
   // CLOCK
   real period_ns = 7.142;
 
@@ -204,6 +207,19 @@
     return {1'b0, enable0, 7'd0, 7'd0, 16'd0, 16'd0, 16'd0, 16'(i0)};
   endfunction
 
+  // A write to dac_format while the partition is quiet.
+  task automatic format_switch(bit offset);
+    longint accepted;
+    logic [31:0] previous;
+    previous = dac_data;
+    request(1'b1, 10'h132, {31'd0, offset}, accepted);
+    for (int k = 1; k <= 6; k++) begin
+      step();
+      if (dac_data !== (k < FORMAT_CYCLES ? previous : (offset ? OFFSET_BINARY : 32'h0)))
+        fail($sformatf("dac_data %h %0d edges after a write of %0d to dac_format", dac_data, k, offset));
+    end
+  endtask
+
   // RUN
   task automatic run_ports();
     longint started;
@@ -294,6 +310,45 @@
     step();
     if (env_ready !== 1'b1 || cfg_ready !== 1'b1)
       fail("env_ready or cfg_ready low at the edge after bist_run was registered low");
+
+    // offset binary: the quiet word switches exactly FORMAT_CYCLES edges
+    // after a write, keeps its format through a tone and bist_run, and is
+    // 0 again after a reset
+    step(2);
+    if (dac_data !== '0)
+      fail($sformatf("dac_data %h before the format write", dac_data));
+    format_switch(1'b1);
+    read(10'h132, 32'h1, "dac_format after a write of 1");
+    format_switch(1'b0);
+    read(10'h132, 32'h0, "dac_format after a write of 0");
+    format_switch(1'b1);
+
+    env_valid = 1'b1;
+    env_sync = 1'b1;
+    env_data = beat(8000, 1'b1);
+    step();
+    env_valid = 1'b0;
+    env_sync = 1'b0;
+    started = edge_index;
+    while (dac_data === OFFSET_BINARY && edge_index < started + 60)
+      step();
+    if (dac_data === OFFSET_BINARY)
+      fail("the frame never reached dac_data in offset binary");
+    bist_run = 1'b1;
+    step(2);
+    for (int k = 0; k < 8; k++) begin
+      if (dac_data !== OFFSET_BINARY)
+        fail($sformatf("bist_run high in offset binary: dac_data %h", dac_data));
+      step();
+    end
+    bist_run = 1'b0;
+    step(2);
+    read(10'h132, 32'h1, "dac_format after bist_run");
+
+    rst_core_n = 1'b0;
+    reset_low(16, "reset in offset binary");
+    reset_release("reset in offset binary");
+    read(10'h132, 32'h0, "dac_format after a reset");
   endtask
 
   // FINISH
diff -ruN -x __pycache__ a/tb/eq_tb.sv b/tb/eq_tb.sv
--- a/tb/eq_tb.sv	2026-12-26 09:38:09.622294885 +0000
+++ b/tb/eq_tb.sv	2026-12-26 11:05:34.868823064 +0000
@@ -434,6 +434,30 @@
   longint first_accept_after = 0;      // first acceptance after the last core reset
   longint config_refused_at = -1;
 
+  // DAC FORMAT
+  // The format of each DAC word as the writes to dac_format and the core
+  // resets set it. The checks of the DAC words compare in two's complement
+  // after undoing the expected format, so a word in the wrong format fails.
+  // An idle queue lets a write out at the edge after its acceptance, and the
+  // first word in the new format is registered 3 edges later.
+  localparam int FORMAT_CYCLES = 1 + 3;
+  localparam logic [31:0] OFFSET_BINARY = 32'h8000_8000;
+
+  typedef struct {
+    longint at;       // first DAC edge in this format
+    bit     offset;
+  } format_change_t;
+
+  format_change_t format_changes [LINES][$];
+  bit     format_now [LINES];             // 1: offset binary
+  bit     format_log [LINES][LOG_LENGTH];
+  longint format_write_edge [LINES];
+  int     offset_compared = 0;            // vector words compared in offset binary
+
+  function automatic logic [31:0] format_mask(bit offset);
+    return offset ? OFFSET_BINARY : 32'd0;
+  endfunction
+
   // responses
   typedef struct {
     logic [7:0]  tag;
@@ -488,6 +512,9 @@
         iir_off[target] = iir_shadow_known[target] && iir_enable_shadow[target][SECTIONS - 1:0] == 0;
         if (!iir_off[target])
           model_on[target] = 1'b0;
+      end else if (address == 32'h132 && !core_in_reset) begin
+        format_changes[target].push_back('{e + FORMAT_CYCLES, value[0]});
+        format_write_edge[target] = e;
       end
     end else if (target == 4) begin
       if (address >= 1 && address <= 4) begin
@@ -601,13 +628,18 @@
   function automatic void observe_dac(longint e);
     for (int f = 0; f < LINES; f++) begin
       logic [31:0] expected;
+      logic [31:0] sample;
+      while (format_changes[f].size() > 0 && format_changes[f][0].at <= e)
+        format_now[f] = format_changes[f].pop_front().offset;
+      format_log[f][e % LOG_LENGTH] = format_now[f];
+      sample = dac_now[f] ^ format_mask(format_now[f]);
       dac_log[f][e % LOG_LENGTH] = dac_now[f];
-      if (dac_now[f] != 0)
+      if (sample != 0)
         dac_zero_since[f] = e + 1;
 
       // latency
       if (latency_pending[f]) begin
-        if (dac_now[f] != 0) begin
+        if (sample != 0) begin
           int measured;
           measured = int'(e - latency_start[f]);
           latency_pending[f] = 1'b0;
@@ -626,7 +658,7 @@
 
       // own model
       if (model_on[f] && e >= compare_from[f]) begin
-        expected = model_dac(f, e);
+        expected = model_dac(f, e) ^ format_mask(format_now[f]);
         model_compared++;
         if (expected != dac_now[f]) begin
           model_mismatches++;
@@ -647,14 +679,18 @@
       logic [127:0] expected;
       expected = dac_expected[e - t0];
       for (int f = 0; f < LINES; f++) begin
+        logic [31:0] word;
         if (vector_skip[f])
           continue;
+        word = expected[32 * f +: 32] ^ format_mask(format_now[f]);
         vector_compared++;
-        if (expected[32 * f +: 32] != dac_now[f]) begin
+        if (format_now[f])
+          offset_compared++;
+        if (word != dac_now[f]) begin
           vector_mismatches++;
           if (vector_mismatches <= 5)
             fail($sformatf("vector word %0d feedline %0d: DAC %08h, expected %08h",
-                           e - t0, f, dac_now[f], expected[32 * f +: 32]));
+                           e - t0, f, dac_now[f], word));
         end
       end
       if (e == t0 + schedule_length - 1)
@@ -803,6 +839,8 @@
       vector_skip[f] = 1'b0;
       model_block[f] = 1'b0;
       interval_last[f] = -1;
+      format_now[f] = 1'b0;
+      format_write_edge[f] = -1;
       for (int a = 0; a < 256; a++)
         coefficient_known[f][a] = 1'b0;
     end
@@ -1081,6 +1119,13 @@
     dac_zero_from = edge_index + 5;
     dac_zero_to = 1 << 40;
     clear_core_state();
+
+    // the internal reset clears dac_format with the DAC register
+    for (int f = 0; f < LINES; f++) begin
+      while (format_changes[f].size() > 0 && format_changes[f][$].at >= edge_index + 4)
+        void'(format_changes[f].pop_back());
+      format_changes[f].push_back('{edge_index + 4, 1'b0});
+    end
   endtask
 
   task automatic core_reset_end();
@@ -1561,6 +1606,22 @@
       fail($sformatf("%s: feedline %0d DAC %08h at edge %0d, expected %08h", what, f, word, e, expected));
   endtask
 
+  // Every DAC word of every feedline from edge first to edge last, as it leaves the port.
+  task automatic expect_words(longint first, longint last, logic [31:0] words [LINES], string what);
+    int wrong;
+    wrong = 0;
+    if (last < first || edge_index - first >= LOG_LENGTH)
+      fail($sformatf("%s: edges %0d to %0d cannot be checked", what, first, last));
+    for (longint e = first; e <= last; e++)
+      for (int f = 0; f < LINES; f++)
+        if (dac_log[f][e % LOG_LENGTH] != words[f]) begin
+          wrong++;
+          if (wrong <= 4)
+            fail($sformatf("%s: feedline %0d DAC %08h at edge %0d, expected %08h", what, f,
+                           dac_log[f][e % LOG_LENGTH], e, words[f]));
+        end
+  endtask
+
   // UNDERRUN TIMING
   // Feedline 0 takes a beat at every edge that the frame rules allow after a
   // beat frame (4 to 12 cycles) and after an underrun frame (4 to 8 cycles).
@@ -1858,6 +1919,100 @@
       fail($sformatf("%s: only %0d DAC words checked by the frame model", what, model_compared));
   endtask
 
+  // FORMAT RUN
+  // Each feedline switches format at every offset from one of its frame
+  // starts, while all feedlines are quiet. The saturate scenario then plays
+  // with feedlines 1 and 3 in offset binary, and both switch back.
+  task automatic run_format();
+    logic [31:0] quiet [LINES];
+    int checked;
+    power_on();
+    start_rounds();
+    cycles(40);
+    quiet = '{default: 32'd0};
+    expect_words(dac_zero_from, edge_index, quiet, "quiet words after power-on");
+
+    for (int offset = 0; offset < LINES; offset++)
+      for (int f = 0; f < LINES; f++)
+        format_offset_test(f, offset, quiet);
+
+    // offset binary through the scenario and the latency probe
+    format_offset_test(1, 0, quiet);
+    format_offset_test(3, 2, quiet);
+    play_vectors("saturate");
+    if (offset_compared != 2 * dac_length)
+      fail($sformatf("%0d vector words compared in offset binary, expected %0d", offset_compared, 2 * dac_length));
+    latency_probe(0, 1'b0);
+    print_latency();
+
+    // back to two's complement, checked by the frame model
+    for (int f = 0; f < LINES; f++)
+      wait_dark(f);
+    format_offset_test(1, 3, quiet);
+    format_offset_test(3, 1, quiet);
+    traffic_setup();
+    checked = model_compared;
+    traffic_burst(16);
+    cycles(LATENCY + 20);
+    if (model_compared - checked < 40)
+      fail("frame model checked too little traffic after the switch back");
+    expect_words(edge_index - 8, edge_index, quiet, "quiet words after the switch back");
+  endtask
+
+  // The write to dac_format of feedline f is accepted offset + 1 edges after
+  // a beat of f, in a schedule of zero beats. At offset 0 the partition takes
+  // the write from its cfg_ port at the edge at which it takes that frame from
+  // env_ (3 edges after the beat, 2 after the write). The quiet words of f
+  // change at exactly FORMAT_CYCLES edges after the write, and the others keep
+  // theirs.
+  task automatic format_offset_test(int f, int offset, inout logic [31:0] quiet [LINES]);
+    logic [31:0] previous [LINES];
+    longint frame;
+    longint written;
+    int index;
+    bit offset_binary;
+    bit frame_seen;
+    offset_binary = quiet[f] == 0;
+    clear_schedule(3 * LINES + 1);
+    index = 0;
+    for (int n = 0; n < 3 * LINES; n++) begin
+      schedule[index] = schedule_beat(n % LINES, '0);
+      index++;
+      if (n == LINES + f + offset) begin
+        schedule[index] = {1'b1, 4'b0001, config_packet(1, f, 32'h132, {31'd0, offset_binary}, 0)};
+        index++;
+      end
+    end
+    schedule_length = index;
+    play_schedule();
+    start_rounds();
+    cycles(FORMAT_CYCLES + 12);
+
+    // the timing that the schedule arranged, as the stream accepted it
+    frame = t0 + LINES + f;
+    written = frame + offset + 1;
+    frame_seen = 1'b0;
+    foreach (beat_log[f][k])
+      if (beat_log[f][k] == frame)
+        frame_seen = 1'b1;
+    if (!frame_seen)
+      fail($sformatf("format offset %0d: no frame start of feedline %0d at edge %0d", offset, f, frame));
+    if (format_write_edge[f] != written)
+      fail($sformatf("format offset %0d: write to feedline %0d accepted at edge %0d, arranged for %0d", offset, f,
+                     format_write_edge[f], written));
+
+    previous = quiet;
+    quiet[f] = format_mask(offset_binary);
+    for (longint e = written - 4; e <= written + FORMAT_CYCLES + 8; e++)
+      for (int g = 0; g < LINES; g++) begin
+        logic [31:0] expected;
+        expected = (g == f && e < written + FORMAT_CYCLES) ? previous[g] : quiet[g];
+        if (dac_log[g][e % LOG_LENGTH] != expected)
+          fail($sformatf("format offset %0d, write to %0d at edge %0d: feedline %0d DAC %08h at edge %0d, expected %08h",
+                         offset, f, written, g, dac_log[g][e % LOG_LENGTH], e, expected));
+      end
+  endtask
+
   // CONFIGURATION RUN
   function automatic logic [31:0] pattern(int f, int address);
     return 32'h9E37_79B9 * 32'(f * 1024 + address + 1) ^ 32'h5A5A_0F0F;
@@ -1901,6 +2056,15 @@
     {16'h10, 32'h0000_0007, 32'h0000_0006}
   };
 
+  // {written, value} of each feedline per step, and the bit 0 that each then reads
+  localparam logic [32:0] FORMAT_WRITES [4][LINES] = '{
+    '{{1'b1, 32'h0000_0001}, 33'd0, {1'b1, 32'hFFFF_FFFF}, 33'd0},
+    '{{1'b1, 32'hFFFF_FFFE}, {1'b1, 32'hFFFF_FFFF}, {1'b1, 32'h0000_0000}, {1'b1, 32'h0000_0001}},
+    '{{1'b1, 32'hFFFF_FFFF}, {1'b1, 32'h0000_0001}, {1'b1, 32'h0000_0001}, {1'b1, 32'hFFFF_FFFF}},
+    '{{1'b1, 32'h0000_0000}, {1'b1, 32'h8000_0000}, {1'b1, 32'hFFFF_FFFE}, {1'b1, 32'h0000_0000}}
+  };
+  localparam bit FORMAT_READS [4][LINES] = '{'{1, 0, 1, 0}, '{0, 1, 0, 1}, '{1, 1, 1, 1}, '{0, 0, 0, 0}};
+
   task automatic run_config();
     logic [31:0] expected [];
     logic [31:0] value;
@@ -1941,6 +2105,17 @@
       expect_read(f, 32'h130, 32'hFFFF_FFFF, (32'd1 << SECTIONS) - 1, "iir_enable");
     end
 
+    // dac_format of every feedline on its own, with bits 31:1 reading 0
+    for (int f = 0; f < LINES; f++)
+      expect_read(f, 32'h132, 32'h0, '1, $sformatf("dac_format %0d after reset", f));
+    foreach (FORMAT_WRITES[k]) begin
+      for (int f = 0; f < LINES; f++)
+        if (FORMAT_WRITES[k][f][32])
+          write(f, 32'h132, FORMAT_WRITES[k][f][31:0]);
+      for (int f = 0; f < LINES; f++)
+        expect_read(f, 32'h132, {31'd0, FORMAT_READS[k][f]}, '1, $sformatf("dac_format %0d, step %0d", f, k));
+    end
+
     // top registers
     write(TARGET_TOP, 32'h12, 32'hDEAD_BEEF);
     write(TARGET_TOP, 32'h13, 32'h0123_4567);
@@ -1981,7 +2156,8 @@
     // addresses and targets that do not exist, invalid opcodes
     expect_status(2, 0, 32'h102, 1, "read of feedline address 0x102");
     expect_status(2, 1, 32'h115, 1, "read of IIR coefficient k = 5");
-    expect_status(2, 2, 32'h132, 1, "read of feedline address 0x132");
+    expect_read(2, 32'h132, 32'h0, '1, "dac_format 2 among the missing addresses");
+    expect_status(2, 2, 32'h133, 1, "read of feedline address 0x133");
     expect_status(2, 3, 32'h3FF, 1, "read of feedline address 0x3ff");
     expect_status(2, 0, 32'h400, 1, "read of feedline address 0x400");
     if (SECTIONS < 3)
@@ -2000,6 +2176,10 @@
       push_item(4'b0001, config_packet(1, 0, 32'h102, 32'hFFFF_FFFF, tag));
       expect_read(0, 32'h100, pattern(0, 300), '1, "ftw0 after a write to 0x102");
       expect_read(0, 32'h101, pattern(0, 301), '1, "ftw1 after a write to 0x102");
+      tag = new_tag();
+      response_optional[tag] = 1'b1;
+      push_item(4'b0001, config_packet(1, 1, 32'h133, 32'hFFFF_FFFF, tag));
+      expect_read(1, 32'h132, 32'h0, '1, "dac_format 1 after a write to 0x133");
     end
 
     // one extra cycle per configuration packet on the frame pacing
@@ -2533,6 +2713,50 @@
 
     note("stale delay-line words after a core reset");
     stale_after_reset_test();
+
+    note("dac_format through a core reset");
+    format_reset_test();
+  endtask
+
+  // DAC FORMAT THROUGH A CORE RESET
+  // The quiet words are 0x00000000 from a core reset until the first write to
+  // dac_format. Feedlines 0 and 2 then go to offset binary, and the next core
+  // reset returns every feedline to two's complement.
+  task automatic format_reset_test();
+    logic [31:0] zeros [LINES];
+    logic [31:0] value;
+    int status;
+    zeros = '{default: 32'd0};
+    start_rounds();
+    core_reset(16);
+    cycles(LATENCY + 40);
+    write(0, 32'h132, 32'h1);
+    cycles(8);
+    write(2, 32'h132, 32'h1);
+    drain();
+    cycles(FORMAT_CYCLES + 20);
+    for (int f = 0; f < LINES; f++) begin
+      longint first_offset;
+      first_offset = (f % 2 == 0) ? format_write_edge[f] + FORMAT_CYCLES : edge_index + 1;
+      for (longint e = dac_zero_from; e <= edge_index; e++)
+        if (dac_log[f][e % LOG_LENGTH] != (e < first_offset ? 32'd0 : OFFSET_BINARY)) begin
+          fail($sformatf("format after a core reset: feedline %0d DAC %08h at edge %0d, offset binary due from %0d",
+                         f, dac_log[f][e % LOG_LENGTH], e, first_offset));
+          break;
+        end
+    end
+    for (int f = 0; f < LINES; f++)
+      expect_read(f, 32'h132, {31'd0, f % 2 == 0}, '1, $sformatf("dac_format %0d before the core reset", f));
+
+    core_reset(16);
+    cycles(LATENCY + 20);
+    for (int f = 0; f < LINES; f++) begin
+      read(f, 32'h132, value, status);
+      if (status != 0 || value != 0)
+        fail($sformatf("dac_format %0d reads %08h with status %0d after a core reset", f, value, status));
+    end
+    cycles(20);
+    expect_words(dac_zero_from, edge_index, zeros, "quiet words after a core reset in offset binary");
   endtask
 
   // RESET AGAINST ONE COEFFICIENT WRITE
@@ -2726,8 +2950,9 @@
         run_length++;
         if (run_length > 2)
           for (int f = 0; f < LINES; f++)
-            if (dac_log[f][(e - 1) % LOG_LENGTH] != 0)
-              fail($sformatf("feedline %0d DAC %08h during MBIST", f, dac_log[f][(e - 1) % LOG_LENGTH]));
+            if (dac_log[f][(e - 1) % LOG_LENGTH] != format_mask(format_log[f][(e - 1) % LOG_LENGTH]))
+              fail($sformatf("feedline %0d DAC %08h during MBIST, expected %08h", f,
+                             dac_log[f][(e - 1) % LOG_LENGTH], format_mask(format_log[f][(e - 1) % LOG_LENGTH])));
       end else begin
         run_length = 0;
       end
@@ -2772,6 +2997,7 @@
     longint from;
     longint started;
     longint window_end;
+    longint refused_last;
     int longest;
     power_on();
     start_rounds();
@@ -2779,6 +3005,11 @@
     adc_mode = 2;
     adc_line = 0;
 
+    // feedlines 1 and 3 in offset binary up to the core reset after the first run
+    write(1, 32'h132, 32'h1);
+    write(3, 32'h132, 32'h1);
+    drain();
+
     // IDCODE after reset, then through the instruction
     tap_state = 0;
     tap_shift_from_reset(32, captured);
@@ -2819,11 +3050,16 @@
     mbist_wait(status);
     mbist_check(status, 1'b0, "MBIST in mid-traffic");
     cycles(20);
-    window_end = refusal_last(from) - started;
+    refused_last = refusal_last(from);
+    window_end = refused_last - started;
     refusal_run(from, longest);
     if (longest < MARCH_CYCLES)
       fail($sformatf("stream refused for %0d cycles, a March C- run takes at least %0d", longest, MARCH_CYCLES));
     mbist_window = 1'b0;
+    expect_words(refused_last - longest + 2, refused_last - 1, '{32'd0, OFFSET_BINARY, 32'd0, OFFSET_BINARY},
+                 "quiet words during MBIST");
+    for (int f = 0; f < LINES; f++)
+      expect_read(f, 32'h132, {31'd0, f % 2 == 1}, '1, $sformatf("dac_format %0d after MBIST", f));
 
     // the coefficients are reloaded; nothing of the test is played
     traffic_setup();
@@ -3187,6 +3423,7 @@
     case (test_name)
       "workload": run_workload();
       "delay", "gaps", "underrun", "iir", "saturate": run_scenario(test_name);
+      "format": run_format();
       "config": run_config();
       "calibration": run_calibration();
       "resets": run_resets();
diff -ruN -x __pycache__ a/tests/model/test_format.py b/tests/model/test_format.py
--- a/tests/model/test_format.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_format.py	2026-12-26 10:36:36.030844719 +0000
@@ -0,0 +1,80 @@
+import pathlib
+import sys
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
+
+from model.arithmetic import coefficient_word, offset_binary  # noqa: E402
+from model.feedline import ADDRESS_DAC_FORMAT, FORMAT_CYCLES  # noqa: E402
+from model.top import Top, config_packet, schedule_entry  # noqa: E402
+
+QUIET = 0x80008000
+
+
+def beat(feedline, i=0, q=0, enable=0, sync=False):
+    data = (i & 0xFFFF) | ((q & 0xFFFF) << 16) | (enable << 78)
+    return schedule_entry(1, (8 if sync else 0) | (feedline << 1), data)
+
+
+def write_entry(feedline, value):
+    return schedule_entry(1, 1, config_packet(feedline, ADDRESS_DAC_FORMAT, value))
+
+
+def new_top(formats=(0, 0, 0, 0)):
+    top = Top(1)
+    for f in range(4):
+        top.configure(config_packet(f, 0, coefficient_word(2048, 0, 0, 0)))
+        top.configure(config_packet(f, 1, coefficient_word(2048, 0, 0, 0)))
+        top.configure(config_packet(f, 0x100, 0x0C000000 + 0x01000000 * f))
+        top.configure(config_packet(f, ADDRESS_DAC_FORMAT, formats[f]))
+    return top
+
+
+def lines(word):
+    return [(word >> (32 * f)) & 0xFFFFFFFF for f in range(4)]
+
+
+def tones(top, frames=20):
+    words = []
+    for k in range(4 * frames):
+        f = k % 4
+        words.append(top.step(beat(f, 12000 - 500 * k, 3000, 1, sync=k < 4)))
+    words += [top.step() for _ in range(40)]
+    return words
+
+
+def test_offset_binary_samples():
+    for sample in (-32768, -12345, -1, 0, 1, 12345, 32767):
+        word = offset_binary((sample & 0xFFFF) | ((sample & 0xFFFF) << 16))
+        assert word & 0xFFFF == sample + 32768
+        assert word >> 16 == sample + 32768
+    assert offset_binary(0) == QUIET
+    assert offset_binary(offset_binary(0x12345678)) == 0x12345678
+
+
+def test_quiet_words_of_each_format():
+    assert lines(new_top().step()) == [0, 0, 0, 0]
+    top = new_top((1, 0, 0xFFFFFFFF, 0xFFFFFFFE))
+    assert lines(top.step()) == [QUIET, 0, QUIET, 0]
+
+
+def test_tones_in_both_formats():
+    plain = tones(new_top())
+    mixed = tones(new_top((0, 1, 0, 1)))
+    assert any(lines(word)[1] for word in plain)
+    for word, other in zip(plain, mixed):
+        expected = [w ^ (QUIET if f % 2 else 0) for f, w in enumerate(lines(word))]
+        assert lines(other) == expected
+
+
+def test_write_during_the_schedule():
+    top = new_top()
+    words = [top.step() for _ in range(6)]
+    written = top.edge
+    words.append(top.step(write_entry(2, 1)))
+    words += [top.step() for _ in range(9)]
+    back = top.edge
+    words.append(top.step(write_entry(2, 0)))
+    words += [top.step() for _ in range(9)]
+    for edge, word in enumerate(words):
+        offset_binary = written + FORMAT_CYCLES <= edge < back + FORMAT_CYCLES
+        assert lines(word) == [0, 0, QUIET if offset_binary else 0, 0], edge
