# Baoding-PCAL

Baoding-PCAL is the phase-calibration extractor of a VLBI digital back end. It
takes one complex-baseband IF at 80 Msps (8-bit I and Q), splits each
128-sample frame into 625 kHz channels with a 4-tap polyphase filter bank and a
pipelined FFT, rotates the bin of every injected phase-cal tone onto the tone
with a fractional-bin NCO, and integrates up to 80 tones in 48-bit complex
accumulators, double-buffered and started on the station 1PPS. Configuration
and results travel as packets on a 32-bit AXI4-Stream pair. It is one flat
sky130hd block, `pcal`, with nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros,
three asynchronous clocks and full scan.

![Routed layout, run route-13](runs/route-13/layout.png)

## Status

The last release is release 1.1, commit 3b3d830. Its run route-12, one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout, ended **SIGNOFF
PASS** from the sign-off command, with one own target missed (`scan_clk` into
the core tree, pending); its account is in `runs/route-12.rst`, and that of
release 1.0 and routes 6 to 11 in `runs/history.rst`.

After release 1.1 the unit benches found two faults in the readout's count of
dropped integrations at a result FIFO reset, and the RTL was corrected
(5e288d3 and 47a29cf, `runs/readout-fifo-reset.rst`). Release 1.1's layout
holds the readout before that change. Run route-13 laid out 47a29cf by one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout, and its views are
committed (255eead). **The sign-off command on route-13's build ended SIGNOFF
FAIL on one hold item**: `scan_in[1]` to a scan input in `shift` at ff misses
by 4.6 ps, while the flow's own report gives +0.080 ns. The miss stands in
`signoff/pending` and needs an ECO on the routed database, which has not been
done. The design at this commit is therefore not signed off, and no release
has been made of it.

## Targets and results

