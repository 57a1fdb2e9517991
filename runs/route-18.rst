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

The run stopped at 01:55 in its first routed repair round, when the session
that ran it ended. The build folder survived, so ``make THREADS=8 final`` ran
again at 02:13 in the same checkout, brought up to 78162dc, whose repair
rounds take the nets of earlier DRT-1231 stops up from their first try (the
only stage input that changed). Only the clock gate driver and repair stage
and the stages after it ran again; the floorplan, placement, tree, global and
detailed routing are the first run's.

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
Clock gate drivers          03:44       58 of 81 slow core clock gates get a driver,
                                        no SRAM pad stage taken up, 0 DRC markers;
                                        as in the first run, the first try stopped on
                                        DRT-1231 at ``u_frame_control/lost_count[5]``'s
                                        reset pin and the second took its net up
Routed repair, 3 rounds     04:39       clean in round 3, setup +1.173 ns, hold
                                        +0.090 ns; every round took that net up from
                                        its first try and none stopped
Fill, extraction, GDS       04:45
Final reports               05:02       one session a mode and corner
==========================  ==========  ==============================================

Global routing had no overflow on any layer (``route-18/5_1_grt_congestion.txt``).
Before the clock gate drivers the core tree's registers lay 3.240 to 3.706 ns
after ``core_clk`` at ss, mean 3.464 ns (``route-18/5_2_trim.txt``). The
repair rounds (``route-18/5_3_eco_rounds.txt``)::

   round 1 on 5_2_trim: repaired, 14 slew and capacitance violations, setup 1.1729 ns, hold 0.0346 ns
   round 2 on 5_3_eco_1: repaired, 31 slew and capacitance violations, setup 1.1730 ns, hold 0.0903 ns
   round 3 on 5_3_eco_2: clean, 0 slew and capacitance violations, setup 1.1730 ns, hold 0.0902 ns

.. image:: route-18/layout_spares.png

Before and after
----------------

From the flow's reports of each final layout, one corner a session
(``route-18/6_final_*``, route-17's in ``route-17/``).

=======================================  ========================  ========================
Figure                                   route-17 (release 1.5)    route-18
=======================================  ========================  ========================
``func`` setup, ss                       +1.398 ns                 +1.173 ns
``func`` hold, ff                        +0.091 ns                 +0.093 ns
``shift`` setup, ss / hold, ff           +7.606 / +0.082 ns        +7.557 / +0.090 ns
``core_clk`` insertion, ss               3.291 ns                  3.283 ns
``core_clk`` skew, ss                    0.435 ns                  0.403 ns
``core_clk`` SRAM offset, ss             -0.265 to -0.023 ns       -0.217 to +0.044 ns
``adc_clk`` / ``fmt_clk`` insertion, ss  1.285 / 1.939 ns          1.211 / 1.947 ns
``scan_clk`` to the core tree, ss        **3.238 ns**              **3.212 ns**
Die                                      2890.18 x 1806.08 um      2890.64 x 1806.08 um
Hold buffers                             0.28% (210 cells)         0.28% (208 cells)
=======================================  ========================  ========================

The worst ``func`` setup path at ss moved from +1.398 to +1.173 ns. It is
the FFT's stage-5 twiddle multiplier, from ``gen_twiddle.factor_im[3]`` to
``imaginary_sum[19]`` (``build/pcal/reports/6_final_paths_func_slow.txt``,
not committed), a path that the frame control's mend does not touch; placement
and the tree differ from route-17's, since the netlist changed.
``scan_clk`` into the core tree stays over its 3.0 ns target, the one row
of ``signoff/pending``.

The hold-buffer account (``route-18/6_final_timing_func_fast.txt``)::

   standard cells 747361 um2, hold buffers 208 cells, 2082 um2 (0.28%)
     hold buffers at macro pins           0 cells        0 um2
     hold buffers at I/O                  9 cells       90 um2
     hold buffers at scan chains        172 cells     1722 um2
     hold buffers at within a domain     27 cells      270 um2

Sign-off
--------

The hand-off views were written by a first ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 78162dc on route-18's build
(05:03); no layout stage ran again. That run was stopped once the views were
written and the sign-off command had begun, since ``views/`` still held
release 1.5's abstract and models, which the ``rebuilt`` check compares with
the build. 04b8d3d commits the new views, copied as ``make views-commit``
copies them, and the checkout was brought up to it, so the views were not
written again. The same command then ran at 04b8d3d (05:45 to 06:51); again
no layout stage ran. The sign-off command ended (``route-18/signoff.txt``)::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

Its figures went into ``runs/signoff.csv``. Setup is +1.1725 ns at ss in
``func`` (the FFT twiddle path above) and +7.557 ns in ``shift``; hold is
+0.0895 ns at ff in ``shift`` (``scan_in[7]`` to a chain's first register)
and +0.093 ns in ``func``. Power on the workload is 153.61 mW (153.63 in
route-17), of which 54.84 mW in the SRAMs, and the worst static drop 0.44%
(7.92 mV on ``VPWR``, 7.89 mV on ``VGND``). Coverage is 99.52% of lines and
99.25% of branches, and the mutants are caught at 100% and 90% (control),
as in route-17. The own checks passed with their fault runs
(``route-18/signoff_base.txt``): the timing models agree with flat timing
within 5 ps at ss, tt and ff (largest difference 2.94 ps), every chain
flushes, no control output is unknown after reset, and the committed IR feed
points equal the database's. The own target check missed only the pending
``scan_clk`` row (``route-18/targets.txt``), so ``make signoff`` ends with
that one miss, as in route-17. This layout and 04b8d3d are release 1.6.

