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

![Routed layout of release 1.5, run route-17, spare groups in red](runs/route-17/layout_spares.png)

## Targets and results

The last release is release 1.5, commit e178874, with the layout of run
route-17. Timing, power and check figures are the sign-off command's
([summary](runs/route-17/signoff.txt), [record](runs/signoff.csv)), and
clock, utilization and hold-buffer figures the own target check's
([targets](runs/route-17/targets.txt)). Figures that involve the typical-only
SRAM timing model are estimates.

| Target | Specification | Release 1.5 | Run |
|---|---|---|---|
| Setup at ss, `func` / `shift` | slack >= 0 | +1.398 / +7.607 ns | route-17 |
| Hold, both modes, every corner | slack >= 0 | +0.081 ns (ff) | route-17 |
| Throughput / tone updates | 1 sample a cycle / 1 a tone a frame | 1.0 / 1.0 | route-17 |
| Sample-to-accumulator latency | <= CHANNELS + 48 = 176 | 173 cycles | route-17 |
| Die area, aspect | 5.09e6 to 5.30e6 um2, 1.58 to 1.62 | 5.220e6 um2, 1.600 | route-17 |
| Utilization at the floorplan | 46% | 46.19%, spares counted | route-17 |
| Skew per domain at ss, SRAM pins included | <= 0.6 ns | 0.435 ns | route-17 |
| Insertion delay at ss, `func` | 3.5 ns `core_clk`, 3.0 ns others | 3.291 ns `core_clk` | route-17 |
| Insertion delay at ss, `shift` | 3.0 ns | **missed**, 3.238 ns | route-17 |
| Clock-pin slew at tt | <= 150 ps | 105 ps | route-17 |
| Slew, capacitance and fanout | SDC limits | pass | route-17 |
| Hold buffers | < 8% of cell area | 0.28% | route-17 |
| Static IR drop per rail | <= 3% | 0.45% | route-17 |
| Power on the workload | - | 153.6 mW | route-17 |
| DRC, LVS, antennas, routing | clean | pass | route-17 |
| Equivalence, testbench, gate-level runs | proved, every run passes | pass | route-17 |
| Line / branch coverage | >= 90% | 99.52 / 99.25% | route-17 |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 90% | route-17 |
| Synthesized cells | 91,000 | 92,314 | route-17 |

## Closed and open

The RTL on `main` is no longer release 1.5's: 7d8a58c mends the frame
control at a buffer restart ([record](runs/restart-boundary.rst)). Its
layout, run route-18 from a clean checkout of 7d8a58c, and that layout's
sign-off were not finished at this commit, so the table above and the text
below still describe release 1.5 and route-17.

Release 1.5: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
e178874 on route-17's build ended **SIGNOFF PASS** from the sign-off command
(30 checks, [record](runs/route-17.rst)). The own checks (timing models
against flat timing, scan flush through every chain, four-state check after
reset, IR feed points, each with its fault run) pass, and `check-targets`
misses only the one row of `signoff/pending`, so the design is not signed
off. That row is `scan_clk` into the core tree, 3.238 ns against 3.0 ns at
ss, which five attempts on earlier layouts missed ([cts-27](runs/cts-27.rst)
is the last). Design-review finding 23 stays open as specified: words
accepted in the three `fmt_clk` edges before `s_axis_tready` closes on a
`core_rst_n` are lost without a response.

Release 1.5 is release 1.4's block with two changes in its RTL, laid out
again from a clean checkout (run route-17, of f957e92):

- `CONTROL.swap_iq` (interface specification, section I and Q exchange),
  which release 1.4 was to take as a metal change on its spare cells. The
  scripts, patches and sign-off configuration of that change stay in
  `eco/swap_iq/`, outside the build and CI; they run at commit b40d4d6.
- Integration bookkeeping ([record](runs/integration-ledger.rst)): each
  integration carries its own sequence number, `INTEGRATION_FRAMES`,
  flags and latency from its start to its packet, an integration whose
  frames are all cut still has a packet, a cut last frame no longer waits
  for the next integration's frames, and a packet is abandoned only when a
  newer integration writes its bank before every slot is read. Eight
  directed tests, which failed on release 1.4's RTL, pass; five of them run
  at 256 channels (`make bench-256`). Both control mutants that survive
  are proven equivalent (`make formal-mutants`).

The SRAM wrapper also registers port 0 only where it is read, which took the
dead registers that had stopped the first layout's global routing out of the
netlist. Route-17 routed with no overflow or violations. Its first sign-off,
at 3dd4ca6, failed power and IR alone, which could not run because an added
test had renamed the workload run; e178874 restored the run.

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
