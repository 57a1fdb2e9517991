Baoding-PCAL design plan
========================

Baoding-PCAL measures the amplitude and phase of every injected phase-calibration
tone in one complex-baseband IF of a VLBI digital back end. It takes 80 Msps of
8-bit I and Q samples, splits each 128-sample frame into 625 kHz channels with a
4-tap polyphase filter bank, rotates the bin of each tone onto the tone with a
fractional-bin NCO, and integrates the result in 48-bit complex accumulators over
a set number of frames, started on the station 1PPS. Results and configuration
travel as packets on a 32-bit AXI4-Stream pair. The back end carries four copies,
one per IF.

The block is one flat sky130hd level, ``pcal``, of about 91,000 cells and nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, on three asynchronous clocks with
full scan. The planned size is that of the trial synthesis at 128 channels,
which replaced the first estimate of 40,000 cells. The specification's limits
carry 91,000 cells, and the synthesized netlist of release 1.6 has 92,057. What you see
at the ports, the packet formats and the arithmetic are specified in the
interface document. This plan gives the structure, the floorplan, the clocking
and the budgets that the implementation is held to.

Data flow
---------

Samples arrive on the west edge on ``adc_clk``, are registered at the pins and
cross into ``core_clk`` through an elastic buffer. From the buffer's read port to
the accumulator write, the sample path runs on ``core_clk`` and accepts one
complex sample every cycle with no stall. SRAM addresses are known ahead of the
data (frame position or bin order), so every read is issued early and its access
is hidden.

==========================  ==========================================  ==============
Module                      Function                                    Latency budget
==========================  ==========================================  ==============
``pcal_sample_capture``     pin registers of the sample bus             5, with the
``pcal_elastic_buffer``     8 x 16-bit buffer with Gray pointers        buffer
``pcal_frame_control``      frame position, 1PPS, integration ledger    1
``pcal_pfb_fir``            4-tap polyphase filter, I and Q             7
``pcal_fft``                radix-2^2 SDF FFT, bit-reversed output      CHANNELS + 18
``pcal_tone_selector``      tone table, NCO, rotation                   8
``pcal_accumulator``        48-bit complex read-modify-write, 2 banks   6
``pcal_readout``            result packets, response merging            -
``pcal_config``             command decoder, registers, table access    -
``pcal_stream_rx``          AXI4-Stream slave on ``fmt_clk``            -
``pcal_stream_tx``          AXI4-Stream master on ``fmt_clk``           -
``pcal_async_fifo``         16-entry FIFO, one each way                 -
==========================  ==========================================  ==============

The SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``pcal_sram_256x32``, ``pcal_clock_gate``,
``pcal_clock_mux``, ``pcal_sync`` and ``pcal_reset_sync``.

Latency
~~~~~~~

The requirement fixes the latency from the sample pins to the accumulator at
``CHANNELS + 48`` cycles at most, because the tone phase is referenced to the
1PPS sample. The budgets above add to ``CHANNELS + 45``. The FFT's own delay
from the first input of a frame to its first output is ``CHANNELS - 1``, so its
butterfly registers and three twiddle multipliers share 19 cycles.

The elastic buffer starts writing only when both of its domains are out of
reset and starts reading at a synchronized fill of 2, so the pins-to-read-port
latency repeats from one reset to the next as long as the ``adc_clk`` edge is
clear of the synchronizer's sampling edge. Where it is not, you move the
sampling edge with ``CONTROL.sync_edge``. The 1PPS reference sample is defined
at the read port, where the remaining latency is exact.

Integration bookkeeping
~~~~~~~~~~~~~~~~~~~~~~~

