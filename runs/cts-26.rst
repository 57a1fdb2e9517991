cts-26: cts-24 with every tree buffer a buf_16
==============================================

This attempt is cts-24 with every buffer of the clock trees built as a
``buf_16`` instead of a ``clkbuf_16`` (``clock_tree.diff``): the trunk and
branch buffers, the buffers beside the muxes, the gate feeds, leaves and
drivers, and the tree builder's own buffers. Into 0.06 pF at ss a ``buf_16``
rises in 0.25 ns where a ``clkbuf_16`` takes 0.30 ns (the kit's ss table), but
its input loads a net 1.8 times as much (13.3 against 7.5 fF).

It failed. The leaf buffer of the latest registers took 0.340 ns instead of
0.393, but the heavier inputs slowed every net that drives buffers: the mux
0.559 ns instead of 0.514 (its five side buffers), the pin 0.221 instead of
0.209 (the ``adc`` branch's first buffer), the root inverter 0.372 instead of
0.348 and the last level 0.442 instead of 0.413. ``scan_clk`` reached the core
tree 0.069 ns later than in cts-24, and the ``fmt`` tree in ``shift`` 0.261 ns
later: its branch is delayed to follow the core tree, and its own tree is
built of ``buf_16`` too.

================================  ==================  ==================
Figure at ss (ns)                 cts-24              cts-26            
================================  ==================  ==================
core_clk insertion, func          3.671               3.722             
core skew, func (SRAM pins in)    0.408               0.352             
SRAM offset from register mean    -0.190 to -0.050    -0.201 to 0.001   
core mux output, func             1.405               1.449             
below the core mux, func          1.858 to 2.266      1.921 to 2.273    
adc_clk insertion                 1.180               1.234             
fmt_clk insertion                 1.916               1.955             
scan_clk insertion, core tree     3.457               3.526             
scan_clk insertion, adc tree      2.852               2.858             
scan_clk insertion, fmt tree      2.871               3.132             
worst clock-pin slew (ps)         165                 162               
clock pins over 150 ps            42                  18                
worst tree-pin slew (ps)          363                 441               
setup WNS after repair            1.95                1.93              
hold WNS after repair             0.10                0.10              
================================  ==================  ==================

The stage-by-stage paths are in ``paths_shift.txt`` and ``paths_func.txt``, and the tree stage's target check in ``targets.txt``.
