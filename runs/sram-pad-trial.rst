sram-pad-trial: the late SRAM clock pin of route-15, and a flaw of the DEF round trip
=====================================================================================

Route-15 misses ``core_clk`` insertion at ss (3.523 ns against 3.5 ns) on
``u_acc_1``'s ``clk1``, whose tree-stage pad buffer
(``u_accumulator_u_acc_1_u_sram_clk1_delay11913``, 0.222 ns) now puts it 0.273
ns after the register mean (``route-15.rst``). This trial, run by hand outside
make on a scratch copy, took that buffer up on route-15's final database with
``sram-pad-trial/pad_trial.tcl``, routed the joined net alone with
``flow/eco_route.tcl`` (0 markers, 0 antenna violations, 22 s), read the
result back with ``flow/eco_final.tcl``, and extracted and timed it with the
flow's ``extract.tcl`` and ``report_clock.tcl``.

The figures cannot be trusted. A control that only reads route-15's own
``6_final.def`` back through ``eco_final.tcl``, with no change, gives the same
register arrivals as the trial, 0.12 ns earlier than the flow's report of the
same layout, and puts ``clk1`` of ``u_acc_1`` below 3.142 ns:

================================  =====================  =====================  =====================
At ss, ``core_clk``               route-15               control                trial
================================  =====================  =====================  =====================
Registers, min / max / mean (ns)  3.062 / 3.443 / 3.250  2.907 / 3.323 / 3.131  2.907 / 3.323 / 3.131
SRAM pins, max (ns)               3.523                  3.142                  3.106
================================  =====================  =====================  =====================

Both sessions that read a database made from the DEF printed 2,002 warnings
that a net or pin of the SPEF was not found (STA-1648, STA-1650;
``sram-pad-trial/control_spef_warnings.txt``), although the SPEF was
extracted from that same database and its nets carry the same total
capacitance as the flow's (666.878 pF over 95,928 nets). Those nets are timed
without their wires. The cause was not found.

This matters beyond the trial: ``flow/eco_final.tcl`` builds the ECO's final
database from the routed DEF in the same way. The ECO's final stage must
instead put the routed wires of the changed nets into the database of the
edit, which was read from the frozen layout's database, and the timing of an
ECO layout must be checked against a control like this one.

Whether taking up the pad buffer brings the pin within the limit is not
known. The trial's 0.036 ns gain on the latest SRAM pin against the control
rests on the same flawed timing.