The sample path from the read port to the accumulator write is about
``CHANNELS + 40`` cycles long, more than a frame, and the FFT drops every
frame that a realignment or a buffer restart cuts. So an integration can
start, and even end, at the read port before the previous one's frames reach
the accumulator, and some integrations never have a frame emitted. The values
that belong to an integration therefore travel with it in a ledger in
``pcal_frame_control``, not with its frames. Each integration gets an entry
when it starts at the read port, holding its sequence number,
``INTEGRATION_FRAMES``, bank, unsettled, fault and restart flags and start
time. The accumulator reports its writes, complete frames and last bins
(index ``CHANNELS`` - 1), and the entries close in order. An integration
whose last frame is emitted closes at the write of that frame's last bin. Any
other closes 72 cycles after the event that cut its last frame, or cut the
emission of that frame in the FFT, which comes after its last write (about
41 cycles after the event) and before the next integration's first write
(``CHANNELS + 39`` cycles after it). The writes and complete frames counted
between two closes belong to the integration that closes, and the latency is
taken from the entry's start time to the first write of its first frame.
Four entries cover every case with fewer than four integration ends within
the sample path's length.

The readout keeps a closed integration waiting while the packet before it is
sent, and abandons a packet only when the integration after next announces a
write to its bank before every slot has been read.

Memories
--------

Each SRAM does one read on port 1 and one write on port 0 per cycle, never at the
same address in one cycle. Port 0 reads serve only table readback while idle.

=====================================  =========================================  ===========  ============
Instance                               Contents                                   Word         Depth used
=====================================  =========================================  ===========  ============
``u_hist_i``, ``u_hist_q``             three previous samples of each position    24 bits      CHANNELS
``u_coef``                             four 8-bit tap coefficients per position   32 bits      CHANNELS
``u_fft_delay``                        first SDF delay, complex 16 + 16 bits      32 bits      CHANNELS / 2
``u_tone_offset``                      enable and 31-bit phase increment per bin  32 bits      CHANNELS
``u_tone_phase``                       32-bit NCO phase per bin                   32 bits      CHANNELS
``u_acc_0``, ``u_acc_1``, ``u_acc_2``  48-bit I and Q per tone slot and bank      3 x 32 bits  2 x 80
=====================================  =========================================  ===========  ============

The accumulators are addressed by tone slot, so 256 channels also fit. At most
80 tones can be enabled, which leaves at least 48 free read cycles per frame for
the readout at 128 channels. The first frame of an integration writes without
reading, so banks need no clearing pass. The filter output is cut to 15 bits so
that the differences stored in the first FFT delay stay within 16 bits.

Clocks, resets and modes
------------------------

==============  =========  ============================  ===================================  ===========================
Clock           Period     Pin                           Tree root                            Insertion at ss, limit/plan
==============  =========  ============================  ===================================  ===========================
``core_clk``    12.5 ns    south edge, southwest corner  test mux at the centroid of its      3.5 / 3.2 ns
                                                         sinks, fed by a ``clkinv_16`` trunk
``adc_clk``     12.5 ns    west edge, sample bus centre  test mux at the west pins            3.0 / 1.0 ns
``fmt_clk``     16.0 ns    east edge, stream pins        test mux in the east strip           3.0 / 1.5 ns
``scan_clk``    40.0 ns    south edge, middle            one branch to each test mux          3.0 / 2.7 ns
==============  =========  ============================  ===================================  ===========================

The three functional clocks are mutually asynchronous. In the ``func`` mode
``scan_mode`` and ``scan_en`` are 0. In the ``shift`` mode ``scan_mode`` is 1,
each ``pcal_clock_mux`` passes ``scan_clk`` onto its tree, every clock gate is
held open by ``scan_en`` and the reset synchronizer outputs are held inactive.
Capture is not a signed-off mode. The ``scan_clk`` branches are not balanced
against each other, because a lockup latch sits at every point where a chain
crosses from one tree to another.

All nine SRAMs, both clock pins each, hang on the ``core_clk`` tree ungated. The
tree places the SRAM clock pins 0 to 0.2 ns ahead of the mean register arrival,
which keeps the hold buffers at their inputs few, since their hold rests on a
typical-only model.

Each domain has its own active-low reset, asserted asynchronously and released
through ``pcal_reset_sync`` near its tree root. A reset clears its own domain
only. Each crossing recovers through a handshake of synchronized request and
acknowledge flags, in which the side in the other domain clears itself on its
own clock and the Gray pointers never jump while the other side reads them.
Its steps and recovery times are in the interface specification, section
Resets.

