restart-boundary: buffer restarts at a frame boundary
=====================================================

Release 1.5's RTL (e178874) was run with ``adc_rst_n`` placed cycle by cycle
around frame boundaries, and two defects of ``pcal_frame_control`` came out.
Both were judged on a frame position that a restart had already made stale.

What was wrong
--------------

1. The ledger watches the frame after an integration's complete last frame,
   since a cut in that frame stops the FFT's emission of the last frame. On
   any restart while watching it timed the close of the watched integration
   72 cycles later. A restart with the position back at 0 cuts nothing: the
   watched frame (the next integration's first) is complete and its first
   bin is written 40 cycles after the restart, with the older entry still at
   the head of the ledger. The first write stopped the older integration's
   latency, so ``latency_elapsed`` (10 bits) wrapped, and its write window
   could take the newer integration's first writes. At 128 channels with
   four frames and 53 tones, integrations 0 and 1 both reported 685 cycles,
   and ``INFO`` read 685; at 256 channels with three frames both reported 45
   cycles.
2. A 1PPS whose reference sample was the first sample read after a restart
   was judged against ``position``, which still held the count reached
   before the restart. ``realign`` was set, so ``STATUS.align_fault`` and the
   fault bit of the running integration were set for an event on the new
   grid's boundary (``STATUS`` 0x18df where 0x189f is due).

What was changed
----------------

7d8a58c: a restart while watching, with the position back at 0, marks the
watched entry emitted, so that it closes at the write of its last bin, as
after an uncut next frame. Any other restart while watching still closes it
72 cycles later. The frame boundary now includes ``restart_pending``, so the
first sample read after a restart is on a boundary for the 1PPS decision as
well as for the frame start.

The interface specification (Elastic buffer) was given the bound at which a
restart stops the emission of the last frame before it: when it stops the
read data after 1 to ``CHANNELS`` - 3 samples of the next frame (and, since
the section Restart at the end of the last frame below, when it stops the
read data at the end of that frame). The cycle in which the
read data stops still presents the frame position to the FFT, so the bound
is one sample short of the realignment's (positions 1 to ``CHANNELS`` - 2).
The first version of ``restart_frame_end`` took the realignment's bound and
failed at ``CHANNELS`` - 2 samples, where integration 0 came back valid with
every write (212 at 128 channels, 159 at 256). The test now checks the
stated bound, and a copy with the bound one sample the other way failed at
``CHANNELS`` - 3 samples, as it must.

Tests
-----

Two top-level tests were added. Both find the read port's timing from 1PPS
events, which are ignored when their reference edge loads no sample, and
neither looks inside the block.

- ``restart_frame_end`` stops the read data from 12 samples before the end
  of integration 1's first frame to 6 samples into its second, one run per
  sample. Both packets must report ``CHANNELS + 45`` cycles, ``INFO`` read
  after integration 1's packet must equal its word 3, integration 0 must be
  valid with ``INTEGRATION_FRAMES`` x 53 writes or invalid without bits 26
  and 25 as the bound above says, and integration 1 invalid with bit 25. It
  runs at 128 channels with four frames in the sign-off bench and at 256 with
  three in ``make bench-256``.
- ``restart_first_read`` places a 1PPS at each edge from four before the
  first alignment fault after an ``adc_rst_n`` release to two after it
  (10 frames, 24 tones), and checks the whole ``STATUS`` word and the flags
  of both packets. An event before the first read is ignored, one at it is on
  the boundary (``STATUS`` 0x189f, integration 1 valid), and one after it is
  an alignment fault (0x18df, bit 26 for integration 0). It runs at 128
  channels in the sign-off bench and at 256 in ``make bench-256``.

Results of ``restart_frame_end`` near the bound (integration 0):

=======  ==============  =====================  ==============  =====================
Offset   128 ch: read    header, writes         256 ch: read    header, writes
=======  ==============  =====================  ==============  =====================
-4       124             0x28003500, 211        252             0x28003500, 159
-3       125             0x28003500, 212        253             0x28003500, 159
-2       126             0x20003500, 212        254             0x20003500, 159
-1       127             0x20003500, 212        255             0x20003500, 159
0        128             0x20003500, 212        256             0x20003500, 159
=======  ==============  =====================  ==============  =====================

At ``CHANNELS`` - 3 samples integration 0 is invalid although its tone writes
are all made, because its last bin is not written. The specification leaves
the write count of an invalid integration undefined, and the test does not
check it.

Before and after, on the frame control of 99212fc and of 7d8a58c:

==================================================  =====================  ==========================
Run                                                 99212fc                7d8a58c
==================================================  =====================  ==========================
``restart_frame_end``, 128 channels, offset 0       latency 685, ``INFO``  pass
                                                    685
``restart_frame_end``, 256 channels, offset 0       latency 45             pass
``restart_first_read``, 128 and 256 channels        ``STATUS`` 0x18df at   pass
                                                    the first read
==================================================  =====================  ==========================

Restart at the end of the last frame
------------------------------------

Release 1.6's RTL and bench (b795d87, whose ``rtl/`` and ``tb/`` equal
04b8d3d's) were run in a copy of ``restart_frame_end`` whose sweep reads 0
to 8 and ``CHANNELS`` - 3 to ``CHANNELS`` + 1 samples of integration 1, at
128 channels (four frames, 53 tones) and at 64 (eight frames, 56 tones),
``core_clk`` 12.5 ns, seed 1. The copy is not part of the bench; it was made
and run so::

    sed -e '4097s/.*/    tones = channels == 64 ? 56 : 53;/' \
        -e '4098s/.*/    frames = channels == 64 ? 8 : (channels == 128 ? 4 : 3);/' \
        -e '4104s/.*/    for (int offset = -channels; offset <= 6; offset++) if (offset <= -channels + 8 || (offset >= -3 \&\& offset <= 1)) begin/' \
        -e 's/^  pcal dut ($/  pcal #(.CHANNELS (CHANNELS)) dut (/' tb/pcal_tb.sv > probe/pcal_tb.sv
    # built as bench-256 builds, with -GCHANNELS=64 or 128 and probe/pcal_tb.sv, then
    probe/sim +test=restart_frame_end

Header word 0 and accumulator writes of both packets (complete: 212 at 128
channels, 448 at 64):

================  ==================  ==================  =================  =================
Samples read      128: integration 0  128: integration 1  64: integration 0  64: integration 1
================  ==================  ==================  =================  =================
0                 0x2a003500, 159     0x28003501, 212     0x2a003800, 393    0x28003801, 448
1                 0x28003500, 160     0x2a003501, 159     0x28003800, 394    0x2a003801, 392
2                 0x28003500, 160     0x2a003501, 159     0x28003800, 395    0x2a003801, 392
3                 0x28003500, 160     0x2a003501, 159     0x28003800, 396    0x2a003801, 392
4                 0x28003500, 161     0x2a003501, 159     0x28003800, 397    0x2a003801, 392
5                 0x28003500, 161     0x2a003501, 159     0x28003800, 398    0x2a003801, 392
6                 0x28003500, 162     0x2a003501, 159     0x28003800, 399    0x2a003801, 392
7                 0x28003500, 162     0x2a003501, 159     0x28003800, 400    0x2a003801, 392
8                 0x28003500, 163     0x2a003501, 159     0x28003800, 401    0x2a003801, 392
``CHANNELS`` - 3  0x28003500, 212     0x2a003501, 159     0x28003800, 447    0x2a003801, 392
``CHANNELS`` - 2  0x20003500, 212     0x2a003501, 159     0x20003800, 448    0x2a003801, 392
``CHANNELS`` - 1  0x20003500, 212     0x2a003501, 159     0x20003800, 448    0x2a003801, 392
``CHANNELS``      0x20003500, 212     0x2a003501, 159     0x20003800, 448    0x2a003801, 393
``CHANNELS`` + 1  0x20003500, 212     0x2a003501, 107     0x20003800, 448    0x2a003801, 338
================  ==================  ==================  =================  =================

With no sample of integration 1 read, the restart cuts integration 0's last
frame although every sample of it was read: the frame is not emitted (159
writes, three frames of 53, at 128 channels; 393, one more than seven frames
of 56, at 64), integration 0 carries the restart bit (bit 25), and
integration 1 is invalid through settling without it, with all its writes.
The same holds for integration 1's first frame when the read data stops at
its end (``CHANNELS`` samples): 159 and 393 writes. From 1 to ``CHANNELS`` -
3 samples, integration 0 is invalid without the restart bit, with 160 to 212
writes at 128 channels and 394 to 447 at 64, and integration 1 carries the
restart. Both packets reported
173 cycles of latency at 128 channels and 109 at 64 (``CHANNELS`` + 45)
throughout. The copy's own checks failed where they expect integration 0
valid at 0 samples (three errors at each size), and at 64 channels the
bench's setup check, which takes only 128 or 256 channels from ``INFO``,
failed twice on ``INFO`` 0x00400000.

The interface specification (Elastic buffer) said that a restart stops the
emission of an integration's last frame only after 1 to ``CHANNELS`` - 3
samples of the next frame, and left the write count defined for an
integration with no cut frame. It now says that a restart that stops the
read data at the end of a frame cuts that frame, and that a last frame whose
emission a later restart stops counts as cut, so that the write counts of
both cases are undefined as Integration control states.

Not checked
-----------

- Write counts of invalid integrations, which the specification leaves
  undefined.
- The bench's sweeps leave out a restart exactly at the end of an
  integration's last frame (only the copy above ran it), and a restart
  through the buffer's fill check rather than ``adc_rst_n``.
- Neither sweep runs at 64 channels in the bench; the top-level bench takes
  only 128 and 256 channels.
