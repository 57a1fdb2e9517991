CONTROL.swap_iq, testbench

Reads the cases of the patched copy, adds the tests swap_iq, swap_iq_write and
swap_iq_control, and sends the commands of a case that are timed to a sample.

diff -ruN a/tb/pcal_tb.sv b/tb/pcal_tb.sv
--- a/tb/pcal_tb.sv	2026-12-28 15:21:39.873810918 +0000
+++ b/tb/pcal_tb.sv	2026-12-28 15:39:20.319866570 +0000
@@ -9,7 +9,12 @@
   localparam int COMMAND_LIMIT = 1 << 14;
   localparam int EXPECTED_LIMIT = 1 << 18;
   localparam int PPS_LIMIT = 1 << 12;
+  localparam int TIMED_LIMIT = 16;
   localparam int EDGE_RING = 1 << 16;
+  localparam string CASE_FOLDER = "build/eco/swap_iq/tests/cases/";
+
+  // A sample enters the filter at the second core_clk edge after the read port (Interface, I and Q exchange)
+  localparam int ALIGN_CYCLES = 2;
 
   // Command codes
   localparam logic [3:0] REG_WRITE = 4'd1;
@@ -583,6 +588,13 @@
   logic [31:0] control_value = 32'h0;
   int          words_after_fall = 0;
 
+  // Words of a command sent in mid-traffic, and the data word of its CONTROL write
+  localparam int TIMED_ID = -3;
+  localparam int TIMED_WRITE_ID = -4;
+
+  realtime     timed_accept_time = -1.0;
+  realtime     timed_response_time = -1.0;
+
   function automatic void send_word(int id, logic last, logic [31:0] data);
     send_entry_t entry;
     entry.id = id;
@@ -638,6 +650,10 @@
     entry = send_queue.pop_front();
     if (entry.id >= 0)
       command_started[entry.id] = 1'b1;
+    if (entry.id == TIMED_WRITE_ID) begin
+      timed_accept_time = $realtime + 0.1;
+      timed_response_time = -1.0;
+    end
     words_after_fall += !core_rst_n;
     if (entry.id >= 0 && !core_rst_n)
       foreach (pending[i])
@@ -857,6 +873,8 @@
     if (rx_core_reset && body[31:25] == {4'hf, 3'b001})
       fail($sformatf("response %08h closed by trailer %08h, which does not count its one word", head, body));
     responses_received++;
+    if (timed_accept_time >= 0.0 && timed_response_time < 0.0)
+      timed_response_time = rx_offer + 0.1 - FMT_PERIOD;
     check(head[23:16] <= BAD_VALUE, $sformatf("response %08h has an unknown status", head));
     if (track_responses)
       response_arrived(head, body);
@@ -987,6 +1005,7 @@
   function automatic void core_reset_begins(bit with_fmt);
     core_resets++;
     control_value = 32'h0;
+    own_swap = 1'b0;
     commands_hit_by_reset(1'b0);
     if (!with_fmt && rx_open) begin
       rx_core_reset = 1'b1;
@@ -1021,15 +1040,26 @@
   logic [35:0] case_expected [EXPECTED_LIMIT];
   logic [31:0] case_mask [EXPECTED_LIMIT];
   logic [31:0] case_pps [PPS_LIMIT];
+  logic [31:0] case_timed [4 * TIMED_LIMIT + 1];
+  logic [35:0] case_timed_commands [COMMAND_LIMIT];
   int          expect_count = 0;
   int          expect_index = 0;
   bit          compare_active = 1'b0;
   int          compare_wrong = 0;
   string       compare_text = "";
 
+  // Result packets of a case whose tone words matched, or were left open by the mask
+  int          compare_offset = 0;
+  logic [3:0]  compare_kind = 4'd0;
+  int          compare_values = 0;
+  int          results_matched = 0;
+  int          results_open = 0;
+  int          timed_results [TIMED_LIMIT + 1];
+
   function automatic void compare_word(logic [31:0] data, logic last);
     logic [35:0] wanted;
     logic [31:0] mask;
+    bit          matched;
     if (expect_index >= expect_count)
       return;
     wanted = case_expected[expect_index + 1];
@@ -1041,11 +1071,37 @@
                                  expect_index, data, last, wanted[31:0], wanted[32], mask);
       compare_wrong++;
     end
+    matched = compare_wrong == 0;
     if (wanted[32] && compare_wrong > 0) begin
       fail($sformatf("%s, and %0d words of its packet wrong", compare_text, compare_wrong));
       compare_wrong = 0;
     end
     expect_index++;
