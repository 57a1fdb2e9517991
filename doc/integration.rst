Integration
===========

``pcal`` is one flat sky130hd block, and the back-end top places four of them,
one for each IF. Each instance takes the sample bus of its IF on its west edge
and exchanges configuration and result packets with the formatter on its east
edge. ``core_clk`` enters at the southwest corner and the scan pins sit in the
middle of the south edge. Inside the block, signals route on met1 to met4. The
supplies arrive on met5 straps that cross the block from the west edge to the
east edge, where your grid feeds them.

This document describes release 1.6 (commit 04b8d3d), and its figures come
from run route-18, the layout of that release. The layout was built from a
clean checkout with an empty ``build/``. ``make signoff`` then ran on that
build from a clean checkout of 04b8d3d, without running a layout stage again,
and the sign-off command gave SIGNOFF PASS. Of the project's own checks, only
the target check failed, on the insertion delay of ``scan_clk`` that section
Clocks gives. The outline is 2890.64 x 1806.08 um. The floorplan sizes the
die from the synthesized netlist as the design plan derives it (section
Floorplan). The netlist of release 1.6 has more cell area than the one the
plan was sized from, so the die is larger than the plan's
2883.28 x 1800.64 um.

Pins
----

The position is the centre of each pin along its edge, from the southwest
corner of the block. Edge, layer and position were printed by
``scripts/pin_table.tcl`` from the routed database of route-18, and the clock
and budget are those of ``constraints/pcal.sdc``. To print the table for
another build, run::

   BUILD_DIR=build/pcal openroad -no_init -threads 2 -exit scripts/pin_table.tcl

======================  =========  =====  =====  ==================================  ======================  ==============
Port                    Direction  Edge   Layer  Position (um)                       Clock                   Budget (ns)
======================  =========  =====  =====  ==================================  ======================  ==============
``adc_data_q[7:0]``     input      west   met3   y 889.1 (bit 0) to 874.8 (bit 7)    ``adc_clk`` at the pin  in 5.0 / 1.0
``adc_rst_n``           input      west   met3   y 872.8                             asynchronous            max delay 12.5
``adc_clk``             input      west   met3   y 870.7                             period 12.5 ns
``adc_data_i[7:0]``     input      west   met3   y 868.7 (bit 0) to 854.4 (bit 7)    ``adc_clk`` at the pin  in 5.0 / 1.0
``pps_in``              input      west   met3   y 821.8                             ``core_clk``            in 6.0 / 0.0
``core_clk``            input      south  met2   x 66.0                              period 12.5 ns
``core_rst_n``          input      south  met2   x 68.3                              asynchronous            max delay 12.5
``scan_clk``            input      south  met2   x 1429.9                            period 40.0 ns
``scan_mode``           input      south  met2   x 1432.2                            static
``scan_en``             input      south  met2   x 1434.5                            ``scan_clk``            in 10.0 / 0.0
``scan_in[7:0]``        input      south  met2   x 1436.8 (bit 0) to 1469.0 (bit 7)  ``scan_clk``            in 10.0 / 0.0
``scan_out[7:0]``       output     south  met2   x 1439.1 (bit 0) to 1471.3 (bit 7)  ``scan_clk``            out 10.0 / 0.0
``m_axis_tdata[31:0]``  output     east   met3   y 1046.2 (bit 31) to 982.9 (bit 0)  ``fmt_clk``             out 7.0 / 0.0
``m_axis_tvalid``       output     east   met3   y 980.9                             ``fmt_clk``             out 7.0 / 0.0
``m_axis_tlast``        output     east   met3   y 978.9                             ``fmt_clk``             out 7.0 / 0.0
``m_axis_tready``       input      east   met3   y 976.8                             ``fmt_clk``             in 7.0 / 0.8
``fmt_rst_n``           input      east   met3   y 974.8                             asynchronous            max delay 12.5
``fmt_clk``             input      east   met3   y 972.7                             period 16.0 ns
``s_axis_tready``       output     east   met3   y 970.7                             ``fmt_clk``             out 7.0 / 0.0
``s_axis_tlast``        input      east   met3   y 968.7                             ``fmt_clk``             in 7.0 / 0.8
``s_axis_tvalid``       input      east   met3   y 966.6                             ``fmt_clk``             in 7.0 / 0.8
``s_axis_tdata[31:0]``  input      east   met3   y 964.6 (bit 0) to 901.3 (bit 31)   ``fmt_clk``             in 7.0 / 0.8
======================  =========  =====  =====  ==================================  ======================  ==============