Scan uses mux-D flip-flops in eight chains of equal length, stitched by
placement. A ``sky130_fd_sc_hd__dlxtn`` lockup latch is placed at every crossing
between trees, and no chain ends on the first stage of a synchronizer.

Floorplan
---------

The outline is sized from the synthesized netlist so that the standard cells
and the nine macros fill 46% of the core. Each flip-flop is counted at the
area of its mux-D scan twin, which replaces it after the power grid is built.
The die is a 1.6:1 rectangle, and the core sits inside it with fixed pin
margins of 22 sites (mx = 10.12 um) on the west and east edges and 4 rows
(my = 10.88 um) on the south and north edges. The floorplan script solves

   (1.6 h - 2 mx) (h - 2 my) = core area

for the die height h and rounds the core to whole sites and rows.

==========================================  ========================================
Quantity                                    Value
==========================================  ========================================
Standard cells, with their scan flip-flops  627,908 um2
Nine macros of 479.78 x 397.5 um            1,716,413 um2
Core area at 46%                            5.096e6 um2
Core, in whole sites and rows               2863.04 x 1778.88 um, 5.09e6 um2 (46.03%)
Die                                         2883.28 x 1800.64 um, 5.19e6 um2, 1.601:1
==========================================  ========================================

The specification's limits put the die between 5.09e6 and 5.30e6 um2, which
the same equation gives at 47% and at 45% of the core, and its aspect between
1.58 and 1.62.

The macros sit west to east in the order of the data flow, unturned, so that
their met4 supply bars run across the met5 straps. Every face of the macro
carries pins and blocks met1 to met4, so every face gets a channel:

- 50 um between each pinned face and the die edge that it looks at,
- 60 um between neighbouring macro columns, for the pins on the macros' sides,
- a 150 um strip on the east edge (x 2733 to 2883) for the ``fmt_clk`` logic,
  the ``fmt_clk`` sides of both FIFOs and the stream registers,
- a 10 um halo around every macro, free of standard cells.

The placer is also kept out of the channels between columns beside the
macros, whose side pins would otherwise crowd global routing there. The FFT
stages take the band that is left between columns B and C, 2883.28 - 50 -
150 - 4 x 479.78 - 2 x 60 = 644 um wide. Between the south and the north row
the logic band is 1800.64 - 2 x 50 - 2 x 397.5 = 906 um high, about 900 um
once the macro edges are moved onto the pin grid of the macro.

==========================  ====================  =============  ===================
Column (x, um)              North                 Middle         South
==========================  ====================  =============  ===================
A (50 to 530)               ``u_hist_i``          logic band     ``u_hist_q``
B (590 to 1070)             ``u_coef``            logic band     ``u_fft_delay``
FFT stages (1070 to 1714)   logic                 logic          logic
C (1714 to 2193)            ``u_tone_offset``     logic band     ``u_tone_phase``
D (2254 to 2733)            ``u_acc_0``           ``u_acc_1``    ``u_acc_2``
==========================  ====================  =============  ===================

The read port of the macro (``dout1``, ``clk1``) is on its north face and the
write port (``din0``, ``dout0``, ``clk0``) on its south face. The south row is
placed R0 and the north row MX, so that every read port faces the logic band.
In column D the three macros are stacked 150 um apart around the middle of
the die, which leaves about 150 um to the south and north edges.

The sample bus, ``adc_clk``, ``adc_rst_n`` and ``pps_in`` are on the west edge,
the stream pair, ``fmt_clk`` and ``fmt_rst_n`` on the east edge, ``core_clk``
and ``core_rst_n`` on the south edge at the southwest corner, and the scan pins
in the middle of the south edge. Every timed port is registered within 100 um of
its pin. Signals route on met1 to met4.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a later functional
change can be made in metal alone. They are planned for any change, not for
a particular one. Each group holds the cells of one small change: a few gates
of every common kind, a buffer to drive a longer wire, a delay cell for a hold
repair, and one flip-flop.