Figures are route-13's (`runs/route-13.rst`), the layout of 47a29cf. Timing
figures are from the sign-off command run at 255eead on route-13's build,
with extracted parasitics (OpenRCX, the kit's rules) and 5% OCV; clock
figures are from the flow's reports, which the own target check reads
(`runs/route-13/targets.txt`). The SRAM timing rests on its typical-only
model, so every figure that involves it is an estimate. Release 1.1's
figures (route-12) are in `runs/route-12.rst`.

| Target | Specification | route-13 |
|---|---|---|
| Setup, `func`, ss | slack >= 0 | +1.110 ns |
| Setup, `shift`, ss | slack >= 0 | +7.742 ns |
| Hold, both modes, every corner | slack >= 0 | **missed**: -0.005 ns (`shift`, ff, one scan input, pending); +0.085 ns (`func`, ff) |
| Throughput | 1 sample per cycle | 1.0 (bench `workload`) |
| Tone updates | 1 per tone per frame | 1.0 |
| Sample-to-accumulator latency | <= CHANNELS + 48 = 176 | 173 cycles |
| Outline | die 5.09e6 to 5.30e6 um2, aspect 1.58 to 1.62 | 2882.82 x 1800.64 um, 5.191e+06 um2, 1.601 |
| Utilization at the floorplan | 46%, cells with scan flip-flops | 46.03% |
| Skew per domain, SRAM pins included, ss | <= 0.6 ns | 0.425 `core_clk`, 0.018 `adc_clk`, 0.085 `fmt_clk` |
| Insertion delay at ss, `func` | 3.5 ns `core_clk`, 3.0 ns others | 3.466 `core_clk`, 1.209 `adc_clk`, 1.986 `fmt_clk` |
| Insertion delay at ss, `shift` | 3.0 ns | **missed**: 3.364 to the core tree; 2.458 adc, 2.796 fmt |
| Clock-pin slew at typical | <= 150 ps (sign-off `clocks`) | 111 ps worst |
| Slew, capacitance and fanout at every pin, every corner | SDC limits | pass (`electrical` 19 of 19 items) |
| Hold buffers | < 8% of cell area | 0.36% (261 cells, 2,613 um2: macro pins 0, I/O 20, scan chains 1,872, within a domain 721 um2) |
| Static IR drop per rail | <= 3% | 0.45% `VPWR` (8.14 mV), 0.45% `VGND` (8.04 mV) |
| Power on the workload | - | 153.3 mW, of which 54.8 mW SRAM and 26.9 mW clock |
| DRC, LVS, antennas, routing | clean | pass (`drc` 3 of 3, `lvs` 10 of 10, `antenna` 1 of 1, `routing` 6 of 6 items), 0 DRC and 0 router violations; the SRAM insides are black boxes |
| RTL to final netlist (`rtl`), equivalence | proved | pass (`rtl` 6 of 6, `equiv` 6 of 6 items) |
| Testbench (`bench`) and gate-level runs (`gatesim`) | every run passes | pass (`bench` 18 of 18, `gatesim` 24 of 24 items) |
| Line and branch coverage | >= 90% | 99.90% and 99.83% |
| Mutants caught | 85% of 30, 70% of 20 control | 100% of 30, 90% of 20 control; the two control survivors are proved equivalent (`make formal-mutants`) |
| Synthesized cells | 91,000 | 90,233 |

## Hand-off views

`make views` builds the views of the final database into
`build/pcal/handoff/`, and `make signoff` builds them in every run.
`make views-commit` copies the abstract and the timing models into `views/`,
where the sign-off `rebuilt` check holds them equal to the build.
`doc/integration.rst` tells the integrator how to place and hook up the four
instances, with the release's pins, clocks, power and scan chains.

| View | File | Committed |
|---|---|---|
| GDS | `pcal.gds` | no |
| Abstract, with the met5 supply straps as pins | `pcal.lef` | `views/pcal.lef` |
| Timing models at ss, tt and ff | `pcal_ss.lib`, `pcal_tt.lib`, `pcal_ff.lib` | `views/` |
| Netlist, without and with supply pins | `pcal.v`, `pcal_power.v` | no |
| Parasitics at ss, tt and ff | `pcal_ss.spef`, `pcal_tt.spef`, `pcal_ff.spef` | no |
| Constraints of each mode | `pcal_func.sdc`, `pcal_shift.sdc` | no |

## Closed and open

Closed, with its evidence:

- Release 1.1: one uninterrupted `make signoff` from a clean checkout that
  ends SIGNOFF PASS, with every own target met but the one pending (route-12,
  as route-11 before it).
- Review findings 21 (reset handshakes, `runs/reset-handshake.rst`, with a
  k-induction proof of the FIFO handshake in `make formal`) and 24 (events of
  dropped frames, `runs/dropped-frame-events.rst`).
- `core_clk` insertion delay and skew, with the clock gate drivers that the
  step after routing adds (`flow/clock_trim.tcl`, `runs/route-10.rst`).
- The IR check's feed points equal the floorplan's straps, and `make signoff`
  and CI fail when they do not (`runs/power-sources-1.rst`).
- Repeatable builds at 8 threads: route-12 repeated route-11 byte for byte
  but for the global routing database (`runs/route-12.rst`), and route-11
  repeated route-9 and route-10 (`runs/route-11.rst`).
- CI runs every step, the formal proofs included, in about 5 to 10 minutes,
  and fails when a step fails (323 s at 3b3d830, 376 s at cb3fb91, 388 s at
  77dea7e, 394 s with the change below, 504 s at 3a31b4d at low priority
  beside a layout run, 367 s at 9f7d67c).
- `make ci` failed in synthesis at 92d7249 and 83ba84b (`mem_dump.py` could
  not parse `mem.json`): under `make ci`'s job slots the flow's make ran
  Yosys twice at once in one results folder. The flow's make now runs with
  `-j1` (`runs/ci-synth-1.rst`).

Open:

- Hold in `shift` at ff from `scan_in[1]`, -0.005 ns at sign-off in
  route-13 (`runs/route-13.rst`), to be mended by an ECO on the routed
  database. Until then the layout of 47a29cf is not signed off.
- `doc/plan.rst` and `doc/integration.rst` still carry release 1.1's figures
  (route-12); route-13's are in `runs/route-13.rst` and its reports, and the
  committed views are route-13's.
- `scan_clk` into the core tree, 3.364 ns against 3.0 ns in route-13 (3.401
  in route-12). In route-12 the core registers arrived 3.17 ns after
  `scan_clk` on average, so the mean alone was over the limit: pin, branch
  and mux took 1.14 ns and the register tree below the mux 1.78 to 2.26 ns
  (Baoding-PCAL design plan, Clock budgets). Three earlier
  attempts (runs cts-2, cts-4, cts-8) and a structural one of six variants
  (runs cts-21 to cts-26) missed.
- Words accepted in the three `fmt_clk` edges before `s_axis_tready` closes
  on a `core_rst_n` are lost without a response (finding 23, as specified).

Known weaknesses:

- The clock tree walk of the flow (`flow/clock_measure.tcl`) does not take
  the tree builder's dummy loads of the masters `bufinv_8` and `bufinv_16` for
  buffers, so it counts 37 of them as core registers: in the clock reports
  (8,837 registers where the design has 8,800 in route-12, 8,838 in
  route-13) and in the means that the tree stage balances the gates and SRAM
  pins to (found in run cts-24). The earliest and latest sinks that the
  targets judge are an SRAM pin and a register in route-12.
- The routed repair's `repair_design` times new nets on wire-load models and
  can leave weak buffers that the next round must split again.
- The cause of the DRT-1231 stop was not found; the repair works round it by
  taking the named nets up, one more on each try, up to six tries.
- No seed from 1 to 40 makes `test_misaligned_pps` wait for a grid 1PPS
  before it places its own pulse; that branch ran only in modified copies of
  the testbench (`runs/dropped-frame-events.rst`).
- At 64 channels the accumulator bench runs with 16, 32 and 56 tones, 56
  being the most whose readout the shortest integration always covers
  (Baoding-PCAL interface, Result readout). It reads every bank to its end,
  so only the readout and back-end benches run with 60 and 64 tones, where a
  readout can be abandoned. There the back-end vectors fix the outcome of
  few packets (two must be abandoned at 64 tones, none at 60), and every
  other packet is accepted complete or abandoned, each in its own format
  (`runs/backend-header-and-overrun.rst`). The 16-tone runs keep
  integrations of 4 to 6 frames, below the 8 that the configuration accepts
  at 64 channels.
- The equivalence proof of surviving mutant 95 assumes that, once a valid bin
  has arrived after reset, the tag at the accumulator's input changes only
  with a valid bin of index 0. The FFT and tone selector unit benches check
  this on their outputs at 64, 128 and 256 channels, and fail when they see
  no tag change at a frame start, but it is not proven. The tone selector
  bench takes its input from vectors that hold the tag as the FFT does, and
  neither bench resets in mid-traffic.

The RTL was frozen at c1eb89f and changed five times since, each with the
reason in the commit and in `runs/`: be068b9 for review finding 21, dc7dbdb
for review finding 24, 5e288d3 and 47a29cf for the readout's count of
dropped integrations at a result FIFO reset, found by the unit benches, and
6411eb9, which sends a response whose first word waits in the readout's write
register when the result FIFO closes, as the interface document says.

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts and OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the sign-off command `signoff`, which the project
needs for its sign-off. The sky130hd kit and its SRAM macros are read from
`$PDK_ROOT`, never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI, in an empty `build/ci`: unit benches, model tests, the sign-off function checks (lock, design, bench, coverage, mutants), the formal proofs, synthesis and the flow through placement without timing, the floorplan and scan check, the IR feed-point check, each with its fault run, and the early, crossings and structure checks on the placed database |
| `make test` | unit benches, model tests and the check that the committed test cases match their generator |
| `make place` | synthesis and the layout stages through detailed placement, with timing reports in both modes |
| `make cts`, `make groute`, `make route`, `make eco`, `make final` | the clock tree, global routing (with the congestion map), detailed routing, the clock gate drivers and the repair rounds on the routed database, and fill, extraction, GDS and reports |
| `make signoff` | builds to GDS with the tree-stage reports, builds the hand-off views, checks the IR feed points, runs `signoff run signoff/pcal.toml`, then the own checks: targets, timing models, scan flush and four-state check on the final netlist, each with its fault run |
| `make views`, `make views-commit` | the hand-off views of the final database, and the copy of the abstract and timing models into `views/` |
| `make check-power-sources`, `make power-sources-update` | the IR feed points of `signoff/pcal.toml` against the floorplan database, and the rewrite of that table from it |
| `make check-model`, `make check-model-fault` | each timing model against flat timing of the netlist and SPEF, and its fault run |
| `make formal`, `make formal-mutants` | the proofs of the FIFO reset handshake (SymbiYosys), and of the two surviving control mutants, in CI |
| `make check-targets`, `make check-targets-fault` | the own target check on the reports, and its fault run |
| `make flow-check`, `make check-x`, `make check-scan` | the floorplan and scan targets of the placed design, the four-state check after reset, and the scan flush through every chain |

Build results go to `build/`, which may be a link to a cache folder. A stage is
rerun when the content of its inputs changes. The layout stages run with 8
OpenROAD threads (`THREADS`) and repeat exactly at that count. A full
`make signoff` took 2 hours 54 minutes in route-12 (2 hours
to GDS, of which 32 minutes of global placement, 40 of detailed routing and 20
of the clock gate drivers; 25 minutes of sign-off command).

`make ci` empties `build/ci`, builds there and runs its independent steps side
by side, up to six at once (`CI_JOBS`). Its placement is not timing-driven
(`TIMING_DRIVEN=0`), since CI judges constraints, macros, supplies and scan
chains, not timing; the setting is written into the checksums of the two
stages, so a CI database is never taken for a release one.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, unit benches, and the benches of the own checks |
| `model/` | the reference model, its tests and the test-case generator |
| `tests/cases/` | generated test inputs and expected results |
| `tests/faults/` | deliberate faults that the own checks must catch |
| `constraints/` | the SDC for both modes |
| `flow/` | synthesis settings and the layout stages |
| `scripts/` | the own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `views/` | the committed abstract and timing models (generated) |
| `runs/` | the table of runs, a record of each run that decided something, and the history of earlier releases |

`signoff/pending` lists each miss with its figure and run. The rows keyed
`pcal:CHECK:ITEM` are the sign-off command's; the others are the project's own
targets, measured by `scripts/check_targets.py`. The design is not signed off
while any row stands.
