cts-24: planned gate drivers, no dummy loads
============================================

This attempt is cts-22 with ``-dont_use_dummy_load`` given to the tree builder
(``clock_tree.diff``). In route-11 the tree builder put 389 dummy loads on the
core tree to even its branches, each a ``clkinv_16`` whose input loads a net
as much as about 190 um of wire, one of them on the net of the latest
registers. The gates, SRAM pins and scan branches are balanced by delay
stages afterwards anyway.

It helped a little: the latest core register 0.049 ns earlier at the tree
stage, the skew 0.049 ns smaller, the mean 0.024 ns earlier::

    clock_tree: core  free registers    6809 pins, 3.821 to 4.229 ns, mean 4.058
    clock_tree: core  gated registers   1991 pins, 3.872 to 4.112 ns, mean 4.007

The register count falls by 37: the tree walk of the reports counted 37 of the
dummy loads, of the masters ``bufinv_8`` and ``bufinv_16``, which it does not
take for buffers, as registers in
route-11 and every earlier tree-stage report; with none, 8,800 registers
remain, which is the design's count.

================================  ==================  ==================
Figure at ss (ns)                 cts-22              cts-24            
================================  ==================  ==================
core_clk insertion, func          3.720               3.671             
core skew, func (SRAM pins in)    0.457               0.408             
SRAM offset from register mean    -0.214 to -0.074    -0.190 to -0.050  
core mux output, func             1.405               1.405             
below the core mux, func          1.858 to 2.315      1.858 to 2.266    
adc_clk insertion                 1.184               1.180             
fmt_clk insertion                 1.918               1.916             
scan_clk insertion, core tree     3.506               3.457             
scan_clk insertion, adc tree      2.856               2.852             
scan_clk insertion, fmt tree      2.873               2.871             
worst clock-pin slew (ps)         165                 165               
clock pins over 150 ps            42                  42                
worst tree-pin slew (ps)          381                 363               
setup WNS after repair            1.90                1.95              
hold WNS after repair             0.10                0.10              
================================  ==================  ==================

The stage-by-stage paths are in ``paths_shift.txt`` and ``paths_func.txt``, and the tree stage's target check in ``targets.txt``.
