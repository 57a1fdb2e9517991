handoff-corners: the hand-off SDC at each corner
================================================

The hand-off SDC of each mode was resolved in one session with the slow and
fast parasitics, where ``port_reference`` takes the register nearest the mean
clock arrival at the fast corner. That one file fed the timing models of ss, tt
and ff, and an integrator who timed the block at ss with it counted the port
budgets from the ff register. The sign-off command reads one corner a session,
its parasitics first, and takes the register nearest that corner's mean.

Probe on route-14
-----------------

``corner_sdc.tcl`` (in ``runs/handoff-corners/``) resolves each mode on
route-14's final layout in a session of one corner, with the SPEF read before
and after the SDC. It writes the resolved SDC and its copy for the model, and
prints each reference register's offset from that corner's mean, where the mean
is taken as ``at_mean_arrival`` takes it, midway between the early and the late
arrival. The offsets were the same before and after the second SPEF read.

======  =====  =========================  ========================================================  =========  ===========  ================
Corner  Mode   Ports (clock)              Register at this corner                                   Mean (ns)  Offset (ps)  ff register (ps)
======  =====  =========================  ========================================================  =========  ===========  ================
ss      func   ``pps_in`` (``core_clk``)  ``u_fft/gen_stage[3].gen_next.u_stage/delay_re[5][4]``    3.0924     -0.0         -58.5
ss      func   stream pair (``fmt_clk``)  ``u_stream_rx/skid_head[3]``                              1.8765     +0.1         +6.8
ss      shift  scan ports (``scan_clk``)  ``u_fft/gen_stage[1].gen_first.u_stage/delay_re[6][11]``  3.0214     -0.0         -50.5
tt      func   ``pps_in`` (``core_clk``)  ``u_readout/gen_slot[11].high[27]``                       1.7712     +0.0         -15.9
tt      func   stream pair (``fmt_clk``)  ``u_command_fifo/entries[10][15]``                        1.0731     -0.0         +1.8
tt      shift  scan ports (``scan_clk``)  ``u_accumulator/s3_im[3]``                                1.7307     +0.0         -15.0
ff      func   ``pps_in`` (``core_clk``)  ``u_tone_selector/out_im[11]``                            1.2108     -0.0         same register
ff      func   stream pair (``fmt_clk``)  ``u_command_fifo/entries[11][14]``                        0.7133     +0.0         same register
ff      shift  scan ports (``scan_clk``)  ``u_accumulator/s4_re[8]``                                1.1815     -0.0         same register
======  =====  =========================  ========================================================  =========  ===========  ================

The last column is the register of the hand-off SDC of release 1.2, resolved
at ff, measured at the same corner.

Timing models
~~~~~~~~~~~~~

Each corner's models were then written with ``flow/timing_model.tcl``, one
corner a session, from that corner's own SDC. All nine per-mode models (func,
shift, and shift with ``scan_en`` released, at each corner) were identical byte
for byte to those of release 1.2, and so were the three merged models to
``views/pcal_ss.lib``, ``pcal_tt.lib`` and ``pcal_ff.lib``.

The cause is in OpenSTA's ``write_timing_model``. Before it times anything it
moves the port delays, the port loads and the derates out of the constraints.
It then launches each input in turn from a zero input delay on its default
arrival clock, and a setup arc is the data arrival less the capturing
register's clock latency plus the check, a hold arc the reverse. The
``-reference_pin`` of ``set_input_delay`` never enters. The released model
differs from the shift model only in the case analysis on ``scan_en``, so the
same holds for it. ``check-model``'s flat runs drop the port delays too, and
their figures were also equal to release 1.2's at every corner and mode.

Port slack
~~~~~~~~~~

``port_slack.tcl`` times the port groups at one corner under either resolved
SDC, parasitics before and after. This is what an integrator saw who timed the
block with the release 1.2 SDC. Slack in ns, change in ps of the ff SDC against
the corner's own:

========================  =====  ==========  =======  ===========  ==========  =======  ===========
Ports                     Check  ss, ff SDC  ss, own  Change (ps)  tt, ff SDC  tt, own  Change (ps)
========================  =====  ==========  =======  ===========  ==========  =======  ===========
``pps_in``                setup  3.5596      3.4982   +61.4        4.8391      4.8225   +16.6
``pps_in``                hold   1.2477      1.3032   -55.5        0.5995      0.6147   -15.2
stream inputs             setup  5.0471      5.0541   -7.0         6.7863      6.7883   -2.0
stream inputs             hold   0.9114      0.9050   +6.4         0.8078      0.8061   +1.7
stream outputs            setup  6.8467      6.8396   +7.1         7.6824      7.6804   +2.0
stream outputs            hold   0.8928      0.8992   -6.4         0.4321      0.4339   -1.8
``scan_in``, ``scan_en``  setup  7.6898      7.6367   +53.1        8.5643      8.5485   +15.8
``scan_in``, ``scan_en``  hold   0.7099      0.7579   -48.0        0.3700      0.3843   -14.3
``scan_out``              setup  27.1663     27.2193  -53.0        28.2606     28.2763  -15.7
``scan_out``              hold   1.2117      1.1637   +48.0        0.6133      0.5990   +14.3
========================  =====  ==========  =======  ===========  ==========  =======  ===========

