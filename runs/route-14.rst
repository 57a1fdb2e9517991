route-14: the layout of release 1.2
===================================

This run built the layout of 6411eb9 from an empty ``build/`` (a new cache
folder) in a clean checkout at ``/work/wt-rel14``, at 8 OpenROAD threads, as
one ``make THREADS=8 final cts views build/pcal/reports/2_floorplan_utilization.txt``.
Commit 6411eb9 is route-13's design with three changes: the flow times port
paths against the reference register that sign-off takes
(``port-reference.rst``, 29d820d), the clock tree walk no longer counts the
tree builder's dummy loads as registers (``clock-walk.rst``), and the
readout sends a response whose first word waits in its write register when
the result FIFO closes (``readout-fifo-reset.rst``, 6411eb9). The RTL change
gives a new netlist, so the layout is new from global placement on. The
views of this build were committed in 270baf2, and ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` then ran from a clean checkout of 270baf2 at
``/work/wt-rel14s`` on the same build folder. Every layout stage's input
checksum was unchanged there, so make ran no layout stage again, and the
command rebuilt only the hand-off views, whose rules follow file dates.

Time by stage
-------------

============================================  ==========
Stage                                         Minutes
============================================  ==========
Synthesis and floorplan                       2.5
Global placement                              51
Scan stitching, repair, detailed placement    4
Clock tree and its repair                     10
Global routing                                17
Detailed routing and antenna repair           75
Clock gate drivers, routed again              37
Repair rounds on the routed database          14
Final stage, GDS, extraction and reports      20
Hand-off views                                9
============================================  ==========

The layout build ran from 02:47 to 06:47. During global placement the
machine also ran ``make ci`` at low priority, a unit bench run and the sign-off
command's constraint checks on route-13's build.

The flow's lines
----------------

The repair sessions now name the register that each port's budget counts
from, at the fast corner::

   port_reference: scan_clk at fast from u_pfb_fir/taps_i_4[25]$_DFF_P_/CLK, 0.0 ps from the mean

The clock gate step and the repair rounds printed::

   clock_trim: 45 of 110 gates over 0.30 ns get a clkbuf_16 driver
   round 1 on 5_2_trim: repaired, 43 slew and capacitance violations, setup 1.0088 ns, hold 0.0474 ns
   round 2 on 5_3_eco_1: clean, 0 slew and capacitance violations, setup 1.0139 ns, hold 0.0814 ns

Round 1 buffered two SRAM outputs, split three nets over their slew or load
limit and inserted 12 hold buffers for 15 endpoints below the 0.08 ns
margin. Round 2 found nothing to repair. The tree stage made more copies of
the readout's slot gates than in route-13 (85 copies of 25 gates against
60).

Timing of the final layout
--------------------------

The flow's final report times each mode at each corner in a session of its
own (``route-14/6_final_timing_MODE_CORNER.txt``):

==================  ==========  ==========  ==========  ==========  ==========  ==========
Worst slack (ns)    ss setup    ss hold     tt setup    tt hold     ff setup    ff hold
==================  ==========  ==========  ==========  ==========  ==========  ==========
``func``            +1.014      +0.113      +3.391      +0.171      +4.166      +0.083
``shift``           +7.637      +0.373      +8.549      +0.171      +8.932      +0.083
==================  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path of ``func`` runs from ``u_result_fifo/wr_gray[2]`` to
the enable of a copy of the readout's slot gate 4. The worst hold paths at
ff, +0.083 ns in both modes, run between slot registers of the readout
(``gen_slot[14]`` to ``gen_slot[15]``, ``gen_slot[3]`` to ``gen_slot[10]``).
The scan inputs end with at least +0.20 ns of hold at ff
(``port-reference/corner_probe.tcl`` on this build: ``scan_in`` to
``u_tone_selector/s5_sin_negative``, the head of chain 6).

The sign-off command
--------------------

``make signoff`` at 270baf2 ran the command with ``--record``, which ended::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` passed, since the committed views are this build's, and so did
``slack``, 45 of 45 items, with the hold row gone from ``signoff/pending``.
Its worst hold is +0.0824 ns at ff in both modes, on a scan path between two
slot registers of the readout (``u_readout/gen_slot[3].middle[26]`` to the
scan input of ``gen_slot[11].middle[26]``), where the flow's report of the
same corner gives +0.083 ns. Its other figures: setup +1.0129 ns in ``func``
at ss (``u_result_fifo/wr_gray[2]`` to the gate of a copy of slot gate 4) and
+7.6371 ns in ``shift``, the static drop 0.45% on ``VPWR`` (8.10 mV) and
0.45% on ``VGND`` (8.02 mV), 153.6 mW on the workload, line and branch
coverage 99.80% and 99.66%, and mutants 30 of 30 and 18 of 20 in control
logic, the same two survivors as before. The ``record`` figures went to
``runs/signoff.csv``.

