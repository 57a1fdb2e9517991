route-15: route-14's design with spare cells
=============================================

This run built the layout of 977c70b from an empty ``build/`` (a new cache
folder) in a clean checkout at ``/work/rel14co``, at 8 OpenROAD threads, as
one ``make THREADS=8 final cts views build/pcal/reports/2_floorplan_utilization.txt
build/pcal/reports/flow_check.txt``, from 15:47 to 19:38. Commit 977c70b is
release 1.3's design with the spare cells of the design plan (section Spare
cells) added by the stage ``3_2_spares`` after global placement. The RTL, the
constraints and every stage before it are those of route-14, and global
placement repeated route-14's database byte for byte.

Its layout misses one own target that route-14 met, so it is not release 1.4
(see Insertion delay below).

The spares
----------

The stage printed::

   spares: farthest logic bin 260 um from its nearest group (x plus y, bin corner), plan 350 um
   spares: 64 groups, 960 cells, 9049 um2, 1.05% of 91825 logic cells
   spares: groups by region: {logic band} 30 {channel between columns} 5 {north channel} 6 {south channel} 4 {band between columns} 18 {east strip} 1
   spares: flip-flops by tree: core 61 fmt 2 adc 1

The floorplan check of the placed design (``route-15/flow_check.txt``)
passed every item. Its spare line, from the check of 977c70b, measured the
reach over every cell, repair buffers included (316 um from ``wire11647``);
the check as it now stands measures it over the synthesized netlist's cells.
The spare flip-flops sit in all eight chains (16, 5, 9, 8, 8, 3, 6 and 9),
which hold 1219 or 1220 registers each against 1211 or 1212 in route-14, with
the same 5 lockup latches. ``route-15/spare_groups.txt`` lists the sites, and
``route-15/layout_spares.png`` marks the groups in red over the layout.

.. image:: route-15/layout_spares.png

Before and after
----------------

Setup at ss and hold at ff with the SDC's derates, from the flow's reports of
the final layout, one corner a session (``route-15/6_final_timing_*.txt``):

=======================================  ========================  ========================
Figure                                   route-14                  route-15
=======================================  ========================  ========================
``func`` setup, ss / tt / ff             +1.014 / +3.391 / +4.166  +1.123 / +3.725 / +4.385
``func`` hold, ss / tt / ff              +0.113 / +0.171 / +0.083  +0.095 / +0.174 / +0.080
``shift`` setup, ss / tt / ff            +7.637 / +8.549 / +8.932  +7.608 / +8.522 / +8.914
``shift`` hold, ss / tt / ff             +0.373 / +0.171 / +0.083  +0.412 / +0.174 / +0.080
``core_clk`` insertion, ss               3.469 ns                  **3.523 ns**
``core_clk`` skew, ss                    0.424 ns                  0.463 ns
``adc_clk`` / ``fmt_clk`` insertion, ss  1.202 / 2.007 ns          1.221 / 2.013 ns
``scan_clk`` to the core tree, ss        3.422 ns                  3.435 ns
``scan_clk`` to the adc / fmt trees, ss  2.664 / 2.981 ns          2.673 / 2.799 ns
Hold buffers                             251 cells, 0.35%          234 cells, 0.32%
Standard-cell area                       720,694 um2               730,846 um2
Utilization at the floorplan             46.04%                    46.21%, spares counted
Routed wire, all / clock nets            3.506 / 0.242 m           3.547 / 0.246 m
=======================================  ========================  ========================

The wire lengths are from ``scripts/wire_length.py`` on each final database.
The power of the workload comes from the sign-off command's run and is given
below.

Insertion delay
---------------

The latest ``core_clk`` sink at ss is now an SRAM clock pin, ``u_acc_1``'s
``clk1``, at 3.523 ns against the 3.5 ns limit (``route-15/6_final_clock_paths_func_slow.txt``)::

   6   sram_clock_u_acc_1_clk1_inverter_0   clkinv_16   1    682 met3   273   0.306   2.070
   7   sram_clock_u_acc_1_clk1_inverter_1   clkinv_16  24   1692 met3   215   0.479   2.377
   8   ..._u_sram_clk1leaf11835             clkbuf_4    1      8 met1   525   0.445   2.856
   9   ..._u_sram_clk1_delay11913           clkbuf_8    1     16 met2    67   0.222   3.301
   end u_accumulator/u_acc_1/u_sram/clk1    sram                        82           3.523

The tree builder planned the same branch as in route-14 (two inverters over
1370 um). Routed, the second inverter drives 1692 um of met3 and 23 antenna
diodes (11 in route-14), the leaf buffer sees 525 ps of slew, and the pad
buffer that the tree stage added to bring the pin to the register mean now
puts it 0.273 ns after that mean. The registers' own latest arrival is
3.443 ns. The spares did not load this branch, whose sinks are the SRAM pin
and the diodes alone; they moved the placement around it, and the router
took a longer path.

Not done: a repair on the routed database that takes up the pad buffer of a
late SRAM pin, or drives this net with a stronger cell, as a scripted stage.
It would rerun the repair rounds and the final stage (about 45 minutes) and
then the sign-off run.

Sign-off
--------

``make THREADS=8 signoff`` ran on this build from a clean checkout of
5295056, whose layout inputs are those of 977c70b, so no layout stage ran
again. The views of this build were copied into the checkout and not
committed, and the run was made without ``--record``. The sign-off command
passed 30 checks and failed one, ``record`` (``route-15/signoff.txt``)::

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 699, recorded as 687 (within 0.02)

The record is release 1.3's. The spare flip-flops add endpoints under the
constraints' exceptions, and the other main figures moved within 2% (power
154.17 mW against 153.56, setup 1.118 ns, hold 0.080 ns, wire 3.546 m). A
release run with ``--record`` would renew the record. Equivalence, the gate
runs, DRC, LVS, antennas, IR drop and timing in both modes at every corner
passed with the spares in place. The own target check missed the two
insertion targets above (``route-15/targets.txt``).

The own checks of ``make signoff`` on the final layout passed: the timing
models against flat timing at ss, tt and ff (436 figures each, within 2.67 ps),
the scan flush through every chain, and the four-state check after reset,
each with its fault run failing as it must. ``make signoff`` exited 2 on the
command's record and on ``check-targets``.

The sign-off run's power account, by group and by unit, is in the design
plan (section Power). The spares draw 0.24 mW, and 21 leaf buffers that the
tree builder gave spare flip-flops of their own draw 0.16 mW more.
