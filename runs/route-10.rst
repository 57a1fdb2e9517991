route-10: clock gate drivers ahead of the repair rounds
========================================================

Route-8's layout missed the ``core_clk`` insertion and skew targets after
routing, because each readout slot gate (``sdlclkp_4``) drives its leaf
buffers over 300 to 400 um of wire and routing sped the gated registers less
than the free ones (``route-8.rst``). The flow now gives every gate of the
core tree whose routed output slew at ss is over 0.3 ns a ``clkbuf_16`` at its
output pin, which takes over the gate's loads. It is a step of the routed
repair stage (``flow/eco_rounds.sh``), on the parasitics extracted after
detailed routing: ``flow/clock_trim.tcl`` adds the drivers, legalizes, routes
the touched nets again with the antenna rounds of the routing stage, and
writes ``5_2_trim.odb`` and ``reports/5_2_trim.txt`` (every gate with its slew
and sink arrivals, and what was done). The result is extracted and the repair
rounds start from it, so that they repair hold and any slew after the change.
Like a round, the step is tried again, up to six times, when the router stops
with DRT-1231.

How the run was made
--------------------

Route-10 is a copy of route-8's build folder, in a checkout of ac40490 with the
three changed flow files (``flow/clock_trim.tcl``, ``flow/eco_rounds.sh``,
``flow_back.mk``) as they are committed with this record, at 8 OpenROAD
threads. ``make`` found the inputs of the repair stage changed and reran it and
every stage after it, and nothing before it, whose inputs are unchanged. It ran
at low priority beside route-9, from 04:27 to about 05:55. It is not a build
from an empty ``build/``: its stages up to detailed routing are route-8's,
which were built from empty and repeated by a second build.

Results
-------

``5_3_eco_rounds.txt``::

   58 of 100 gates over 0.30 ns get a clkbuf_16 driver
   round 1 on 5_2_trim: repaired, 47 slew and capacitance violations, setup 1.3890 ns, hold 0.0752 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3890 ns, hold 0.0869 ns

The step touched 611 nets and routed 553 of them again, with 0 markers. The 47
violations of the first round are the ones route-8's first round found
without the drivers. Figures from the flow's own reports on the final
database, with extracted parasitics:

=====================================  ==============  ==============
Figure                                 route-8         route-10
=====================================  ==============  ==============
Setup, func / shift, ss                +1.391 / +7.624 +1.389 / +7.576
Hold, func / shift, ff                 +0.086 / +0.086 +0.087 / +0.087
core_clk insertion / skew, ss          3.618 / 0.628   3.468 / 0.477
scan_clk into the core tree, ss        3.552           3.401
scan_clk into the adc / fmt trees      2.661 / 2.854   2.661 / 2.851
Hold buffers                           178, 0.25%      176, 0.25%
Standard-cell area                     717,050 um2     718,657 um2
=====================================  ==============  ==============

The own target check on these reports misses one of 33 targets, ``scan_clk``
into the core tree (3.401 against 3.0 ns, in signoff/pending); ``core_clk``
insertion and skew are met, with 32 ps and 123 ps to spare.

``route-10/5_2_trim.txt`` lists the 100 gates. Its arrivals come from the
flow's merged mode, in which every tree is clocked by its functional clock and
by ``scan_clk`` at once, so they read higher than the clock reports of the
sign-off modes (3.96 ns against 3.618 ns for the latest sink before the step);
the step picks gates by slew alone. The congestion map is route-8's, since
global routing did not change, and the stages up to the tree are route-8's
too (``route-10/4_cts_clock_paths_*``).

The sign-off command on route-10's build
----------------------------------------

With the route-10 checkout at 3a87d80, whose files equal the ones the build was
made from, ``make signoff`` without ``--record`` rebuilt nothing and ran the
sign-off command at low priority. It ended::

   SIGNOFF FAIL pcal (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``rebuilt`` and every other check passed; ``record`` failed on
``excepted_endpoints`` alone (683 against 675 recorded from route-6), as for
route-8, since the run did not record. Figures (``route-10/signoff.txt``,
``route-10/worst_paths.txt``): setup +1.389 ns in ``func`` and +7.554 ns in
``shift`` at ss; hold +0.087 ns in ``func`` and +0.079 ns in ``shift`` at ff
(a ``scan_in`` port); clock-pin slew 106 ps at tt; power 152.5 mW on the
workload (54.8 mW SRAM, 26.8 mW clock); IR drop 0.437% (7.86 mV); wire length
3.4763e6 um; DRC, LVS, antennas and router markers 0.

Does the new step repeat?
-------------------------

A second copy of route-8's build folder, in a checkout of 3a87d80 with a longer
path (``/work/wt-rel10-second-check``), ran the same ``make final`` and
``make views`` at 8 threads. Its ``5_2_trim.odb``, ``5_3_eco.odb`` and
``6_final.odb`` are byte-equal to route-10's, its hand-off LEF, Liberty,
netlists and SDC are byte-equal (and so equal to ``views/``), and its GDS
differs only in the 339 date records.

``make signoff`` on route-10's build, after the sign-off command, failed on
``check-targets`` (1 of 33 missed, ``scan_clk`` into the core tree), and passed
the target check's fault run, the timing model check and its fault run, the
scan flush and the four-state check, each with its fault run.
