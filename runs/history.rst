History of the releases and layout runs
=======================================

This file holds the account of release 1.0 and of the runs that followed it up
to route-11, moved here from the README when release 1.1 was prepared. Each run
named has its own record in this folder.

Release 1.0
-----------

Release 1.0 is commit f2b7143. Its figures come from run
route-6, one ``make signoff SIGNOFF_ARGS=--record`` from an empty ``build/`` in a
clean checkout of commit dc7dbdb, at 8 OpenROAD threads, continued in the same
``build/`` after three mends of the routed repair script (the last in baeb8af).
``make`` rebuilt the repair and every stage after it, and nothing before, since
no earlier stage reads the changed files; ``runs/route-6.rst`` tells the story.
After that run its hand-off views were committed (7b72773), and the sign-off
command was run once more, whole, on route-6's build at that commit.

**The sign-off command ends SIGNOFF PASS** on route-6's build at 7b72773:
30 checks pass (frozen, levels, faults and record have nothing to judge), and
runs/signoff.csv was recorded from that run (since route-11 it holds
route-11's figures). In route-6's own ``make signoff``
the command ended SIGNOFF OPEN, with every check passing but ``rebuilt``, which
stood on a pending row because ``views/`` still held route-5's models; the
models that the run wrote were committed after it.

After release 1.0
-----------------

Run route-7 was one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of f2b7143 (4 hours 15 minutes). Its sign-off command ended
**SIGNOFF FAIL on ``rebuilt``** alone, because the layout did not repeat
route-6's: placement and the tree stage's input were byte-equal, but
``optimize_mirroring`` in the tree stage turned two or three cells another way in
each session, and the timing models of the new layout differ from the
committed ones (``runs/route-7.rst``). Every other check of the sign-off command
passed, and of the own checks only the ``scan_clk`` insertion target missed.

Commit 796cd40 leaves the mirroring out. Run route-8 was two builds of that
flow in folders of different path lengths, at 8 threads, side by side. They
repeated each other: the databases of placement, the tree stage, detailed
routing, the repair rounds and the final stage are byte-equal; after global
routing every cell and route guide is equal, though the bytes are not; the
hand-off abstract, timing models, netlists and constraints are byte-equal, and
the GDS and SPEF differ only in their date stamps (``runs/route-8.rst``). Its
abstract and timing models were committed in ac40490, which drops the pending
row for ``rebuilt``. The sign-off command on route-8's build at ac40490 passed 30
checks, ``rebuilt`` among them, and failed ``record`` alone, as a run without
``--record`` must on a changed layout (``excepted_endpoints`` 683 against 675).

Route-8's core tree missed two own targets that route-6 met: ``core_clk``
insertion delay 3.618 ns against 3.5, and skew 0.628 ns against 0.6. Each
readout slot gate drives its leaf buffers over 300 to 400 um of wire, and
routing sped the registers behind those gates 0.16 ns on average against the
tree stage's estimate, the free registers 0.29 ns; in route-6 the latest gated
registers had stayed just inside the target. The flow of the commit that adds
``flow/clock_trim.tcl`` gives each core-tree gate whose routed output slew is
over 0.3 ns at ss a ``clkbuf_16`` beside it, ahead of the repair rounds. Run
route-10, that step and the stages after it on a copy of route-8's routed
build, gave 58 such drivers and the flow reports below; its abstract and
timing models are the ones in ``views/`` since that commit (``runs/route-10.rst``).

.. list-table::
   :header-rows: 1

   * - Figure, flow reports at ss (hold at ff)
     - route-8
     - route-10
   * - ``core_clk`` insertion / skew
     - **3.618 / 0.628 ns** (missed)
     - 3.468 / 0.477 ns
   * - ``scan_clk`` into the core tree
     - 3.552 ns (missed)
     - 3.401 ns (missed)
   * - Setup ``func`` / ``shift``
     - +1.391 / +7.624 ns
     - +1.389 / +7.576 ns
   * - Hold ``func`` / ``shift``
     - +0.086 / +0.086 ns
     - +0.087 / +0.087 ns
   * - Own targets missed
     - 4 of 33
     - 1 of 33


Run route-9 was one ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean checkout of ac40490, the flow of route-8 with its views, as
one uninterrupted command (about 4 hours 40 minutes beside other runs). It
repeated route-8 byte for byte from placement to the final database, and **its
sign-off command ended SIGNOFF PASS** (30 checks passed; ``runs/signoff.csv`` is
recorded from it). ``make signoff`` failed on ``check-targets`` alone, with
route-8's four misses: ``core_clk`` insertion and skew (both modes), and
``scan_clk`` into the core tree (``runs/route-9.rst``).

Run route-11 was one ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean checkout of 888afd3, the flow with the clock gate drivers
and route-10's views, as one uninterrupted command (5 hours 14 minutes). Its
databases are byte-equal to route-9's up to detailed routing and to route-10's
from the clock gate drivers to the final stage. **Its sign-off command ended
SIGNOFF PASS** (30 checks passed; ``runs/signoff.csv`` is recorded from it), and
``make signoff`` failed on ``check-targets`` alone, with one of 33 own targets
missed: ``scan_clk`` into the core tree, 3.401 ns at ss against 3.0 ns, which
stands in signoff/pending after three attempts (``runs/route-11.rst``). Every
other own check and each fault run passed.


Targets of release 1.0
----------------------

The figures of run route-6, the release build of release 1.0, as the README
gave them.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - route-6 (release 1.0)
   * - Setup, ``func``, ss
     - slack >= 0
     - +1.398 ns (``core_clk``)
   * - Setup, ``shift``, ss
     - slack >= 0
     - +7.523 ns
   * - Hold, both modes, every corner
     - slack >= 0
     - +0.099 ns (``func``, ff), +0.082 ns (``shift``, ff)
   * - Throughput
     - 1 sample per cycle
     - 1.0 (bench ``workload``)
   * - Tone updates
     - 1 per tone per frame
     - 1.0
   * - Sample-to-accumulator latency
     - <= CHANNELS + 48 = 176
     - 173 cycles
   * - Outline
     - die 5.09e6 to 5.30e6 um2, 1.58 to 1.62
     - 2882.82 x 1800.64 um, 5.191e6 um2, 1.601
   * - Utilization at the floorplan
     - 46%, cells with scan flip-flops
     - 46.03%
   * - Skew per domain, SRAM pins included, ss
     - <= 0.6 ns
     - 0.438 ``core_clk``, 0.018 ``adc_clk``, 0.081 ``fmt_clk``
   * - Insertion delay at ss, ``func``
     - 3.5 ns ``core_clk``, 3.0 ns others
     - 3.430 ``core_clk``, 1.173 ``adc_clk``, 2.009 ``fmt_clk``
   * - Insertion delay at ss, ``shift``
     - 3.0 ns
     - **missed**: 3.358 to the core tree; 2.663 adc, 2.805 fmt
   * - Clock-pin slew at typical
     - <= 150 ps (sign-off ``clocks``)
     - 108 ps worst
   * - Slew, capacitance and fanout at every pin, every corner
     - SDC limits
     - pass, 0 pins over
   * - Hold buffers
     - < 8% of cell area
     - 0.22% (157: macro pins 0, I/O 7, scan chains 114, within a domain 36)
   * - Static IR drop per rail
     - <= 3%
     - 0.44% (7.85 mV)
   * - Power on the workload
     - -
     - 152.4 mW, of which 54.8 mW SRAM and 26.8 mW clock
   * - DRC, LVS, antennas, routing
     - clean
     - pass, 0 violations; the SRAM insides are black boxes
   * - RTL to final netlist (``rtl``), equivalence
     - proved
     - pass
   * - Testbench (``bench``) and gate-level runs (``gatesim``)
     - every run passes
     - pass, 12 of 12 runs, and each on the synthesized and final netlists
   * - Line and branch coverage
     - >= 90%
     - 99.90% and 99.91%
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - 30 of 30, 18 of 20; the two survivors are proved equivalent (``make formal-mutants``)
   * - Synthesized cells
     - 91,000
     - 90,226