The west and east pins are met3 shapes 0.3 um wide at a pitch of 2.04 um. The
south pins are met2 shapes 0.14 um wide at a pitch of 2.3 um.

Port budgets
~~~~~~~~~~~~

A budget is the external delay, the largest and then the smallest. For an
input it is the time from the clock edge to the data at the pin, and for an
output the time from the pin to the capturing register outside the block. The
sample bus counts from the ``adc_clk`` edge at the block's pin, because the
sampler forwards the clock with the data. Route ``adc_clk`` beside the bus,
so that the bus keeps its budget against the clock edge at the pins.

Every other budget counts from the clock edge as it arrives at the block's
registers, at the register nearest the mean arrival. The mean moves with the
corner, and so does the register nearest it, so the hand-off has one SDC for
each mode and corner, and each names its own corner's register with
``-reference_pin``. Time each corner with its own SDC. Your ends of these
paths must be balanced against the block's insertion delay (see Clocks).

============  ===========  ======  ========================================================================================  ============
Clock         Ports        Corner  Reference register (route-18)                                                             Arrival (ns)
============  ===========  ======  ========================================================================================  ============
``core_clk``  ``pps_in``   ss      ``u_fft/gen_stage[1].gen_first.u_stage/gen_twiddle.u_multiplier/real_carry[12]$_DFF_P_``  2.949
``core_clk``  ``pps_in``   tt      ``u_tone_selector/s6_carry[0][27]$_DFF_P_``                                               1.693
``core_clk``  ``pps_in``   ff      ``u_fft/gen_stage[1].gen_first.u_stage/delay_im[6][3]$_DFF_P_``                           1.160
``fmt_clk``   stream pair  ss      ``u_command_fifo/entries[12][7]$_DFFE_PP_``                                               1.822
``fmt_clk``   stream pair  tt      ``u_command_fifo/entries[10][19]$_DFFE_PP_``                                              1.040
``fmt_clk``   stream pair  ff      ``u_command_fifo/entries[15][19]$_DFFE_PP_``                                              0.695
``scan_clk``  scan ports   ss      ``u_pfb_fir/carry_q_5[7]$_DFF_P_``                                                        2.850
``scan_clk``  scan ports   tt      ``u_fft/gen_stage[2].gen_next.u_stage/delay_im[11][14]$_DFF_P_``                          1.636
``scan_clk``  scan ports   ff      ``u_accumulator/s5_im_low[7]$_DFF_P_``                                                    1.120
============  ===========  ======  ========================================================================================  ============

The registers are those that the SDC picked on the flow's extraction of
route-18. The arrival is taken midway between the early and the late arrival
under the 5% derates, so it is lower than the means of the Clocks table, which
are late arrivals. Another corner's SDC would shift the budgets. At ss the
fast corner's registers arrive 50.0 ps (``core_clk``) and 42.6 ps
(``scan_clk``) before the mean, which moves the port slacks at ss by up to
52.5 ps. Sign-off extracts its own parasitics and may pick another register,
which lies within 1.1 ps of the same mean.

The scan ports are timed in the ``shift`` mode only, and the other timed ports in ``func`` only.
In the mode in which a port carries nothing, it is bounded by a maximum delay
of 12.5 ns and has no hold check.
The resets have no clock. Each is bounded by the maximum delay in the table,
from its pin into the block, and has no hold check. ``scan_mode`` is held by
case analysis in both modes and has no timing.

