port-reference: the flow's port hold against sign-off's reference register
==========================================================================

Route-13 failed sign-off on one hold item, shift at ff, from ``scan_in[1]`` to
the scan input of ``u_fft/write_data[25]`` at -0.0046 ns, while the flow's own
final report of the same database gave +0.080 ns as the worst hold of shift at
ff. The flow's ECO rounds could not repair a miss that they did not see.

Cause
-----

The scan inputs, like every clocked port, count their budget from the register
that ``at_mean_arrival`` picks when the SDC is read: the one nearest the mean
clock arrival at every corner loaded in that session. The sign-off command
reads its own SPEF, then the SDC, then the SPEF again, in one session for each
mode and corner. The flow read the SDC first, before any parasitics, and held
two corners in every session, so it picked another register. On route-13's
final database (``order_probe.tcl`` and ``corner_probe.tcl`` in
``runs/port-reference/``), the path from ``scan_in[1]`` measured:

=========================================================  =============================================  =============
Session                                                    Reference register of the scan_clk ports       Hold at ff
=========================================================  =============================================  =============
Flow before the change: SDC, then both SPEF files          ``u_core_reset_sync/first_stage`` (1.182 ns)   +0.0804 ns
Both SPEF files, then the SDC                              ``u_accumulator/s6_im_low[16]``                +0.0061 ns
The fast SPEF alone, then the SDC                          ``u_result_fifo/entries[11][15]``              -0.0037 ns
Sign-off command at 255eead (its own extraction)           ``u_tone_selector/s3_im[1]`` (1.100 ns)        -0.0046 ns
=========================================================  =============================================  =============

The register read before the SPEF arrives 82 ps after the one near the true
mean, which is most of the difference. With both corners loaded the register
must sit near both means at once, and the path is then 10 ps off at ff. The
other candidates are not the cause. The flow's fast SPEF, read after the
clock gate drivers, lands within 1 ps of sign-off's own extraction, with the
same derates, and the merged mode of the repair rounds gives the same figure
as shift mode once it takes the same register (below).

Change
------

Commit 29d820d makes three changes.

- ``flow/load.tcl`` reads the given parasitics (SPEF of each corner, or the
  placement or routing estimate) before the SDC and again after it, as
  sign-off does. The clock gate drivers and the repair rounds read the
  extracted SPEF, the tree repair and global routing the placement estimate.
- A session with two corners sets ``pcal_reference_corner`` to ``fast``, and
  ``port_reference`` in the SDC then picks the register nearest the mean at
  that corner alone, which is the register that sign-off picks in its fast
  session. Sign-off never sets the variable, and its sessions call
  ``at_mean_arrival`` as before. Port hold binds at ff, so the repair sees it
  exactly there. At ss the same register makes hold about 60 ps pessimistic on
  this path (0.172 ns against sign-off's 0.229 ns), which only adds margin.
- The final layout is timed in one session for each mode and corner
  (``6_final_timing_MODE_CORNER.txt``), at ss, tt and ff, each with both setup
  and hold at its corner.

Result on route-13's database
-----------------------------

The same database, timed with the flow at 29d820d, before any repair:

=================================================  ============  ============  ============
Hold in shift, worst path (ns)                     ss            tt            ff
=================================================  ============  ============  ============
Sign-off command at 255eead                        +0.2288       +0.0529       -0.0046
Flow's final report at 29d820d                     +0.230        +0.054        -0.004
Repair session, merged (``merged_probe.tcl``)      +0.1718       not loaded    -0.0037
=================================================  ============  ============  ============

From ``6_final_timing_shift_fast.txt``::

    scan_clk                       8.977      0.000      0/19845      -0.004     -0.004      1/19850
    Ports of scan_clk count from u_result_fifo/entries[11][15]$_DFFE_PP_/CLK.

The sign-off command's timing checks, run alone on route-13's build with the
SDC of 29d820d, give the same verdict as at 255eead: ``slack`` open on this one
item at -0.004562 ns, and ``parasitics``, ``electrical`` and ``corners`` pass.

Margin
------

The repair rounds on the routed database repair hold to 0.08 ns and take it
as met from 0.06 ns, port paths included. The flow's figure now agrees with
sign-off's within 1 ps on this path, so the margin is not for the reference
register any more. It covers what changes after the last timed round (the
final stage's fill and antenna diodes) and the difference between the flow's
extraction and sign-off's. At sign-off, route-12 ended at +0.079 ns on the
same kind of path and route-13 at -0.005 ns, both repaired by a flow that read
the SDC before the SPEF.
