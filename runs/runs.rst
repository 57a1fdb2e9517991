Runs
====

One row for each run of the layout flow that decided something. Setup figures
are at ss (1.60 V, 100 C) with 5% derates and 0.4 ns uncertainty, hold at ff,
both from OpenROAD on the run's own database, with ideal clocks before the
clock tree. Area is standard-cell area without taps and end caps. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - RTL between 3555be6 and c1eb89f (uncommitted state)
     - detailed placement
     - +1.707 (core_clk), +7.693 (scan_clk)
     - 0
     - +0.124
     - -
     - -
     - 602,074
     - ``place-1.rst``
   * - place-2
     - RTL of c1eb89f, flow of the commit that adds this table
     - detailed placement
     - +1.884 (core_clk), +7.693 (scan_clk)
     - 0
     - +0.105
     - -
     - -
     - 653,325
     - ``place-2.rst``
   * - place-3
     - commit 672be14 (RTL of c1eb89f, flow of b466e6a)
     - detailed placement
     - +1.884 (core_clk), +7.693 (scan_clk)
     - 0
     - +0.105
     - -
     - -
     - 653,367
     - ``place-3.rst``
   * - route-1
     - place-3 database, stage scripts of a694f40
     - GDS, extracted
     - +0.640 (core_clk), +7.335 (scan_clk)
     - 0
     - +0.052
     - 0
     - 0
     - 712,551
     - ``route-1.rst``
   * - route-2
     - place-3 database, stage scripts of c5007b8 and ad90cd0
     - GDS, extracted
     - +0.805 (core_clk), +6.489 (scan_clk)
     - 0
     - +0.077
     - 0
     - 0
     - 702,800
     - ``route-2.rst``
   * - route-3
     - full build at commit 6e35069
     - GDS, extracted
     - +0.911 (core_clk), +7.414 (scan_clk)
     - 0
     - +0.021
     - 0
     - 0
     - 709,601
     - ``route-3.rst``
   * - route-4
     - route-3's netlist, flow of 86c4071 (new outline, route-3's clock tree)
     - GDS, extracted
     - +0.989 (core_clk), +7.136 (scan_clk)
     - 0
     - +0.042
     - 0
     - 0
     - 717,645
     - ``route-4.rst``
   * - route-5
     - make signoff from a clean checkout of bc5d89e (release 1.0)
     - GDS, extracted, sign-off
     - +0.495 (fmt_clk), +1.493 (core_clk), +7.066 (scan_clk)
     - 0
     - +0.082
     - 0
     - 0
     - 722,179
     - ``route-5.rst``
   * - route-6
     - make signoff from a clean checkout of dc7dbdb (release 1.0), the repair and later stages of baeb8af
     - GDS, extracted, sign-off
     - +1.399 (core_clk), +4.916 (fmt_clk), +7.566 (scan_clk)
     - 0
     - +0.084
     - 0
     - 0
     - 714,962
     - ``route-6.rst``
   * - route-7
     - make signoff from a clean checkout of f2b7143 (release 1.0), one uninterrupted command
     - GDS, extracted, sign-off (rebuilt failed: the layout did not repeat route-6's)
     - +1.358 (core_clk), +4.934 (fmt_clk), +7.561 (scan_clk)
     - 0
     - +0.082
     - 0
     - 0
     - 715,406
     - ``route-7.rst``
   * - route-8
     - two builds of 796cd40 side by side in different folders, resumed by make after a stop in detailed routing
     - GDS, extracted, hand-off views; the sign-off command on the first build at ac40490 (record failed: run without --record)
     - +1.391 (core_clk), +5.008 (fmt_clk), +7.624 (scan_clk)
     - 0
     - +0.086
     - 0
     - 0
     - 717,050
     - ``route-8.rst``
   * - route-9
     - make signoff from a clean checkout of ac40490, one uninterrupted command
     - GDS, extracted, sign-off: SIGNOFF PASS; own check-targets missed (core_clk insertion and skew, scan_clk)
     - +1.391 (core_clk), +5.008 (fmt_clk), +7.624 (scan_clk)
     - 0
     - +0.086
     - 0
     - 0
     - 717,050
     - ``route-9.rst``
   * - route-10
     - flow of the commit that adds flow/clock_trim.tcl, on a copy of route-8's build: the repair stage and every stage after it
     - GDS, extracted, hand-off views
     - +1.389 (core_clk), +5.002 (fmt_clk), +7.576 (scan_clk)
     - 0
     - +0.087
     - 0
     - 0 (sign-off DRC on its build at 3a87d80)
     - 718,657
     - ``route-10.rst``
   * - route-11
     - make signoff from a clean checkout of 888afd3, one uninterrupted command
     - GDS, extracted, sign-off: SIGNOFF PASS; own check-targets missed (scan_clk alone)
     - +1.389 (core_clk), +5.002 (fmt_clk), +7.576 (scan_clk)
     - 0
     - +0.087
     - 0
     - 0
     - 718,657
     - ``route-11.rst``
   * - route-12
     - make signoff from a clean checkout of 3b3d830 (release 1.1), one uninterrupted command
     - GDS, extracted, sign-off: SIGNOFF PASS; own check-targets missed (scan_clk alone); layout equal to route-11's
     - +1.389 (core_clk), +5.002 (fmt_clk), +7.576 (scan_clk)
     - 0
     - +0.087
     - 0
     - 0
     - 718,657
     - ``route-12.rst``
   * - route-13
     - make signoff from a clean checkout of 47a29cf (the readout's dropped-count change), one command; sign-off command again at 255eead with its views
     - GDS, extracted, sign-off: SIGNOFF FAIL on one hold item (shift, ff, scan_in[1], -0.005 ns) and, at 47a29cf, on rebuilt; own check-targets missed (scan_clk alone)
     - +1.111 (core_clk), +5.131 (fmt_clk), +7.567 (scan_clk)
     - 0
     - +0.080 (sign-off: -0.005)
     - 0
     - 0
     - 725,949
     - ``route-13.rst``
   * - route-14
     - layout of 6411eb9 (port references as sign-off takes them, the clock walk without dummy loads, the readout's response change) from a clean checkout with an empty build; make signoff at 270baf2 with its views, on the same build
     - GDS, extracted, sign-off: SIGNOFF PASS; own check-targets missed (scan_clk alone, pending)
     - +1.014 (core_clk), +5.054 (fmt_clk), +7.637 (scan_clk)
     - 0
     - +0.083 (sign-off: +0.082)
     - 0
     - 0
     - 720,694
     - ``route-14.rst``
   * - route-15
     - layout of 977c70b (route-14's design with 64 groups of spare cells) from a clean checkout with an empty build; make signoff at 5295056 on the same build, views not committed, no record
     - GDS, extracted, sign-off: 30 checks passed, record failed (excepted endpoints 699 against 687); own check-targets missed scan_clk (pending) and core_clk insertion (3.523 ns against 3.5)
     - +1.123 (core_clk), +5.087 (fmt_clk), +7.608 (scan_clk)
     - 0
     - +0.080 (sign-off: +0.080)
     - 0
     - 0
     - 730,846
     - ``route-15.rst``
   * - route-16
     - route-15's build with the clock trim stage of 6945741 (late SRAM pad stage taken up), from 5_3_eco on; make signoff-base --record at 877d05c on the same build, views committed in 877d05c; release 1.4
     - GDS, extracted, sign-off: SIGNOFF PASS, 30 checks; own check-targets missed scan_clk alone (pending)
     - +1.178 (core_clk), +5.087 (fmt_clk), +7.607 (scan_clk)
     - 0
     - +0.082 (sign-off: +0.082)
     - 0
     - 0
     - 730,807
     - ``route-16.rst``
   * - route-17
     - clean checkout of f957e92 with an empty build/, make THREADS=8 final (a first attempt at 6f29b76 stopped in global routing on 81 overflows at u_acc_0); views committed in 3dd4ca6; make signoff --record at 3dd4ca6 failed power and ir (workload run renamed), at e178874 passed; release 1.5
     - GDS, extracted, sign-off: SIGNOFF PASS, 30 checks; own check-targets missed scan_clk alone (pending)
     - +1.398 (core_clk), +5.234 (fmt_clk), +7.606 (scan_clk)
     - 0
     - +0.082 (sign-off: +0.081)
     - 0
     - 0
     - 741,975
     - ``route-17.rst``
   * - route-18
     - clean checkout of 7d8a58c (the restart mend) with an empty build/, make THREADS=8 final; stopped by the session's end in repair round 1 and finished in the same build at 78162dc from the clock gate drivers on; views committed in 04b8d3d; make signoff --record at 04b8d3d passed; release 1.6
     - GDS, extracted, sign-off: SIGNOFF PASS, 30 checks; own check-targets missed scan_clk alone (pending)
     - +1.173 (core_clk), +4.818 (fmt_clk), +7.557 (scan_clk)
     - 0
     - +0.090 (sign-off: +0.090)
     - 0
     - 0
     - 747,361
     - ``route-18.rst``

Runs of the function checks (bench, mutants, coverage) are recorded in
``function-1.rst``.

Trial runs after placement, in a scratch folder and not rebuilt by any commit,
are recorded in ``route-trial.rst``: clock tree, repair, global route with no
overflow, and detailed route with 0 markers, with the insertion delay of
core_clk (5.8 ns against 3.5 ns) missed.

Attempts at the clock tree stage alone, on route-3's placement and then on the
new outline, are recorded in ``cts-1.rst`` to ``cts-20.rst``, each with the
stage-by-stage paths of its earliest and latest sinks in a folder of the same
name. Their figures are on the placement estimate at ss, judged by
``scripts/check_targets.py --stage 4_cts``. The structural attempt at
``scan_clk`` into the core tree, on route-11's placement, is recorded in
``cts-21.rst`` to ``cts-26.rst``, each folder with the change to
``flow/clock_tree.tcl`` as ``clock_tree.diff``; none met the budget and none
was routed. A planned core trunk was budgeted on paper in
``cts-27.rst``, with the script's full output and the register positions that
it read in ``cts-27``; it did not add up, and nothing was run.

A trial of the ``CONTROL.swap_iq`` ECO on route-15's routed database, mapped
and routed by hand outside make and stopped by four antenna violations, is
recorded in ``swap-iq-trial.rst``. A trial that took up the pad buffer of
route-15's late SRAM clock pin, and its control, found that a database read
back from the routed DEF is timed without the parasitics of 2,002 of its nets
and pins, so neither its figures nor the ECO's final stage as written can be
trusted (``sram-pad-trial.rst``).

The hand-off constraints at each corner, and the sign-off run of release 1.3
on route-14's build, are recorded in ``handoff-corners.rst``.

The feed points of the IR check are recorded in ``power-sources-1.rst``, and
the account of release 1.0 and of routes 6 to 11 in ``history.rst``. Every
release, the last release's figures in full, the closed items and the known
weaknesses are in ``releases.rst``, and the times of ``make ci`` and of a
layout build in ``ci.rst``.
