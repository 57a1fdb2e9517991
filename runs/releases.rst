Releases
========

A release is a commit whose layout was built from a clean checkout and judged
by ``make signoff``. Release 1.0 and the runs up to route-11 are told in more
detail in ``history.rst``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Sign-off command
     - Record
   * - 1.0
     - f2b7143
     - route-6, from a clean checkout of dc7dbdb
     - SIGNOFF PASS on route-6's build at 7b72773
     - ``history.rst``, ``route-6.rst``
   * - 1.1
     - 3b3d830
     - route-12, which repeats route-11
     - SIGNOFF PASS in one uninterrupted ``make signoff`` from a clean checkout
     - ``route-12.rst``
   * - 1.2
     - 270baf2
     - route-14, the layout of 6411eb9
     - SIGNOFF PASS in ``make signoff`` at 270baf2 on route-14's build
     - ``route-14.rst``
   * - 1.3
     - c7ddd17
     - route-14
     - SIGNOFF PASS in ``make signoff`` at c7ddd17 on route-14's build
     - ``handoff-corners.rst``
   * - 1.4
     - 877d05c
     - route-16, route-15's build (from a clean checkout of 977c70b) with the clock trim of 6945741
     - SIGNOFF PASS in ``make signoff-base`` at 877d05c on route-16's build
     - ``route-16.rst``
   * - 1.5
     - e178874
     - route-17, from a clean checkout of f957e92
     - SIGNOFF PASS in ``make signoff`` at e178874 on route-17's build
     - ``route-17.rst``, ``integration-ledger.rst``
   * - 1.6
     - 04b8d3d
     - route-18, from a clean checkout of 7d8a58c, finished at 78162dc from the clock gate drivers on
     - SIGNOFF PASS in ``make signoff`` at 04b8d3d on route-18's build
     - ``route-18.rst``, ``restart-boundary.rst``

Release 1.6
-----------

