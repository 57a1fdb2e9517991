route-8: two builds of the flow without mirroring
==================================================

Run route-8 is two builds of the flow of commit 796cd40, which leaves
``optimize_mirroring`` out of the placement stage and the tree stage's repair
(``route-7.rst`` gives the cause). They ran side by side at 8 OpenROAD threads
each, in checkouts of different path lengths (``/work/wt-rel8`` and
``/work/wt-rel8-second``), with ``build/`` in separate cache folders. Both
started from an empty ``build/`` and reached global routing in one session;
that session ended during detailed routing, which killed both. In the next
session ``make`` resumed both from the same stage, since no input of any
earlier stage had changed, and took them through detailed routing, the repair
rounds, the final stage and the hand-off views. The first build also ran the
tree-stage reports and the floorplan utilization that ``make signoff`` needs.

Do the builds repeat?
---------------------

Yes, at every stage that was compared:

=================================  =========================================================
Result                             Comparison of the two builds
=================================  =========================================================
``3_place.odb``                    byte-equal
``4_1_cts.odb``, ``4_cts.odb``     byte-equal
``5_1_grt.odb``                    every cell's place, orientation and master, and all
                                   685,193 route guides equal; the files differ in bytes
                                   that this comparison does not read
Detailed routing                   the router's violation counts equal at every iteration of
                                   all three antenna rounds; ``5_2_route.odb`` byte-equal
Repair rounds                      the same two rounds (``5_3_eco_rounds.txt`` below), no
                                   DRT-1231 stop; ``5_3_eco_1.odb`` and ``5_3_eco.odb``
                                   byte-equal; the round's SPEF files differ only in ``*DATE``
``6_final.odb``                    byte-equal
Hand-off LEF, Liberty at ss, tt    byte-equal
and ff, netlists, SDC of both
modes
Hand-off GDS                       equal in all 14,187,554 records but 339 ``BGNLIB`` and
                                   ``BGNSTR`` records, which hold the dates
Hand-off SPEF                      equal but the ``*DATE`` line
=================================  =========================================================

The GDS was compared record by record with a short scratch script, and the
databases with ``cmp``. The Liberty models differ from route-6's, while the
abstract ``pcal.lef`` is byte-equal to route-6's. The abstract and timing
models of the first build were committed to ``views/`` in ac40490, and the
pending row for ``rebuilt`` was dropped there.

Time: the resumed part took 2 hours 5 minutes with both builds side by side
on 15 cores (detailed routing 82 minutes, repair rounds 16, the final stage
and views 27), against 63 minutes of detailed routing in route-7 alone.

Repair rounds
-------------

``5_3_eco_rounds.txt``::

   round 1 on 5_2_route: repaired, 47 slew and capacitance violations, setup 1.3913 ns, hold 0.0549 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3913 ns, hold 0.0863 ns

Figures of the flow's own reports
---------------------------------

