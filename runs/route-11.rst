route-11: make signoff from a clean checkout of 888afd3
=======================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` as one command, from an
empty ``build/`` (a new cache folder) in a clean checkout of 888afd3 at
``/work/wt-rel11``, at 8 OpenROAD threads. Commit 888afd3 carries the flow with
the clock gate drivers (``flow/clock_trim.tcl``, since 3a87d80) and route-10's
abstract and timing models in ``views/``. The run started at 08:20 and shared
the machine for 13 minutes with one ``make ci`` at low priority, at the end of
global placement.

Repeat of route-9 and route-10
------------------------------

Every database from the floorplan to detailed routing (``2_floorplan.odb``
to ``5_2_route.odb``, global routing included) is byte-equal to route-9's. From
the clock gate drivers on, ``5_2_trim.odb``, ``5_3_eco_1.odb``,
``5_3_eco_2.odb``, ``5_3_eco.odb`` and ``6_final.odb`` are byte-equal to
route-10's, which was built from a copy of route-8's routed folder. The step
and the repair rounds printed the same lines::

   clock_trim: 58 of 100 gates over 0.30 ns get a clkbuf_16 driver
   round 1 on 5_2_trim: repaired, 47 slew and capacitance violations, setup 1.3890 ns, hold 0.0752 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3890 ns, hold 0.0869 ns

The command's verdict
---------------------

The sign-off command, run whole on the build in the same ``make signoff``,
ended::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` passed against the committed views, which route-10's build had
made. ``record`` had nothing to compare, since the run wrote its 19 figures to
``runs/signoff.csv``, which is committed from this run in place of route-9's.
Against route-9 the setup slack is 2 ps lower (+1.389 ns), the hold slack 8 ps
lower (+0.079 ns, ``shift`` at ff, a ``scan_in`` port), and the cell area
1,607 um2 higher, from the 58 clock gate drivers and the repairs after them;
power (152.5 mW) and wire length change by less than 0.02%. The figures equal
the ones that the sign-off command printed on route-10's build
(``route-10.rst``), and ``route-11/worst_paths.txt`` differs from route-10's
only in the folder it names.

Own checks
----------

``make signoff`` failed on ``check-targets`` alone. Its report equals
route-10's: 1 of 33 targets missed, ``scan_clk`` into the core tree (3.401
against 3.0 ns at ss, in signoff/pending after three attempts). ``core_clk``
insertion delay (3.468 against 3.5 ns) and skew (0.477 against 0.6 ns, both
modes) are met, which route-9 missed. The other checks printed::

   check-targets-fault: PASS, the judge refused all 12 faults
   check-model: PASS, every model of ss, tt, ff agrees with flat timing within 5.0 ps
   check-model-fault: PASS, the check passed the clean copy and refused all 2 faults
   check-scan: PASS
   check-x: PASS
   check-scan-fault: FAIL, as it must
   check-x-fault: FAIL, as it must
   signoff: FAIL on
     check-targets
   make signoff exit 2 after 18856 s

The congestion map (``route-11/congestion.png``, written afterwards by
``make groute`` from the run's own global route) equals route-9's.

The command took 18,856 s (5 hours 14 minutes) from start to end without a
stop, 33 minutes more than route-9: the clock gate driver step took 36 minutes,
most of it routing 553 nets again.
