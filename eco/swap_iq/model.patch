CONTROL.swap_iq, reference model and cases

Adds CONTROL bit 1 to the model, with i and q exchanged ahead of the filter, and the cases
swap_iq and swap_iq_write to the generator.

diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-28 15:21:39.864413289 +0000
+++ b/model/gen_cases.py	2026-12-28 15:39:28.413714297 +0000
@@ -3,6 +3,7 @@
 
 import pathlib
 import sys
+from collections import namedtuple
 
 import numpy as np
 
@@ -15,6 +16,11 @@
 # Leave samples after the last expected integration for its readout
 PAD_FRAMES = 8
 
+# Window around the sample at the pins when a command is sent in mid-traffic, within which the
+# command's CONTROL write must take effect at the filter input
+SEND_WINDOW_BEFORE = 32
+SEND_WINDOW_AFTER = 80
+
 # Every file under tests/cases is written here, so rerun this script instead of editing them
 CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -61,6 +67,22 @@
     return frames * CHANNELS
 
 
+# Commands sent when a sample reaches the pins, and the samples that may enter the filter while
+# the first of them executes
+TimedGroup = namedtuple("TimedGroup", "send_at packets first last")
+
+
+def control_write_at(sample, value):
+    packets = [model.command_packet(model.REG_WRITE, model.CONTROL, value),
+               model.command_packet(model.REG_READ, model.CONTROL)]
+    return TimedGroup(sample, packets, sample - SEND_WINDOW_BEFORE, sample + SEND_WINDOW_AFTER)
+
+
+def mirrored(tones):
+    """The tones, and each one's mirror bin enabled with no signal in it."""
+    return tones + [(-bin_, -offset, 0.0) for bin_, offset, _ in tones]
+
+
 # Cases
 
 def workload(random):
@@ -201,10 +223,70 @@
     return packets, pps, samples, readme
 
 
+def swap_iq(random):
+    # Keep offsets on multiples of 1/16 bin to match the 1PPS period of 16 frames
+    tones = mirrored([(9, 0.25, 24.0), (-22, 0.0, 16.0), (35, -0.125, 10.0), (50, 0.375, 6.0)])
+    integration_frames = 8
+    integrations = 6
+    period = 16
+
+    packets = setup_commands(tones, integration_frames)
+    packets += [
+        model.command_packet(model.REG_WRITE, model.CONTROL, 0xFFFFFFFE),
+        model.command_packet(model.REG_READ, model.CONTROL),
+        model.command_packet(model.REG_WRITE, model.CONTROL, 0xFFFFFFFC),
+        model.command_packet(model.REG_READ, model.CONTROL),
+        model.command_packet(model.REG_WRITE, model.CONTROL, model.SWAP_IQ),
+        model.command_packet(model.REG_READ, model.CONTROL),
+        model.command_packet(model.ARM),
+    ]
+
+    start = FIRST_PPS_FRAME + period
+    end = start + integration_frames * integrations
+    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]
+    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 6.0)
+    readme = (
+        "Four tones, each with its mirror bin enabled as well, are integrated with "
+        "CONTROL.swap_iq set before arming, so that every result is that of the samples with i "
+        "and q exchanged and each tone's power moves to its mirror bin. Before that, writes with "
+        "every bit above bit 1 set read back as bits 1:0 alone.")
+    return packets, pps, samples, readme
+
+
+def swap_iq_write(random):
+    tones = mirrored([(-41, 0.125, 20.0), (-6, 0.0, 12.0), (17, -0.25, 16.0), (44, 0.0, 8.0)])
+    integration_frames = 8
+    integrations = 10
+    period = 16
+
+    packets = setup_commands(tones, integration_frames) + [model.command_packet(model.ARM)]
+    start = FIRST_PPS_FRAME + period
+    end = start + integration_frames * integrations
+    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]
+
+    # Set swap_iq in frame 6 of integration 2, whose filter history also reaches into
+    # integration 3, and clear it in frame 4 of integration 6
+    timed = [control_write_at(frames_to_samples(start + 2 * integration_frames + 6) + 48, model.SWAP_IQ),
+             control_write_at(frames_to_samples(start + 6 * integration_frames + 4) + 48, 0)]
+    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 6.0)
+    readme = (
+        "Ten integrations of four tones and their mirror bins run while CONTROL.swap_iq is set "
+        "in the seventh frame of the third integration and cleared in the fifth frame of the "
+        "seventh. The results of the third, fourth and seventh integrations, whose frames or filter "
+        "history span a write, are left open, and the others are those of the samples as they "
+        "arrive or with i and q exchanged. The commands sent in mid-traffic are in "
+        "timed_commands.hex, and timed.hex gives for each group of them the sample at the pins "
+        "when it is sent, its number of words, and the samples between which its CONTROL write "
+        "must take effect.")
+    return packets, pps, samples, readme, timed
+
+
 CASES = [("workload", "Sustained workload", workload),
          ("tone_offset", "Tone off a bin centre", tone_offset),
          ("max_tones", "Eighty tones at the minimum length", max_tones),
-         ("pps_align", "1PPS alignment and fault", pps_align)]
+         ("pps_align", "1PPS alignment and fault", pps_align),
+         ("swap_iq", "Exchanged i and q", swap_iq),
+         ("swap_iq_write", "swap_iq written in mid-traffic", swap_iq_write)]
 
 
 # File output