===============================  ====================================  =====
Cell                             Use                                   Count
===============================  ====================================  =====
``inv_2``                        inversion, polarity fixes             2
``nand2_2``, ``nor2_2``          gating, decodes                       2 + 2
``a21oi_2``, ``o21ai_2``         AND-OR and OR-AND terms               1 + 1
``mux2_2``                       selects, enables of a register        2
``xor2_2``                       parity, conditional inversion         1
``buf_4``                        long wires, fanout                    1
``dlygate4sd3_1``                hold repair                           1
``sdfrtp_1``                     a register, with or without reset     1
``conb_1``                       ties the group's inputs               1
===============================  ====================================  =====

There are 64 groups of 15 cells, 960 cells and 9,049 um2, which is 1.0% of the
cell count and 1.4% of the standard-cell area. They are left out of the
synthesized cell count. The floorplan is sized from the synthesized netlist
alone, so that the spares move neither the outline nor the pins and macro
places, and the utilization at the floorplan counts the planned spare area
on top, 0.18 points.

The stage ``3_2_spares`` adds the groups after global placement. It bins the
logic cells at 20 um and picks the sites one at a time, each on the bin of
logic farthest from the sites so far, starting at the densest. This bounds
the distance from any logic to its nearest group rather than following the
cell density, so the edge channels and the east strip get groups too. The
sites are therefore spread over the logic band, the FFT band between columns
B and C, the channels around the macros and the east strip, whose extents the
stage takes from the macro columns in the database. On the global placement
no logic lies more than 260 um (x plus y) from a group. The floorplan check
allows 350 um on the placed design, measured over the cells of the
synthesized netlist. It leaves out the buffers that the repair puts on long
wires, since a change connects to logic, and in the placement of CI, which is
not timing-driven, one of them lay 384 um from a group. Detailed placement then legalizes each group beside its site.

Every input of a group is tied to the group's own tie cell, low except the
flip-flop's reset, which is tied inactive. The gates, the tie cell and its two
nets are ``dont_touch``, so that the resizer neither sizes nor removes them
and does not give each input a tie cell of its own. A change must clear
``dont_touch`` on the cell and the tie net before it moves a pin.

The flip-flops sit on the clock trees, each on the ungated root of the tree
that most registers within 150 um of its site use, and every tree with
logic gets at least one. A metal-only change cannot add a branch to a tree,
so a flip-flop that is already a sink, balanced by the tree builder with its
neighbours, is the only register it can use. A gated register is made with a
spare ``mux2`` in front of it as the enable. The flip-flops are left free of
``dont_touch``, since such a sink stops the tree builder, and the resizer may
change their drive. Their ``SCE`` is on ``scan_en``, and the chains are
stitched after they are placed, so each sits in the chain of its strip like
any other register. A change reconnects only ``D``, ``RESET_B`` and the loads
of ``Q``, and ``Q`` keeps driving the next register's ``SCD``, so the chain
stays whole, and scan tests the spare flip-flop whether it is used or not.

The spares draw leakage and, for the flip-flops, the clock pin energy on their
trees. Section Power gives the figure of the release's run.

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. Over
the macros only met5 crosses, joined by via4 to each SRAM's met4 ``vccd1`` and
``vssd1`` bars. The back-end top carries its met5 straps through the block, so
the supplies are fed at both ends of every met5 strap on the west and east
edges.

The static drop limit is 3% of 1.8 V, 54 mV, on each of VPWR and VGND. In
the back end the drop of the top's grid and the drop of the block add, so the
limit is shared between the levels. The block takes 1% (18 mV), from the ends
of its met5 straps to its cells, and leaves 2% (36 mV) to the top, whose grid
carries the current of all four instances to the strap ends. Sign-off judges
the block against the whole 3%, with ideal supplies at the strap ends, and does
not check the share. The measured drop is compared with it under Measured
figures.

