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

![Routed layout of release 1.3, run route-14](runs/route-14/layout.png)

## Targets and results

The last release is release 1.3, commit c7ddd17, with the layout of run
route-14. Timing, power and check figures are the sign-off command's
([summary](runs/route-14/signoff.txt), [record](runs/signoff.csv)), and
clock, utilization and hold-buffer figures the own target check's
([targets](runs/route-14/targets.txt)). Figures that involve the typical-only
SRAM timing model are estimates. [runs/releases.rst](runs/releases.rst) has
them in full.

| Target | Specification | Release 1.3 | Run |
|---|---|---|---|
| Setup at ss, `func` / `shift` | slack >= 0 | +1.013 / +7.637 ns | route-14 |
| Hold, both modes, every corner | slack >= 0 | +0.082 ns (ff) | route-14 |
| Throughput / tone updates | 1 sample a cycle / 1 a tone a frame | 1.0 / 1.0 | route-14 |
| Sample-to-accumulator latency | <= CHANNELS + 48 = 176 | 173 cycles | route-14 |
| Die area, aspect | 5.09e6 to 5.30e6 um2, 1.58 to 1.62 | 5.191e6 um2, 1.601 | route-14 |
| Utilization at the floorplan | 46% | 46.04% | route-14 |
| Skew per domain at ss, SRAM pins included | <= 0.6 ns | 0.424 ns | route-14 |
| Insertion delay at ss, `func` | 3.5 ns `core_clk`, 3.0 ns others | 3.469 ns `core_clk` | route-14 |
| Insertion delay at ss, `shift` | 3.0 ns | **missed**, 3.422 ns | route-14 |
| Clock-pin slew at tt | <= 150 ps | 103 ps | route-14 |
| Slew, capacitance and fanout | SDC limits | pass | route-14 |
| Hold buffers | < 8% of cell area | 0.35% | route-14 |
| Static IR drop per rail | <= 3% | 0.45% | route-14 |
| Power on the workload | - | 153.6 mW | route-14 |
| DRC, LVS, antennas, routing | clean | pass | route-14 |
| Equivalence, testbench, gate-level runs | proved, every run passes | pass | route-14 |
| Line / branch coverage | >= 90% | 99.80 / 99.66% | route-14 |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 90% | route-14 |
| Synthesized cells | 91,000 | 90,234 | route-14 |

## Closed and open

`make signoff SIGNOFF_ARGS=--record` from a clean checkout of c7ddd17 on
route-14's build ended **SIGNOFF PASS** from the sign-off command (30 checks,
[record](runs/handoff-corners.rst)). Of the own checks only `check-targets`
misses, on the one row of `signoff/pending`, so the design is not signed off.
That row is `scan_clk` into the core tree, 3.422 ns against 3.0 ns at ss,
which five attempts missed ([cts-27](runs/cts-27.rst) is the last).
Design-review finding 23 stays open as specified. Words accepted in the three
`fmt_clk` edges before `s_axis_tready` closes on a `core_rst_n` are lost
without a response.

### Spare cells and the `swap_iq` ECO (releases 1.4 and 1.5, not cut)

Run route-15 ([record](runs/route-15.rst)) is release 1.3's design with 64
groups of spare cells (960 cells, 1.05% of the cell count) placed after
global placement, tied and in the scan chains; the floorplan check in CI
covers them. On its layout the sign-off command passed 30 checks and
failed only `record`, which holds release 1.3's figures (699 excepted
endpoints against 687; run without `--record`). The layout misses
`core_clk` insertion at ss, 3.523 ns against 3.5 ns, which route-14 met: its
latest sink is now an SRAM clock pin. So it is not release 1.4 yet.
[This picture](runs/route-15/layout_spares.png) marks the spare groups.