From the final database with the extracted SPEF of each corner (the flow's
reports, not the sign-off command's):

=====================================  ==============  ==============
Figure                                 route-7         route-8
=====================================  ==============  ==============
Setup, func, ss                        +1.358 ns       +1.391 ns
Hold, func, ff                         +0.064 ns       +0.086 ns
core_clk insertion / skew, ss          3.454 / 0.449   **3.618 / 0.628**
scan_clk into the core tree, ss        3.367           3.552
scan_clk into the adc / fmt trees      2.668 / 2.834   2.661 / 2.854
Hold buffers                           157, 0.22%      178, 0.25%
Utilization at the floorplan           46.03%          46.03%
Legalized wire length at placement     -               2,737,914 um
=====================================  ==============  ==============

The own target check (``scripts/check_targets.py``) on these reports misses
four of 33 targets: ``core_clk`` skew at ss (0.628 against 0.600 ns, in both
modes, since ``scan_clk`` shares the tree below the mux), ``core_clk``
insertion at ss (3.618 against 3.500 ns) and ``scan_clk`` into the core tree
(3.552 against 3.000 ns). Route-6 and route-7 met the first three.

The sign-off command on route-8's build
---------------------------------------

With the first build's checkout moved to ac40490 (which changes no input of any
stage, only ``views/``, ``signoff/pending``, the README and ``runs/``),
``make signoff`` without ``--record`` rebuilt nothing and ran the sign-off
command and the own checks on route-8's layout, at low priority beside route-9,
in 61 minutes. The command ended::

   SIGNOFF FAIL pcal (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``rebuilt`` passed (the committed views equal the build), and so did every
other check. ``record`` failed on one figure, as it must for a changed layout
in a run without ``--record``: ``excepted_endpoints`` 683 against 675 recorded
from route-6 (the bar is exact). ``make signoff`` then failed on the sign-off
command and on ``check-targets`` (the four misses above); the timing model
check and its fault run, the scan flush and the four-state check after reset,
each with its fault run, passed.

Sign-off figures (``route-8/signoff.txt``, ``route-8/worst_paths.txt``):

=====================================  ==============  ==============
Figure                                 route-6         route-8
=====================================  ==============  ==============
Setup, func, ss                        +1.398 ns       +1.391 ns
Setup, shift, ss                       +7.523 ns       +7.548 ns
Hold, func, ff                         +0.099 ns       +0.087 ns
Hold, shift, ff                        +0.082 ns       +0.087 ns
Clock-pin slew, tt                     108 ps          106 ps
Power on the workload                  152.4 mW        152.5 mW
IR drop, VPWR                          0.436%          0.437%
Wire length                            3.4764e6 um     3.4767e6 um
DRC, LVS, antennas, router markers     0               0
=====================================  ==============  ==============

Global routing had no overflow (``route-8/congestion.png``: median 0.31,
99th percentile 0.92, worst 1.04, 10 gcells over 1.0). The worst func hold
path at ff runs from slot 2 to slot 1 of the readout registers, into the
late branch described above.

Why the core tree came out late
-------------------------------

Without the mirroring the cells stand elsewhere, and the tree comes out
differently. At the tree stage, on placement parasitics, route-8's core tree
is within 10 ps of route-7's (latest register 3.720 ns). After routing, the
free part of the tree got 0.27 ns faster (its latest leaf 3.448 ns), but the
registers behind the readout slot gates did not. The latest register,
``u_readout/gen_slot[1].middle[24]``, was 3.542 ns at the tree stage and is
3.618 ns routed. Its path at ss after routing (``route-8/6_final_clock_paths_func_slow.txt``)::

   u_core_clock_mux/u_cell                     mux2_8       6 loads    86 um      arrival 0.672
   core_clock_gate_side_3                      clkbuf_16    4 loads   921 um met3 delay 0.589
   core_gate_clock_12                          clkbuf_16    6 loads    78 um      delay 0.402
   ..._slot_gate_copy_4_delay11869             clkbuf_8     1 load      6 um      delay 0.225  (pad stage)
   u_readout_gen_slot_1_u_slot_gate_copy_4     sdlclkp_4    3 loads   399 um met4 delay 0.671
   u_readout_gen_slot_1_u_slot_gate_leaf_148   clkbuf_16   12 loads   321 um met2 delay 0.514, input slew 507 ps

Every readout slot gate (``sdlclkp_4``) drives its leaf buffers over 300 to
400 um of wire, and 58 of the core tree's gates end with an output slew over
0.3 ns at ss after routing (up to 0.59 ns). The tree stage pads each gate
until its registers' mean arrives 0.1 ns ahead of the free registers' mean on
placement parasitics. Routing then speeds the two kinds unequally: against the
tree stage, the 7,319 free registers arrive 0.29 ns earlier on average (0.16 to
0.38 ns), the 1,536 registers behind readout slot gates only 0.16 ns earlier
(from 0.22 ns earlier to 0.08 ns later), so the gated ones end up about 0.03 ns
behind the free ones on average instead of 0.1 ns ahead, and their latest ones
set the tree's insertion delay. In route-6 and route-7 the latest gated registers
ended at 3.43 and 3.45 ns, just inside the target; here one padded gate,
``copy_4`` of slot 1, ends 0.12 ns over, and without its pad stage the slot 7
gate (3.502 ns, no pad) would still miss by 2 ps. The tree met the target in
route-6 by a margin that a different placement does not keep.

A fix at the cause gives each gate a strong driver beside it, so that the gate
no longer drives the long wires.

Trial: a driver beside each slow gate
-------------------------------------

On a copy of route-8's ``5_3_eco.odb``, with its extracted SPEF of both
corners, a scratch script gave each of the core tree's clock gates whose routed
output slew at ss is over 0.3 ns a ``clkbuf_16`` at the gate's output pin,
driving all of the gate's loads: 58 of the 100 gates, all readout slot gates.
Legalizing moved 274 other cells, 553 nets were routed again (0 markers after
the antenna rounds), and the result was extracted and reported with the flow's
own scripts, at 4 threads:

=====================================  ==============  ==============
Figure, flow reports at ss / ff        route-8         with drivers
=====================================  ==============  ==============
core_clk insertion / skew              3.618 / 0.628   3.468 / 0.477
scan_clk into the core tree            3.552           3.401
scan_clk skew in the core tree         0.628           0.477
Setup, func / shift                    +1.391 / +7.624 +1.390 / +7.576
Hold, func / shift, ff                 +0.086 / +0.086 +0.074 / +0.074
Standard-cell area                     717,050 um2     718,667 um2
=====================================  ==============  ==============

Both ``core_clk`` targets are then met, with 32 ps of insertion margin;
``scan_clk`` into the core tree stays 0.4 ns over its 3.0 ns, as it shares the
tree below the mux. Hold lost 12 ps in this trial, which ran no repair after
the drivers. The flow takes the drivers as a step of its own ahead of the
repair rounds (``flow/clock_trim.tcl``), whose result is run route-10
(``route-10.rst``).
