route-17: release 1.5's layout, with CONTROL.swap_iq and the integration ledger
===============================================================================

This run lays out the RTL of f957e92 from a clean checkout with an empty
``build/`` (``make THREADS=8 final``, 21:43 to 01:13), then writes its
hand-off views (``make views views-commit``). The RTL differs from release
1.4's by ``CONTROL.swap_iq``, the integration ledger and the SRAM wrapper
that registers port 0 only where it is read (``integration-ledger.rst``).
A first attempt at 6f29b76 stopped in global routing on 81 overflows at the
top edge of ``u_acc_0``, all on nets of dead port-0 registers, which is why
the wrapper changed.

The floorplan sized the die from the synthesized netlist as the design plan
derives it (``route-17/floorplan.txt``)::

   floorplan: 639832 um2 of cells with scan flip-flops, 1716413 um2 in 9 macros
   floorplan: core 2869.94 x 1784.32 um, die 2890.18 x 1806.08 um, 1.6003:1, 5.22e+06 um2

Global routing ended with no overflow (``route-17/5_1_grt_congestion.txt``),
detailed routing with no violations. The clock trim gave 53 of 80 slow core
clock gates a driver and took up no SRAM pad stage, and the repair rounds
ended clean (``route-17/5_3_eco_rounds.txt``)::

   round 1 on 5_2_trim: repaired, 49 slew and capacitance violations, setup 1.3977 ns, hold 0.0732 ns
   round 2 on 5_3_eco_1: repaired, 32 slew and capacitance violations, setup 1.3976 ns, hold 0.0820 ns
   round 3 on 5_3_eco_2: clean, 0 slew and capacitance violations, setup 1.3977 ns, hold 0.0820 ns

.. image:: route-17/layout_spares.png

Before and after
----------------

From the flow's reports of each final layout, one corner a session
(``route-17/6_final_*``, route-16's in ``route-16/``).

=======================================  ========================  ========================
Figure                                   route-16 (release 1.4)    route-17
=======================================  ========================  ========================
``func`` setup, ss                       +1.178 ns                 +1.398 ns
``func`` hold, ff                        +0.082 ns                 +0.091 ns
``shift`` setup, ss / hold, ff           +7.607 / +0.082 ns        +7.606 / +0.082 ns
``core_clk`` insertion, ss               3.448 ns                  3.291 ns
``core_clk`` skew, ss                    0.388 ns                  0.435 ns
``core_clk`` SRAM offset, ss             -0.191 to +0.075 ns       -0.265 to -0.023 ns
``adc_clk`` / ``fmt_clk`` insertion, ss  1.221 / 2.016 ns          1.285 / 1.939 ns
``scan_clk`` to the core tree, ss        **3.360 ns**              **3.238 ns**
Die                                      2882.82 x 1800.64 um      2890.18 x 1806.08 um
Hold buffers                             0.32%                     0.28% (210 cells)
=======================================  ========================  ========================

The hold-buffer account now counts chains that end at a port buffer as I/O
(``route-17/6_final_timing_func_fast.txt``)::

   standard cells 741975 um2, hold buffers 210 cells, 2102 um2 (0.28%)
     hold buffers at macro pins           0 cells        0 um2
     hold buffers at I/O                 20 cells      200 um2
     hold buffers at scan chains        155 cells     1551 um2
     hold buffers at within a domain     35 cells      350 um2

``scan_clk`` into the core tree stays over its 3.0 ns target, the one row of
``signoff/pending``.

Sign-off
--------

The first ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran from a clean
checkout of 3dd4ca6 (route-17's views committed) on route-17's build; no
layout stage ran again. The sign-off command ended
(``route-17/signoff_3dd4ca6.txt``)::

   SIGNOFF FAIL pcal (not signed off): 28 passed; failed: power, ir; not applicable: frozen, levels, faults, record

Power and IR did not run: the configuration names the power workload as the
bench run ``test=workload``, and the directed test ``four_cut_frames`` had
been added to that run, so no run had that name. Every other check passed,
DRC and LVS among them. e178874 moved the test to the ``pps_align`` entry, so
that the workload run is the workload alone again.

The same command then ran from a clean checkout of e178874 on the same build
(04:18 to 05:07); again no layout stage ran. The sign-off command ended
(``route-17/signoff.txt``)::

   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record

Its figures went into ``runs/signoff.csv``. Power on the workload is
153.63 mW (154.17 in route-16), of which 54.85 mW in the SRAMs, and the worst
static drop 0.447% (8.05 mV). The integration ledger took
``u_frame_control`` from 0.23 to 2.07 mW and from 929 to 2,906 instances
(design plan, Power on the workload). Setup is +1.398 ns at ss, and hold
+0.081 ns at ff in ``shift`` and +0.091 ns in ``func``. The own checks passed with their fault
runs (``route-17/signoff_base.txt``): the timing models agree with flat timing
within 5 ps at ss, tt and ff, every chain flushes (1,234 registers a chain),
no control output is unknown after reset, and the committed IR feed points
equal the database's. The own target check missed only the pending
``scan_clk`` row (``route-17/targets.txt``), so ``make signoff`` ends with
that one miss, as in route-16. This layout and commit are release 1.5.