Sign-off counts each SRAM at its Liberty power, about 3 mW at 80 MHz from the
clock pin energy (``csb`` does not reduce it), plus the specification's 3 mW,
so nine SRAMs take about 54 mW. With 40 to 60 mW of logic the block draws
about 60 mA.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures below come from the sign-off command's run on route-18, the
layout of release 1.6, on the activity of the testbench's workload in
``func`` at the typical corner with extracted parasitics. Route-17, the
layout of release 1.5, gave 153.63 mW in the same account. The block draws
153.6 mW, about 85 mA from 1.8 V. ``make power-account`` prints these tables
for any sign-off folder and fails when the instances do not add up to the
run's own totals.

Each SRAM draws 3.09 mW on average by its Liberty model, nearly all at its
clock pins, and sign-off adds the specification's 3 mW to each. The clock
network row holds every cell whose output carries a clock, as sign-off counts
its clock power. The spare row holds the 960 cells of the plan, whose 64
flip-flops draw their clock-pin energy (0.24 mW in all). The tree builder
gave 24 of those flip-flops a leaf buffer of their own, 0.18 mW more in the
clock network row, so the spares cost about 0.4 mW.

================================  =========  ======  =====
Group                             Instances      mW      %
================================  =========  ======  =====
SRAM macros, Liberty power                9   27.84   18.1
SRAM adder, 9 x 3.00 mW                   9   27.00   17.6
Clock network                         1,747   27.14   17.7
Registers                             9,813   33.73   22.0
Combinational logic                  86,221   37.66   24.5
Fill, tap, decap and diode cells    400,927    0.00    0.0
Spare cells                             960    0.24    0.2
Total                               499,677  153.61  100.0
================================  =========  ======  =====

===========================================  =========  =======  ======  =====
Unit                                         Instances  SRAM mW      mW      %
===========================================  =========  =======  ======  =====
``u_fft``                                       47,698     6.10   48.21   31.4
``u_pfb_fir``                                    6,663    18.30   24.68   16.1
``u_accumulator``                                2,908    18.24   21.92   14.3
``u_tone_selector``                             18,863    12.20   19.35   12.6
``u_frame_control``                              2,971             2.06    1.3
``u_result_fifo``                                2,980             1.94    1.3
``u_command_fifo``                               2,946             1.52    1.0
``u_elastic_buffer``                               854             1.03    0.7
``u_readout``                                    5,479             0.42    0.3
``u_stream_rx``                                    429             0.28    0.2
``u_stream_tx``                                    279             0.16    0.1
``u_config``                                     1,154             0.10    0.1
``u_sample_capture``                                16             0.09    0.1
``u_core_clock_mux``                                 1             0.03    0.0
``u_fmt_clock_mux``                                  2             0.02    0.0
``u_adc_clock_mux``                                  2             0.01    0.0
``u_core_reset_sync``                                6             0.01    0.0
``u_adc_reset_sync``                                 7             0.01    0.0
``u_fmt_reset_sync``                                 6             0.01    0.0
Top level, clock network                         1,674            26.69   17.4
Top level, registers                                 5             0.02    0.0
Top level, port buffers                            106             0.03    0.0
Top level, other logic                           2,741             4.81    3.1
Top level, fill, tap, decap and diode cells    400,927             0.00    0.0
Top level, spare cells                             960             0.24    0.2
Total                                          499,677    54.84  153.61  100.0
===========================================  =========  =======  ======  =====

The first estimate of about 100 mW was 54 mW of SRAM and 40 to 60 mW of
logic. The SRAM part holds. The logic draws 98.8 mW, and the clock network
and the registers alone (60.9 mW) take more than the top of the estimate's
range. The logic figure was written when the block was planned at about
40,000 cells and kept when trial synthesis gave about 91,000. The logic
cells draw about 1.01 uW each on the workload, so 40,000 of them would draw
about 40 mW: the cell count was off, not the power of a cell. A register draws
most of its power at its clock pin whether its data moves or not, so the FFT,
whose 47,698 cells switch every cycle, is the largest unit, and the two clock-crossing FIFOs, which have no clock
gate, draw 1.9 and 1.5 mW with little data activity.

The total is an estimate in two respects. The SRAM power is only what the
typical-only Liberty model and the specification's adder state, and the
activity comes from a simulation without cell delays, so glitch power is not
counted.

