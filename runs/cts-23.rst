cts-23: planned gate drivers, last-level tree cells split
=========================================================

This attempt is cts-22 with the split of cts-21 limited to the last level of
the register tree: a cell that drives leaf buffers only and has an edge over
250 ps at one of them is split in two, once, at the point of the flow where
the register tree has just been built (``clock_tree.diff``). Five cells were
split.

It failed. At that point the cell behind the latest registers had an edge
under 250 ps, which grew only as later steps loaded its net, so it was not
split; one of its siblings was, and the extra input on their common parent
(843 um instead of 613 um) made the latest registers 0.11 ns later::

    clock_tree: core  free registers    6846 pins, 3.821 to 4.391 ns, mean 4.104

================================  ==================  ==================
Figure at ss (ns)                 cts-22              cts-23            
================================  ==================  ==================
core_clk insertion, func          3.720               3.834             
core skew, func (SRAM pins in)    0.457               0.571             
SRAM offset from register mean    -0.214 to -0.074    -0.202 to -0.036  
core mux output, func             1.405               1.405             
below the core mux, func          1.858 to 2.315      1.858 to 2.429    
adc_clk insertion                 1.184               1.184             
fmt_clk insertion                 1.918               1.918             
scan_clk insertion, core tree     3.506               3.620             
scan_clk insertion, adc tree      2.856               2.856             
scan_clk insertion, fmt tree      2.873               2.873             
worst clock-pin slew (ps)         165                 165               
clock pins over 150 ps            42                  42                
worst tree-pin slew (ps)          381                 411               
setup WNS after repair            1.90                1.79              
hold WNS after repair             0.10                0.10              
================================  ==================  ==================

The stage-by-stage paths are in ``paths_shift.txt`` and ``paths_func.txt``, and the tree stage's target check in ``targets.txt``.
