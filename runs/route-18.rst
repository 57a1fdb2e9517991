route-18: the layout of the restart mend
========================================

This run lays out the RTL of 7d8a58c, which mends the frame control at a
buffer restart (``restart-boundary.rst``), from a clean checkout with an
empty ``build/`` (``make THREADS=8 final``, started at 20:15). The RTL
differs from release 1.5's (route-17) in ``pcal_frame_control`` alone.

The floorplan sized the die from the synthesized netlist, 0.46 um wider than
route-17's (``2_1_floorplan.log``)::

   floorplan: 640462 um2 of cells with scan flip-flops, 1716413 um2 in 9 macros
   floorplan: core 2870.40 x 1784.32 um, die 2890.64 x 1806.08 um, 1.6005:1, 5.221e+06 um2

The IR feed points of the sign-off configuration were rewritten from this
floorplan (60ae6d8): 65 ``VPWR`` and 66 ``VGND`` straps, as before.

Stages seen
-----------

==========================  ==========  ==============================================
Stage                       Ended       Result
==========================  ==========  ==============================================
Synthesis to floorplan      20:18
Global placement            21:22       timing-driven, about 64 minutes
Resize, detailed placement  21:27       setup +1.85 ns, hold +0.10 ns (ideal clocks)
Clock tree and repair       21:37       setup +1.49 ns, hold +0.10 ns, 204 hold buffers
Global routing              22:02       no overflow, setup +0.80 ns, hold +0.08 ns
Detailed routing            23:50       0 violations, antennas clean after two
                                        repair rounds
Clock gate drivers          01:25       58 of 81 slow core clock gates get a driver,
                                        no SRAM pad stage taken up, 0 DRC markers;
                                        the first try stopped on DRT-1231 at
                                        ``u_frame_control/lost_count[5]``'s reset
                                        pin and the second took its net up
Routed repair, round 1      running     before repair setup +1.17 ns, hold +0.03 ns,
                                        14 slew and capacitance violations; its
                                        first try stopped on DRT-1231 at the same pin
==========================  ==========  ==============================================

Before the clock gate drivers the core tree's registers lay 3.240 to 3.706 ns
after ``core_clk`` at ss, mean 3.464 ns (``5_2_trim.txt``); the figures after
them come from the final reports, which had not been written.

Not finished at this commit
---------------------------

The routed repair rounds, fill, extraction, GDS, the final reports and the
sign-off of this layout had not finished when this record was written
(01:55). Release
1.5 (route-17) is still the last signed-off layout.
