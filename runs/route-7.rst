route-7: make signoff from a clean checkout of release 1.0
============================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` as one command, from an
empty ``build/`` in a clean checkout of f2b7143 (release 1.0), at 8 OpenROAD
threads. It started at 19:43 and ended at 23:58, after 4 hours 15 minutes,
without a stop. Its inputs equal those of route-6 in every file that a layout
stage reads, and ``views/`` held route-6's abstract and timing models.

The sign-off command ended::

   SIGNOFF FAIL pcal (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``make signoff`` ended with ``signoff: FAIL on`` the sign-off command and
``check-targets`` (``scan_clk`` into the core tree, 3.367 ns against 3.0 ns).
Every other own check passed, each fault run included.

Why the layout did not repeat
-----------------------------

The layout was taken to repeat exactly at a fixed thread count, and up to
placement it did: ``synth.v`` differs from route-6's only in the source paths
of its attributes, and ``3_place.odb`` and ``4_1_cts.odb`` are byte-equal to
route-6's. The tree stage's repair then printed the same figures to the last
digit (153 hold buffers, the same legalized wire length), but the mirroring
after it did not::

   route-6   [INFO DPL-0020] Mirrored 35886 instances
   route-7   [INFO DPL-0020] Mirrored 35887 instances

From there on global routing, detailed routing and the repair rounds differ a
little. The timing models of the new layout differ from the committed ones at
261 to 270 entries each, so ``rebuilt`` failed, for example::

   fail views/pcal_ss.lib: 270 entries differ from build/pcal/handoff/pcal_ss.lib:
     pcal/fmt_clk/capacitance (0.1655 against 0.1458), ...

The tree stage was run again from route-7's ``4_1_cts.odb`` in scratch
folders, and each cell's place and orientation written out and compared:

=====================================================  ==============  ======================
Run of the tree stage's repair                         Mirrored        Against the first run
=====================================================  ==============  ======================
Scratch run 1, 8 threads                               35886           -
Scratch run 2, 8 threads                               35886           2 cells turned
Route-6                                                35886           2 cells turned
Route-7                                                35887           3 cells turned
Scratch runs 3 and 4, ``setarch -R``, 4 threads        35888, 35886    not compared
=====================================================  ==============  ======================

Every cell stands at the same place in all of them, and only two or three
cells (``buf_6`` repair buffers and one scan flip-flop) are turned another way.
``optimize_mirroring`` keeps its nets in a table keyed by memory address, which
is read from the tool's header, not traced. In a fresh session of its own,
three runs on one database gave equal results, but a run from another folder
with a longer environment mirrored 35885 cells in place of 35886. The placement stage's
mirroring repeated between route-6 and route-7, where both checkouts had paths
of equal length, and is open to the same fault.

Fix
---

Commit 796cd40 leaves ``optimize_mirroring`` out of the placement stage and
the tree stage's repair. Legalization alone repeated in every run above. This
costs about 1.4% of placement wire length (2,924,742 um against 2,883,746 um
at the tree stage). Two builds of 796cd40 were started side by side in checkouts of different
path lengths (``/work/wt-rel8`` and ``/work/wt-rel8-second``), at 8 threads
each. Their ``3_place.odb``, ``4_1_cts.odb`` and ``4_cts.odb`` are byte-equal,
and after global routing every cell's place, orientation and master and all
685,193 route guides are equal (the two database files differ in bytes that
this comparison does not read). Their tree stage is within 10 ps of route-7's
at ss on placement parasitics (``core_clk`` latest register 3.720 against
3.712 ns, ``scan_clk`` into the core tree 3.506 against 3.501 ns), with 163
hold buffers in place of 153. Whether detailed routing and the repair rounds
repeat was not seen: both builds were still routing when this record was
written.

Repair rounds
-------------

The first round repaired two capacitance violations at SRAM outputs and one
fanout violation (8 buffers on 3 nets) and three hold endpoints. Its detailed route
stopped on DRT-1231 at the pin of route-6
(``u_accumulator/s2_valid$_DFF_PN0_/RESET_B``), and on the second try at
another register's reset pin
(``u_frame_control/finished_frames[17]$_DFFE_PN0P_/RESET_B``). The third and
last try, with both nets taken up, routed with 0 markers. Commit 796cd40 allows
six tries, since three were all used here.

``5_3_eco_rounds.txt``::

   round 1 on 5_2_route: repaired, 2 slew and capacitance violations, setup 1.3582 ns, hold 0.0633 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.3582 ns, hold 0.0817 ns

Figures
-------

Global routing had no overflow (``congestion.png``: median 0.31, 99th
percentile 0.92, worst 1.04, 16 gcells over 1.0). Detailed routing ended with
0 markers. Sign-off figures, against route-6:

=====================================  ==============  ==============
Figure                                 route-6         route-7
=====================================  ==============  ==============
Setup, func, ss                        +1.398 ns       +1.358 ns
Setup, shift, ss                       +7.523 ns       +7.513 ns
Hold, func, ff                         +0.099 ns       +0.064 ns
Hold, shift, ff                        +0.082 ns       +0.080 ns
core_clk insertion / skew, ss          3.430 / 0.438   3.454 / 0.449
scan_clk into the core tree, ss        3.358           3.367
scan_clk into the adc / fmt trees      2.663 / 2.805   2.668 / 2.834
Clock-pin slew, tt                     108 ps          108 ps
Power on the workload                  152.4 mW        152.4 mW
IR drop, VPWR                          0.436%          0.436%
Hold buffers                           157, 0.22%      157, 0.22%
Coverage, lines / branches             99.90 / 99.91%  99.90 / 99.91%
=====================================  ==============  ==============

``targets.txt``, ``worst_paths.txt``, ``signoff.txt`` and the clock-path
breakdowns at the tree stage and after routing are in ``route-7/``. The run's
``runs/signoff.csv`` was not committed, since the run did not pass;
``runs/signoff.csv`` still holds route-6's.