@@ -214,7 +296,15 @@
     path.write_text("\n".join(lines) + "\n")
 
 
-def expected_words(packets, pps, samples):
+def control_change(group):
+    """The swap_iq value that the group's CONTROL write sets."""
+    for packet in group.packets:
+        if packet[0] >> 28 == model.REG_WRITE and packet[0] & 0xFFFF == model.CONTROL:
+            return packet[1] & model.SWAP_IQ
+    raise ValueError(f"the commands sent at sample {group.send_at} write no CONTROL")
+
+
+def expected_words(packets, pps, samples, timed=()):
     pcal = model.Pcal(CHANNELS)
     words = []
     for packet in packets:
@@ -222,26 +312,54 @@
 
     # Keep only integrations that end with the pad of samples to spare
     last_sample = len(samples) - frames_to_samples(PAD_FRAMES)
-    for integration in pcal.run(samples, pps):
+    changes = [(group.first, group.last, control_change(group)) for group in timed]
+    results = []
+    for integration in pcal.run(samples, pps, swap_changes=changes):
         final = integration.frames[-1]
         if final.start + final.length <= last_sample:
-            words += model.result_packet(integration, CHANNELS)
+            results.append((final.start + final.length, model.result_packet(integration, CHANNELS)))
+
+    # Put each timed group's responses after the results of the integrations that ended before it
+    # was sent. An integration must not end close to that sample, or the order is not fixed.
+    for group in timed:
+        for end, packet in list(results):
+            if group.send_at - frames_to_samples(4) < end < group.send_at + frames_to_samples(1):
+                raise ValueError(f"an integration ends at sample {end}, too close to the commands "
+                                 f"sent at sample {group.send_at}")
+            if end <= group.send_at:
+                words += packet
+                results.remove((end, packet))
+        for packet in group.packets:
+            words += pcal.command(packet)
+    for _, packet in results:
+        words += packet
+    return words
+
+
+def command_words(packets):
+    """Command stream words with tlast in bit 32."""
+    words = []
+    for packet in packets:
+        words += [(int(position == len(packet) - 1) << 32) | word for position, word in enumerate(packet)]
     return words
 
 
 def generate(number, name, title, build, directory):
     random = np.random.RandomState(SEED + number)
-    packets, pps, samples, readme = build(random)
-    words = expected_words(packets, pps, samples)
+    packets, pps, samples, readme, *timed = build(random)
+    timed = timed[0] if timed else []
+    words = expected_words(packets, pps, samples, timed)
 
     folder = directory / name
     folder.mkdir(parents=True, exist_ok=True)
     write_hex(folder / "samples.hex", [((i & 0xFF) << 8) | (q & 0xFF) for i, q in samples], 4)
-    commands = []
-    for packet in packets:
-        commands += [(int(position == len(packet) - 1) << 32) | word
-                     for position, word in enumerate(packet)]
-    write_hex(folder / "commands.hex", commands, 9)
+    write_hex(folder / "commands.hex", command_words(packets), 9)
+    if timed:
+        write_hex(folder / "timed_commands.hex", command_words(sum((group.packets for group in timed), [])), 9)
+        entries = []
+        for group in timed:
+            entries += [group.send_at, len(command_words(group.packets)), group.first, group.last]
+        write_hex(folder / "timed.hex", entries, 8)
     write_hex(folder / "pps.hex", pps, 8)
     write_hex(folder / "expected.hex", [(word.last << 32) | word.data for word in words], 9)
     write_hex(folder / "expected_mask.hex", [word.mask for word in words], 8)