The block was signed off with a ``sky130_fd_sc_hd__buf_4`` driving every data
input, a ``sky130_fd_sc_hd__clkbuf_8`` driving every clock pin and 20 fF on
every output, with 0.4 ns of setup and 50 ps of hold uncertainty and 5% OCV.
Drive the pins at least as strongly and keep the output loads within 20 fF,
or time the block again with your own figures.

Clocks
------

The three functional clocks are mutually asynchronous. Each enters at its own
pin and reaches its tree through a clock mux, which passes ``scan_clk`` in the
``shift`` mode. The ``core_clk`` tree drives the sample path and all nine
SRAMs. ``scan_clk`` runs at 25 MHz in ``shift`` only and reaches each mux by
its own branch.

The table gives the insertion delay of each tree in route-18, as the earliest
and the latest rising edge at its sinks, in ns from the clock pin, with the
mean over its registers in parentheses. The figures come from the clock
reports of the final layout (``build/pcal/reports/6_final_clock_MODE_CORNER.txt``),
with extracted parasitics, the SDC's ``clkbuf_8`` driver and its derates. The
corners are ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V, -40 C).

================  ====  =========================  =========================  =========================
Clock (mode)      Tree  ss                         tt                         ff
================  ====  =========================  =========================  =========================
``core_clk``      core  2.880 to 3.283 (3.098)     1.641 to 1.902 (1.778)     1.101 to 1.305 (1.218)
``adc_clk``       adc   1.189 to 1.211 (1.204)     0.669 to 0.682 (0.677)     0.454 to 0.464 (0.460)
``fmt_clk``       fmt   1.864 to 1.947 (1.915)     1.064 to 1.111 (1.093)     0.712 to 0.740 (0.730)
``scan_clk``      core  2.809 to 3.212 (3.027)     1.601 to 1.861 (1.738)     1.073 to 1.277 (1.190)
``scan_clk``      adc   2.476 to 2.498 (2.491)     1.412 to 1.426 (1.421)     0.965 to 0.975 (0.971)
``scan_clk``      fmt   2.645 to 2.728 (2.696)     1.519 to 1.566 (1.548)     1.034 to 1.062 (1.052)
================  ====  =========================  =========================  =========================

The ``core_clk`` row includes the SRAM clock pins, which arrive from 0.217 ns
before to 0.044 ns after the register mean at ss. ``scan_clk`` is timed in
``shift`` and the others in ``func``. The means are over the registers alone
(8,975 in the core tree, 158 and 744 in the others). The latest edge of the
core tree is a register's at every corner, and its earliest edge is an SRAM
clock pin's at ss and tt and a register's at ff. In route-18 the insertion
delay of ``scan_clk`` to the core tree at ss is 3.212 ns, over the
specification's limit of 3.0 ns (design plan, Clock budgets). Every other
tree is within its limit.

When you balance ``core_clk`` and ``fmt_clk`` at the top, take the insertion
delay from the timing model of the corner. The model times each tree from an
ideal edge at the pin, without the SDC's driver and derates, so its figures
are lower than those in the table.

Timing model
~~~~~~~~~~~~

The hand-off has a Liberty model of ``pcal`` for each of the corners ss, tt
and ff, written from the final layout with the extracted parasitics of that
corner. Each model contains:

- setup and hold arcs at every timed input, against its clock pin,
- clock-to-output arcs at every timed output,
- the minimum and maximum clock tree path of each clock pin,
- the arcs of the scan ports from the ``shift`` mode, and those of every other
  port from ``func``.

``scan_in[0]`` and ``scan_en`` also have arcs against the falling edge of
``scan_clk``, because chain 0 begins with falling-edge flip-flops. The resets
and ``scan_mode`` have no arcs. Every timed port is registered at the
boundary, so no arc of the model passes through an SRAM.

