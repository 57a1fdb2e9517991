swap-iq-trial: the CONTROL.swap_iq ECO on route-15's routed database
====================================================================

This trial ran the ECO's first stages by hand, outside make, on route-15's
database after detailed routing (``5_2_route.odb``, before the clock gate
drivers and the repair rounds), to try the mapping and the routing before
release 1.4's final database exists. Its output is not a layout of the ECO.

Mapping
-------

``flow/eco_swap_iq.tcl`` took 25 spare cells and left 57 nets to route
(``swap-iq-trial/eco_spares.txt``, ``swap-iq-trial/nets.txt``). The swap_iq
register, its enable and the read-back sit in group 13, 20 to 230 um from the
pins that they serve. The select buffer is in group 7, 100 um from the filter's
input registers. The 16 sample muxes take the two ``mux2`` of the eight groups
nearest those registers, 115 to 565 um away, both muxes of a bit from one
group.

The same mapping on the trial placement of ``3_2_spares`` (route-14's global
placement) passed the sign-off command's equivalence check against the
resynthesized patched RTL (``signoff run --only equiv`` on a scratch
configuration, 6 of 6 items, 29 s), and the unchanged netlist failed it on 17
registers, ``u_config.response_value[1]`` and the 16 filter input registers.
That check was not run on this trial's routed database.

Routing
-------

``flow/eco_route.tcl`` held 95,841 other nets as special wiring and routed the
56 nets that have more than one pin (``spare_g13_high`` is left with the
group's tie cell alone) on met1 to met4. The detailed router ended with 0
markers in about 4 minutes each time, but the changed nets broke the antenna
rules, so the stage stopped before it wrote its DEF:

================================================  =================================
Attempt                                           Changed nets over an antenna rule
================================================  =================================
Route as it is                                    4
Jumper repair after detailed routing, 3 rounds    4 (the repair inserted nothing)
met2 at a tenth of its global-routing capacity    13 (taken out again)
Jumper repair on the guides before routing        4 (9 jumpers in the guides)
================================================  =================================

The four nets are three long sample nets from the frame registers to far muxes
(``frame_i[4]``, ``frame_i[6]``, ``frame_q[5]``) and one mux output back to a
filter register (``eco_swap_iq_filter_q_3``). Each breaks the met2 side-area
rule at a gate of 0.159 um2, with partial ratios of 401 to 914 against 400
(``swap-iq-trial/antenna_frame_q5.txt``). A diode would mend them, but it is a
new cell.

Open
----

The ECO is not done. Ways that stay within the spares, not yet tried: split
each long net with the spare buffer of a group on its way, and add the input
of an unused spare gate of the mux's group to a long net, whose larger gate
area (0.495 um2 for a NAND2 or inverter input) lowers the ratio. Timing of the
changed paths, the frozen check and the ECO's sign-off were not run.
