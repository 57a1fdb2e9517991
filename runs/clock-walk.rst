clock-walk: the tree builder's dummy loads counted as registers
===============================================================

The clock tree walk of ``flow/clock_measure.tcl`` follows a clock net down
through buffers, inverters and clock gates, and ends at every other pin as a
sink. The tree builder's dummy loads are ``bufinv_8`` and ``bufinv_16`` cells,
which the buffer pattern did not name, so the walk took them for registers.
Route-13's final clock report counted 8,838 registers in the core tree and
757 in the fmt tree. The tree stage balances the clock gates and the SRAM
clock pins against the register mean of this walk, and the clock reports give
the register spread from it, so both included the dummy loads.

Commit 29d820d adds ``bufinv`` to the buffer pattern. A dummy load drives no
net, so it now ends no path and is no sink. Its input is still a tree pin for
the slew figures.

Checks run
----------

``flow/report_clock.tcl`` of 29d820d on route-13's final database (func, ss,
extracted parasitics), and ``clock-walk/register_count.tcl``, which counts
the registers that the timer finds on each clock (``all_registers -clock``,
SRAMs apart) and every ``bufinv`` cell:

==========  ==========================  ==========================  ======================
Tree        Registers, route-13 report  Registers, walk of 29d820d  ``all_registers``
==========  ==========================  ==========================  ======================
core        8,838                       8,800                       8,800 (and 9 SRAMs)
adc         157                         157                         157
fmt         757                         742                         742
==========  ==========================  ==========================  ======================

The block holds 53 ``bufinv`` cells, the 38 and 15 that the old walk added.
On route-13 the correction moved little: the core tree's registers stay at
3.081 to 3.466 ns with a mean of 3.246 ns at ss, and the fmt tree's mean goes
from 1.946 to 1.945 ns. The tree stage of the next layout run balances
against the corrected means.
