route-9: make signoff from a clean checkout of ac40490
=======================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` as one command, from an
empty ``build/`` (a new cache folder) in a clean checkout of ac40490 at
``/work/wt-rel9``, at 8 OpenROAD threads. Commit ac40490 is the flow of
796cd40 (no ``optimize_mirroring``) with route-8's abstract and timing models in
``views/`` and no pending row for ``rebuilt``. The run started at 03:14 and
shared the machine with route-8's sign-off run, route-10 and the clock gate
driver trial, all at lower priority.

Repeat of route-8
-----------------

Route-9 is the third build of this flow, in a third folder and a later
session. Its ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_3_eco.odb`` and ``6_final.odb`` are byte-equal to
route-8's, and its repair rounds printed the same lines::

   round 1 on 5_2_route: repaired, 47 slew and capacitance violations, setup 1.3913 ns, hold 0.0549 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3913 ns, hold 0.0863 ns

The command's verdict
---------------------

The sign-off command, run whole on the build in the same ``make signoff``,
ended::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` passed against the committed views, which a different build had
made. ``record`` had nothing to compare, since the run wrote its 19 figures to
``runs/signoff.csv``, which is committed from this run (``excepted_endpoints``
683 in place of route-6's 675; the other figures within their bars). This is
the project's first SIGNOFF PASS from one uninterrupted ``make signoff`` in a
clean checkout. The sign-off figures equal route-8's (``route-9/worst_paths.txt``
and ``route-8/worst_paths.txt`` differ only in the folder they name).

Own checks
----------

``make signoff`` failed on ``check-targets``, whose report equals route-8's: 4
of 33 targets missed, ``core_clk`` insertion delay (3.618 against 3.5 ns),
``core_clk`` skew in both modes (0.628 against 0.6 ns), and ``scan_clk`` into
the core tree (3.552 against 3.0 ns, in signoff/pending). The cause of the first
two and the fix, clock gate drivers, are in ``route-8.rst`` and
``route-10.rst``; the flow of 3a87d80 carries the fix and has not yet had a
run like this one. The target check's fault run, the timing model check and
its fault run, the scan flush through all eight chains and the four-state
check after reset, each with its fault run, are listed below as the run
printed them.

::

   check-targets-fault: PASS, the judge refused all 12 faults
   check-model: PASS, every model of ss, tt, ff agrees with flat timing within 5.0 ps
   check-model-fault: PASS, the check passed the clean copy and refused all 2 faults
   check-scan: PASS
   check-x: PASS
   check-scan-fault: FAIL, as it must
   check-x-fault: FAIL, as it must
   signoff: FAIL on
     check-targets
   make signoff exit 2 after 16864 s

The command took 16,864 s (4 hours 41 minutes) from start to end without a stop.