Budgets
-------

Setup at ss with 0.4 ns of uncertainty and a 5% derate leaves about 11.2 ns of
logic in a ``core_clk`` cycle. A full adder or a mux4 takes about 1.2 ns there,
so no stage holds more than about eight such levels, multipliers wider than 8 x 8
take two or three stages, and the 48-bit accumulation is split into two 24-bit
halves with a registered carry. The scan mux costs about 0.18 ns on every path.

Each SRAM read returns after the falling edge and is registered at the next
rising edge with no logic between, which leaves 6.25 ns for access and wire.
SRAM inputs are driven straight from registers.

Clock budgets
~~~~~~~~~~~~~

Each budget below is split at the test mux of the tree: the path from the pin
to the mux output, and the tree below the mux, which both clocks of a tree
share. The figures are at ss with the SDC's ``clkbuf_8`` driver and derates,
measured on the routed layout of run route-14, the layout of releases 1.2
and 1.3 (the final clock path reports), where not named otherwise.

The ``core_clk`` pin at the southwest corner is about 2.2 mm, along the south
channel and up the logic band, from the test mux at the centroid of its sinks.
Its 3.5 ns is split as follows:

- pin, trunk and mux 1.22 ns: the pin 0.11 ns, two ``clkinv_16`` stages about
  1100 um apart at 0.27 and 0.28 ns, and the ``mux2_8`` at 0.57 ns,
- the tree below the mux 1.82 to 2.25 ns, to sinks up to about 2.3 mm from it,
- 0.03 ns of margin to the latest register.

Skew is held to 0.6 ns per domain with the SRAM clock pins counted. The tree
stage is given 0.5 ns on the placement estimate, which leaves 0.1 ns to
routing. Each SRAM clock pin gets its own branch, delayed until it arrives 0 to
0.2 ns ahead of the register mean.

``scan_clk`` has 3.0 ns and reaches each test mux through its own branch.
To the core tree it takes 1.18 ns to the mux output: the pin 0.21 ns with three
``clkinv_16`` loads, the branch of two ``clkinv_16`` over 1010 um from the
middle of the south edge 0.43 ns, and the mux 0.55 ns. The tree below the mux
then takes 1.82 to 2.25 ns, 2.03 ns on average over the registers, so
``scan_clk`` reaches the core registers 3.00 to 3.42 ns after its pin, 3.20 ns
on average. This budget does not close.

A new distribution was budgeted on paper in run cts-27 (``runs/cts-27.rst``),
with the kit's ss Liberty, the SDC's ``clkbuf_8`` driver and derates, and
wires on met3 across and met4 up. It was to reach the core registers within
2.85 ns from ``scan_clk`` and 3.35 ns from ``core_clk``, leaving 0.15 ns to
routing and the gate drivers. The stages of the best root are as follows:

=====================================  ==========================  ========  ========
Stage, ``scan_clk`` to the core tree   Load                        Delay     Arrival
=====================================  ==========================  ========  ========
Pin, ``clkbuf_8`` driver               3 cells beside the pin      0.146     0.146
``clkinv_16`` at the pin               449 um up on met4           0.203     0.349
``clkinv_16`` in the logic band        543 um on met4              0.157     0.506
``mux2_8`` at the register centroid    one ``clkinv_16``, 20 um    0.391     0.897
Register tree below the mux            8,800 registers             1.95      2.85
Spread above the register mean         latest register             0.22      3.07
=====================================  ==========================  ========  ========

The root's figures are from the model, which was checked to within 1.3% on a
route-14 path. The tree's figures are those of the tree builder's routed
tree in route-14, taken 0.075 ns faster for the sharper edge that the new
root gives its first cell, since none of fifteen planned trunks came within
0.2 ns of that tree's mean. The latest register then arrives at 3.07 ns. Only
a tree with no spread at all above its mean would meet the budget, and the
trees here put their latest register 0.21 to 0.32 ns above it. A double-spaced
rule on every tree net, at its most favourable in the kit's extraction rules,
would give 2.93 ns. A double-width rule was not timed, since the extraction
rules hold minimum-width tables only; the wires' own resistance is 21 ps of
the path below the mux, so halving it could gain about 10 ps at most. The
budget therefore does not add up, and the miss stands
in ``signoff/pending``. The register tree limits it: ``clkinv_16`` and
``clkbuf_16`` take 0.22 to 0.37 ns a stage at ss here, and 8,800 registers
over 2.8 mm by 1.75 mm need six or seven stages above the leaf buffers.
Earlier attempts on the tree builder's tree are in runs cts-2, cts-4, cts-8
and cts-21 to cts-26.

