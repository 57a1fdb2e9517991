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

![Routed layout, run route-14](runs/route-14/layout.png)

## Status

The last release is release 1.3, commit c7ddd17. It is the layout of
release 1.2 (run route-14, built from a clean checkout of 6411eb9 with an
empty `build/`) with hand-off constraints resolved at each corner, so that
each corner's SDC names the reference register that its port budgets count
from (`runs/handoff-corners.rst`). `make signoff SIGNOFF_ARGS=--record` from
a clean checkout of c7ddd17, on route-14's build folder, ended **SIGNOFF
PASS** from the sign-off command. No layout stage ran again, since their
inputs were unchanged. The hand-off views and the layout picture were built
again, and the timing models and abstract equalled the committed ones. Of
the own checks, only `check-targets` misses, on the one pending target
(`scan_clk` into the core tree). The layout's account is in
`runs/route-14.rst`.

A planned core clock trunk for that target was budgeted on paper and does
not add up within its budget, so it was not built (`runs/cts-27.rst`).

Release 1.3 holds one change since release 1.2: each mode and corner has its
own hand-off SDC, and each corner's timing model is written and checked from
it (b968f06, c7ddd17).

Release 1.2 holds three changes since release 1.1 (3b3d830, route-12,
`runs/route-12.rst`). The readout counts dropped integrations correctly at a
result FIFO reset and sends a response whose first word waited in its write
register (5e288d3, 47a29cf, 6411eb9, `runs/readout-fifo-reset.rst`). The flow
times port paths against the register that sign-off takes as their
reference. Route-13's layout missed hold on a scan input by 5 ps at sign-off
where the flow had shown +0.080 ns (`runs/port-reference.rst`). The clock tree walk no longer counts
the tree builder's dummy loads as registers (`runs/clock-walk.rst`).

## Targets and results

Figures are route-14's, the layout of releases 1.2 and 1.3. Timing figures
are from the sign-off command in `make signoff` at 270baf2, and its record
at c7ddd17 is the same (`runs/signoff.csv`), with extracted parasitics
(OpenRCX, the kit's rules) and 5% OCV. Clock figures are from the flow's
reports, which the own target check reads (`runs/route-14/`). The SRAM timing
rests on its typical-only model, so every figure that involves it is an
estimate.

| Target | Specification | route-14 |
|---|---|---|
| Setup, `func`, ss | slack >= 0 | +1.013 ns |
| Setup, `shift`, ss | slack >= 0 | +7.637 ns |
| Hold, both modes, every corner | slack >= 0 | +0.082 ns (`func` and `shift`, ff); scan inputs +0.20 ns or more in the flow's report |
| Throughput | 1 sample per cycle | 1.0 (bench `workload`) |
| Tone updates | 1 per tone per frame | 1.0 |
| Sample-to-accumulator latency | <= CHANNELS + 48 = 176 | 173 cycles |
| Outline | die 5.09e6 to 5.30e6 um2, aspect 1.58 to 1.62 | 2882.82 x 1800.64 um, 5.191e+06 um2, 1.601 |
| Utilization at the floorplan | 46%, cells with scan flip-flops | 46.04% |
| Skew per domain, SRAM pins included, ss | <= 0.6 ns | 0.424 `core_clk`, 0.016 `adc_clk`, 0.139 `fmt_clk` |
| Insertion delay at ss, `func` | 3.5 ns `core_clk`, 3.0 ns others | 3.469 `core_clk`, 1.202 `adc_clk`, 2.007 `fmt_clk` |
| Insertion delay at ss, `shift` | 3.0 ns | **missed**: 3.422 to the core tree (pending); 2.664 adc, 2.981 fmt |
| Clock-pin slew at typical | <= 150 ps (sign-off `clocks`) | 103 ps worst |
| Slew, capacitance and fanout at every pin, every corner | SDC limits | pass (`electrical` 19 of 19 items) |
| Hold buffers | < 8% of cell area | 0.35% (251 cells, 2,512 um2: macro pins 0, I/O 70, scan chains 1,822, within a domain 621 um2) |
| Static IR drop per rail | <= 3% | 0.45% `VPWR` (8.10 mV), 0.45% `VGND` (8.02 mV) |
| Power on the workload | - | 153.6 mW, of which 54.8 mW SRAM and 27.6 mW clock |
| DRC, LVS, antennas, routing | clean | pass (`drc` 3 of 3, `lvs` 10 of 10, `antenna` 1 of 1, `routing` 6 of 6 items), 0 DRC and 0 router violations; the SRAM insides are black boxes |
| RTL to final netlist (`rtl`), equivalence | proved | pass (`rtl` 6 of 6, `equiv` 6 of 6 items) |
| Testbench (`bench`) and gate-level runs (`gatesim`) | every run passes | pass (`bench` 18 of 18, `gatesim` 24 of 24 items) |
| Line and branch coverage | >= 90% | 99.80% and 99.66% |
| Mutants caught | 85% of 30, 70% of 20 control | 100% of 30, 90% of 20 control; the two control survivors are proved equivalent (`make formal-mutants`) |
| Synthesized cells | 91,000 | 90,234 |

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
| Constraints of each mode at each corner | `pcal_func_ss.sdc` to `pcal_shift_ff.sdc`, six files | no |

## Closed and open

Closed, with its evidence:

- Release 1.3: SIGNOFF PASS from `make signoff` at c7ddd17 on route-14's
  build, with every own target met but the one pending
  (`runs/handoff-corners.rst`). Release 1.2 passed the same way at 270baf2
  (`runs/route-14.rst`).
  Release 1.1 (route-12) and route-11 before it each passed in one
  uninterrupted `make signoff` from a clean checkout.
- Port hold as sign-off times it: the flow's sessions read the parasitics
  before the SDC and take each port's reference register at the fast corner,
  and the final layout is timed one corner a session. On route-13's database
  the flow then gave -0.004 ns where sign-off gave -0.0046 ns
  (`runs/port-reference.rst`). In route-14 the flow and sign-off agree
  within 1 ps on the worst hold (+0.083 and +0.0824 ns).
- The hand-off SDC names each corner's reference registers: each mode is
  resolved at ss, tt and ff in a session of that corner alone, parasitics
  first, as sign-off resolves it. The single SDC of each mode had named the
  ff registers for every corner, which lie 58.5 ps (`core_clk`) and 50.5 ps
  (`scan_clk`) from the mean at ss and moved route-14's port slacks there by
  up to 61 ps. The timing models do not depend on the reference registers:
  written from either SDC they are identical byte for byte
  (`runs/handoff-corners.rst`).
- The readout at a result FIFO reset: seven directed cases in the readout
  unit bench, each part of the three corrections with a case that fails
  without it (`runs/readout-fifo-reset.rst`).
- The back-end bench checks header word 1 of every packet, and abandoned
  readouts at 60 and 64 tones of 64 channels with 8-frame integrations
  (`runs/backend-header-and-overrun.rst`).
- The clock walk counts the registers that the timer finds: 8,800, 157 and
  742 in the three trees (`runs/clock-walk.rst`).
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
  beside a layout run, 367 s at 9f7d67c, 416 s at 111bf72 at low priority
  beside a layout run, 601 s at 98316f4, 443 s at 8dd381b, 359 s at 76b985f
  from a clean clone with an empty `HOME`).