Each corner's model is written from that corner's SDC, but the models do not
depend on the reference registers. ``write_timing_model`` sets the SDC's port
delays, output loads and derates aside and launches each input from an ideal
edge at its pin, so a setup or hold arc holds only the data path, the check
and the clock latency of the capturing register. The arcs of ``scan_en``,
which are taken with its case analysis released, are written the same way. For
route-14, the models written from the fast corner's SDC and from each corner's
own were identical byte for byte at ss, tt and ff, in both modes, although the
registers lay up to 58.5 ps apart at ss.

Resets
------

Each clock domain has its own active-low reset (``adc_rst_n``,
``core_rst_n`` and ``fmt_rst_n``). A reset is asserted asynchronously,
released through a synchronizer in its own domain, and clears that domain
only. The three crossings between domains (the elastic buffer and the two
FIFOs) come back into step through a request and acknowledge handshake, in
which the side in the other domain clears itself on its own clock. No port
accepts a transfer while the logic behind it is in reset or its crossing is
closed for the handshake.

Hold each reset low for at least 160 ns, with all three clocks running. You
may drive the three resets from one source or separately, and release them in
any order. A handshake needs the clocks of both its domains, so a stopped
clock keeps the ports of the other domain closed until it runs again.
``core_clk`` must not stop outside a core reset, because the elastic buffer
keeps filling meanwhile and the sample latency can move without a restart.
An ``adc_rst_n`` or ``core_rst_n`` after such a stop restores it. The
steps of the handshake, what each reset alone does and how long each port
takes to recover are given in the interface specification, section Resets.

Power
-----

The supply pins ``VPWR`` and ``VGND`` are met5 straps 1.6 um wide that run
across the whole block and end on its west and east edges. The straps of each
net repeat every 27.2 um, and the two nets alternate 13.6 um apart. The
``VGND`` straps lie at y = 24.48 + 27.2 k um and the ``VPWR`` straps at
y = 38.08 + 27.2 k um from the south edge. In route-18 there are 66 ``VGND``
straps, from y = 24.48 to 1792.48 um, and 65 ``VPWR`` straps, from y = 38.08
to 1778.88 um, which ``scripts/pin_table.tcl`` also reports.

Connect every strap at both ends. The block was signed off with an ideal
supply at both ends of every strap, 0.8 um inside the west and east edges
(130 feed points on ``VPWR`` and 132 on ``VGND``, written from the floorplan
database by ``flow/power_sources.tcl``), so the drop of your grid up to the
strap ends adds to the block's own drop on the same rail.

The specification allows a static drop of 3% of 1.8 V (54 mV) on each rail.
Because the drops of the top and the block add, the block takes 1% (18 mV) of
it, from its strap ends to its cells, and leaves 2% (36 mV) to the top, from
its supply to the strap ends of every instance.

============================  =====================================
Figure (route-18)             Value
============================  =====================================
Static drop on ``VPWR``       0.44% (7.92 mV)
Static drop on ``VGND``       0.44% (7.89 mV)
Power on the workload         153.6 mW, 54.8 mW of it in the SRAMs
Supply current                about 85 mA from 1.8 V
============================  =====================================

The drops are from the sign-off ``ir`` check and the power from its ``power``
check, on the testbench workload.

Placing four instances
----------------------

Place the four instances one above another in a column, at the same x and all
in orientation R0. Each instance then has its west edge toward its own
sampler, its east edge toward the formatter and its ``core_clk`` pin at the
southwest corner, on the side of the synthesizer. The met5 straps of all four
lie on one horizontal grid, which your met5 straps continue through every
instance from the feed on the west side of the column to the feed on the east
side. In a row of four, the straps would run through all four instances and
be fed only at the ends of the row, so the drop would grow with the square of
the row's length, and three sample buses would have to cross other
instances.