The branches to the ``adc_clk`` and ``fmt_clk`` muxes are delayed until those
trees arrive 0.3 ns ahead of the core tree's mean in ``shift``. In route-14
they reach them at 2.66 and 2.98 ns. The lockup latches absorb that offset
where the chains cross trees.

Hold buffers stay under 8% of the standard-cell area, accounted by cause: macro
pins, chains between trees, I/O, and within a domain.

Measured figures
----------------

The table holds the figures of run route-14, the layout of releases 1.2 and
1.3, and of run route-18, the layout of release 1.6, against the plan.
Route-14's netlist has 627,785 um2 of cells with the scan flip-flops, 123 um2
less than the one the plan was sized from, so its die is one site narrower.
Route-18's has 640,462 um2, with the integration ledger, the exchange of
I and Q and the frame control's mend at a buffer restart, and its die is
sized from it in the same way. Clock figures are at ss with the SDC's
derates, on extracted parasitics except the skew at the tree stage, which
rests on the placement estimate. Setup is at ss and hold at ff, from the
sign-off command's timing of the final layout, and the clock budgets are
those of section Clock budgets.

===============================================  =============================  ==============================  ==============================
Figure                                           Plan                           route-14                        route-18
===============================================  =============================  ==============================  ==============================
Synthesized cells                                91,000                         90,234                          92,057
Die                                              2883.28 x 1800.64 um           2882.82 x 1800.64 um            2890.64 x 1806.08 um
Utilization, with the scan flip-flops            46%                            46.04%                          46.19%
``core_clk``, pin to mux output                  1.2 ns                         1.22 ns                         1.14 ns
``core_clk``, tree below the mux                 2.3 ns                         1.82 to 2.25 ns                 1.74 to 2.15 ns
``core_clk`` insertion                           3.5 ns                         3.05 to 3.47 ns                 2.88 to 3.28 ns
``core_clk`` skew, tree stage / routed           0.5 / 0.6 ns                   0.367 / 0.424 ns                0.372 / 0.403 ns
SRAM clock pins against the register mean        0 to 0.2 ns early              0.191 early to 0.046 ns late    0.217 early to 0.044 ns late
``scan_clk`` insertion to the core tree          3.0 ns                         3.42 ns                         3.21 ns
``scan_clk`` insertion to the adc and fmt trees  0.3 ns ahead of the core tree  2.66 and 2.98 ns                2.50 and 2.73 ns
``adc_clk`` and ``fmt_clk`` insertion            1.0 and 1.5 ns                 1.20 and 2.01 ns                1.21 and 1.95 ns
Setup slack, ``func`` / ``shift``                0 or more                      1.013 / 7.637 ns                1.172 / 7.557 ns
Hold slack, ``func`` / ``shift``                 0 or more                      0.082 / 0.082 ns                0.093 / 0.090 ns
Static drop, worst rail                          1% (18 mV)                     0.45% (8.10 mV)                 0.44% (7.92 mV)
Power on the workload                            about 100 mW                   153.6 mW                        153.6 mW
Hold buffers, share of standard-cell area        under 8%                       0.35%                           0.28%
===============================================  =============================  ==============================  ==============================

In route-18 the SRAM clock pins arrive from 0.217 ns before to 0.044 ns after
the register mean, outside the planned window at both ends (0.017 ns earlier
and 0.044 ns later), and the skew with them counted is 0.403 ns against 0.6.
``scan_clk`` into the core tree is over its budget in both runs (section
Clock budgets).
