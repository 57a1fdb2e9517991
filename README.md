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

![Routed layout, run route-11](runs/route-11/layout.png)

## Release 1.0

Release 1.0 is commit f2b7143. Its figures come from run
route-6, one `make signoff SIGNOFF_ARGS=--record` from an empty `build/` in a
clean checkout of commit dc7dbdb, at 8 OpenROAD threads, continued in the same
`build/` after three mends of the routed repair script (the last in baeb8af).
`make` rebuilt the repair and every stage after it, and nothing before, since
no earlier stage reads the changed files; `runs/route-6.rst` tells the story.
After that run its hand-off views were committed (7b72773), and the sign-off
command was run once more, whole, on route-6's build at that commit.

**The sign-off command ends SIGNOFF PASS** on route-6's build at 7b72773:
30 checks pass (frozen, levels, faults and record have nothing to judge), and
runs/signoff.csv was recorded from that run (since route-11 it holds
route-11's figures). In route-6's own `make signoff`
the command ended SIGNOFF OPEN, with every check passing but `rebuilt`, which
stood on a pending row because `views/` still held route-5's models; the
models that the run wrote were committed after it.

## After release 1.0

Run route-7 was one uninterrupted `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of f2b7143 (4 hours 15 minutes). Its sign-off command ended
**SIGNOFF FAIL on `rebuilt`** alone, because the layout did not repeat
route-6's: placement and the tree stage's input were byte-equal, but
`optimize_mirroring` in the tree stage turned two or three cells another way in
each session, and the timing models of the new layout differ from the
committed ones (`runs/route-7.rst`). Every other check of the sign-off command
passed, and of the own checks only the `scan_clk` insertion target missed.

Commit 796cd40 leaves the mirroring out. Run route-8 was two builds of that
flow in folders of different path lengths, at 8 threads, side by side. They
repeated each other: the databases of placement, the tree stage, detailed
routing, the repair rounds and the final stage are byte-equal; after global
routing every cell and route guide is equal, though the bytes are not; the
hand-off abstract, timing models, netlists and constraints are byte-equal, and
the GDS and SPEF differ only in their date stamps (`runs/route-8.rst`). Its
abstract and timing models were committed in ac40490, which drops the pending
row for `rebuilt`. The sign-off command on route-8's build at ac40490 passed 30
checks, `rebuilt` among them, and failed `record` alone, as a run without
`--record` must on a changed layout (`excepted_endpoints` 683 against 675).

Route-8's core tree missed two own targets that route-6 met: `core_clk`
insertion delay 3.618 ns against 3.5, and skew 0.628 ns against 0.6. Each
readout slot gate drives its leaf buffers over 300 to 400 um of wire, and
routing sped the registers behind those gates 0.16 ns on average against the
tree stage's estimate, the free registers 0.29 ns; in route-6 the latest gated
registers had stayed just inside the target. The flow of the commit that adds
`flow/clock_trim.tcl` gives each core-tree gate whose routed output slew is
over 0.3 ns at ss a `clkbuf_16` beside it, ahead of the repair rounds. Run
route-10, that step and the stages after it on a copy of route-8's routed
build, gave 58 such drivers and the flow reports below; its abstract and
timing models are the ones in `views/` since that commit (`runs/route-10.rst`).

| Figure, flow reports at ss (hold at ff) | route-8 | route-10 |
|---|---|---|
| `core_clk` insertion / skew | **3.618 / 0.628 ns** (missed) | 3.468 / 0.477 ns |
| `scan_clk` into the core tree | 3.552 ns (missed) | 3.401 ns (missed) |
| Setup `func` / `shift` | +1.391 / +7.624 ns | +1.389 / +7.576 ns |
| Hold `func` / `shift` | +0.086 / +0.086 ns | +0.087 / +0.087 ns |
| Own targets missed | 4 of 33 | 1 of 33 |

Run route-9 was one `make signoff SIGNOFF_ARGS=--record` from an empty
`build/` in a clean checkout of ac40490, the flow of route-8 with its views, as
one uninterrupted command (about 4 hours 40 minutes beside other runs). It
repeated route-8 byte for byte from placement to the final database, and **its
sign-off command ended SIGNOFF PASS** (30 checks passed; `runs/signoff.csv` is
recorded from it). `make signoff` failed on `check-targets` alone, with
route-8's four misses: `core_clk` insertion and skew (both modes), and
`scan_clk` into the core tree (`runs/route-9.rst`).

Run route-11 was one `make signoff SIGNOFF_ARGS=--record` from an empty
`build/` in a clean checkout of 888afd3, the flow with the clock gate drivers
and route-10's views, as one uninterrupted command (5 hours 14 minutes). Its
databases are byte-equal to route-9's up to detailed routing and to route-10's
from the clock gate drivers to the final stage. **Its sign-off command ended
SIGNOFF PASS** (30 checks passed; `runs/signoff.csv` is recorded from it), and
`make signoff` failed on `check-targets` alone, with one of 33 own targets
missed: `scan_clk` into the core tree, 3.401 ns at ss against 3.0 ns, which
stands in signoff/pending after three attempts (`runs/route-11.rst`). Every
other own check and each fault run passed. The figures below are route-11's.

## Targets and results

Figures name their run; `runs/runs.rst` has the table of runs and a record of
each. Timing figures are from the sign-off command, with extracted parasitics
(OpenRCX, the kit's rules) and 5% OCV. The SRAM timing rests on its
typical-only model, so every figure that involves it is an estimate.

| Target | Specification | route-6 (release 1.0) | route-11 (888afd3) |
|---|---|---|---|
| Setup, `func`, ss | slack >= 0 | +1.398 ns (`core_clk`) | +1.389 ns |
| Setup, `shift`, ss | slack >= 0 | +7.523 ns | +7.554 ns |
| Hold, both modes, every corner | slack >= 0 | +0.099 ns (`func`, ff), +0.082 ns (`shift`, ff) | +0.087 ns (`func`, ff), +0.079 ns (`shift`, ff) |
| Throughput | 1 sample per cycle | 1.0 (bench `workload`) | 1.0 |
| Tone updates | 1 per tone per frame | 1.0 | 1.0 |
| Sample-to-accumulator latency | <= CHANNELS + 48 = 176 | 173 cycles | 173 |
| Outline | die 5.09e6 to 5.30e6 um2, 1.58 to 1.62 | 2882.82 x 1800.64 um, 5.191e6 um2, 1.601 | the same |
| Utilization at the floorplan | 46%, cells with scan flip-flops | 46.03% | 46.03% |
| Skew per domain, SRAM pins included, ss | <= 0.6 ns | 0.438 `core_clk`, 0.018 `adc_clk`, 0.081 `fmt_clk` | 0.477 `core_clk`, 0.020 `adc_clk`, 0.092 `fmt_clk` |
| Insertion delay at ss, `func` | 3.5 ns `core_clk`, 3.0 ns others | 3.430 `core_clk`, 1.173 `adc_clk`, 2.009 `fmt_clk` | 3.468 `core_clk`, 1.173 `adc_clk`, 1.978 `fmt_clk` |
| Insertion delay at ss, `shift` | 3.0 ns | **missed**: 3.358 to the core tree; 2.663 adc, 2.805 fmt | **missed**: 3.401 to the core tree; 2.661 adc, 2.851 fmt |
| Clock-pin slew at typical | <= 150 ps (sign-off `clocks`) | 108 ps worst | 106 ps |
| Slew, capacitance and fanout at every pin, every corner | SDC limits | pass, 0 pins over | pass |
| Hold buffers | < 8% of cell area | 0.22% (157: macro pins 0, I/O 7, scan chains 114, within a domain 36) | 0.25% (176 cells, 1,762 um2: macro pins 0, I/O 70, scan chains 1,221, within a domain 470 um2) |
| Static IR drop per rail | <= 3% | 0.44% (7.85 mV) | 0.44% (7.86 mV) |
| Power on the workload | - | 152.4 mW, of which 54.8 mW SRAM and 26.8 mW clock | 152.5 mW, 54.8 SRAM, 26.8 clock |
| DRC, LVS, antennas, routing | clean | pass, 0 violations; the SRAM insides are black boxes | pass |
| RTL to final netlist (`rtl`), equivalence | proved | pass | pass |
| Testbench (`bench`) and gate-level runs (`gatesim`) | every run passes | pass, 12 of 12 runs, and each on the synthesized and final netlists | pass |
| Line and branch coverage | >= 90% | 99.90% and 99.91% | 99.90% and 99.91% |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20; the two survivors are proved equivalent (`make formal-mutants`) | the same |
| Synthesized cells | 91,000 | 90,226 | 90,226 |

Route-11's figures come from the sign-off command in its `make signoff`
(`runs/route-11.rst`, `runs/route-11/worst_paths.txt`), and its clock figures
from the flow's reports, which the own target check reads
(`runs/route-11/targets.txt`).

`runs/route-6/` holds the layout picture, the congestion map, the flow's
timing and clock reports, the stage-by-stage clock paths of the earliest and
latest sinks at the tree stage and after routing, the own target check and the
sign-off summary.

## Closed and open

Closed, with its evidence:

- Review finding 24: the fault and restart bits of a dropped frame go to the
  integration that owned the frame (`runs/dropped-frame-events.rst`); the
  testbench run that failed passes at seeds 1 to 24, and the unit benches'
  new cases fail on the RTL before the fix.
- Review finding 21: every crossing recovers from a reset of either side
  through a request and acknowledge handshake, tested alone, together and
  during another's handshake at the minimum length of 160 ns
  (`runs/reset-handshake.rst`). The FIFO handshake is proved by k-induction
  (`make formal`).
- `electrical`: no pin over its slew, capacitance or fanout limit at any
  corner in either mode. The routed repair splits each violating net once,
  and runs a round again in a new session when the router stops with
  DRT-1231 (`runs/route-6.rst`).
- One uninterrupted `make signoff` from a clean checkout that ends SIGNOFF
  PASS with every own target met or pending (route-11, at 888afd3).
- The outline, the utilization and hold in both modes; the target check's
  fault run. `core_clk` insertion delay and skew in route-6 and, with the clock
  gate drivers, in route-10 and route-11 (flow reports; missed in routes 8 and
  9 without them).
- Repeatable builds: two builds of 796cd40 in different folders gave
  byte-equal databases from placement to the final stage, and byte-equal
  views (`runs/route-8.rst`); route-11 repeated route-9 up to detailed routing
  and route-10 from there to the final stage.
- The hand-off views, built by `make views` in every `make signoff`; the
  committed abstract and timing models are route-10's, equal to route-11's.
- CI runs every step, the formal proofs included, in 8 to 10 minutes (498 s
  at 5d749e9; 618 s at 92d7249 beside two layout builds; 628 s at 29040ca; 764 s at 3c5ec1d with 4 jobs beside a layout build; 573 s at 5bc9708), and fails when a
  sign-off step fails.

Open:

- `scan_clk` into the core tree, 3.401 ns against 3.0 ns in route-11 (3.358
  in route-6, best 3.290 in route-5). It shares the core register tree below the mux (about
  1.8 to 2.2 ns); three attempts at a shallower tree missed (runs `cts-2`,
  `cts-4`, `cts-8`).
- Words accepted in the three `fmt_clk` edges before `s_axis_tready` closes
  on a `core_rst_n` are lost without a response (finding 23, as specified).

Known weaknesses:

- The routed repair's `repair_design` times new nets on wire-load models and
  can leave weak buffers that the next round must split again.
- The cause of the DRT-1231 stop was not found: the registers named had not
  moved and their nets were unchanged. The repair works round it by taking
  those nets up, one more on each try. Route-6 needed two tries and route-7
  three, on two different pins, so a round now tries up to six times.
- `test_misaligned_pps` can meet a grid 1PPS at frame position 37, the gap
  mended in `test_cut_frame`; no seed from 1 to 40 reaches it.
- The unit benches run at 64, 128 and 256 channels. At 64 channels the
  vectors enable 16 tones, the count that leaves the readout 48 free read
  cycles a frame (Baoding-PCAL design plan, Memories), and no bench enables more tones
  there, though the configuration accepts up to 80.
- `make ci` at 92d7249 failed once in synthesis: the flow's `mem_dump.py`
  could not parse the `mem.json` that Yosys had just written, which parsed
  afterwards. The cause was not found, and the next run passed.
- The equivalence proof of surviving mutant 95 rests on the tag reaching the
  accumulator changing only at a frame start, which the FFT and the tone
  selector meet by reading, not by proof.

## RTL changes after the freeze

The RTL was frozen at commit c1eb89f. It changed twice since, each time for a
review finding, with the reason in the commit and in `runs/`: in be068b9 for
finding 21 (the reset handshake, `runs/reset-handshake.rst`), and in dc7dbdb
for finding 24 (the events of dropped frames go to the integration that owned
them, `runs/dropped-frame-events.rst`).

## Hand-off views

`make views` builds the views of the final database into
`build/pcal/handoff/`. `make views-commit` copies the abstract and the timing
models into `views/`, where the sign-off `rebuilt` check holds them equal to
the build. `doc/integration.rst` tells the integrator how to place and hook up
the four instances.

| View | File | Committed |
|---|---|---|
| GDS | `pcal.gds` | no |
| Abstract, with the met5 supply straps as pins | `pcal.lef` | `views/pcal.lef` |
| Timing models at ss, tt and ff | `pcal_ss.lib`, `pcal_tt.lib`, `pcal_ff.lib` | `views/` |
| Netlist, without and with supply pins | `pcal.v`, `pcal_power.v` | no |
| Parasitics at ss, tt and ff | `pcal_ss.spef`, `pcal_tt.spef`, `pcal_ff.spef` | no |
| Constraints of each mode | `pcal_func.sdc`, `pcal_shift.sdc` | no |

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts and OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the sign-off command `signoff`, which the project
needs for its sign-off. The sky130hd kit and its SRAM macros are read from
`$PDK_ROOT`, never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI, in an empty `build/ci`: unit benches, model tests, the sign-off function checks (lock, design, bench, coverage, mutants), the formal proofs, synthesis and the flow through placement without timing, the floorplan and scan check with its fault run, and the early, crossings and structure checks on the placed database |
| `make test` | unit benches, model tests and the check that the committed test cases match their generator |
| `make place` | synthesis and the layout stages through detailed placement, with timing reports in both modes |
| `make cts`, `make groute`, `make route`, `make eco`, `make final` | the clock tree, global routing (with the congestion map), detailed routing, the clock gate drivers and the repair rounds on the routed database, and fill, extraction, GDS and reports |
| `make signoff` | builds to GDS with the tree-stage reports, builds the hand-off views, runs `signoff run signoff/pcal.toml`, then the own checks: targets, timing models, scan flush and four-state check on the final netlist, each with its fault run |
| `make views`, `make views-commit` | the hand-off views of the final database, and the copy of the abstract and timing models into `views/` |
| `make check-model`, `make check-model-fault` | each timing model against flat timing of the netlist and SPEF, and its fault run |
| `make formal` | the formal harness of the FIFO reset handshake (SymbiYosys): the unbounded proof by k-induction, the bounded check and cover, in CI |
| `make formal-mutants` | proofs that the two surviving control mutants are equivalent to the design at every output of their unit, with three runs that must fail, in CI |
| `make check-targets`, `make check-targets-fault` | the own target check on the reports, and its fault run |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make check-x`, `make check-scan` | the four-state check after reset, and the scan flush through every chain |

Build results go to `build/`, which may be a link to a cache folder. A stage is
rerun when the content of its inputs changes. The layout stages run with 8
OpenROAD threads (`THREADS`). They are meant to repeat exactly at that count.
Up to placement they did (routes 6 and 7), and the tree stage's mirroring did
not, so it is left out since 796cd40. Since then two builds repeated each
other from placement to the hand-off views (route-8). A full build to
GDS takes about three and three-quarter hours (route-11: 3 hours 45 minutes, of
which 58 minutes of global placement, 73 of detailed routing and 36 of the
clock gate drivers), and `make signoff` about another hour and a half
(route-11: 5 hours 14 minutes in all).

`make ci` empties `build/ci`, builds there and runs its independent steps side
by side, up to six at once (`CI_JOBS`), each at its own thread count. Its
placement is not timing-driven (`TIMING_DRIVEN=0`). Global placement then works
for wire length alone, and the repair after it runs without wire parasitics.
CI judges the constraints, the macros, the supplies and the scan chains, not
timing, so the timing reports of a CI build say nothing about closure. The
setting is written into the checksums of the two stages, so a CI database is
never taken for a release one, while `make place` and `make signoff` keep the
timing-driven placement. `make ci` takes 8 to 10 minutes, where the timing-driven
placement alone takes 45.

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
| `runs/` | the table of runs and a record of each run that decided something |

## Open items in sign-off terms

`signoff/pending` lists each miss with its figure and run. The rows keyed
`pcal:CHECK:ITEM` are the sign-off command's; the others are the project's own
targets, measured by `scripts/check_targets.py`. The design is not signed off
while any row stands.