Step the instances by a whole number of strap pitches (27.2 um), so that every
strap meets one of your straps at the same height. Between one instance's
north edge and the next instance's south edge, leave at least 20 um for the
routes to the 21 south-edge pins, which take about 15 um of met3 tracks at a
pitch of 0.68 um. For the release outline, 1806.08 um high, a step of 68
pitches (1849.6 um) leaves 43.52 um, because 67 pitches would leave only
16.32 um.

Over the block, route on met5 only, between the supply straps. The abstract
obstructs met1 to met4 over the whole outline and holds nothing on met5 but
the straps. Two or three met5 tracks, at the kit's pitch of 3.4 um, fit in
the 12 um between neighbouring straps.

Scan
----

Every flip-flop is a mux-D scan flip-flop, in eight chains that are stitched
by placement. In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, each
clock mux passes ``scan_clk`` onto its tree, every clock gate is open and the
reset synchronizers hold their domains out of reset. Shift at 25 MHz.
Capture is not a signed-off mode. In ``func``, ``scan_mode`` and ``scan_en``
must be 0, and ``scan_out`` is undefined.

The trees are not balanced against each other in ``shift``. Wherever a chain
passes from one tree to another, a ``sky130_fd_sc_hd__dlxtn`` lockup latch
holds the data for the next tree, and it adds no shift cycle.

=====  =========  ==============  ==================  ============
Chain  Registers  Lockup latches  Trees, in order     Shift cycles
=====  =========  ==============  ==================  ============
0      1234       1               core, adc           1233
1      1234       0               core                1234
2      1234       0               core                1234
3      1234       0               core                1234
4      1234       1               core, fmt           1234
5      1234       1               core, fmt           1234
6      1234       1               core, fmt           1234
7      1234       1               core, fmt           1234
=====  =========  ==============  ==================  ============

The table is from route-18. The registers and latches are those of the stitch
report, and the shift cycles were measured by the scan flush through every
chain (``make check-scan``). Chain 0 begins with the four falling-edge first
stages of the elastic buffer's pointer synchronizer, so it shifts in one cycle
less than it has registers. A full load takes 1234 cycles, 49.4 us at 25 MHz.
Because the chains are stitched by placement, their order changes with every
layout. The order of a build is in ``build/pcal/scan_chains.txt``, one line
for each register or latch, with its chain, position, instance, tree and edge.

The scan inputs count their budget from the register nearest the mean
arrival of ``scan_clk`` at each corner, and their hold depends on how far each
chain's first register lies from that arrival. In route-18 the worst hold of
``shift`` is on the path from ``scan_in[7]`` to the first register of chain 7
at ff, with 0.090 ns of slack in the flow's report and 0.0895 ns at sign-off.
Keep every scan input stable until the ``scan_clk`` edge has reached the
block's registers, as the budget's minimum of 0.0 ns requires.

Spare cells
-----------

The block carries 64 groups of spare cells, 960 cells in all, spread over its
logic so that no logic cell lies more than 350 um (x plus y) from a group.
Each group holds two inverters, two NAND2, two NOR2, an ``a21oi``, an
``o21ai``, two ``mux2``, an ``xor2``, a ``buf_4``, a ``dlygate4sd3_1`` and an
``sdfrtp_1`` flip-flop, with a ``conb_1`` that ties every input. The gates are ``dont_touch``. The flip-flops are clock sinks on
the tree of their region (61 on ``core_clk``, 2 on ``fmt_clk`` and 1 on
``adc_clk`` in route-18) and registers of the scan chains, so they count in
the chain lengths of section Scan and shift like any other register.
The spares take no part in the block's function until an ECO connects them,
and their names begin with ``spare_g``. Keep them in any netlist or
abstract that you derive, and do not let a top-level optimization remove
them. The design plan gives their mix and placement (section Spare cells).

I and Q exchange
----------------

``CONTROL`` bit 1, ``swap_iq``, exchanges I and Q of every sample on its way
into the polyphase filter, for a sampler whose outputs reach the block
exchanged. It is 0 after a core reset. A ``REG_WRITE`` to ``CONTROL`` writes
both bits, so repeat ``sync_edge`` in bit 0. The interface specification
gives the sample from which a write takes effect, and you must discard an
integration that spans the write (section I and Q exchange). Release 1.4 reads
the bit as 0.