diff -ruN -x __pycache__ a/model/pcal_model.py b/model/pcal_model.py
--- a/model/pcal_model.py	2026-12-28 15:21:39.864605339 +0000
+++ b/model/pcal_model.py	2026-12-28 15:22:42.326498855 +0000
@@ -33,6 +33,11 @@
 STATUS_CLEAR = 3
 INFO = 4
 
+# CONTROL bits
+SYNC_EDGE = 1 << 0
+SWAP_IQ = 1 << 1
+CONTROL_BITS = SYNC_EDGE | SWAP_IQ
+
 # Packet types
 RESPONSE_TYPE = 1
 RESULT_TYPE = 2
@@ -280,6 +285,7 @@
     unsettled: bool = False
     fault: bool = False
     recentre: bool = False
+    mixed: bool = False
     dropped: int = 0
     values: list = None
     writes: int = None
@@ -387,7 +393,7 @@
 
     def write_register(self, address, data):
         if address == CONTROL:
-            self.control = data & 1
+            self.control = data & CONTROL_BITS
         elif address == INTEGRATION_FRAMES:
             value = data & 0xFFFFFF
             if value < 512 // self.channels:
@@ -496,16 +502,37 @@
                     self.state = "disarmed"
         return finished
 
-    def run(self, samples, pps, stop=None, position_zero=0):
+    def swap_settings(self, count, swap_changes):
+        """Whether each sample enters the filter with i and q exchanged, and where either can apply."""
+        swapped = np.full(count, bool(self.control & SWAP_IQ))
+        undecided = np.zeros(count, dtype=bool)
+        for first, last, value in sorted(swap_changes):
+            if not 0 <= first <= last <= count:
+                raise ModelError(f"swap_iq change from sample {first} to {last} is outside the run")
+            swapped[last:] = bool(value)
+            undecided[first:last] = True
+        return swapped, undecided
+
+    def run(self, samples, pps, stop=None, position_zero=0, swap_changes=()):
         """Run a sample stream with its 1PPS reference samples; return the finished integrations.
 
         samples holds (i, q) pairs as read at the elastic buffer read port.
         position_zero is any sample at position 0 of the free-running frame
         counter, and stop the sample from which a STOP applies.
+
+        Each entry of swap_changes is a write of CONTROL.swap_iq during the run,
+        as (first, last, value): samples before first keep the setting that
+        CONTROL holds now, samples from last on take value, and the samples in
+        between may enter the filter in either orientation. The write itself
+        goes to command() as usual.
         """
         channels = self.channels
         samples = np.asarray(samples, dtype=np.int64)
-        sample_i, sample_q = samples[:, 0], samples[:, 1]
+        swapped, undecided = self.swap_settings(len(samples), swap_changes)
+
+        # Exchange i and q ahead of the filter
+        sample_i = np.where(swapped, samples[:, 1], samples[:, 0])
+        sample_q = np.where(swapped, samples[:, 0], samples[:, 1])
         frames = frame_timeline(len(samples), pps, channels, position_zero)
         integrations = self.control_pass(frames, stop)
 
@@ -521,13 +548,18 @@
             if integration.invalid:
                 continue
 
+            # Leave the values open where a frame's filter history spans a swap_iq write
+            starts = [frame.start for frame in integration.frames]
+            if any(undecided[max(start - 3 * channels, 0):start + channels].any() for start in starts):
+                integration.mixed = True
+                continue
+
             # Filter, transform and rotate every frame of the integration
             rows = [row[id(frame)] for frame in integration.frames]
             if not knowns[rows].all():
                 raise ModelError(f"integration {integration.sequence} uses an undefined NCO phase")
             if any(word is None for word in self.coefficients):
                 raise ModelError("coefficient table not written")
-            starts = [frame.start for frame in integration.frames]
             real, imag = fir_frames(sample_i, sample_q, self.coefficients, starts, channels)
             real, imag = fft_fixed(real, imag, channels)
             real, imag = rotate(real[:, indices], imag[:, indices], phases[rows])
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-28 15:21:39.865418251 +0000
+++ b/model/test_model.py	2026-12-28 15:25:24.569175112 +0000
@@ -355,6 +355,89 @@
             assert abs(value - sums[slot]) < 0.01 * abs(sums[slot])
 
 
