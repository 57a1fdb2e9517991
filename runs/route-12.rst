route-12: the release run of release 1.1
=========================================

This run is ``make signoff SIGNOFF_ARGS=--record`` as one command, from an
empty ``build/`` (a new cache folder) in a clean checkout of 3b3d830 at
``/work/wt-rel12``, at 8 OpenROAD threads. Commit 3b3d830 is route-11's flow
(888afd3) with the IR check's feed points written from the floorplan database
and checked in ``make signoff`` and CI (``power-sources-1.rst``); nothing that
the layout stages read changed. The run started at 17:29 and ended after
10,432 s (2 hours 54 minutes), with ``make signoff exit 2``. In its first 40
minutes it shared the machine with the tree-stage runs cts-23 to cts-26 of the
structural attempt, with one ``make ci`` (323 s) that had started just before
it, and with one ``make ci`` at low priority (376 s) during the clock tree and
global routing.

It was run with ``--record`` and not ``--release``, because the own target
``insertion_delay_scan_clk`` stands in ``signoff/pending`` after the attempt
of cts-21 to cts-26.

Time by stage
-------------

============================================  ==========
Stage                                         Minutes
============================================  ==========
Synthesis and floorplan                       1.5
Global placement                              32
Scan stitching, repair, detailed placement    2.5
Clock tree and its repair                     5
Global routing                                8
Detailed routing                              40
Clock gate drivers, routed again              20
Repair rounds on the routed database          13
Final stage, GDS, extraction and reports      10
Hand-off views                                6
IR feed-point check and its fault run         1
Sign-off command                              25
Own checks and their fault runs               15
============================================  ==========

Repeat of route-11
------------------

Every database from the floorplan to the final stage is byte-equal to
route-11's except the global routes: ``2_floorplan.odb``,
``3_1_global_place.odb``, ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_2_trim.odb``, ``5_3_eco.odb``, ``6_final.odb`` and
``final.v`` are equal, and ``5_1_grt.odb`` differs in its bytes, as in
route-8, while the detailed routing built from it is equal. The synthesized
netlist differs only in the source paths of its attributes, which name the
checkout. The clock gate step and the repair rounds printed route-11's
lines::

   clock_trim: 58 of 100 gates over 0.30 ns get a clkbuf_16 driver
   round 1 on 5_2_trim: repaired, 47 slew and capacitance violations, setup 1.3890 ns, hold 0.0752 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3890 ns, hold 0.0869 ns

Every flow report in ``route-12/`` equals route-11's, the layout picture and
the congestion map included. Of the hand-off views, the abstract, the three
timing models, both netlists and both constraint files are byte-equal to
route-11's and the abstract and models to the committed ``views/``; the SPEF
files differ in their date line, and the GDS in 2,034 bytes, while its
layout is equal (KLayout's layout comparison of the two files).

The command's verdict
---------------------

The sign-off command ended::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` passed against the committed views. ``record`` wrote its 19
figures to ``runs/signoff.csv``, which came out byte-equal to the committed
file (route-11's), so the checkout stayed clean. Before and after, against
route-11:

==================================  ==========================  ==========================
Figure (sign-off command)           route-11                    route-12
==================================  ==========================  ==========================
Setup slack, ``func`` / ``shift``   +1.389 / +7.554 ns          +1.389 / +7.554 ns
Hold slack, ``func`` / ``shift``    +0.087 / +0.079 ns (ff)     +0.087 / +0.079 ns (ff)
IR feed points per rail             128 ``VPWR``, 130 ``VGND``  130 and 130
Static drop, ``VPWR``               7.86 mV (0.44%)             8.10 mV (0.45%)
Static drop, ``VGND``               7.74 mV (0.43%)             8.02 mV (0.45%)
Power on the workload               152.5 mW                    152.5 mW
Cell area                           718,657 um2                 718,657 um2
==================================  ==========================  ==========================

The drop is the only figure that moved, and it moved with the feed points:
the release run, with the activity of the full run, gives the same 8.10 and
8.02 mV as the ``ir`` check run alone on route-11's database with the new
table (``power-sources-1.rst``).

Own checks
----------

``make signoff`` failed on ``check-targets`` alone. Its report equals
route-11's: 1 of 33 targets missed, ``scan_clk`` into the core tree (3.401
against 3.0 ns at ss), which stands in ``signoff/pending``. The other checks
printed::

   power_sources: PASS, the table in signoff/pcal.toml equals build/checks/power_sources/power_sources.toml
   check-power-sources-fault: FAIL, as it must
   check-targets-fault: PASS, the judge refused all 12 faults
   check-model: PASS, every model of ss, tt, ff agrees with flat timing within 5.0 ps
   check-model-fault: PASS, the check passed the clean copy and refused all 2 faults
   check-scan: PASS
   check-x: PASS
   check-scan-fault: FAIL, as it must
   check-x-fault: FAIL, as it must

The congestion map is built by ``make groute``, which ``make signoff`` does
not call; it was built in the same folder after the run, from the run's
global routes, and equals route-11's.

``route-12/`` holds the layout picture, the congestion map, the flow's timing
and clock reports, the stage-by-stage clock paths at the tree stage and after
routing, the clock gate and repair reports, the own target check, the
sign-off summary and its worst paths.
