dropped-frame-events: events of dropped frames go to their owner (RTL change after freeze)
==========================================================================================

Reason
------

Design review finding 24. An ``adc_rst_n`` of 160 ns in the last frame of an
integration and a second one within the buffer handshake cut two frames in a
row: the last frame of integration N and the first frame of N+1. The FFT drops
both and carried their event bits, ORed, into the next frame it emitted, the
second frame of N+1. The accumulator hands a frame's event bits back to the
integration that it closes only when that frame is a first frame, so both
restart bits stayed with N+1. N was reported invalid without its restart flag
(header ``2800085d``). This is the second change to ``rtl/`` since the freeze
at c1eb89f, in commit dc7dbdb.

Change
------

A frame's event bits (fault, buffer restart) tell of an event that cut the
frame before it, so they belong to that frame's integration. When the FFT
drops a frame, it now sorts the frame's event bits by that owner. Bits owned
by the integration of the frames that follow stay in the tag's event bits
(6 and 7). All others go to two new tag bits (8 and 9), so the tag from the
FFT through the tone selector to the accumulator is 10 bits wide. The
accumulator gives bits 8 and 9 to the integration that the frame closes, or
counts them for the frame's own integration when it closes none.

Checks run
----------

===============================================  =========================================
Check                                            Result
===============================================  =========================================
Top bench, every configured run                  12 of 12 pass (11 of 12 before)
``reset_all,reset_sweep_adc``, seeds 1 to 24     24 pass; before the fix all 24 failed,
                                                 for example seed 4 with 2 errors
``reset_adc,restart_settling``, seeds 1 to 24    24 pass, as before the fix
``reset_sweep``, seeds 1 to 24                   24 pass, as before the fix
``misaligned_pps,cut_frame``, seeds 1 to 24      23 pass; seed 24 fails before and after
                                                 the fix, from the stimulus (see below)
Unit benches (``make unit``)                     18 of 18 pass with the FFT and
                                                 accumulator models written for the
                                                 10-bit tag
FFT and accumulator unit benches on the RTL      fail, as they must: 537 FFT bins with
before the fix                                   bits 9:8 wrong at 128 channels, 5
                                                 accumulator done words wrong
Sign-off ``bench``, ``coverage``, ``mutants``     pass with no pending row (``--only``
(``--only``, before the layout run)              run, 236 s for mutants); 2 control
                                                 mutants survive, within the bar
===============================================  =========================================

The failing line of seed 4 before the fix::

    813665.2 ns  ERROR  header 2800085d of the integration holding the second adc reset in frame 3 lacks flags 0a000000

Testbench stimulus at seed 24
-----------------------------

Seed 24 of ``misaligned_pps,cut_frame`` failed with "the 1PPS in the first
frame was not the next pulse" at 307256.2 ns, on the RTL before and after
this change. The check belongs to the testbench's own stimulus. The test
picked an integration clear of the grid 1PPS but did not check that a grid
pulse was still due before its first frame, and at this seed the grid pulse
at sample 24576 reached the pin ahead of the pulse queued at 25089. The
design handled both pulses as specified. The test now lets such a grid pulse
pass and picks again, and waits for a pulse in progress before it queues its
own. Seeds 1 to 40 pass (39 before, 3749 checks at seed 24), and the twelve
configured runs pass. ``test_misaligned_pps`` has a similar gap at position
37, which no seed from 1 to 40 reaches; it is not mended.

The same gap in ``test_misaligned_pps`` is now mended. Its helper placed the
misaligned 1PPS 8 to 135 samples ahead and 16 samples clear of the grid
pulses, but did not ask whether a grid pulse was still due before it or still
in progress. At position 37 a grid pulse is due whenever the chosen
integration starts 256 samples before one. At positions 1 to 3 the guard
already skips a grid pulse in the same frame, and one a frame earlier is due
only when the pick falls up to 6 samples before it. The grid pulse was
then the next one at the pin, and the test recorded it as the misaligned
pulse. At seeds 1 to 40 the test picks at frame position 107, 58 samples
ahead at position 37 and 22 to 24 at positions 1 to 3, and the next grid
pulse comes 219 or more samples after the placed one. The helper now lets a
pulse in progress end before it picks, and lets a grid pulse still due pass
and picks again. The ARM with the first 1PPS at position 37 places no pulse
of its own. It stops the grid and lets a pulse in progress end before the
ARM, and starts the new grid at least 9 samples ahead, so the gap cannot
occur there. Three copies of the testbench made the gap happen by changing
the fraction of the integration at which the helper picks: two integrations
later at position 37, just ahead of a grid pulse at positions 1 to 3, and 2
samples after a grid pulse at position 37.

=============================================  =============  ===================
Run                                            Before         After
=============================================  =============  ===================
``misaligned_pps``, seeds 1 to 40              40 pass        40 pass, same logs
``misaligned_pps,cut_frame``, seeds 1 to 40    40 pass        40 pass, same logs
Copy with a grid pulse due, position 37        0 of 80 pass   80 pass
Copy with a grid pulse due, positions 1 to 3   0 of 80 pass   80 pass
Copy with a grid pulse in progress             0 of 80 pass   80 pass
Top bench, every configured run                12 of 12 pass  12 of 12 pass
=============================================  =============  ===================

The seed runs of the committed testbench print the same lines before and
after the change, apart from the simulator's run time. Each copy ran both
test lists at seeds 1 to 40. Before the change every run failed on the
stimulus check, at seed 8 of the first copy with::

    57656.2 ns  ERROR  the misaligned 1PPS was not the next pulse

The copy at positions 1 to 3 also failed "no result packet covered the 1PPS
at frame position 1", because the test had recorded the grid pulse, which
falls on a frame boundary, as the misaligned one.

The two surviving control mutants of the ``mutants`` run are
``u_accumulator.s5_start`` stuck at 1 as the condition that loads
``run_bank`` (95), and ``u_readout.slots_sent[7]`` inverted in the branch
where ``tone_word`` is not 2 (100). Neither is in the changed logic. Both are
proved equivalent at every output of their unit by k-induction on a miter
of the unit and a patched copy (``make formal-mutants``, ``tb/formal/mutants``):
95 closes at step 5, given that the tag reaching the accumulator changes only
with a valid bin of index 0 and that ``scan_en`` is low (the tag rule holds
in the FFT and tone selector by reading, not by proof); 100 closes at step 1
with every input free. The same miters fail on mutants that do differ
(``run_bank`` never loaded, the incremented count's bit 0 inverted, and 95
without the tag rule).