Release 1.6 is commit 04b8d3d. Its RTL differs from release 1.5's in
``pcal_frame_control`` alone (7d8a58c): a buffer restart with the frame
position back at 0, while the ledger watches the frame after an integration's
complete last frame, now closes that integration at its last write, so the
next integration's first write is its own, and a 1PPS at the first sample
read after a restart is on the frame boundary (``restart-boundary.rst``).
Run route-18 laid out 7d8a58c from a clean checkout with an empty
``build/``, with no routing overflow or violations. The session that ran it
ended in the first routed repair round. The build survived, and ``make
THREADS=8 final`` in the same checkout, brought up to 78162dc, ran the clock
gate drivers, the repair rounds and the final stage again; 78162dc changes
only the repair rounds' script, which now takes the nets of earlier DRT-1231
stops up from the first try of each later round. The views were committed in
04b8d3d.

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` at 04b8d3d, in a clean
checkout on route-18's build, ended **SIGNOFF PASS** (30 checks) and renewed
the record; no layout stage ran again. A first run at 78162dc was stopped
before the sign-off command had finished, since ``views/`` still held release
1.5's abstract and models and the ``rebuilt`` check would have failed.
Of the own checks only ``check-targets`` misses, on the pending ``scan_clk``
row (3.212 ns against 3.0).

After release 1.6 the interface specification (Elastic buffer) states that a
buffer restart that stops the read data at the end of a frame cuts that
frame, and that an integration's last frame whose emission a later restart
stops counts as cut. Release 1.6's RTL behaves so in a run of a copy of
``restart_frame_end`` at 128 and 64 channels (``restart-boundary.rst``,
Restart at the end of the last frame); the RTL, the bench and the layout are
unchanged.

Release 1.5
-----------

Release 1.5 is commit e178874. Its RTL adds ``CONTROL.swap_iq``, which release
1.4 was to take as a metal change on its spare cells, and the integration
ledger, which carries each integration's sequence number,
``INTEGRATION_FRAMES``, flags and latency from its start to its packet
(``integration-ledger.rst``). The SRAM wrapper no longer registers port 0
where it is unread. Run route-17 laid out f957e92 from a clean checkout with
an empty ``build/``, with no routing overflow or violations, and its views
were committed in 3dd4ca6. The die grew to 2890.18 x 1806.08 um for the larger
netlist (92,314 synthesized cells against 90,234).

A first ``make signoff`` at 3dd4ca6 ended SIGNOFF FAIL on power and IR alone,
which could not run because the workload run had been renamed by an added
test. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of e178874,
on route-17's build, ended **SIGNOFF PASS** (30 checks) and renewed the
record; no layout stage ran again. Of the own checks only ``check-targets``
misses, on the pending ``scan_clk`` row (3.238 ns against 3.0). The scripts
of the ``swap_iq`` metal change stay in ``eco/swap_iq/`` and run at b40d4d6.

Release 1.4
-----------

Release 1.4 is commit 877d05c, release 1.3's design with 64 groups of spare
cells (960 cells) placed after global placement, tied and in the scan chains,
so that a later change can be made in metal alone. Its layout is run route-16:
route-15 built 977c70b from a clean checkout with an empty ``build/``, and
route-16 reran that build from the clock trim stage with the trim of 6945741,
which takes up the pad buffer of a late SRAM clock pin (route-15 had missed
``core_clk`` insertion, 3.523 ns against 3.5). ``make signoff-base
SIGNOFF_ARGS=--record`` from a clean checkout of 877d05c on that build ended
**SIGNOFF PASS** (30 checks) and renewed the record; of the own checks only
``check-targets`` misses, on the pending ``scan_clk`` row (3.360 ns against
3.0). The comparison with route-14 and the power account are in
``route-16.rst``.

Release 1.3
-----------

Release 1.3 is commit c7ddd17. It is the layout of release
1.2 (run route-14, built from a clean checkout of 6411eb9 with an empty
``build/``) with hand-off constraints resolved at each corner, so that each
corner's SDC names the reference register that its port budgets count from
(``handoff-corners.rst``). It holds one change since release 1.2: each mode and
corner has its own hand-off SDC, and each corner's timing model is written and
checked from it (b968f06, c7ddd17).

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of c7ddd17, on
route-14's build folder, ended **SIGNOFF PASS** from the sign-off command. No
layout stage ran again, since their inputs were unchanged. The hand-off views
and the layout picture were built again, and the timing models and abstract
equalled the committed ones. Of the own checks, only ``check-targets`` misses,
on the one pending target (``scan_clk`` into the core tree). Every other own
target was met. The layout's account is in ``route-14.rst``.

A planned core clock trunk for that target was budgeted on paper and does not
add up within its budget, so it was not built (``cts-27.rst``).

Release 1.2
-----------

Release 1.2 is commit 270baf2, with the layout of run route-14, which passed
the sign-off command in ``make signoff`` at 270baf2 (``route-14.rst``). It holds three changes since
release 1.1 (3b3d830, route-12, ``route-12.rst``):

- The readout counts dropped integrations correctly at a result FIFO reset,
  and sends a response whose first word waited in its write register
  (5e288d3, 47a29cf, 6411eb9, ``readout-fifo-reset.rst``).
- The flow times port paths against the register that sign-off takes as
  their reference. Route-13's layout missed hold on a scan input by 5 ps at
  sign-off where the flow had shown +0.080 ns (``port-reference.rst``).
- The clock tree walk no longer counts the tree builder's dummy loads as
  registers (``clock-walk.rst``).

Release 1.1 and earlier
-----------------------

Release 1.1 (route-12) and route-11 before it each passed in one uninterrupted
``make signoff`` from a clean checkout. Release 1.0 (f2b7143, route-6) and the
runs that followed it up to route-11 are in ``history.rst``.

RTL changes since freeze
------------------------

The RTL was frozen at c1eb89f and changed since as below, each change with
its reason in the commit and in ``runs/``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - be068b9
     - review finding 21 (``reset-handshake.rst``)
   * - dc7dbdb
     - review finding 24 (``dropped-frame-events.rst``)
   * - 5e288d3, 47a29cf
     - the readout's count of dropped integrations at a result FIFO reset,
       found by the unit benches (``readout-fifo-reset.rst``)
   * - 6411eb9
     - the readout sends a response whose first word waits in its write
       register when the result FIFO closes, as the interface document says
   * - bc86f37
     - ``CONTROL.swap_iq`` (release 1.5)
   * - 2be2e5d, 6f29b76
     - the integration ledger and the readout's abandonment rule
       (``integration-ledger.rst``, release 1.5)
   * - f957e92
     - the SRAM wrapper registers port 0 only where it is read (release 1.5)
   * - 7d8a58c
     - the ledger's close and the 1PPS boundary at a buffer restart
       (``restart-boundary.rst``, release 1.6)

Targets of release 1.3
----------------------

Figures are route-14's, the layout of releases 1.2 and 1.3. Timing figures are
from the sign-off command in ``make signoff`` at 270baf2, and its record at
c7ddd17 is the same (``signoff.csv``), with extracted parasitics (OpenRCX, the
kit's rules) and 5% OCV. Clock figures are from the flow's reports, which the
own target check reads (``route-14/``). The SRAM timing rests on its
typical-only model, so every figure that involves it is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - route-14
   * - Setup, ``func``, ss
     - slack >= 0
     - +1.013 ns
   * - Setup, ``shift``, ss
     - slack >= 0
     - +7.637 ns
   * - Hold, both modes, every corner
     - slack >= 0
     - +0.082 ns (``func`` and ``shift``, ff), scan inputs +0.20 ns or more in
       the flow's report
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
     - die 5.09e6 to 5.30e6 um2, aspect 1.58 to 1.62
     - 2882.82 x 1800.64 um, 5.191e+06 um2, 1.601
   * - Utilization at the floorplan
     - 46%, cells with scan flip-flops
     - 46.04%
   * - Skew per domain, SRAM pins included, ss
     - <= 0.6 ns
     - 0.424 ``core_clk``, 0.016 ``adc_clk``, 0.139 ``fmt_clk``
   * - Insertion delay at ss, ``func``
     - 3.5 ns ``core_clk``, 3.0 ns others
     - 3.469 ``core_clk``, 1.202 ``adc_clk``, 2.007 ``fmt_clk``
   * - Insertion delay at ss, ``shift``
     - 3.0 ns
     - **missed**, 3.422 to the core tree (pending), 2.664 adc, 2.981 fmt
   * - Clock-pin slew at typical
     - <= 150 ps (sign-off ``clocks``)
     - 103 ps worst
   * - Slew, capacitance and fanout at every pin, every corner
     - SDC limits
     - pass (``electrical`` 19 of 19 items)
   * - Hold buffers
     - < 8% of cell area
     - 0.35% (251 cells, 2,512 um2: macro pins 0, I/O 70, scan chains 1,822,
       within a domain 621 um2)
   * - Static IR drop per rail
     - <= 3%
     - 0.45% ``VPWR`` (8.10 mV), 0.45% ``VGND`` (8.02 mV)
   * - Power on the workload
     - \-
     - 153.6 mW, of which 54.8 mW SRAM and 27.6 mW clock
   * - DRC, LVS, antennas, routing
     - clean
     - pass (``drc`` 3 of 3, ``lvs`` 10 of 10, ``antenna`` 1 of 1, ``routing``
       6 of 6 items), 0 DRC and 0 router violations. The SRAM insides are
       black boxes.
   * - RTL to final netlist (``rtl``), equivalence
     - proved
     - pass (``rtl`` 6 of 6, ``equiv`` 6 of 6 items)
   * - Testbench (``bench``) and gate-level runs (``gatesim``)
     - every run passes
     - pass (``bench`` 18 of 18, ``gatesim`` 24 of 24 items)
   * - Line and branch coverage
     - >= 90%
     - 99.80% and 99.66%
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - 100% of 30, 90% of 20 control. The two control survivors are proved
       equivalent (``make formal-mutants``).
   * - Synthesized cells
     - 91,000
     - 90,234

Sign-off of a release
---------------------

``make signoff`` builds to GDS with the tree-stage reports, builds the hand-off
views, checks the IR feed points, runs ``signoff run signoff/pcal.toml``, and
then runs the own checks (targets, timing models, scan flush and four-state
check on the final netlist), each with its fault run. ``make check-model``
times each timing model against flat timing of the netlist and SPEF. The
rows of ``signoff/pending`` keyed ``pcal:CHECK:ITEM`` are the sign-off
command's, and the others are the project's own targets, measured by
``scripts/check_targets.py``.

Hand-off views
--------------

``make views`` builds the views of the final database into
``build/pcal/handoff/``, and ``make signoff`` builds them in every run.
``make views-commit`` copies the abstract and the timing models into
``views/``, where the sign-off ``rebuilt`` check holds them equal to the build.
The Integration document tells the integrator how to place and hook up the
four instances, with the release's pins, clocks, power and scan chains.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - GDS
     - ``pcal.gds``
     - no
   * - Abstract, with the met5 supply straps as pins
     - ``pcal.lef``
     - ``views/pcal.lef``
   * - Timing models at ss, tt and ff
     - ``pcal_ss.lib``, ``pcal_tt.lib``, ``pcal_ff.lib``
     - ``views/``
   * - Netlist, without and with supply pins
     - ``pcal.v``, ``pcal_power.v``
     - no
   * - Parasitics at ss, tt and ff
     - ``pcal_ss.spef``, ``pcal_tt.spef``, ``pcal_ff.spef``
     - no
   * - Constraints of each mode at each corner
     - ``pcal_func_ss.sdc`` to ``pcal_shift_ff.sdc``, six files
     - no

Folders of the repository
-------------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``
     - the top-level testbench, unit benches, and the benches of the own
       checks
   * - ``model/``
     - the reference model, its tests and the test-case generator
   * - ``tests/cases/``
     - generated test inputs and expected results
   * - ``tests/faults/``
     - deliberate faults that the own checks must catch
   * - ``constraints/``
     - the SDC for both modes
   * - ``flow/``
     - synthesis settings and the layout stages
   * - ``scripts/``
     - the own checks
   * - ``signoff/``
     - sign-off configuration, locked limits and the pending list
   * - ``doc/``
     - the plan, the interface, the integration notes and the design review
   * - ``views/``
     - the committed abstract and timing models (generated)
   * - ``runs/``
     - the table of runs, a record of each run that decided something, and
       the history of earlier releases

Closed
------

Each item closed, with its evidence:

- Release 1.6: SIGNOFF PASS from ``make signoff`` at 04b8d3d on route-18's
  build, with every own target met but the one pending (``route-18.rst``).
  Release 1.5 passed the same way at e178874 on route-17's build.
- The ledger's close and the 1PPS boundary at a buffer restart: two
  top-level sweeps that failed on release 1.5's RTL pass at 128 and 256
  channels (``restart-boundary.rst``).
- Release 1.3: SIGNOFF PASS from ``make signoff`` at c7ddd17 on route-14's
  build, with every own target met but the one pending
  (``handoff-corners.rst``). Release 1.2 passed the same way at 270baf2
  (``route-14.rst``). Release 1.1 (route-12) and route-11 before it each
  passed in one uninterrupted ``make signoff`` from a clean checkout.
- Port hold as sign-off times it. The flow's sessions read the parasitics
  before the SDC and take each port's reference register at the fast corner,
  and the final layout is timed one corner a session. On route-13's database
  the flow then gave -0.004 ns where sign-off gave -0.0046 ns
  (``port-reference.rst``). In route-14 the flow and sign-off agree within
  1 ps on the worst hold (+0.083 and +0.0824 ns).
- The hand-off SDC names each corner's reference registers. Each mode is
  resolved at ss, tt and ff in a session of that corner alone, parasitics
  first, as sign-off resolves it. The single SDC of each mode had named the
  ff registers for every corner, which lie 58.5 ps (``core_clk``) and 50.5 ps
  (``scan_clk``) from the mean at ss and moved route-14's port slacks there by
  up to 61 ps. The timing models do not depend on the reference registers.
  Written from either SDC they are identical byte for byte
  (``handoff-corners.rst``).
- The readout at a result FIFO reset. The readout unit bench has seven
  directed cases, and each part of the three corrections has a case that
  fails without it (``readout-fifo-reset.rst``).
- The back-end bench checks header word 1 of every packet, and abandoned
  readouts at 60 and 64 tones of 64 channels with 8-frame integrations
  (``backend-header-and-overrun.rst``).
- The clock walk counts the registers that the timer finds, 8,800, 157 and
  742 in the three trees (``clock-walk.rst``).
- Review findings 21 (reset handshakes, ``reset-handshake.rst``, with a
  k-induction proof of the FIFO handshake in ``make formal``) and 24 (events
  of dropped frames, ``dropped-frame-events.rst``).
- ``core_clk`` insertion delay and skew, with the clock gate drivers that the
  step after routing adds (``flow/clock_trim.tcl``, ``route-10.rst``).
- The IR check's feed points equal the floorplan's straps, and ``make
  signoff`` and CI fail when they do not (``power-sources-1.rst``).
- Repeatable builds at 8 threads. Route-12 repeated route-11 byte for byte
  but for the global routing database (``route-12.rst``), and route-11
  repeated route-9 and route-10 (``route-11.rst``).
- CI runs every step, the formal proofs included, in about 5 to 10 minutes,
  and fails when a step fails. Its times and its one synthesis failure are in
  ``ci.rst``.

Open
----

``scan_clk`` into the core tree reaches 3.212 ns against 3.0 ns in route-18,
the layout of release 1.6 (3.238 in route-17, 3.422 in route-14). In route-14 the core registers arrive
3.20 ns after ``scan_clk`` on average, so the mean alone is over the limit.
Pin, branch and mux take 1.18 ns and the register tree below the mux 1.82 to
2.25 ns (Baoding-PCAL design plan, Clock budgets). Three earlier attempts
(runs cts-2, cts-4, cts-8) and a structural one of six variants (runs cts-21
to cts-26) missed. The fifth, a planned core trunk, was budgeted on paper with
the kit's ss tables and does not add up within the 2.85 ns budget, so it was
not built (``cts-27.rst``). A root that loads the pin and the mux with one cell
each saves 0.28 ns, but the register tree below the mux takes 1.95 ns to its
mean register and 2.17 ns to its latest, which gives 3.07 ns at best (2.93 ns
with a double-spaced rule on every tree net at its most favourable).

Words accepted in the three ``fmt_clk`` edges before ``s_axis_tready`` closes
on a ``core_rst_n`` are lost without a response (design-review finding 23, as
specified).

Known weaknesses
----------------

- The repair sessions hold both corners, so each port's budget counts from the
  register that sign-off takes at ff (``port-reference.rst``). At ss that
  register is not sign-off's, and on route-13's worst scan input it made hold
  about 60 ps more pessimistic than sign-off's.
- The hand-off SDC takes its reference registers on the flow's extraction and
  sign-off on its own, so the two name different registers. In route-14 they
  differ in eight of the nine clock and corner pairs, and sign-off's register
  lies up to 2.4 ps from the mean of the flow's extraction
  (``handoff-corners.rst``).
- After 6411eb9 the top-level testbench no longer reaches the readout's
  ``DISCARD`` state, since the command side sends a response's second word
  right after its first. Only the readout unit bench reaches it, with a source
  that pauses between the words (``readout-fifo-reset.rst``).
- The routed repair's ``repair_design`` times new nets on wire-load models and
  can leave weak buffers that the next round must split again.
- The cause of the DRT-1231 stop was not found. The repair works round it by
  taking the named nets up, one more on each try, up to six tries, and from
  78162dc takes the nets of earlier stops up from the first try of every
  later round. In route-18 it met the stop once, in the clock gate drivers'
  first try, at a reset pin of ``u_frame_control``.
- No seed from 1 to 40 makes ``test_misaligned_pps`` wait for a grid 1PPS
  before it places its own pulse. That branch ran only in modified copies of
  the testbench (``dropped-frame-events.rst``).
- At 64 channels the accumulator bench runs with 16, 32 and 56 tones, 56 being
  the most whose readout the shortest integration always covers (Baoding-PCAL
  interface, Result readout). It reads every bank to its end, so only the
  readout and back-end benches run with 60 and 64 tones, where a readout can
  be abandoned. There the back-end vectors fix the outcome of few packets (two
  must be abandoned at 64 tones, none at 60), and every other packet is
  accepted complete or abandoned, each in its own format
  (``backend-header-and-overrun.rst``). The 16-tone runs keep integrations of
  4 to 6 frames, below the 8 that the configuration accepts at 64 channels.
- The equivalence proof of surviving mutant 95 assumes that, once a valid bin
  has arrived after reset, the tag at the accumulator's input changes only
  with a valid bin of index 0. The FFT and tone selector unit benches check
  this on their outputs at 64, 128 and 256 channels, and fail when they see no
  tag change at a frame start, but it is not proven. The tone selector bench
  takes its input from vectors that hold the tag as the FFT does, and neither
  bench resets in mid-traffic.
- The ``swap_iq`` testbench checks a write in mid-traffic by integration: the
  results before it must match the model without the exchange, those after it
  the model with it, and the integrations that the interface calls mixed are
  left out. An exchange made at the filter's output instead of its input
  would give the same results outside those integrations and pass. A clear
  that takes effect late is caught within about 80 samples, a late set only
  within about six frames.
- The proof of control mutant 108 (``u_accumulator.last_end`` without its
  reset) is complete at 128 channels, but its cover runs at 8 channels only
  (``integration-ledger.rst``). Neither mutant proof covers the ``shift``
  mode.
- The integration ledger's tests leave out 1PPS events on neighbouring
  samples at the top level, a packet dropped without a trailer in the
  back-end bench, the ledger-loss term of the invalid flag alone, and a held
  stream combined with a cut frame (``integration-ledger.rst``, Not covered).
- The restart sweeps leave out a restart exactly at the end of an
  integration's last frame (run once in a copy of the bench, not in the
  bench), a restart by the buffer's fill check, and 64 channels, and do not
  check the write counts of invalid integrations (``restart-boundary.rst``,
  Not checked).