+# CONTROL.swap_iq
+
+SWAP_TONES = ((6, 0.4), (-6, -0.4), (-20, 0.0), (20, 0.0), (33, -0.15))
+
+
+def test_swap_iq_reads_back_beside_sync_edge():
+    pcal = model.Pcal(128)
+    for written, read in ((2, 2), (3, 3), (1, 1), (0, 0), (0xFFFFFFFE, 2), (0xFFFFFFFC, 0), (6, 2)):
+        write = model.command_packet(model.REG_WRITE, model.CONTROL, written)
+        assert status_of(pcal.command(write))["status"] == model.DONE
+        read_back = status_of(pcal.command(model.command_packet(model.REG_READ, model.CONTROL)))["data"]
+        print(f"CONTROL written {written:08x}, read {read_back:08x}")
+        assert read_back == read
+
+
+def swap_samples(channels, frames=80):
+    random = np.random.RandomState(21)
+    tones = [(6, 0.4, 30.0), (-20, 0.0, 12.0), (33, -0.15, 20.0)]
+    return gen_cases.tone_samples(random, frames * channels, tones, 3.0, channels)
+
+
+def swap_run(samples, control=0, swap_changes=(), channels=128):
+    pcal = configured(channels, tones=SWAP_TONES, integration_frames=8)
+    for position, word in enumerate(gen_cases.prototype_coefficients(channels)):
+        pcal.command(model.command_packet(model.COEF_WRITE, position, int(word)))
+    pcal.command(model.command_packet(model.REG_WRITE, model.CONTROL, control))
+    pcal.command(model.command_packet(model.ARM))
+    return pcal.run(samples, [10 * channels, 20 * channels], swap_changes=swap_changes)
+
+
+def values_of(integrations):
+    return [integration.values for integration in integrations]
+
+
+@pytest.mark.parametrize("channels", [128, 256])
+def test_swap_iq_is_the_run_on_exchanged_samples(channels):
+    samples = swap_samples(channels)
+    exchanged = samples[:, ::-1]
+    plain = values_of(swap_run(samples, channels=channels))
+    swapped = values_of(swap_run(samples, model.SWAP_IQ, channels=channels))
+    assert len(plain) >= 5 and all(values is not None for values in plain)
+    assert swapped == values_of(swap_run(exchanged, channels=channels))
+
+    # Exchange twice
+    assert values_of(swap_run(exchanged, model.SWAP_IQ, channels=channels)) == plain
+
+    # Expect the tone at bin 6 in bin -6 once exchanged
+    slots = sorted(SWAP_TONES, key=lambda tone: model.bit_reverse(tone[0] % channels, model.log2_channels(channels)))
+    power = {}
+    for name, values in (("plain", plain[0]), ("swapped", swapped[0])):
+        for (bin_, _), (real, imag) in zip(slots, values):
+            power[name, bin_] = abs(model.to_signed(real, 48) + 1j * model.to_signed(imag, 48))
+    print(f"bin 6 and -6: plain {power['plain', 6]:.0f} and {power['plain', -6]:.0f}, "
+          f"swapped {power['swapped', 6]:.0f} and {power['swapped', -6]:.0f}")
+    assert power["plain", 6] > 20 * power["plain", -6]
+    assert power["swapped", -6] > 20 * power["swapped", 6]
+
+
+def test_swap_iq_write_leaves_out_the_integrations_that_span_it():
+    channels = 128
+    samples = swap_samples(channels)
+    plain = values_of(swap_run(samples))
+    swapped = values_of(swap_run(samples, model.SWAP_IQ))
+
+    # Set in the third frame of integration 1, clear in the last frame of integration 3, whose
+    # filter history reaches into integration 4
+    changes = [(30 * channels + 40, 30 * channels + 60, 1), (51 * channels + 40, 51 * channels + 60, 0)]
+    written = swap_run(samples, swap_changes=changes)
+    print("mixed:", [integration.mixed for integration in written])
+    assert [integration.mixed for integration in written] == [False, True, False, True, True, False, False]
+    assert not any(integration.invalid for integration in written)
+    expected = [plain[0], None, swapped[2], None, None, plain[5], plain[6]]
+    assert values_of(written) == expected
+    words = model.result_packet(written[1], channels)
+    assert [word.mask for word in words[4:-1]] == [0] * 3 * len(SWAP_TONES)
+    assert words[0].mask == model.WORD_MASK and not words[0].data >> 27 & 1
+
+
+def test_swap_iq_window_outside_the_run_is_refused():
+    with pytest.raises(model.ModelError):
+        swap_run(swap_samples(128), swap_changes=[(100, 90000, 1)])
+
+
 # Generated cases
 
 def test_cases_regenerate_identically(tmp_path):
