cts-21: planned gate drivers, two feeds to a side buffer, slow tree cells split
===============================================================================

This attempt is the flow of route-11 (``flow/clock_tree.tcl`` at 888afd3) with
three structural changes to the core tree (``clock_tree.diff``), run at the
tree stage and the repair after it on route-11's placement (copied from that
run's build, byte-equal inputs), at 8 OpenROAD threads:

- each core clock gate or copy that feeds more than one leaf buffer drives them
  through a ``clkbuf_16`` beside it, planned before the tree is balanced, so
  that no balancing delay is put in front of a gate that is driven later
  (95 drivers);
- each ``clkbuf_16`` beside the core mux feeds two gate feed buffers instead of
  four (seven side buffers instead of four);
- every register-tree cell with an edge over 250 ps at one of its loads is
  split in two, the loads halved between the cell and a copy of it, in two
  passes (22 and 10 cells).

It failed. The root inverter of the register tree was split too, and the
halves were placed at the centroids of their loads, so the mux drove 11 loads
over 822 um and took 0.94 ns at ss instead of 0.51; the split upper levels
stretched their parents' nets (up to 1231 um), and the whole tree came out
0.4 to 0.6 ns later.

``clock_tree.tcl`` reported (merged mode)::

    clock_tree: core  free registers    6846 pins, 4.185 to 4.928 ns, mean 4.525
    clock_tree: core  gated registers   1991 pins, 4.353 to 4.640 ns, mean 4.481
    clock_tree: core  SRAM clock pins     18 pins, 4.332 to 4.570 ns, mean 4.435

================================  ==================  ==================
Figure at ss (ns)                 route-11            cts-21            
================================  ==================  ==================
core_clk insertion, func          3.720               4.370             
core skew, func (SRAM pins in)    0.457               0.744             
SRAM offset from register mean    -0.213 to -0.073    -0.183 to 0.055   
core mux output, func             1.405               1.821             
below the core mux, func          1.858 to 2.315      1.806 to 2.549    
adc_clk insertion                 1.184               1.184             
fmt_clk insertion                 1.918               1.918             
scan_clk insertion, core tree     3.506               4.154             
scan_clk insertion, adc tree      2.856               3.267             
scan_clk insertion, fmt tree      2.873               3.502             
worst clock-pin slew (ps)         165                 180               
clock pins over 150 ps            54                  63                
worst tree-pin slew (ps)          512                 826               
setup WNS after repair            1.90                1.71              
hold WNS after repair             0.10                0.10              
================================  ==================  ==================

The route-11 column is that run's own tree-stage reports. The register counts
of route-11 and of this run include 37 of the tree builder's dummy loads, of
the masters ``bufinv_8`` and ``bufinv_16``, which the tree walk does not take
for buffers (found in run cts-24). The
stage-by-stage paths are in ``paths_shift.txt`` and ``paths_func.txt``, and
the tree stage's target check in ``targets.txt``.
