route-2: the rebuilt clock tree, SRAM pin buffers and the routed repair
=======================================================================

This run starts from the place-3 database and uses the stage scripts of commit
c5007b8, with the repair stage of ad90cd0 (``make cts final``, 8 OpenROAD
threads, 85 minutes from the tree to the GDS). It answers three misses of
route-1: the insertion delay, the clock-pin slew at typical and the slew and
load at the SRAM pins.

Clock tree
----------

Route-1's core_clk path was three ``clkbuf_16`` trunk stages (1.24 ns), the
``mux2_2`` and a root buffer (0.80 ns), a buffer that the tree builder puts
between the root and the register tree (0.27 ns) and eight tree levels of about
0.38 ns. Each ``clkbuf_16`` takes about 0.33 ns at ss even with no load. The
changes:

- trunks and scan branches of two ``clkinv_16`` stages about 1100 um apart;
- the three muxes sized to ``mux2_8``, which drive their trees directly;
- the register-split buffer taken out;
- the tree levels above the leaves turned into ``clkinv_16`` pairs where a
  level drives six buffers at most (29 pairs), so every path keeps an even
  number of inversions;
- sink clusters of up to 20 within 80 um, one H-tree level fewer;
- SRAM branches of inverters from four roots, padded to their aim;
- a ``clkbuf_8`` beside registers that hang on long tree wires (slew of 0.2 ns
  at ss) or arrive 0.25 ns ahead of their group, in place of moving them to
  other leaf nets, which had stretched those nets;
- scan_clk delayed into the adc and fmt muxes (4 and 3 stages) to 0.3 ns ahead
  of the core tree in shift.

At ss with extracted parasitics (``6_final_clock_func_slow.txt``):

=========================  ==================  ===============
Figure                     route-1             route-2
=========================  ==================  ===============
core_clk registers         5.002 to 5.471      3.308 to 3.927
core_clk skew, SRAM pins   0.561               0.761
SRAM offset from the mean  -0.273 to +0.093    -0.338 to +0.034
adc_clk, fmt_clk latest    1.479, 2.852        1.226, 1.989
scan_clk latest, shift     4.789               3.957
Clock pins over 150 ps     122 (worst 199 ps)  0
Hold buffers               461 (0.65%)         160 (0.23%)
=========================  ==================  ===============

The insertion delay fell by 1.5 ns but still misses 3.5 ns, and the skew now
misses 0.6 ns. The latest registers are five behind leaf buffers in the
``gen_slot[13]`` tree (3.93 ns, the group's mean is 3.68) and the earliest
sinks are SRAM pins, which routing made 0.1 ns faster than their estimate:
they were aimed 0.12 ns ahead of the register mean and ended up to 0.34 ns
ahead. The registers alone spread 3.31 to 3.77 ns outside ``gen_slot[13]``.

SRAM pins and the repair stage
------------------------------

Route-1 failed the sign-off ``electrical`` check on 752 pins, almost all SRAM
address pins at up to 1.40 ns, because antenna repair had hung up to 115
diodes on a long net into an SRAM input, whose gate area is 0.06 um2. Now 438
SRAM pins on nets over 60 um get a ``buf_4`` beside them at the clock-tree
stage. Global routing found 845 antenna violations in place of 2554, and the
repair stage on the routed database (``flow/eco.tcl``) found only two
violations with extracted parasitics, two SRAM outputs over their 27.6 fF
limit, which it buffered and rerouted (15 nets touched, 0 markers)::

    eco: before repair
    worst slack max 0.81
    worst slack min 0.08
    eco: 2 slew and capacitance violations

Routing
-------

Global routing had no overflow (23.59% usage, ``5_1_grt.log``).
``congestion.png`` is the global routes' use of each gcell over its adjusted
capacity (``flow/congestion_map.py``; macros grey): median 0.33, 99th
percentile 0.92, worst 1.04 on 8 gcells, in the logic band's middle and on the
east side, where the stream logic meets the accumulators. Detailed routing
went 47646, 25236, 24137, 3712, 359, 63, 9, 3, 3, 0 markers, and two antenna
rounds left 0 nets.

Timing
------

Extracted, setup at ss and hold at ff (``6_final_timing_func.txt``,
``6_final_timing_shift.txt``):

================  =========  ========
Clock and mode    Setup WNS  Hold WNS
================  =========  ========
core_clk, func    +0.805     +0.089
adc_clk, func     +7.284     +0.193
fmt_clk, func     +4.477     +0.180
scan_clk, shift   +6.489     +0.077
================  =========  ========

Standard cells 702,800 um2. ``targets.txt`` is the project's target check on
these reports: 6 of 33 targets missed (core skew at ss in both modes, the three
insertion delays, and the utilization of 47.2% at the floorplan, measured with
the scan flip-flops against 46%).

Sign-off run
------------

The whole sign-off run on this layout is in ``signoff.txt`` (35 minutes). Its
synthesized netlist was made again from commit ad90cd0 in a separate folder,
because a later synthesis with the changed hook overwrote the build's copy;
``equiv`` proves the final netlist equal to it. 28 checks pass, among them
``electrical`` (19 of 19, 752 pins over in route-1), ``clocks`` (the typical
clock-pin slew at 135 ps, and the shift port registers within 0.59 ns of their
mean), ``slack`` at every corner (hold +0.042 ns in shift at ff, the worst),
``drc``, ``lvs``, ``ir`` (0.42%) and ``power`` (148.9 mW). It fails:

``rtl``
   the same 3356 registers and 7 SRAM inputs as on route-1. They are register
   names that synthesis changed, not differences: arrays renamed by the memory
   passes and the ``u_config`` and ``u_readout`` state machines recoded one-hot.
   A trial synthesis with the names kept passed the check with every point
   proved, and commit 6e35069 keeps them; route-3 rebuilds the layout from it.

``record``
   ``runs/signoff.csv`` does not exist yet.

The own checks on this netlist pass: the scan flush through all eight chains
(231 s of simulation) and the four-state check after reset (no control output
unknown).