Line and branch coverage fell from 99.90% and 99.83% (route-13), 2012 of
2016 lines and 1172 of 1176 branches. After 6411eb9 the top-level testbench
no longer reaches the readout's ``DISCARD`` state (``rtl/pcal_readout.sv``
lines 284 and 285, and the branch into it at line 347), which the readout
unit bench still reaches. The other lines left out are the state machine's
default (317 and 318).

Worst paths at sign-off
-----------------------

=======  =====  ===========  ====================================================================================================
Mode     Check  Slack (ns)   Path
=======  =====  ===========  ====================================================================================================
func     setup  +1.0129      ss: ``u_result_fifo/wr_gray[2]`` to the gate of ``u_readout_gen_slot_4_u_slot_gate_copy_4``
func     hold   +0.0824      ff: ``u_readout/gen_slot[3].middle[26]`` to the scan input of ``gen_slot[11].middle[26]``
shift    setup  +7.6371      ss: ``scan_in[0]`` to the scan input of ``u_elastic_buffer/wr_gray_fall[1]``
shift    hold   +0.0824      ff: the same path as in ``func``
=======  =====  ===========  ====================================================================================================

Before and after
----------------

==========================================  ==================  ==================  ==================
Figure (sign-off command, flow for clocks)  route-12            route-13            route-14
==========================================  ==================  ==================  ==================
Sign-off verdict                            PASS                FAIL (one hold)     PASS
Setup slack, ``func`` / ``shift``           +1.389 / +7.554 ns  +1.110 / +7.742 ns  +1.013 / +7.637 ns
Hold slack at ff, ``func`` / ``shift``      +0.087 / +0.079 ns  +0.085 / -0.005 ns  +0.082 / +0.082 ns
``core_clk`` insertion / skew, ss           3.468 / 0.477 ns    3.466 / 0.425 ns    3.469 / 0.424 ns
``scan_clk`` to the core tree, ss           3.401 ns            3.364 ns            3.422 ns
``adc_clk`` / ``fmt_clk`` insertion, ss     1.173 / 1.978 ns    1.209 / 1.986 ns    1.202 / 2.007 ns
Hold buffers                                176 cells, 0.25%    261 cells, 0.36%    251 cells, 0.35%
Static drop, ``VPWR`` / ``VGND``            8.10 / 8.02 mV      8.14 / 8.04 mV      8.10 / 8.02 mV
Power on the workload                       152.5 mW            153.3 mW            153.6 mW
Cell area                                   718,657 um2         725,949 um2         720,694 um2
Synthesized cells                           90,226              90,233              90,234
Line / branch coverage                      99.90 / 99.91%      99.90 / 99.83%      99.80 / 99.66%
DRC, LVS, antennas, routing                 pass                pass                pass
==========================================  ==================  ==================  ==================

Route-12 is release 1.1. Route-13's sign-off figures are those of its run at
255eead. The core tree's register counts of route-12 and route-13 include
the tree builder's dummy loads, which moved route-13's means by 1 ps at most
(``clock-walk.rst``).

Own checks
----------

``make signoff`` went on with the own checks after the command, which
printed::

   power_sources: PASS, the table in signoff/pcal.toml equals build/checks/power_sources/power_sources.toml
   check-power-sources-fault: FAIL, as it must
   check_targets: FAIL, 1 of 33 targets missed or unread
   check-targets-fault: PASS, the judge refused all 12 faults
   check-model: PASS, every model of ss, tt, ff agrees with flat timing within 5.0 ps
   check-model-fault: PASS, the check passed the clean copy and refused all 2 faults
   check-scan: PASS
   check-x: PASS
   check-scan-fault: FAIL, as it must
   check-x-fault: FAIL, as it must

The one missed target is ``scan_clk`` into the core tree, 3.422 ns against
3.0 ns at ss (``route-14/targets.txt``), which stands in ``signoff/pending``.
``core_clk`` meets its 3.5 ns with 3.469 ns, and ``scan_clk`` reaches the
fmt tree at 2.981 ns, 19 ps inside its 3.0 ns. The target check read the hold
account from the new one-corner report (``6_final_timing_shift_fast.txt``),
and its fault run planted the missing report in that file. The scan flush
shifted chains 0 to 7 in 1210, 1212, 1212, 1212, 1211, 1212, 1212 and 1212
cycles, as in route-12.

``make signoff`` started at 06:48 and ended at 07:56 with exit 2, on
``check-targets`` alone. The sign-off command took 40 minutes of it.

``route-14/`` holds the layout picture, the flow's timing reports of each
mode and corner, the clock reports and stage-by-stage clock paths, the clock
gate and repair reports, the own target check and the sign-off summary.
