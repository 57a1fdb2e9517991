route-13: the layout of the readout's dropped-count change
==========================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` as one command, from an
empty ``build/`` (a new cache folder) in a clean checkout of 47a29cf at
``/work/wt-rel13``, at 8 OpenROAD threads. Commit 47a29cf is release 1.1's
flow with the readout's count of dropped integrations at a result FIFO reset
corrected (``readout-fifo-reset.rst``) and the flow's synthesis make run
serially (``ci-synth-1.rst``). The RTL change gives a new netlist, so the
layout is new from global placement on. The run started at 21:39 and reached
the sign-off command at 01:14. Two starts before it were stopped in global
placement, one of eb67204 when the first readout fault came in and one of
5e288d3 when the second did; neither is counted as a run.

Time by stage
-------------

============================================  ==========
Stage                                         Minutes
============================================  ==========
Synthesis and floorplan                       1.5
Global placement                              42
Scan stitching, repair, detailed placement    2.5
Clock tree and its repair                     6
Global routing                                12.5
Detailed routing                              53
Clock gate drivers, routed again              31
Repair rounds on the routed database          42
Final stage, GDS, extraction and reports      24
Hand-off views                                6
Sign-off command                              38
Own checks and their fault runs               13
============================================  ==========

During global placement the machine also ran testbench seeds and unit
benches, and ``make ci`` ran at low priority while the clock tree and global
routing ran.

The flow's lines
----------------

The clock gate step and the repair rounds printed::

   clock_trim: 64 of 85 gates over 0.30 ns get a clkbuf_16 driver
   round 1 on 5_2_trim: repaired, 1 slew and capacitance violations, setup 1.1094 ns, hold 0.0668 ns
   round 2 on 5_3_eco_1: repaired, 32 slew and capacitance violations, setup 1.1105 ns, hold 0.0804 ns
   round 3 on 5_3_eco_2: clean, 0 slew and capacitance violations, setup 1.1106 ns, hold 0.0804 ns

Round 1 buffered one SRAM output (``u_pfb_fir/u_coef/u_sram/dout0[0]``), and
round 2 split the net that its new buffer drove, whose 32 pins had a slew of
2.48 ns, the weakness of the routed ``repair_design`` that the README lists.

The sign-off command
--------------------

In the run, at 47a29cf, the command ended::

   SIGNOFF FAIL pcal (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed because the committed views were still route-12's; the
abstract came out equal, and the three timing models differ. The views of
this build were then copied into ``views/`` (255eead), and the command was run
again at 255eead on this run's build, with its own output folder, and ended::

   SIGNOFF FAIL pcal (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record

Its one failing item is a hold miss in ``shift`` at ff, 1 of 19,842
endpoints::

   fail hold/shift/ff_n40C_1v95: -0.004562 ns (at least 0), scan_in[1] to u_fft/write_data[25]$_DFF_P_/SCD

The path runs from ``scan_in[1]`` through its input buffer to the scan input
of ``u_fft/write_data[25]``. Its external delay is referenced to the clock of
a register of the core tree that arrives at 1.100 ns at ff, and the capturing
register's leaf arrives at 1.289 ns, so the path's 0.159 ns of data delay
falls 4.6 ps short of the hold time and the 50 ps of uncertainty
(``route-13/hold_shift_ff.txt``). The flow's own report of the same database
gives +0.080 ns as the worst hold of ``shift`` at ff, and route-12 had
+0.079 ns at sign-off on the same kind of path, so this margin was already
thin. The miss stands in ``signoff/pending``, and the ``slack`` check run
alone at b4908a6 on the same build reports it as open (``SIGNOFF PARTIAL
pcal (not signed off): 0 passed; open: slack``). One delay cell in front of that
scan input, placed and routed by an ECO on the routed database, is the next
step, and was not done in this session.

Before and after
----------------

==========================================  ==================  ==================
Figure (sign-off command, flow for clocks)  route-12            route-13
==========================================  ==================  ==================
Setup slack, ``func`` / ``shift``           +1.389 / +7.554 ns  +1.110 / +7.742 ns
Hold slack at ff, ``func`` / ``shift``      +0.087 / +0.079 ns  +0.085 / -0.005 ns
``core_clk`` insertion / skew, ss           3.468 / 0.477 ns    3.466 / 0.425 ns
``scan_clk`` to the core tree, ss           3.401 ns            3.364 ns
``adc_clk`` / ``fmt_clk`` insertion, ss     1.173 / 1.978 ns    1.209 / 1.986 ns
Hold buffers                                176 cells, 0.25%    261 cells, 0.36%
Static drop, ``VPWR`` / ``VGND``            8.10 / 8.02 mV      8.14 / 8.04 mV
Power on the workload                       152.5 mW            153.3 mW
Cell area                                   718,657 um2         725,949 um2
Synthesized cells                           90,226              90,233
Line / branch coverage                      99.90 / 99.91%      99.90 / 99.83%
DRC, LVS, antennas, routing                 pass                pass
==========================================  ==================  ==================

The clock figures are the flow's final reports, which the own target check
reads; the sign-off figures of route-13 are those of the run at 255eead. The
coverage of route-13 comes from the testbench at 255eead, which includes the
change to ``misaligned_pps`` (``dropped-frame-events.rst``).

Own checks
----------

``make signoff`` went on with the own checks after the command, which
printed::

   power_sources: PASS, the table in signoff/pcal.toml equals build/checks/power_sources/power_sources.toml
   check-power-sources-fault: FAIL, as it must
   check-targets-fault: PASS, the judge refused all 12 faults
   check-model: PASS, every model of ss, tt, ff agrees with flat timing within 5.0 ps

and ``check-targets`` missed 1 of 33 targets, ``scan_clk`` into the core tree
(3.364 against 3.0 ns at ss, ``route-13/targets.txt``), which stands in
``signoff/pending``. The remaining checks printed::

   check-model-fault: PASS, the check passed the clean copy and refused all 2 faults
   check-scan: PASS
   check-x: PASS
   check-scan-fault: FAIL, as it must
   check-x-fault: FAIL, as it must

``make signoff`` ended at 02:05 with exit 2, on the sign-off command and
``check-targets``, after 4 hours 26 minutes; the sign-off command at 255eead
ran beside its own checks.

``route-13/`` holds the layout picture, the flow's timing and clock reports,
the stage-by-stage clock paths at the tree stage and after routing, the clock
gate and repair reports, the own target check, the sign-off summary and the
failing hold path.
