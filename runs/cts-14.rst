cts-14: one feed level for the gates, a buffer beside the mux for each four
===========================================================================

This attempt keeps the 59 gate copies of cts-12 (a copy for each 40
registers, a leaf buffer for each 20) and shortens their feed to one level:
each ``clkbuf_16`` feed buffer drives up to 12 gates within a box of 600 um
half perimeter, and each four feed buffers hang on a ``clkbuf_16`` of their
own beside the core mux. The mux then drives the register tree's first
inverter, the SRAM side buffer and four gate side buffers. The scan_clk
branches into the adc and fmt muxes start behind a ``clkbuf_16`` at the pin.

``clock_tree.tcl`` reported (merged mode, 0.56 ns above the sign-off modes)::

    clock_tree: 59 copies of 25 clock gates, 249 leaf buffers behind them
    clock_tree: core_gate_clock, 11 cells for 84 pins
    clock_tree: core  free registers    6795 pins, 3.799 to 4.233 ns, mean 4.008
    clock_tree: core  gated registers   1991 pins, 3.828 to 4.168 ns, mean 3.952
    clock_tree: core  SRAM clock pins     18 pins, 3.846 to 3.969 ns, mean 3.907

==============================  ================  ================
Figure at ss (ns)               cts-7             cts-14
==============================  ================  ================
core_clk insertion, func        3.776             3.665
core skew, func (SRAM pins in)  0.679             0.437
SRAM offset from register mean  -0.297 to -0.098  -0.143 to -0.023
core mux output, func           1.316             1.382
below the core mux, func        1.780 to 2.459    1.847 to 2.284
adc_clk insertion               1.186             1.186
fmt_clk insertion               1.888             1.888
scan_clk insertion, core tree   3.665             3.322
scan_clk insertion, adc tree    2.671             2.587
scan_clk insertion, fmt tree    2.943             3.061
worst clock-pin slew (ps)       191               166
clock pins over 150 ps          408               204
worst tree-pin slew (ps)        607               484
setup WNS after repair          1.75              1.75
hold WNS after repair           0.10              0.10
==============================  ================  ================

For the first time the gated registers meet the free ones (3.25 to 3.58 ns
against 3.23 to 3.67), and 5 of the 11 feed buffers needed one or two delay
stages. The skew of 0.437 ns is within the 0.5 ns allowed before routing. The
mux, with six loads over 82 um, takes 0.56 ns, 0.07 more than with three. The
latest sink is a free register (``paths.txt``) behind a tree stage that
drives nine inverters over 1192 um (0.415 ns) and a leaf buffer with 21
registers (0.418 ns).

The buffer at the scan_clk pin made the pin's own delay 0.13 ns instead of
0.27, so scan_clk reaches the core tree at 3.322 ns, but it also delays the
fmt branch, which arrives at 3.061 ns, over its 3.0 ns limit at this stage.
core_clk misses 3.5 ns by 0.17 ns on the estimate, against the 0.3 ns by
which route-3 got faster once routed.

The side buffers were marked dont_touch before the supplies were connected,
and ``global_connect`` skips such cells (ODB-0383), so their supply pins are
open in this database. The script that is kept connects them first.