- `make ci` failed in synthesis at 92d7249 and 83ba84b (`mem_dump.py` could
  not parse `mem.json`): under `make ci`'s job slots the flow's make ran
  Yosys twice at once in one results folder. The flow's make now runs with
  `-j1` (`runs/ci-synth-1.rst`).

Open:

- `scan_clk` into the core tree, 3.422 ns against 3.0 ns in route-14 (3.364
  in route-13, 3.401 in route-12). In route-14 the core registers arrive
  3.20 ns after `scan_clk` on average, so the mean alone is over the limit:
  pin, branch and mux take 1.18 ns and the register tree below the mux 1.82
  to 2.25 ns (Baoding-PCAL design plan, Clock budgets). Three earlier
  attempts (runs cts-2, cts-4, cts-8) and a structural one of six variants
  (runs cts-21 to cts-26) missed. The fifth, a planned core trunk, was
  budgeted on paper with the kit's ss tables and does not add up within the
  2.85 ns budget, so it was not built (`runs/cts-27.rst`): a root that loads
  the pin and the mux with one cell each saves 0.28 ns, but the register
  tree below the mux takes 1.95 ns to its mean register and 2.17 ns to its
  latest, which gives 3.07 ns at best (2.93 ns with a double-spaced rule on
  every tree net at its most favourable).
- Words accepted in the three `fmt_clk` edges before `s_axis_tready` closes
  on a `core_rst_n` are lost without a response (finding 23, as specified).

Known weaknesses:

- The repair sessions hold both corners, so each port's budget counts from
  the register that sign-off takes at ff (`runs/port-reference.rst`). At ss
  that register is not sign-off's, and on route-13's worst scan input it
  made hold about 60 ps more pessimistic than sign-off's.
- The hand-off SDC takes its reference registers on the flow's extraction and
  sign-off on its own, so the two name different registers. In route-14 they
  differ in eight of the nine clock and corner pairs, and sign-off's register
  lies up to 2.4 ps from the mean of the flow's extraction
  (`runs/handoff-corners.rst`).
- After 6411eb9 the top-level testbench no longer reaches the readout's
  `DISCARD` state, since the command side sends a response's second word
  right after its first. Only the readout unit bench reaches it, with a
  source that pauses between the words (`runs/readout-fifo-reset.rst`).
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
OpenROAD threads (`THREADS`) and repeat exactly at that count. The layout
of route-14 took 4 hours to the hand-off views, of which 51 minutes of global
placement, 75 of detailed routing and 37 of the clock gate drivers, and
`make signoff` on that build 68 minutes, of which 40 of the sign-off command.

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