A register that arrives earlier than the mean makes input setup optimistic
and output hold optimistic by its offset, scaled by the 5% derate of the side
concerned (58.5 ps becomes 61.4 ps on setup and 55.5 ps on hold). At ff the
two SDCs are the same. Every slack stays above 0.19 ns, so no verdict changed.

Sign-off's registers
~~~~~~~~~~~~~~~~~~~~

The sign-off run of release 1.2 names its registers in the constraints it read
(``timing/MODE/CORNER/effective.sdc``). They differ from the flow's in eight of
the nine cases, because sign-off extracts its own parasitics. The means move
with the extraction by up to 4 ps (``core_clk`` at ss, 3.0924 ns on the flow's
SPEF and 3.0964 ns on sign-off's). Run with sign-off's own SPEF,
``corner_sdc.tcl`` picked exactly sign-off's register in all nine.

======  ============  =======================================================  ==============================  =========================
Corner  Clock         Sign-off's register                                      Offset on the flow's SPEF (ps)  Picked on sign-off's SPEF
======  ============  =======================================================  ==============================  =========================
ss      ``core_clk``  ``u_fft/gen_stage[2].gen_next.u_stage/delay_im[13][0]``  -1.3                            yes
ss      ``fmt_clk``   ``u_stream_rx/skid_head[3]``                             +0.1                            yes
ss      ``scan_clk``  ``u_pfb_fir/result_i_6[9]``                              -0.4                            yes
tt      ``core_clk``  ``u_result_fifo/entries[2][16]``                         +0.5                            yes
tt      ``fmt_clk``   ``u_command_fifo/entries[12][12]``                       +2.4                            yes
tt      ``scan_clk``  ``u_fft/gen_stage[4].gen_next.u_stage/delay_re[0][16]``  -0.8                            yes
ff      ``core_clk``  ``u_tone_selector/s6_carry[3][31]``                      +0.1                            yes
ff      ``fmt_clk``   ``u_stream_rx/skid_tail[26]``                            -0.2                            yes
ff      ``scan_clk``  ``u_accumulator/s4_re[13]``                              +0.1                            yes
======  ============  =======================================================  ==============================  =========================

Change
------

``flow/handoff_sdc.tcl`` now resolves one mode at one corner, in a session
that loads that corner alone (``FLOW_CORNERS``) and reads its SPEF before and
after the SDC. ``views.mk`` writes ``pcal_MODE_CORNER.sdc`` for the six pairs,
reads each back with the corner's kit library, and removes the mode's single
SDC of earlier builds. Each corner's model is written from that corner's own
SDC, although the models do not depend on it, so that no corner's view refers
to another corner's register. ``scripts/check_timing_model.py`` times each
corner with its own SDC.

One corner a session also writes the SRAM derates once. The two-corner session
read the SRAM library once for each corner under one name (``STA-1140``) and
wrote each SRAM derate line twice.

Results
-------

Run against route-14's folder, into ``build/handoff`` of a separate worktree:

==========================================  =============================================
Command                                     Outcome
==========================================  =============================================
``make views``                              built; every SDC read back without a warning
``make check-model``                        PASS, 436 figures a corner within 5.0 ps;
                                            largest +2.84 ps (ss), +0.76 (tt), +0.45 (ff)
``make check-model-fault``                  PASS, both planted faults refused
``signoff run --only rebuilt``              PASS, 4 of 4 items
==========================================  =============================================

The three Liberty models and the abstract equal the committed ``views/``
files, so ``make views-commit`` changed nothing. With one SDC deleted, ``make -n views``
listed only that SDC, the two model sessions of its corner and the merge.

The first ``make views`` failed: ``flow/load.tcl`` loops over its corners in a
variable named ``corner``, which overwrote the script's own, so the SDC was
written as ``pcal_func_slow.sdc`` and the read-back found no
``pcal_func_ss.sdc``. The script now sets its variables after sourcing
``load.tcl``.

Not checked: the sign-off timing checks were not rerun, since they read
``constraints/pcal.sdc`` and not the hand-off SDC, and ``make signoff`` was not
run.

Release 1.3 run
---------------

Release 1.3 is commit c7ddd17, route-14's layout with these hand-off
constraints. ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout
of c7ddd17 on route-14's build folder, at 8 threads, from 09:34 to 10:42. No
layout stage ran again, since their input checksums were unchanged. The
layout picture and every hand-off view were built again, the six SDCs among
them, and each picked the registers of the table above. The Liberty models
and the abstract equalled the committed ``views/`` files, and
``runs/signoff.csv`` came out unchanged. The log ended::

   check-model: PASS, every model of ss, tt, ff agrees with flat timing within 5.0 ps
   check-model-fault: PASS, the check passed the clean copy and refused all 2 faults
   SIGNOFF PASS pcal: 30 passed; not applicable: frozen, levels, faults, record
   signoff: FAIL on
     check-targets

``check-targets`` misses on the one pending target, ``scan_clk`` into the
core tree at 3.422 ns. Every other own check and fault run passed, and
``make signoff`` ended with exit 2.
