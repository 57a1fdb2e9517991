route-6: release 1.0, make signoff on the RTL of review finding 24
====================================================================

This run is the release build: ``make signoff SIGNOFF_ARGS=--record`` from an
empty ``build/`` in a clean checkout of commit dc7dbdb (the RTL change of
review finding 24), at 8 OpenROAD threads. It started at 14:21 and reached
detailed routing with no overflow and 0 markers at 16:25 (2 hours 4 minutes).

The command then stopped in its first routed repair round, and it was run
three more times in the same ``build/``, each time from the routed database,
after a change to the repair script (see Repair rounds). Each later commit
changes only files that no stage before the repair reads (the testbench, unit
benches, formal harnesses, CI, documents and ``signoff/pending``), and the
content checksums of ``make`` rebuilt the repair and every stage after it and
nothing before. The stages up to detailed routing are those of dc7dbdb, the
repair and all after it are those of baeb8af, and the sign-off command read
the testbench and pending list of baeb8af.

Synthesis gave 90,235 cells with the nine SRAMs (90,142 in route-5), and the
sign-off command counts 90,226. The outline, sized from the cells with their
scan flip-flops, is one site wider than route-5's: 2882.82 x 1800.64 um
(5.191e6 um2, 1.601), with the floorplan at 46.03%.

Placement and routing
---------------------

Global routing had no overflow; ``congestion.png``: median 0.31, 99th
percentile 0.92, worst 1.04 on 21 gcells, as in route-5. Detailed routing and
its antenna rounds ended with 0 markers. Worst slack at ss from the flow, by stage:

=====================  =========  =========
Stage                  Setup      Hold
=====================  =========  =========
Placement              +2.14      +0.08
Clock tree             +1.92      +0.10
Global route           +0.52      +0.09
Repair round 1         +1.395     +0.059
Repair round 2         +1.399     +0.084
=====================  =========  =========

Repair rounds
-------------

The first round split one net for slew, buffered two nets for fanout and added
three hold buffers, all far from ``u_accumulator``. Its detailed_route then
stopped with::

   [ERROR DRT-1231] Pin u_accumulator/s2_valid$_DFF_PN0_/RESET_B does not have access point

That register had not moved, its reset net (``net8266``, 28 pins) was
unchanged, and no changed cell lay within 30 um of it (checked on a copy of
the round stopped before routing). Two changes to the script did not serve:

- taking up, with the changed nets, the nets of the cells within 2 um of each
  changed cell, and on the error those within 10 um and of every cell on a
  changed net, then routing again in the same session. The second
  ``detailed_route`` routed over the first one's partial result (19,906
  violations at 60% of its first iteration, against 52 before the error) and
  was stopped;
- taking up the wider set (234 nets) before the only ``detailed_route``. The
  same error came at the same pin.

The script now reads the pins of DRT-1231 from the round's log and runs the
round again from its input in a new session, with those pins' nets taken up
as well (at most three tries). With ``net8266`` taken up, round 1 routed with
0 markers.

``5_3_eco_rounds.txt``::

   round 1 on 5_2_route: repaired, 2 slew and capacitance violations, setup 1.3954 ns, hold 0.0586 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3986 ns, hold 0.0844 ns

Clock tree
----------

The tree script is unchanged since route-5 (``6_final_clock_*``, extracted
parasitics, ss):

======================  ===============  ===============  =========
Tree                    route-5          route-6          Limit
======================  ===============  ===============  =========
core_clk insertion      3.369            3.430            3.5
core_clk skew           0.403            0.438            0.6
adc_clk / fmt_clk       1.21 / 1.96      1.17 / 2.01      3.0
scan_clk, core tree     3.290            3.358            3.0
scan_clk, adc tree      2.490            2.663            3.0
scan_clk, fmt tree      2.832            2.805            3.0
clock-pin slew, tt      103 ps           108 ps           150 ps
======================  ===============  ===============  =========

``scan_clk`` into the core tree misses its limit by 0.36 ns, as it did in
route-5 (pending row). ``4_cts_clock_paths_*_slow.txt`` and
``6_final_clock_paths_*_slow.txt`` break the earliest and latest paths down by
stage at the tree stage and after routing.

Sign-off
--------

The sign-off command of ``make signoff`` ended::

   SIGNOFF OPEN pcal (not signed off): 29 passed; open: rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` was open on a pending row, because ``views/`` still held route-5's
abstract and timing models: a run can commit its own views only after it has
built them. Every other check passed, among them ``electrical`` (0 pins over
slew, capacitance or fanout at any corner in either mode; 11 pins in route-5),
``bench``, ``gatesim``, ``coverage`` (99.90% of lines, 99.91% of branches) and
``mutants`` (30 of 30, 18 of 20 control), which route-5 left open for review
finding 24, and ``slack`` at every corner of both modes:

=====================  ==============  ==============
Worst slack (ns)       func            shift
=====================  ==============  ==============
Setup, ss              +1.398          +7.523
Hold, ss               +0.135          +0.440
Hold, tt               +0.194          +0.194
Hold, ff               +0.099          +0.082
=====================  ==============  ==============

Power on the workload is 152.4 mW (54.8 mW SRAM, 26.8 mW clock), the static
IR drop 0.436% of VPWR (7.85 mV), 0.430% of VGND.

The own checks of ``make signoff``: the target check missed one of 33 targets,
``scan_clk`` into the core tree (``targets.txt``); its fault run refused all 12
planted faults, which route-5 could not run for want of tree-stage reports.
The timing models of ss, tt and ff agree with flat timing of the netlist and
SPEF within 5 ps at all 436 figures each (largest +2.97 ps), and the model
check refused both planted faults. The scan flush passed through all eight
chains (1211 or 1212 registers and one lockup latch each), the four-state
check after reset passed on the synthesized and final netlists, and each
refused its fault. ``make signoff`` ended at 18:56 with::

   signoff: FAIL on
     check-targets

Views and the second sign-off run
---------------------------------

The abstract and timing models that route-6's ``make signoff`` wrote were
committed to ``views/`` in 7b72773, and the pending row of ``rebuilt`` was
removed. The sign-off command was then run whole (``signoff run
signoff/pcal.toml --record``) on route-6's build in a clean checkout of
7b72773, which changes no input of the layout.
That run ended at 19:18, 39 minutes after it started::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` holds its recorded figures, ``signoff-7b72773.txt`` its
summary and ``worst_paths.txt`` the worst setup and hold path of each mode and
corner. Of its 99 figures, 98 equal those of the first run; the bench's run time
(11.2 s against 12.4 s) differs.

Not done: one uninterrupted ``make signoff`` from a clean checkout of the
release commit. With the committed views equal to this build's and the flow
repeating exactly at 8 threads, it would be expected to end SIGNOFF PASS, with
``make signoff`` failing only on the ``scan_clk`` insertion target; that is
not yet seen.

Route-7 then ran it, and the layout did not repeat this one's: the tree stage's
mirroring turned other cells, and ``rebuilt`` failed (``route-7.rst``).
