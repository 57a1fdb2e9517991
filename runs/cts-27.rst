cts-27: a planned core clock trunk, on paper
============================================

This attempt planned a new core clock distribution for ``scan_clk`` and
``core_clk`` and judged it on paper before any run, against 2.85 ns at ss for
``scan_clk`` into the core tree and 3.35 ns for ``core_clk``, which leave
0.15 ns of the 3.0 and 3.5 ns limits to routing and the gate drivers. No
structure that was planned adds up within 2.85 ns, so nothing was built or
run, and the ``scan_clk`` row stays in ``signoff/pending``. This is the fifth
attempt at that row, after cts-2, cts-4, cts-8 and cts-21 to cts-26.

How it was judged
-----------------

``scripts/clock_budget.py`` times each planned structure in OpenSTA with the
kit's ss Liberty (``ss_100C_1v60``), the SDC's ``clkbuf_8`` driver on the
clock port and its 5% late derates. Wires run across on met3 and up on met4,
the flow's clock layers, with the platform's resistance and capacitance per
um; a net's capacitance follows its rectilinear spanning tree. The registers
are those of route-14's placement (``3_place.odb``), written by
``scripts/clock_sinks.tcl`` to ``cts-27/core_sinks.txt.gz``. The full output
is ``cts-27/budget.txt``, made with::

   PROJECT_DIR=$PWD SINKS_DB=build/pcal/3_place.odb SINKS_OUT=core_sinks.txt \
     openroad -no_init -exit scripts/clock_sinks.tcl
   python3 scripts/clock_budget.py --sinks runs/cts-27/core_sinks.txt.gz \
     --route runs/route-14 --work /tmp/budget --output runs/cts-27/budget.txt

The model was checked on route-14's earliest core register at the tree stage,
with that path's cells, loads and wire lengths at the flow's met3 estimate.
It gives 3.097 ns against the 3.139 ns that the flow measured (-1.3%), and
every stage input within 0.05 ns of the flow's report.

What was planned
----------------

Root. The ``scan_clk`` pin drives only three cells beside it: the first
inverter of the core branch and a ``clkbuf_16`` for each of the ``adc`` and
``fmt`` branches. The core branch is two ``clkinv_16`` up the logic band to
the core mux, and the ``mux2_8`` drives one ``clkinv_16`` beside it and
nothing else. The root then reaches the first tree cell at 0.897 ns, against
1.241 ns for route-14 at the tree stage and 1.176 ns routed, and the first
tree cell gets a 157 ps edge instead of 306 ps. With the mux beside the
``scan_clk`` pin, a ``clkbuf_16`` carrying the clock up to the register
centroid, the root takes 0.834 ns, but the edge at the first tree cell is
301 ps. The ``core_clk`` root, two ``clkinv_16`` over 2350 um into the mux,
takes 1.220 ns.

Register trees. Fifteen planned trees were timed below a mux at the register
centroid. Each halves the registers across the longer side of their box at
every trunk level, with a ``clkinv_16`` at the middle of its two halves, down
to leaf buffers of at most 16 or 32 registers within 70 or 100 um, with or
without a ``clkbuf_16`` level that drives six or eight leaf buffers. The best
of them reach the registers 2.27 to 2.29 ns after the mux output on average
and the latest 2.52 ns after it. The tree builder's tree of route-14 takes
2.10 ns on average at the tree stage and 2.03 ns routed, with the latest
register 2.25 ns after the mux, although its first cell had the slower 306 ps
edge. No planned trunk came within 0.2 ns of it on the mean, so the sums
below use the tree builder's tree below the new root.

================================================  ======  ======  =======
Sum at ss (ns), ``scan_clk`` into the core tree    root    mean    latest
================================================  ======  ======  =======
route-14, routed                                   1.176   3.202   3.422
new root, best planned tree                        0.897   3.189   3.416
new root, route-14's tree, tree stage              0.897   2.919   3.087
new root, route-14's tree, routed                  0.897   2.848   3.068
same, every tree net on a double-spaced rule       0.897   2.709   2.929
budget                                                             2.850
================================================  ======  ======  =======

Behind the new root, route-14's tree is taken 0.075 ns faster, which is what
the model gives its path for the cleaner edge at the first cell. The last row
credits a double-spaced rule on every net below the mux at its most
favourable: a met3 wire with neighbours on both sides at the minimum spacing,
which at twice the spacing keeps 0.803 of its capacitance in the kit's max
extraction rules. On the model's path that is 0.138 ns. No run of this
project has put a clock net on a non-default rule, since the flow has built
every tree with ``-apply_ndr none``, the remedy that the sign-off command's
closing notes give for repair stopping with ODB-0445.

The SRAM clock pins keep their own branches, aimed 0 to 0.2 ns ahead of the
register mean, so they do not set the latest arrival. In route-14 the latest
SRAM pin was 0.17 ns ahead of the latest register (3.248 against 3.422 ns).

For ``core_clk`` the same sums give 3.391 ns routed and 3.252 ns with the
spaced rule, against 3.35 ns. The ``fmt`` branch, behind its own
``clkbuf_16`` at the ``scan_clk`` pin and two ``clkinv_16`` over 2415 um,
reaches the ``fmt`` mux's first tree cell at 1.606 ns and the latest ``fmt``
register at 2.731 ns unpadded, inside 2.85 ns.

What limits it
--------------

The register tree below the mux limits it. The kit's strongest clock cells,
``clkinv_16`` and ``clkbuf_16``, take 0.22 to 0.37 ns a stage at ss with the
loads that this die gives, and 8,800 registers over 2.8 mm by 1.75 mm need
six or seven stages above leaf buffers that hold the clock-pin slew. The
mean register then arrives 1.95 ns or more after the mux output, and the
tree's spread puts the latest 0.22 ns above its mean. The best root leaves
2.85 - 0.90 = 1.95 ns for the whole tree, which only a tree with no spread
at all above that mean would meet. The trees here put their latest register
0.21 to 0.32 ns above their mean. A planned trunk does not cut the stage
count, because the tree builder's own top levels are already fanout-two
inverter levels across the same distances. The root is the one part that
gains on paper (0.28 ns routed at the first tree cell and 0.075 ns from its
edge), which with route-14's tree would give about 3.07 ns, still over the
3.0 ns limit.

Edges, power and what was not done
----------------------------------

The planned roots keep every edge under 330 ps at ss, and the ``fmt`` branch
under 400 ps. The planned trees with eight trunk levels keep 340 ps inside
the tree, while the others reach 349 to 985 ps at their widest nets, so a
bound of 350 ps would have held only with eight levels.
Nothing was built, so there is no clock power or dummy-load count of a new
tree to set against route-14, whose clock takes 27.6 mW of 153.6 mW on the
workload and whose tree has 448 of the tree builder's dummy loads
(``clkload*``, counted on its final database). The trial at the tree stage,
global routing and a full layout were not run, since the plan does not add
up.

A double-width rule was not timed. The kit's extraction rules hold tables at
the minimum width only, so the script has no capacitance for a wider wire.
By reasoning from the figures above, width cannot close the gap: on the
model's path the wires' own resistance, taken as half of each net's
resistance times its capacitance at the met3 estimate, adds up to 21 ps
below the mux (8.5 ps on its longest net, 710 um). Halving the resistance
saves at most half of that, 10 ps, while the wider wire's area capacitance
grows, against 0.08 ns between the spaced row and the budget.
