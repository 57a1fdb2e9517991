# Baoding-PCAL

Baoding-PCAL is the phase-calibration extractor of a VLBI digital back end. It
takes one complex-baseband IF at 80 Msps (8-bit I and Q), splits each
128-sample frame into 625 kHz channels with a 4-tap polyphase filter bank and a
pipelined FFT, rotates the bin of every injected phase-cal tone onto the tone
with a fractional-bin NCO, and integrates up to 80 tones in 48-bit complex
accumulators, double-buffered and started on the station 1PPS. Configuration
and results travel as packets on a 32-bit AXI4-Stream pair. It is one flat
sky130hd block, `pcal`, with nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros,
three asynchronous clocks, full scan and 64 groups of spare cells.

![Routed layout of release 1.6, run route-18, spare groups in red](runs/route-18/layout_spares.png)

## Targets and results

The last release is release 1.6, commit 04b8d3d, with the layout of run
route-18. Timing, power and check figures are the sign-off command's
([summary](runs/route-18/signoff.txt), [record](runs/signoff.csv)), and
clock, utilization and hold-buffer figures the own target check's
([targets](runs/route-18/targets.txt)). Figures that involve the typical-only
SRAM timing model are estimates.

| Target | Specification | Release 1.6 | Run |
|---|---|---|---|
| Setup at ss, `func` / `shift` | slack >= 0 | +1.173 / +7.557 ns | route-18 |
| Hold, both modes, every corner | slack >= 0 | +0.090 ns (ff) | route-18 |
| Throughput / tone updates | 1 sample a cycle / 1 a tone a frame | 1.0 / 1.0 | route-18 |
| Sample-to-accumulator latency | <= CHANNELS + 48 = 176 | 173 cycles | route-18 |
| Die area, aspect | 5.09e6 to 5.30e6 um2, 1.58 to 1.62 | 5.221e6 um2, 1.600 | route-18 |
| Utilization at the floorplan | 46% | 46.19%, spares counted | route-18 |
| Skew per domain at ss, SRAM pins included | <= 0.6 ns | 0.403 ns | route-18 |
| Insertion delay at ss, `func` | 3.5 ns `core_clk`, 3.0 ns others | 3.283 ns `core_clk` | route-18 |
| Insertion delay at ss, `shift` | 3.0 ns | **missed**, 3.212 ns | route-18 |
| Clock-pin slew at tt | <= 150 ps | 104 ps | route-18 |
| Slew, capacitance and fanout | SDC limits | pass | route-18 |
| Hold buffers | < 8% of cell area | 0.28% | route-18 |
| Static IR drop per rail | <= 3% | 0.44% | route-18 |
| Power on the workload | - | 153.6 mW | route-18 |
| DRC, LVS, antennas, routing | clean | pass | route-18 |
| Equivalence, testbench, gate-level runs | proved, every run passes | pass | route-18 |
| Line / branch coverage | >= 90% | 99.52 / 99.25% | route-18 |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 90% | route-18 |
| Synthesized cells | 91,000 | 92,057 | route-18 |

## Closed and open

Release 1.6: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
04b8d3d on route-18's build ended **SIGNOFF PASS** from the sign-off command
(30 checks, [record](runs/route-18.rst)). The own checks (timing models
against flat timing, scan flush through every chain, four-state check after
reset, IR feed points, each with its fault run) pass, and `check-targets`
misses only the one row of `signoff/pending`, so the design is not signed
off. That row is `scan_clk` into the core tree, 3.212 ns against 3.0 ns at
ss, which five attempts on earlier layouts missed ([cts-27](runs/cts-27.rst)
is the last). Design-review finding 23 stays open as specified: words
accepted in the three `fmt_clk` edges before `s_axis_tready` closes on a
`core_rst_n` are lost without a response.

Release 1.6 is release 1.5's block with one change in its RTL, laid out
again from a clean checkout (run route-18, of 7d8a58c):

