route-trial: clock tree to detailed routing on the first placement
==================================================================

These runs took the stages after placement through detailed routing for the
first time, in a scratch build folder, from the global placement of place-1
(an RTL state between two commits), with the scripts of ``flow_back.mk`` as
they stood during the runs. No commit rebuilds them exactly, so their figures
are trial figures. Times are wall clock with 8 threads.

Clock tree
   A trunk of three ``clkbuf_16`` about 800 um apart carries ``core_clk`` from
   its pin to the test mux at the centroid of its sinks (1.47 ns). The mux
   itself drove 0.148 pF of tree wire with a 1.18 ns slew, so a ``clkbuf_16``
   root buffer now sits beside each mux (about 1 ns saved). The builder's own
   net to the SRAM clock pins had a 2 ns slew, so the SRAMs get branches of
   their own, and the clock gates, which the builder clocked about 1 ns early,
   get a ``clkbuf_8`` ahead of their clock pin. Measured at ss with placement
   parasitics:

   =================  ==================  =========================  ===============
   Clock (mode)       Register latency    Skew                       Limit (latency)
   =================  ==================  =========================  ===============
   core_clk (func)    5.230 to 5.808 ns   0.578 ns                   3.5 ns, missed
   SRAM clock pins    5.415 to 5.665 ns   -0.181 to +0.068 ns from
                                          the mean
   adc_clk (func)     1.452 to 1.465 ns   0.013 ns                   3.0 ns
   fmt_clk (func)     1.972 to 2.480 ns   0.508 ns                   3.0 ns
   scan_clk to core   4.331 to 4.909 ns                              3.0 ns, missed
   scan_clk to fmt    3.053 to 3.561 ns                              3.0 ns, missed
   =================  ==================  =========================  ===============

   Skew is within 0.6 ns in every domain, but the insertion delay of
   ``core_clk`` and of ``scan_clk`` to the core and ``fmt_clk`` trees is over
   its limit. The register tree below the root is six or seven buffer levels
   of fanout two, about 0.4 ns a level at ss. None of nine tree settings tried
   (buffer sizes, clustering, buffer distance) took the mean below 5.2 ns with
   the spread under 0.6 ns.

Repair after the tree
   Before repair, setup WNS was -3.63 ns (shift, ``scan_en`` to the
   falling-edge first stage of the elastic buffer) and hold WNS -1.36 ns. Repair
   added 303 hold buffers (3,033 um2, 0.47% of the cell area, against the 8%
   budget) and met setup and hold in both modes.

Global route
   No overflow with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to
   met4 (usage 32%, 28%, 18%, 9%), 4.45 m of wire. Repair at global-route
   parasitics left setup at +0.199 ns (core_clk), +6.310 (adc_clk), +4.190
   (fmt_clk) and +7.357 (scan_clk), hold at +0.078 ns or more. Antenna repair
   added 274 jumpers and 4,174 diodes.

Detailed route
   5,193 decap cells, then 53 minutes of routing on met1 to met4. The router's
   markers fell from 43,621 to 0 in ten iterations; three rounds of antenna
   repair left 0 antenna violations and 0 markers.

Final views
   Fill (320,583 cells), the final database and netlist, parasitics at the
   slow, typical and fast corners from the ``*.calibre`` rules, and a GDS
   streamed with KLayout (328 cells, none empty). Timing with the extracted
   parasitics: core_clk setup +0.640 ns and hold +0.076 ns, adc_clk +6.301 and
   +0.195, fmt_clk +4.410 and +0.087 in ``func``, scan_clk +7.234 and +0.044 in
   ``shift``. 208 nets of delay buffers had no parasitics because their names
   did not resolve (fixed in the scripts since), so these figures are not
   complete. The hold buffers by cause: macro pins 0, I/O 21, chains between
   trees 70, within a domain 212.

What failed or was not checked: the insertion delay, as above; four clock
pins over the 150 ps slew limit at the typical corner (259, 239, 184 and 151
ps, two registers at the end of a deep branch and the ``clk0`` pins of
``u_hist_i`` and ``u_hist_q``); no sign-off run on this layout.