The change `CONTROL.swap_iq` is written as patches in `eco/swap_iq/` to a copy
of the RTL, model and testbench (`make eco-source`). On the patched copy the
bench passes all 12 runs, coverage is 99.80% of lines and 99.66% of
branches, and 30 of 30 mutants and 18 of 20 control mutants are caught (CI
runs these checks). A scripted metal-only ECO (`flow/eco_swap_iq.tcl`,
`flow/eco_route.tcl`) mapped it onto 25 spares, and the sign-off command's
equivalence check passed on a trial placement. On route-15's routed database
four long sample nets still break the met2 side-area antenna rule
([trial](runs/swap-iq-trial.rst)), so the ECO layout is open. Its final
stage reads the routed DEF back into a new database, which a control showed
to be timed without the parasitics of 2,002 nets and pins
([record](runs/sram-pad-trial.rst)); that stage must be rewritten.

[runs/releases.rst](runs/releases.rst) gives the earlier releases, every
closed item with its evidence, and these known weaknesses in full:

- Port budgets in the repair sessions count from the ff register.
- The hand-off SDC and sign-off take reference registers on different
  extractions.
- The top-level testbench no longer reaches the readout's `DISCARD` state.
- The routed `repair_design` times new nets on wire-load models.
- The cause of the DRT-1231 stop was not found.
- No seed makes `test_misaligned_pps` wait for a grid 1PPS.
- At 64 channels, few packets have a fixed outcome at 60 and 64 tones.
- The tag rule behind the proof of mutant 95 is checked, not proven.
- The `swap_iq` bench checks a write in mid-traffic per integration, so it
  cannot tell an exchange at the filter's input from one at its output.

## Building

The tools come with the machine: OpenROAD-flow-scripts, OpenROAD, Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and the sign-off command `signoff`, which the project needs
for its sign-off. The sky130hd kit and its SRAM macros are read from
`$PDK_ROOT`, never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI, in an empty `build/ci` ([steps and times](runs/ci.rst)) |
| `make test` | unit benches, model tests, test cases against their generator |
| `make place` | synthesis and layout to detailed placement, timing of both modes |
| `make cts`, `groute`, `route`, `eco`, `final` | clock tree, global routing and congestion map, detailed routing, clock gate drivers and routed repair, then fill, extraction, GDS, reports |
| `make signoff` | GDS, views, IR feed points, `signoff run signoff/pcal.toml`, then the own checks and their fault runs |
| `make views`, `views-commit` | hand-off views in `build/pcal/handoff/` (see the Integration document), and the abstract and timing models copied into `views/` |
| `make formal`, `formal-mutants` | proofs (SymbiYosys) of the FIFO reset handshake and the two surviving control mutants |
| `make check-targets`, `check-model`, `check-scan`, `check-x`, `flow-check` | target check on the reports, models against flat timing, scan flush through every chain, four-state check after reset, placed floorplan and scan targets |
| `make eco-source`, `eco-model`, `eco-synth`, `eco-layout` | the ECO's patched copy, its model tests, its synthesis, and its layout on the final database |
| `make power-account` | a sign-off run's power by group and by unit |
| `make check-power-sources`, `power-sources-update` | IR feed points of `signoff/pcal.toml` against the floorplan, and their rewrite |

`.ci/run` installs make, numpy and pytest, stops unless `yosys`, `openroad`,
`verilator`, `iverilog`, `klayout`, `signoff` and `sha256sum` are installed,
and runs `make ci`, which takes 5 to 10 minutes with placement that is not
timing-driven. It last passed every step at 5f88e6b, from a clean clone with
an empty `HOME`, in 379 s.

Build results go to `build/`, which may be a link to a cache folder. A stage
is rerun when the content of its inputs changes. The layout stages run with 8
OpenROAD threads (`THREADS`) and repeat exactly at that count.

`signoff/pending` lists each miss with its figure and run. Rows keyed
`pcal:CHECK:ITEM` are the sign-off command's, and the others are the
project's own targets, measured by `scripts/check_targets.py`. The design is
not signed off while any row stands.