- Frame control at a buffer restart ([record](runs/restart-boundary.rst)).
  A restart with the frame position back at 0, while the ledger watched the
  frame after an integration's complete last frame, timed that integration's
  close as if the restart had cut the frame, so the next integration's first
  write was taken as the older one's, with a wrapped latency. It now closes
  at its last write. A 1PPS whose reference sample is the first sample read
  after a restart is now on the frame boundary, not an alignment fault. Two
  top-level sweeps, which failed on release 1.5's RTL, pass at 128 and 256
  channels (`restart_frame_end`, `restart_first_read`).

Route-18 routed with no overflow or violations. The session that ran it ended
in its first routed repair round; the build survived, and the same checkout,
brought up to 78162dc, finished it from the clock gate drivers on, with no
earlier stage run again. 78162dc takes the nets of the router's earlier
DRT-1231 stops up from the first try of every later repair round, which
changes only that stage's script.

Release 1.5 (route-17) added `CONTROL.swap_iq` and the integration
bookkeeping ([record](runs/integration-ledger.rst)); the scripts, patches
and sign-off configuration of the earlier `swap_iq` metal change stay in
`eco/swap_iq/`, outside the build and CI, and run at commit b40d4d6.

[runs/releases.rst](runs/releases.rst) gives every release, the closed items
with their evidence, and the known weaknesses in full; the main ones:

- Port budgets in the repair sessions count from the ff register.
- The hand-off SDC and sign-off take reference registers on different
  extractions.
- The top-level testbench no longer reaches the readout's `DISCARD` state.
- The routed `repair_design` times new nets on wire-load models.
- No seed makes `test_misaligned_pps` wait for a grid 1PPS.
- The tag rule behind the proof of mutant 95 is checked, not proven.
- The `swap_iq` bench checks a write in mid-traffic per integration, so it
  cannot tell an exchange at the filter's input from one at its output.
- No test combines a held stream with a cut frame, and the top-level bench
  cannot send 1PPS events closer than two samples.
- The restart sweeps leave out a restart at the end of an integration's last
  frame (run once in a copy of the bench, not in the bench), a restart by the
  buffer's fill check and 64 channels.

## Building

The tools come with the machine: OpenROAD-flow-scripts, OpenROAD, Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and the sign-off command `signoff`, which the project needs
for its sign-off. The sky130hd kit and its SRAM macros are read from
`$PDK_ROOT`, never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI, in an empty `build/ci` ([steps and times](runs/ci.rst)) |
| `make test` | unit benches, model tests, test cases against their generator, and the top-level tests that need 256 channels (`bench-256`) |
| `make place` | synthesis and layout to detailed placement (spares and scan included), timing of both modes |
| `make cts`, `groute`, `route`, `eco`, `final` | clock tree, global routing and congestion map, detailed routing, clock trim and routed repair, then fill, extraction, GDS, reports |
| `make signoff` | views, IR feed points, `signoff run signoff/pcal.toml`, own checks (`signoff-base`) |
| `make views`, `views-commit` | hand-off views in `build/pcal/handoff/` (see the Integration document), and the abstract and timing models copied into `views/` |
| `make formal`, `formal-mutants` | proofs (SymbiYosys) of the FIFO reset handshake and of the two surviving control mutants (readout, accumulator with the ledger) |
| `make check-targets`, `check-model`, `check-scan`, `check-x`, `flow-check` | target check on the reports, models against flat timing, scan flush through every chain, four-state check after reset, placed floorplan, spare and scan targets |
| `make power-account` | a sign-off run's power by group and by unit |
| `make check-power-sources`, `power-sources-update` | IR feed points of the sign-off configurations against the floorplan, and their rewrite |

`.ci/run` installs make, numpy and pytest, stops unless `yosys`, `openroad`,
`verilator`, `iverilog`, `klayout`, `signoff` and `sha256sum` are installed,
and runs `make ci`, which takes 5 to 10 minutes with placement that is not
timing-driven ([runs/ci.rst](runs/ci.rst) has the passes and their commits).

Build results go to `build/`, which may be a link to a cache folder. A stage
is rerun when the content of its inputs changes. The layout stages run with 8
OpenROAD threads (`THREADS`) and repeat exactly at that count.

`signoff/pending` lists each miss with its figure and run. Rows keyed
`pcal:CHECK:ITEM` are the sign-off command's, and the others are the
project's own targets, measured by `scripts/check_targets.py`. The design is
not signed off while any row stands.
