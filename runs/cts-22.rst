cts-22: planned gate drivers alone
==================================

This attempt is route-11's flow with only the first change of cts-21
(``clock_tree.diff``): each core clock gate or copy that feeds more than one
leaf buffer drives them through a ``clkbuf_16`` beside it, planned before the
tree is balanced (95 drivers). Same placement, threads and reports as cts-21.

At the tree stage the latest sinks are unchanged: they are free registers, not
gated ones, behind the same last-level cell as in route-11 (a ``clkinv_16``
driving seven leaf buffers and a dummy load over 1252 um, 0.44 ns, then a
leaf buffer of 16 registers with a 363 ps input edge, 0.41 ns). The gated
registers come out 3.908 to 4.141 ns (merged mode) against 3.895 to 4.147 ns in
route-11, and the balancing stages in front of the core gates fall from 33 to
30 and in front of their feed buffers from 9 to 6. What the drivers change
shows only after routing, where the gates no longer drive 300 to 400 um of
wire; this variant was not routed, since its tree-stage figures are those of
route-11.

================================  ==================  ==================
Figure at ss (ns)                 route-11            cts-22            
================================  ==================  ==================
core_clk insertion, func          3.720               3.720             
core skew, func (SRAM pins in)    0.457               0.457             
SRAM offset from register mean    -0.213 to -0.073    -0.214 to -0.074  
core mux output, func             1.405               1.405             
below the core mux, func          1.858 to 2.315      1.858 to 2.315    
adc_clk insertion                 1.184               1.184             
fmt_clk insertion                 1.918               1.918             
scan_clk insertion, core tree     3.506               3.506             
scan_clk insertion, adc tree      2.856               2.856             
scan_clk insertion, fmt tree      2.873               2.873             
worst clock-pin slew (ps)         165                 165               
clock pins over 150 ps            54                  42                
worst tree-pin slew (ps)          512                 381               
setup WNS after repair            1.90                1.90              
hold WNS after repair             0.10                0.10              
================================  ==================  ==================

The stage-by-stage paths are in ``paths_shift.txt`` and ``paths_func.txt``, and the tree stage's target check in ``targets.txt``.