Figures that rest on the SRAM model
-----------------------------------

The SRAM macro has a timing view at typical only (1.8 V, 25 C). The flow reads
it at every corner, and the SDC derates its delays by 10%. The following
figures are therefore estimates:

- the setup and hold slack of every path to or from an SRAM, at every corner,
- the hold buffers at the macro pins,
- the arrival at the SRAM clock pins, whose load comes from the same view,
- the SRAM power (its Liberty clock-pin energy, about 3 mW each at 80 MHz,
  plus the specification's 3 mW each), and with it the block's power and
  static drop.

The timing model's port arcs do not depend on it, since no port path passes
through an SRAM.

Hold buffers
------------

Hold buffers are accounted by cause against the budget of 8% of the
standard-cell area. ``flow/report_timing.tcl`` finds every buffer that the
repair inserted for hold (instances named ``holdN``) and follows its chain of
hold buffers to both ends. A chain with a port, or one of the port buffers that the flow puts on every
port, at either end counts as I/O,
one that ends on an SRAM input as macro pins, one that ends on a scan input
(``SCD``) as scan chains, and any other as within a domain. The standard-cell
area leaves out the macros, taps, end caps, fill and decap cells.
``scripts/check_targets.py`` reads the account from
``build/pcal/reports/6_final_timing_func_fast.txt`` and
``6_final_timing_shift_fast.txt`` and judges the share.

==============================  =====  ==========
Cause (route-18)                Cells  Area (um2)
==============================  =====  ==========
Macro pins                      0      0
Scan chains                     172    1722
I/O                             9      90
Within a domain                 27     270
Total                           208    2082
==============================  =====  ==========

The total is 0.28% of the 747,361 um2 of standard cells in run route-18, the
same in both modes. The scan chains row counts every hold buffer before a
scan input, between trees or within one, so it is an upper bound on the
buffers caused by chains between trees.

Hand-off views
--------------

``make views`` writes the views of the final layout to ``build/pcal/handoff``
from ``build/pcal/final.odb`` and its extracted parasitics. It never rebuilds
a stage, so build to GDS first with ``make final``. ``make signoff`` builds
the final stage before it writes the views.

=====================  ==========================================  ============================================
View                   Files                                       Contents
=====================  ==========================================  ============================================
Layout                 ``pcal.gds``                                the full layout, with the kit's cells and the SRAMs
Abstract               ``pcal.lef``                                outline, signal pins, met5 supply straps, met1 to met4 obstructed
Timing model           ``pcal_ss.lib``, ``pcal_tt.lib``,           one for each corner (see Timing model)
                       ``pcal_ff.lib``
Netlist                ``pcal.v``                                  logic cells only, without supply pins
Netlist with supplies  ``pcal_power.v``                            with ``VPWR`` and ``VGND``, taps and decaps, for LVS at the top
Parasitics             ``pcal_ss.spef``, ``pcal_tt.spef``,         extracted with the kit's rules at each corner
                       ``pcal_ff.spef``
Constraints            ``pcal_func_ss.sdc`` to                     the block's SDC resolved in each mode at each corner, in the
                       ``pcal_shift_ff.sdc``, six files            netlist's names (see Port budgets)
=====================  ==========================================  ============================================

Each SDC is resolved in a session of its corner alone, with that corner's
parasitics read before the SDC and again after it, as sign-off reads them. The
abstract is read back by OpenROAD and the constraints by OpenSTA with the
hand-off netlist alone, and any warning fails the view. ``make views-commit``
copies the abstract and the three Liberty models into ``views/``, where they
are committed. ``make check-model`` compares each model with flat timing of
the hand-off netlist, parasitics and constraints of its corner, and ``make
check-model-fault`` plants bad arcs in copies of a model, which the check must
refuse.