+
+    // Count the results by their tone words
+    if (compare_offset == 0) begin
+      compare_kind = wanted[31:28];
+      compare_values = 0;
+    end
+    if (compare_kind == 4'd2 && compare_offset >= 4 && !wanted[32] && mask != 32'h0)
+      compare_values++;
+    compare_offset++;
+    if (wanted[32]) begin
+      if (compare_kind == 4'd2 && compare_values > 0 && matched)
+        results_matched++;
+      else if (compare_kind == 4'd2 && compare_values == 0 && compare_offset > 5)
+        results_open++;
+      compare_offset = 0;
+    end
+  endfunction
+
+  // Latest sample loaded into the read port register by a moment
+  function automatic longint read_port_index(realtime at);
+    longint index;
+    index = pin_index - 2;
+    while (index > 0 && index > pin_index - EDGE_RING + 2 && read_port_time(index) > at)
+      index--;
+    return index;
   endfunction
 
   function automatic bit readable(string path);
@@ -1064,8 +1120,17 @@
     int    packets;
     int    pulses;
     int    first_header;
+    int    timed_count;
+    int    timed_words;
+    int    group;
+    int    word;
+    bit    write_open;
+    bit    waiting;
+    logic [35:0] entry;
+    longint first;
+    longint last;
     realtime deadline;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     note($sformatf("case %s", name));
     if (!readable({folder, "samples.hex"}) || !readable({folder, "commands.hex"}) || !readable({folder, "pps.hex"})
         || !readable({folder, "expected.hex"}) || !readable({folder, "expected_mask.hex"}))
@@ -1086,9 +1151,30 @@
     note($sformatf("case %s: %0d samples, %0d command words, %0d 1PPS events, %0d expected words", name,
                    case_sample_count, command_count, pps_count, expect_count));
 
+    // Commands sent in mid-traffic: for each group, the sample at the pins when it is sent, its
+    // number of words, and the samples between which its CONTROL write must take effect
+    timed_count = 0;
+    if (readable({folder, "timed.hex"})) begin
+      if (!readable({folder, "timed_commands.hex"}))
+        give_up($sformatf("case %s has timed.hex without timed_commands.hex", name));
+      $readmemh({folder, "timed.hex"}, case_timed);
+      $readmemh({folder, "timed_commands.hex"}, case_timed_commands);
+      timed_count = int'(case_timed[0]) / 4;
+      timed_words = 0;
+      for (int k = 0; k < timed_count; k++)
+        timed_words += int'(case_timed[4 * k + 2]);
+      if (int'(case_timed[0]) % 4 != 0 || timed_count > TIMED_LIMIT || timed_words != int'(case_timed_commands[0]))
+        give_up($sformatf("case %s: %0d timed entries and %0d timed command words disagree", name,
+                          case_timed[0], case_timed_commands[0]));
+      note($sformatf("case %s: %0d command groups sent in mid-traffic", name, timed_count));
+    end
+
     // Drive sample 0 after the next adc_clk edge, and send the commands
     track_responses = 1'b0;
     expect_index = 0;
+    compare_offset = 0;
+    results_matched = 0;
+    results_open = 0;
     compare_active = 1'b1;
     first_header = headers.size();
     @(adc_edge);
@@ -1103,9 +1189,47 @@
     deadline = $realtime + real'(case_sample_count + 4 * channels) * core_period + 200_000.0;
     packets = 0;
     pulses = pps_log_index.size();
+    group = 0;
+    word = 0;
+    waiting = 1'b0;
+    timed_accept_time = -1.0;
     while (expect_index < expect_count) begin
       if ($realtime > deadline)
         give_up($sformatf("case %s: %0d of %0d expected words arrived", name, expect_index, expect_count));
+
+      // Send the next group once its sample is at the pins
+      if (group < timed_count && !waiting && pin_index >= case_base + longint'(case_timed[4 * group + 1])) begin
+        if (case_timed_commands[word + 1][31:28] != REG_WRITE || case_timed_commands[word + 1][15:0] != CONTROL)
+          give_up($sformatf("case %s: timed group %0d does not start with a CONTROL write", name, group));
+        write_open = 1'b1;
+        for (int k = 0; k < int'(case_timed[4 * group + 2]); k++) begin
+          entry = case_timed_commands[word + 1];
+          send_word(write_open && entry[32] ? TIMED_WRITE_ID : TIMED_ID, entry[32], entry[31:0]);
+          write_open &= !entry[32];
+          word++;
+        end
+        timed_accept_time = -1.0;
+        waiting = 1'b1;
+        note($sformatf("case %s: timed group %0d sent with sample %0d at the pins", name, group,
+                       pin_index - case_base));
+      end
+
+      // The write takes effect between the edge that took its last word and the edge that put out the
+      // first word of its response
+      if (waiting && timed_accept_time >= 0.0 && timed_response_time >= 0.0) begin
+        first = read_port_index(timed_accept_time - real'(ALIGN_CYCLES) * core_period - 0.1) - case_base;
+        last = read_port_index(timed_response_time) - case_base;
+        note($sformatf("case %s: CONTROL write of group %0d taken at %0.1f ns and answered at %0.1f ns, samples %0d to %0d at the filter, window %0d to %0d",
+                       name, group, timed_accept_time, timed_response_time, first, last, case_timed[4 * group + 3],
+                       case_timed[4 * group + 4]));
+        check(first >= longint'(case_timed[4 * group + 3]) && last < longint'(case_timed[4 * group + 4]),
+              $sformatf("case %s: the CONTROL write of group %0d took effect between samples %0d and %0d, outside the case's window of %0d to %0d",
+                        name, group, first, last, case_timed[4 * group + 3], case_timed[4 * group + 4]));
+        timed_results[group] = results_matched;
+        timed_accept_time = -1.0;
+        waiting = 1'b0;
+        group++;
+      end
       if (pulses >= 0 && pps_log_index.size() > pulses) begin
         check(send_queue.size() == 0 && !open_packet, "commands were still being sent at the first 1PPS");
         pulses = -1;
@@ -1117,7 +1241,11 @@
       @(posedge fmt_clk);
     end
     compare_active = 1'b0;
-    note($sformatf("case %s: all %0d expected words compared", name, expect_count));
+    check(group == timed_count, $sformatf("case %s: %0d of %0d timed groups were sent and answered", name, group,
+                                          timed_count));
+    timed_results[group] = results_matched;
+    note($sformatf("case %s: all %0d expected words compared, %0d results matched on their tone words, %0d left open",
+                   name, expect_count, results_matched, results_open));
     if (figures)
       case_figures(first_header, name == "workload");
     track_responses = 1'b1;
@@ -1212,6 +1340,7 @@
   int          own_tone_count = 0;
   int          own_frames = 4;
   longint      own_shift = 0;
+  bit          own_swap = 1'b0;
   bit          own_active = 1'b0;
   longint      epoch_start = 0;
   realtime     epoch_delay = -1.0;
@@ -1221,6 +1350,7 @@
   logic [7:0]  own_previous_sequence = '0;
   realtime     clean_after = 0;
   int          clean_packets = 0;
+  int          matched_packets = 0;
   realtime     last_clean_start = 0;
   realtime     event_time [$];
   logic [31:0] event_flags [$];
@@ -1287,6 +1417,8 @@
     bits = log2(channels);
     for (int p = 0; p < channels; p++) begin
       sample = pattern[(p + own_shift) % channels];
+      if (own_swap)
+        sample = {sample[7:0], sample[15:8]};
       taps = longint'($signed(coefficient[p][7:0])) + longint'($signed(coefficient[p][15:8]))
            + longint'($signed(coefficient[p][23:16])) + longint'($signed(coefficient[p][31:24]));
       re[p] = (taps * longint'($signed(sample[15:8]))) >>> 3;
@@ -1577,6 +1709,8 @@
     end
     if (wrong > 0)
       fail($sformatf("%s, and %0d of %0d slots wrong", text, wrong, tones));
+    else
+      matched_packets++;
   endfunction
 
   // Command helpers
@@ -2630,7 +2764,7 @@
     count = clean_packets;
     wait_results(2, "sync_edge at 1");
     check(clean_packets > count, "no valid integration with sync_edge at 1");
-    command(REG_WRITE, CONTROL, 1'b1, 32'hffff_fffe, DONE, "clearing CONTROL.sync_edge");
+    command(REG_WRITE, CONTROL, 1'b1, 32'hffff_fffc, DONE, "clearing CONTROL.sync_edge");
     register_read(CONTROL, value);
     check(value == 32'h0, $sformatf("CONTROL %08h after clearing sync_edge", value));
 
@@ -2992,6 +3126,81 @@
     check_sticky(RECENTRED, "recentred");
   endtask
 
+  // CONTROL.swap_iq
+
+  // Results with i and q exchanged from arming on
+  task automatic test_swap_iq();
+    play_case("swap_iq", 1'b0);
+    $display("FIGURE swap_iq_results %0d", results_matched);
+    check(results_matched > 0, "case swap_iq matched no result with swap_iq set");
+  endtask
+
+  // swap_iq set and cleared while integrations run. The results before the first write and after the
+  // second are of the samples as they arrive, those between are exchanged, and the mask leaves open
+  // the integrations whose frames or filter history span a write.
+  task automatic test_swap_iq_write();
+    int plain;
+    int swapped;
+    play_case("swap_iq_write", 1'b0);
+    plain = timed_results[0] + timed_results[2] - timed_results[1];
+    swapped = timed_results[1] - timed_results[0];
+    $display("FIGURE swap_iq_write_plain_results %0d", plain);
+    $display("FIGURE swap_iq_write_swapped_results %0d", swapped);
+    $display("FIGURE swap_iq_write_open_results %0d", results_open);
+    check(timed_results[0] > 0 && swapped > 0 && timed_results[2] > timed_results[1],
+          $sformatf("case swap_iq_write matched %0d, %0d and %0d results before, between and after its writes",
+                    timed_results[0], swapped, timed_results[2] - timed_results[1]));
+    check(results_open > 0, "case swap_iq_write left no integration open");
+  endtask
+
+  // Read-back, reset value and exchanged results of the own pattern
+  task automatic test_swap_iq_control();
+    logic [31:0] written [8];
+    logic [31:0] value;
+    int          reads;
+    int          clean;
+    int          matched;
+    written = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hffff_fffe, 32'hffff_fffd, 32'hffff_fffc, 32'h6};
+    reads = 0;
+    foreach (written[k]) begin
+      command(REG_WRITE, CONTROL, 1'b1, written[k], DONE, $sformatf("REG_WRITE CONTROL %08h", written[k]));
+      register_read(CONTROL, value);
+      check(value == (written[k] & 32'h3), $sformatf("CONTROL %08h after writing %08h", value, written[k]));
+      reads++;
+    end
+
+    // Keep the bit through an fmt reset, and clear it with a core reset
+    note("fmt reset, then core reset, with swap_iq set");
+    command(REG_WRITE, CONTROL, 1'b1, 32'h2, DONE, "setting CONTROL.swap_iq");
+    reset_pulse(1'b0, 1'b0, 1'b1);
+    register_read(CONTROL, value);
+    check(value == 32'h2, $sformatf("CONTROL %08h after an fmt reset with swap_iq set", value));
+    reads++;
+    reset_pulse(1'b1, 1'b0, 1'b0);
+    check_power_up_status("after a core reset with swap_iq set");
+    reads++;
+    $display("FIGURE swap_iq_control_reads %0d", reads);
+
+    // Integrate the pattern with i and q exchanged, then as it arrives
+    own_setup(OWN_TONES);
+    for (int pass = 0; pass < 2; pass++) begin
+      own_swap = pass == 0;
+      note($sformatf("own pattern with swap_iq at %0d", own_swap));
+      command(REG_WRITE, CONTROL, 1'b1, {30'd0, own_swap, 1'b0}, DONE, "writing CONTROL.swap_iq");
+      clean = clean_packets;
+      matched = matched_packets;
+      own_arm(0);
+      wait_results(3, "own pattern");
+      check(clean_packets >= clean + 2 && matched_packets == matched + clean_packets - clean,
+            $sformatf("%0d valid integrations with swap_iq at %0d, %0d of them as expected", clean_packets - clean,
+                      own_swap, matched_packets - matched));
+      if (pass == 0)
+        $display("FIGURE swap_iq_own_results %0d", matched_packets - matched);
+      command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
+      wait_idle("after STOP");
+    end
+  endtask
+
   // Stop, let the last packet out and reset every domain, so that the next test starts as after power-up
   task automatic fresh_start(string name);
     logic [31:0] value;
@@ -3033,13 +3242,17 @@
       "misaligned_pps": test_misaligned_pps();
       "restart_settling": test_restart_settling();
       "cut_frame": test_cut_frame();
+      "swap_iq": test_swap_iq();
+      "swap_iq_write": test_swap_iq_write();
+      "swap_iq_control": test_swap_iq_control();
       default: fail($sformatf("unknown test %s", name));
     endcase
     note($sformatf("%s finished", name));
   endtask
 
   function automatic realtime test_limit(string name);
-    if (name == "workload" || name == "tone_offset" || name == "max_tones" || name == "pps_align")
+    if (name == "workload" || name == "tone_offset" || name == "max_tones" || name == "pps_align"
+        || name == "swap_iq" || name == "swap_iq_write" || name == "swap_iq_control")
       return 600_000.0;
     if (name == "overrun")
       return 4_000_000.0;
