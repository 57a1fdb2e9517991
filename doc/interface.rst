Interface
=========

This document describes what you see at the ports of ``pcal`` and what each
command, register and packet does. It is complete enough to verify the block
from, and the reference model in ``model/`` follows it bit for bit. Numbers
here are given once and are not repeated in the other documents.

``CHANNELS`` is the number of FFT channels, a parameter of ``pcal`` that can
be 64, 128 (the default) or 256. ``M`` is log2(``CHANNELS``). A frame is
``CHANNELS`` consecutive samples.

Ports
-----

============================  =====  =========  ============================================
Port                          Dir    Clock      Function
============================  =====  =========  ============================================
``adc_clk``                   in     -          sample clock, 80 MHz
``adc_rst_n``                 in     async      sample domain reset, active low
``adc_data_i[7:0]``           in     adc_clk    in-phase sample, two's complement
``adc_data_q[7:0]``           in     adc_clk    quadrature sample, two's complement
``pps_in``                    in     core_clk   station 1PPS, active high, held high for at
                                                least two ``core_clk`` cycles
``core_clk``                  in     -          main clock, 80 MHz
``core_rst_n``                in     async      core domain reset, active low
``fmt_clk``                   in     -          stream clock, 62.5 MHz
``fmt_rst_n``                 in     async      stream domain reset, active low
``s_axis_tdata[31:0]``        in     fmt_clk    configuration stream data
``s_axis_tvalid``             in     fmt_clk    configuration stream valid
``s_axis_tlast``              in     fmt_clk    last word of a command packet
``s_axis_tready``             out    fmt_clk    configuration stream ready
``m_axis_tdata[31:0]``        out    fmt_clk    result and response stream data
``m_axis_tvalid``             out    fmt_clk    result stream valid
``m_axis_tlast``              out    fmt_clk    last word of a packet
``m_axis_tready``             in     fmt_clk    result stream ready
``scan_clk``                  in     -          scan shift clock, 25 MHz
``scan_mode``                 in     static     0 in functional mode, 1 in scan shift
``scan_en``                   in     scan_clk   scan shift enable
``scan_in[7:0]``              in     scan_clk   scan chain inputs
``scan_out[7:0]``             out    scan_clk   scan chain outputs
============================  =====  =========  ============================================

Every data input is registered at its pin, and every output comes straight
from a register. The one exception is ``m_axis_tready``, which loads the
output register directly, because the offered word must change at the edge
that takes it. Both streams follow the AXI4-Stream rules: a word is
transferred in a ``fmt_clk`` cycle in which valid and ready are both high, and
valid, data and last are held from the cycle that valid rises until the
transfer. In functional mode ``scan_mode`` and ``scan_en`` must be 0 and
``scan_out`` is undefined.

Sample path
-----------

Samples enter as 8-bit two's complement pairs ``x = i + jq`` at every rising
edge of ``adc_clk``, cross into ``core_clk`` through the elastic buffer, and
from its read port run through the polyphase filter, the FFT, the tone
selector and the accumulator without a stall. All arithmetic below is exact
in the stated width unless a rounding is given. ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity.

Elastic buffer
~~~~~~~~~~~~~~

The buffer has 8 entries. The sample captured at the pins by ``adc_clk`` edge
``a(n)`` is written into the buffer at edge ``a(n+1)``, and the Gray-coded
write pointer is updated at that edge. The write pointer is synchronized into
``core_clk`` by two flip-flops. The first of them is clocked by the rising
edge of ``core_clk``, or by the falling edge when ``CONTROL.sync_edge`` is 1,
so that you can move the sampling point away from the ``adc_clk`` edge once
the phase of the two clocks is known. After a reset or a restart, writing
starts at the second ``adc_clk`` edge after the write side sees the core side's
restart request withdrawn (see Resets). The core side issues its first read
in the cycle that follows the edge at which its synchronized fill first
reaches 2, and then reads one entry every cycle. A read entry is loaded into
the read port register at the edge that ends the cycle in which the read is
issued.

With ``CONTROL.sync_edge`` at 0 and every ``adc_clk`` edge at least 1.5 ns
away from the nearest rising ``core_clk`` edge, a sample captured at
``a(n)`` is loaded into the read port register at the fourth rising ``core_clk`` edge
after ``a(n+1)``. This makes the latency from the pins to the read port
constant from one reset to the next. The latency varies by one cycle only
where an ``adc_clk`` edge falls within the synchronizer's setup window, and
``CONTROL.sync_edge`` then moves the sampling point by half a cycle.

The core side checks the synchronized fill every cycle. A fill outside 1 to
7 (a stopped, slow or fast ``adc_clk``) restarts writing and reading as after
a reset, and so does a stopped writer (an ``adc_rst_n``) seen while the core
side is filling or reading. The event sets
``STATUS.recentred``, marks the running integration invalid and restarts the
settling count. The frame that the restart cuts is not emitted by the FFT,
so its tones' NCO phases are not advanced. Every frame after a restart is
therefore unsettled until the next 1PPS event, which restarts the phases.
After a restart the frame counter starts again at position 0 with the first
sample read, so the station's next 1PPS is a realignment, and while
integrations run an alignment fault, unless its reference sample is that
first sample. A restart that stops the read data at the end of a frame
cuts that frame. The FFT still takes in the frame position of the cycle in
which the read data stops, so a later restart stops the emission of an
integration's last frame only when it stops the read data after 1 to
``CHANNELS`` - 3 samples of the frame after it. That last frame then counts
as cut, and the integration is invalid as well, without the restart bit.
How many frame starts the running integration counts across two restarts
close together is free.

A single missing ``adc_clk`` edge leaves the fill at 1 and is not detected.
``STATUS.recentred`` stays 0, and the pins-to-read-port latency is one cycle
shorter until the next restart, which moves every tone phase. You must
therefore assert ``adc_rst_n`` after a sampler clock fault to restore the
latency.

Frame position and 1PPS
~~~~~~~~~~~~~~~~~~~~~~~

``pps_in`` is registered at the pin. A 1PPS event occurs when the pin
register captures 1 after having held 0. The reference sample of the event is
the sample loaded into the read port register at the second rising
``core_clk`` edge after the edge at which the pin register captured 1. An
event whose reference edge loads no sample (the buffer restarting) is
ignored.
A frame starts at frame position 0. The event is on a frame boundary when its
reference sample has frame position 0. Otherwise the frame counter is
realigned so that the reference sample has position 0. Each frame after a
realignment or a buffer restart is unsettled until three complete frames
have passed.

I and Q exchange
~~~~~~~~~~~~~~~~

From release 1.5, ``CONTROL.swap_iq`` exchanges the two parts of every sample
on its way into the polyphase filter, so that the filter takes ``q + j i`` in
place of ``i + j q``. The exchange is made after frame alignment, between the
frame counter and the filter's input register. The elastic buffer, the frame
counter and the 1PPS reference sample see the samples as they arrive, and the
latency is the same with either setting. The bit is 0 after a core reset.
Release 1.4 reads bit 1 of ``CONTROL`` as 0 and ignores it on a write. A
``REG_WRITE`` to ``CONTROL`` sets both bits, so you must repeat the value of
``sync_edge`` in bit 0 when you change ``swap_iq``.

The bit changes at the ``core_clk`` edge that ends the execution of the write.
A sample enters the filter at the second ``core_clk`` edge after it is loaded
into the elastic buffer's read port register, and it is exchanged when it
enters after that edge. Every sample that enters the filter after the first
word of the write's response has appeared on ``m_axis`` is therefore
exchanged, and no sample that entered before the command's last word was
accepted on ``s_axis``.

The filter output of frame ``f`` depends on frames ``f - 3`` to ``f`` (see
Polyphase filter). An integration whose first frame is ``F`` describes the
exchanged signal when every sample of frame ``F - 3`` entered the filter after
the write took effect, and the signal as it arrives when its last frame
entered before the command's last word was accepted. An integration between
the two mixes both orientations, and its result describes neither signal. Such
an integration is not marked invalid, so you must discard it yourself. If the
response's first word appears on ``m_axis`` while frame ``g`` enters the
filter, every integration that starts at frame ``g + 4`` or later describes
the exchanged signal.

Apart from the rounding in the FFT, bin ``k`` of the exchanged signal is
``j conj(X[-k])``, where ``X`` is the spectrum of the signal as it arrives and
bin ``-k`` is bin ``(CHANNELS - k) mod CHANNELS``. A tone at frequency ``nu``
with phase ``theta`` therefore appears at ``-nu`` with phase 90 degrees minus
``theta``.

Polyphase filter
~~~~~~~~~~~~~~~~

Let ``x_f[p]`` be the sample at position ``p`` of frame ``f``. The
coefficient table word at address ``p`` holds four signed 8-bit coefficients,
``h_0[p]`` in bits 7:0 up to ``h_3[p]`` in bits 31:24. The filter output is

``v_f[p] = (h_0[p] x_f[p] + h_1[p] x_(f-1)[p] + h_2[p] x_(f-2)[p] + h_3[p] x_(f-3)[p]) >>> 3``

for the real and imaginary parts alike, giving 15-bit parts. The shift keeps
the first FFT stage's differences within 16 bits, so that its delay fits the
32-bit memory word. The history
tables hold the three previous samples of each position, so the first three
frames after a realignment use samples of the old alignment.

FFT
~~~

The FFT is a decimation-in-frequency radix-2^2 transform of each filtered
frame. It is defined here as an in-place computation on an array ``a`` of
``CHANNELS`` complex values, ``a[n] = v_f[n]``, in stages ``s = 0`` to
``M - 1`` with span ``L = CHANNELS >> (s + 1)``.

1. For odd ``s`` only, every element whose index ``n`` has ``(n mod 4L) >=
   3L`` is first multiplied by ``-j`` (real part becomes the imaginary part,
   imaginary part becomes the negated real part).
2. For every ``n`` with ``(n mod 2L) < L``, the pair ``a[n]``, ``a[n+L]``
   becomes ``a[n] + a[n+L]``, ``a[n] - a[n+L]``. Each stage widens the parts
   by one bit, so stage ``s`` gives ``16 + s`` bits.
3. For odd ``s`` with ``s < M - 1``, every element is then
   multiplied by a twiddle factor. With group size ``G = 4L``, ``r = n mod
   G``, quarter ``q = r div L`` and ``e = (r mod L) * m(q)`` where ``m(0) =
   0``, ``m(1) = 2``, ``m(2) = 1``, ``m(3) = 3``, the factor is
   ``wr = floor(16384 cos(2 pi e / G) + 0.5)`` and
   ``wi = floor(-16384 sin(2 pi e / G) + 0.5)``. The product is
   ``re' = (re wr - im wi + 16384) >>> 15`` and
   ``im' = (re wi + im wr + 16384) >>> 15``, which halves the value and keeps
   the width unchanged.

At 128 channels the twiddle steps follow stages 1, 3 and 5 (``G`` = 128, 32
and 8), and the output parts are 22 bits wide. At 256 channels they follow
stages 1, 3 and 5 (``G`` = 256, 64 and 16), stage 7 has ``G = 4``, where
every factor is 1 and no step is taken, and the output parts are 23 bits
wide. The output width is ``15 + M`` bits in both cases. After the last stage
``a[j]`` holds bin ``bitrev_M(j)``, and the FFT emits ``a[0]`` to
``a[CHANNELS-1]`` in that order, one per cycle. Bin ``k`` is at frequency
``k * 80 MHz / CHANNELS`` for ``k < CHANNELS / 2`` and at ``(k - CHANNELS) *
80 MHz / CHANNELS`` above.

Tone selector
~~~~~~~~~~~~~

The tone table holds one word per bin: the enable in bit 31 and the phase
increment ``d`` in bits 30:0, in units of 2^-31 turn per frame. The phase
table holds a 32-bit NCO phase ``phi`` per bin, in units of 2^-32 turn.

For each emitted bin ``k`` whose enable is set, the selector takes ``phi =
0`` if the bin's frame starts with the reference sample of a 1PPS event (on a
boundary or after a realignment), and the stored phase otherwise. It writes
``phi + 2 d`` (modulo 2^32) back to the phase table and rotates the bin by
``-phi``. With the rounded index ``t = ((phi + 2^21) >> 22) mod 1024``,
``c = floor(16384 cos(2 pi t / 1024) + 0.5)`` and ``s = floor(16384 sin(2 pi
t / 1024) + 0.5)``, the rotated value is

``yr = (Xr c + Xi s + 8192) >>> 14`` and ``yi = (Xi c - Xr s + 8192) >>> 14``,

with parts of ``16 + M`` bits. The index is rounded rather than truncated,
because a truncated index leaves every swept tone half a table step (0.18
degree) behind a tone at a bin centre. The phase of a disabled bin is neither
used nor changed. The ``k``-th enabled bin in emission order owns tone slot
``k``, counting from 0 in each frame.

A tone at ``o`` bins from the centre of bin ``k`` needs ``d = round(o *
2^31)`` modulo 2^31, taken as a two's complement 31-bit number. The phase
restart at each 1PPS event keeps the accumulated quantization error below
``0.5 * 2^-31`` turn per frame, which is 0.05 degree over one second at 128
channels.

Accumulation
~~~~~~~~~~~~

An integration is ``INTEGRATION_FRAMES`` consecutive frames, counted by frame
starts, so a frame cut short by a realignment counts as one frame. The value
of ``INTEGRATION_FRAMES`` is taken when each integration starts. For every frame
``F`` of the integration and every enabled bin of slot ``s``, the
accumulator of slot ``s`` becomes ``y`` (for ``F = 0``) or its old value plus
``y`` (otherwise), for the real and imaginary parts separately, each 48 bits
wide and wrapping modulo 2^48. The slot's value after the last frame is the
integration's result.

Integration control
-------------------

An integration is armed by the ``ARM`` command. The first 1PPS event after
arming aligns the frame counter (realigning it if the event is off a frame
boundary) and restarts the settling count. The next 1PPS event that falls on
a frame boundary starts the first integration at the frame of its reference
sample. Integrations then follow back to back, each using the accumulator
bank that the previous one did not, until a ``STOP`` command. A ``STOP``
lets the running integration (the one whose samples are entering at the read
port, ``STATUS.running``) finish and then disarms. A ``STOP`` while
armed but not running disarms at once.

While integrations run, a 1PPS event off a frame boundary is an alignment
fault. It sets ``STATUS.align_fault``, realigns the frame counter, marks the
running integration invalid and restarts the settling count. An integration
is invalid when any of its frames is unsettled, or when an alignment fault or
a buffer restart falls within it. A fault that cuts the last frame of an
integration belongs to that integration, and the next one, which starts at
the realigned frame, is invalid through settling without the fault bit. The FFT
emits a frame while it takes in the first ``CHANNELS`` - 1 samples of the
next one, so an event at positions 1 to ``CHANNELS`` - 2 of an integration's
first frame also cuts the last frame of the one before, which is then invalid
as well, without the fault bit. So does an event at positions 1 to
``CHANNELS`` - 2 of the frame after the last integration of a ``STOP``. An
event at the last position comes after that frame is emitted and
leaves the integration before it valid. When one event cuts the last frame of an
integration and a second one cuts the first frame of the next, each
integration carries the flag of the event that cut its own frame. The
values of an invalid integration's result are undefined, and so is the
accumulator write count of one that contains a cut frame, but its packet has
the normal format and length. An integration whose every frame is cut has
such a packet as well. While
disarmed, or armed and waiting for the starting event, a 1PPS event off a
frame boundary realigns the counter and restarts settling without a fault.
The first integration after an ``ARM`` has sequence number 0. Each
integration keeps its own sequence number and ``INTEGRATION_FRAMES`` from its
start to its packet, whenever the packet is sent.

The block holds up to four integrations that have started and have not yet
been handed to the readout. An integration that starts while four are held,
which takes several 1PPS events within a frame, has no packet. It is counted
in the ``dropped`` field of the next header, and the next integration is
invalid.

While ``adc_clk`` is stopped no sample reaches the read port and no frame
starts. A running integration and a pending ``STOP`` then wait until
``adc_clk`` runs again, and table commands are refused with status 1
meanwhile. A core reset clears the integration and the pending ``STOP``.

The block is idle when it is disarmed, the last frame of the last
integration has been written to the accumulators, and the last word of its
result packet has entered the result FIFO. ``STATUS.busy`` is the inverse.

Result readout
--------------

When an integration has finished and its last frame has been written, the
readout reads its bank slot by slot and sends one result packet. An
integration whose last frame is cut, or is not emitted because an event cuts
the frame after it (see Integration control), is finished 72 ``core_clk``
cycles after that event, so its packet does not wait for frames of the next
integration. For a buffer restart that cuts the last frame itself, the
72 cycles count from the first sample read after the restart. Reads take
accumulator cycles that accumulation does not use, and are paced by free
space in the 16-entry result FIFO and a 16-tone buffer. The free read cycles
of a frame can come in bursts (for the 80-tone comb at 128 channels, 32 and
16 cycles), and the buffer takes the reads of a burst.

During a run of enabled bins in emission order the readout reads nothing, and
the stream is fed from the words queued when the run started. The buffer and
the FIFO hold 64 words, and with the FIFO's write register and the ``m_axis``
output register at least 62 words are queued when a run starts. The shortfall
comes from a partly sent tone at the head of the buffer and from words that
have left the FIFO before the core side sees them go. The 62 words last
992 ns at one word per ``fmt_clk`` cycle. The first read after the run takes
up to 140 ns to reach ``m_axis`` (six ``core_clk`` cycles into the FIFO and
up to four ``fmt_clk`` cycles across it, one of them for a late synchronizer
edge). That leaves 852 ns for the run, which is 68 bins. The packet therefore
leaves at one word per ``fmt_clk`` cycle while ``m_axis_tready`` is high when
at most 68 consecutive bins in emission order are enabled. Runs in the first
frame of the next integration do not count, because that frame reads no old
words. A longer run can leave idle cycles within a packet, and the packet
still completes while the bound below holds.

The shortest integration, ``512 / CHANNELS`` frames (6.4 us), covers the
longest packet of 245 words (3.9 us) and the drain of the last frame.

With ``T`` tones enabled, every frame leaves at least ``CHANNELS - T`` free
read cycles, and the reads of a bank must end before the integration after
next begins to write it, which is when the next integration ends. With ``m_axis_tready`` high, every packet is complete when
``(INTEGRATION_FRAMES - 1) * (CHANNELS - T)`` is at least ``T``. The bound
counts ``CHANNELS - T`` free cycles in every frame. The first frame of the
next integration reads no old words (Accumulator read slot) and leaves more,
so a packet can also complete where the bound does not hold, unless that
frame is missing. At the
shortest integration this holds for up to 80 tones at 128 and 256 channels,
and for up to 56 tones at 64 channels, where the table has only 64 bins.
With more tones at 64 channels a packet can be abandoned as described below.
Because a cut frame counts as one frame, 1PPS events can shorten the next
integration below the bound. When the next integration lasts fewer than
about ``1.28 (3 T + 5) + 20`` samples at the read port (334 samples for
80 tones), no readout can finish in it, and the packet can be abandoned
even with ``m_axis_tready`` high.
From 48 tones at 64 channels the free read cycles, not the stream, set the
pace of the packet.

A finished integration waits while the packet before it is sent. If a newer
integration begins to write the bank of a readout that has not yet read
every slot (``m_axis_tready`` held low), the readout is abandoned. Its packet
is closed with a trailer whose ``overrun`` bit is set, ``STATUS.overrun`` is
set, and the abandoned integration is counted in the ``dropped`` field of
the next header. A readout abandoned before its header entered the result
FIFO sends no packet and is counted in the same way. A readout that has read
every slot is not abandoned and waits for ``m_axis_tready``. An integration
that still waits for its packet when the next one finishes is dropped
without a packet and counted in the same way. The readout then starts on
the integration that waits.

Result packet
~~~~~~~~~~~~~

A result packet is four header words, three words for each enabled tone in
slot order, and one trailer word, which alone carries ``tlast``. With ``T``
tones the packet is ``3 T + 5`` words long.

=====  ======  =====================================================
Word   Bits    Content
=====  ======  =====================================================
0      31:28   type, 2 for a result packet
0      27      ``invalid``
0      26      an alignment fault fell within the integration
0      25      a buffer restart fell within the integration
0      24      0
0      23:16   ``dropped``, integrations abandoned since the last header,
               saturating at 255
0      15:8    tone count ``T``
0      7:0     integration sequence number since ``ARM``, modulo 256
1      31:24   0
1      23:0    ``INTEGRATION_FRAMES`` of the integration
2      31:0    accumulator writes made by the integration
3      31:16   ``CHANNELS``
3      15:0    ``latency_cycles``
4+3s   31:0    real part of slot ``s``, bits 31:0
5+3s   31:0    imaginary part bits 15:0 in 31:16, real part bits 47:32 in 15:0
6+3s   31:0    imaginary part of slot ``s``, bits 47:16
last   31:28   type, 15 for a trailer
last   27      ``complete``, 1 when every tone word was sent, always 0
               in an aborted trailer
last   26      ``overrun``
last   25      ``aborted`` by a reset (see Resets)
last   24:16   0
last   15:0    number of words in the packet before the trailer
=====  ======  =====================================================

``latency_cycles`` is the latency from the sample pins to the accumulator, in
``core_clk`` cycles. It is the sum of 5 cycles for the elastic buffer (the
latency from the sample's capture edge to the read port register with
``CONTROL.sync_edge`` at 0, added whatever ``sync_edge`` holds) and a count,
taken by a counter in the block, of the cycles from the reference sample of
the integration's first frame leaving the read port register to the write of
that frame's first emitted bin into the accumulator (made whether or not the
bin is enabled). The pipeline is fixed, so the figure is ``CHANNELS + 45``
for every integration that is measured. An integration whose first frame is
cut and never emitted reports the last value measured, or 0 if none was
measured since the core reset. The specification's limit is ``CHANNELS + 48``.
``INFO`` takes the value of an integration when the integration is handed to
the readout.

Configuration stream
--------------------

Each command is a packet on ``s_axis``. Its first word is the command word,
and a command that carries data has exactly one more word. ``tlast`` marks
the last word. Every command gets exactly one response packet on ``m_axis``,
in the order that the commands arrive.

=====  ==============  =====  ============================================
Code   Command         Data   Action
=====  ==============  =====  ============================================
1      ``REG_WRITE``   yes    write the register at ``address``
2      ``REG_READ``    no     read the register at ``address``
3      ``COEF_WRITE``  yes    write coefficient word ``address``, idle only
4      ``COEF_READ``   no     read coefficient word ``address``, idle only
5      ``TONE_WRITE``  yes    write the tone table word of bin ``address``,
                              idle only
6      ``TONE_READ``   no     read the tone table word of bin ``address``,
                              idle only
7      ``ARM``         no     arm integrations, ``address`` ignored
8      ``STOP``        no     stop after the running integration,
                              ``address`` ignored
=====  ==============  =====  ============================================

The command word holds the code in bits 31:28, zeros in bits 27:16 and
``address`` in bits 15:0. Bits 27:16 are ignored.

A command is executed as soon as it is decoded, even while its response
cannot yet enter the result FIFO. The next command is decoded only after both
words of that response have entered it.

A response packet has two words. The second carries ``tlast``.

=====  ======  ======================================================
Word   Bits    Content
=====  ======  ======================================================
0      31:28   type, 1 for a response
0      27:24   command code as received
0      23:16   status (below)
0      15:0    ``address`` as received
1      31:0    read data, or 0
=====  ======  ======================================================

======  ===========================================================
Status  Meaning
======  ===========================================================
0       done
1       refused, the block is not idle
2       unknown command code
3       wrong packet length (the packet is dropped through its ``tlast``)
4       address out of range
5       refused, the write would enable more than 80 tones
6       value out of range
======  ===========================================================

A refused command changes nothing. Where several faults apply, the status is
the first of 2, 3, 4, 1, 5 and 6 that applies, and a packet with an unknown
code is dropped through its ``tlast`` whatever its length. Commands that are
accepted take effect in the order received. A table write or read is refused unless the block is
idle. ``ARM`` while armed (a pending ``STOP`` stays pending) and ``STOP`` while
disarmed are accepted and change nothing. ``ARM`` is accepted before the
coefficient table is written.

Registers
~~~~~~~~~

=======  ======================  ====  =======================================
Address  Register                Acc.  Content
=======  ======================  ====  =======================================
0        ``CONTROL``             rw    bit 0 ``sync_edge``, bit 1 ``swap_iq``;
                                       other bits read 0
1        ``INTEGRATION_FRAMES``  rw    bits 23:0, bits 31:24 ignored and read
                                       as 0; values below
                                       ``512 / CHANNELS`` (4 at 128 channels)
                                       are refused with status 6; reset value
                                       625000
2        ``STATUS``              r     bit 0 ``busy``, 1 ``armed``,
                                       2 ``running``, 3 ``coef_written``,
                                       4 ``tone_cleared``, 5 ``overrun``,
                                       6 ``align_fault``, 7 ``recentred``,
                                       15:8 enabled tone count
3        ``STATUS_CLEAR``        w     a 1 clears the sticky bit 5, 6 or 7
                                       of ``STATUS``; reads 0
4        ``INFO``                r     bits 31:16 ``CHANNELS``,
                                       bits 15:0 ``latency_cycles`` of the
                                       last integration, 0 before the first
=======  ======================  ====  =======================================

``coef_written`` is set by the first accepted ``COEF_WRITE`` after a core
reset. An address above 4 is refused with status 4. A ``REG_WRITE`` to a
read-only register is refused with status 4.

Table addresses run from 0 to ``CHANNELS - 1``. The 81st enabled bin is
refused with status 5. Rewriting an enabled bin keeps the count.

Shared resources
----------------

Memory ports
   Each memory has a write port (port 0) and a read port (port 1). Port 0
   writes a table only while the block is idle. In every cycle in which port 0
   writes the word that port 1 reads, port 1 is deselected. The memories of
   the sample path never meet that case. For the tables, the skipped read
   feeds the running sample path, which has no integration running while the
   block is idle, so no result is affected. Table readback uses port 0 reads.

Accumulator read slot
   In each cycle the accumulators' read port serves either accumulation (the
   emitted bin is enabled) or the readout (the emitted bin is not enabled).
   Accumulation always wins, and the readout waits. The first frame of an
   integration writes each product without reading the old word, so its
   enabled bins leave the read port to the readout as well.

Table writes against a draining integration
   A table write is refused until the block is idle, which is after the last
   frame has been accumulated and its packet has entered the result FIFO.

Responses and results on ``m_axis``
   Packets are never interleaved. When both a response and a result packet
   are waiting at a packet boundary, the response goes first. The decoder
   offers no response in the cycle after it has handed over the last word of
   one, so a waiting result packet waits behind at most one response. The
   order of a response relative to a result packet is otherwise free.

Hardware table clearing
   After ``core_rst_n`` the tone table is cleared by ``CHANNELS`` port 0
   writes. Commands wait in the configuration FIFO until clearing ends, and
   ``STATUS.tone_cleared`` is then set. The coefficient table is not
   cleared, and ``STATUS.coef_written`` shows whether it has been written.

Resets
------

Each reset input asserts asynchronously and is released in its own domain
through a two-flip-flop synchronizer. A reset clears the logic of its own
domain only. The three crossings between domains (the elastic buffer, the
configuration FIFO and the result FIFO) are brought back into step by a
handshake, in which the side in the other domain clears itself on its own
clock. No port accepts a transfer while the logic behind it is in reset or
while its crossing is closed for the handshake.

``core_clk`` must not stop outside a core reset. The elastic buffer keeps
filling while it is stopped, and a stop whose length is not a multiple of 16
cycles can leave the fill, taken modulo the pointer range, within 1 to 7. The
pins-to-read-port latency then moves by the remainder without a restart or
``STATUS.recentred``. An ``adc_rst_n`` or ``core_rst_n`` after the stop
restores it.

FIFO handshake
~~~~~~~~~~~~~~

Each FIFO has a write side and a read side in different domains. Each side
has a request flag and an acknowledge flag, and sees the two flags of the
other side through two-flip-flop synchronizers. Below, the side whose domain
is reset is the near side and the other one is the far side.

1. The reset sets the near side's request at once and closes the near port.
   The near side's Gray pointer keeps its value through the reset.
2. The far side sees the request at its second or third edge after the reset
   is asserted. It is closed from the next edge, at which it also clears its
   pointers, and one edge later it raises its acknowledge. A word that it
   took from the FIFO before it closed stays taken, and a word that it added
   is lost.
3. After the reset is released, the near side waits until it sees the
   acknowledge. It then clears its pointers at the next edge and withdraws
   its request one edge after that.
4. The far side stays closed for one more cycle after it sees the request
   withdrawn, so that its pointer synchronizers hold the cleared pointer. It
   then reopens, and drops its acknowledge one edge later.
5. The near side reopens in the cycle after it sees the acknowledge fall.

A closed write side takes no word (its ready is low), and a closed read side
offers none (the FIFO looks empty). Every word in the FIFO when the far side
clears it is lost. At every other time a pointer moves by one Gray step, so no
word is read twice and no word from before the clearing is read after it. A
side that is reset again during the sequence starts again at step 1. When both
domains are reset, the two sequences run together and each side also
acknowledges the other. The sequence needs both clocks. If the far clock is
stopped, the near side stays closed until it runs again.

Elastic buffer handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The elastic buffer uses its restart handshake in both directions. The core
side raises its restart request whenever it restarts the buffer and while it
is in reset. The write side answers a request by stopping at once. It clears
its writing flag at the next edge and parks its pointer at zero one edge
later, and it resumes writing at the second edge after it sees the request
withdrawn. The core side withdraws its request once it sees
the writing flag low and the synchronized pointer at zero. It then waits for
the writing flag to rise before it checks the fill.

An ``adc_rst_n`` clears the writing flag at once and keeps the write pointer.
The core side sees the writer stop at its second or third edge and restarts
the buffer if it was filling or reading. After the release the write side
parks its pointer before it writes again, as it does for any request.

Each reset alone
~~~~~~~~~~~~~~~~

``adc_rst_n`` alone
   Capture and the write side of the elastic buffer are reset. The core side
   can read samples captured before the reset until it sees the writer stop,
   and then sees a buffer restart (see Elastic buffer). Configuration and
   results are not affected.

``core_rst_n`` alone
   All core logic, registers, integration state and the core sides of both
   FIFOs and of the elastic buffer are reset, and the tone table is cleared
   again. The stream receiver, the stream transmitter, the ``fmt_clk`` sides
   of the FIFOs and the write side of the elastic buffer are not reset and
   act as far sides. ``s_axis_tready`` is low from the fourth ``fmt_clk``
   edge after ``core_rst_n`` falls at the latest. If a command packet was open
   when the configuration FIFO closed, the receiver drops its remaining words
   through ``tlast``, so decoding resumes at a packet start. Commands in the
   FIFO are lost. The transmitter sends the words that it took from the
   result FIFO before it closed. A word that it offers is held until
   accepted, and if its packet is not finished, the transmitter then closes it
   with a trailer whose ``aborted`` bit is set. A response cut after its first
   word therefore ends with the word ``0xf2000001``, which a ``COEF_READ`` or
   ``TONE_READ`` can also return as data. The reset clears
   ``STATUS.coef_written``, so when a read returns that word you read
   ``STATUS`` and repeat the read if ``coef_written`` is 0. Results in flight
   are lost.
   Commands accepted after ``s_axis_tready`` rises wait in the configuration
   FIFO until the tone table has been cleared.

``fmt_rst_n`` alone
   The stream receiver, the stream transmitter and the ``fmt_clk`` sides of
   both FIFOs are reset, so ``s_axis_tready`` and ``m_axis_tvalid`` fall at
   once. The core sides of both FIFOs close at the fourth ``core_clk`` edge
   after ``fmt_rst_n`` falls at the latest. Until then the core side can still
   take command words from the configuration FIFO. A command whose packet it
   took in part is abandoned without a response. A command that it took whole
   is executed, and its response is sent after the reset unless its first
   word had already entered the result FIFO, in which case the response is
   lost. A result packet being read out is abandoned and counted in
   ``dropped``. A finished integration whose packet has not started waits,
   and its packet starts as soon as the core side of the result FIFO has
   reopened (after a response that is waiting as well). If a second
   integration finishes meanwhile, the older one is abandoned as an overrun
   (``STATUS.overrun``, counted in ``dropped``) and the newer one is read out.
   Packets already in the FIFO are lost and not counted.
   The next word on ``m_axis`` is the start of a packet. Integration and
   accumulation go on.

All together
   The block starts as after power-up.

Reset length and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 160 ns, with all three clocks
running. That is ten cycles of ``fmt_clk`` and twelve of ``core_clk`` and
``adc_clk``. It covers the far side of every crossing, which closes, clears
and acknowledges within five of its own cycles (80 ns at ``fmt_clk``), and
the write side of the elastic buffer, which parks within five ``adc_clk``
cycles, so each handshake is waiting for the near side when the reset is
released. A shorter pulse is not allowed. It can let the near side take an
acknowledge left over from an earlier handshake and reopen while the far side
is still clearing, which delivers a wrong word.

The table gives the longest time from the rising edge of a reset pin until a
port can transfer again, with one extra edge allowed at every synchronizer
whose input changes near a clock edge. The times are at the nominal clock
periods. When two resets overlap, or one is asserted during the handshake of
another, the time counts from the later release and the figures of the rows
for two resets apply. The transmitter takes result
words again one cycle before the time given for ``s_axis_tready``. After a
core reset the result FIFO holds no word until the core side has reopened.

=============================  ======================================  ===================================  ========
Reset                          Port                                    Cycles                               Time
=============================  ======================================  ===================================  ========
``adc_rst_n``                  first sample at the buffer read port    11 ``adc_clk`` + 8 ``core_clk``      238 ns
``core_rst_n``                 first sample at the buffer read port    10 ``core_clk`` + 6 ``adc_clk``      200 ns
``adc_rst_n``, ``core_rst_n``  first sample at the buffer read port    the larger of the two above          238 ns
``core_rst_n``                 ``s_axis_tready`` high                  7 ``core_clk`` + 5 ``fmt_clk``       168 ns
``core_rst_n``                 core sides of both FIFOs open           11 ``core_clk`` + 5 ``fmt_clk``      218 ns
``fmt_rst_n``                  ``s_axis_tready`` high                  12 ``fmt_clk`` + 5 ``core_clk``      255 ns
``fmt_rst_n``                  core sides of both FIFOs open           7 ``fmt_clk`` + 4 ``core_clk``       162 ns
``core_rst_n``, ``fmt_rst_n``  ``s_axis_tready`` high                  12 ``core_clk`` + 10 ``fmt_clk``     310 ns
``core_rst_n``, ``fmt_rst_n``  core sides of both FIFOs open           12 ``fmt_clk`` + 9 ``core_clk``      305 ns
=============================  ======================================  ===================================  ========

``s_axis_tready`` also stays low while the configuration FIFO is full, and a
command accepted after a core reset is executed only after the tone table
has been cleared (``CHANNELS`` ``core_clk`` cycles).
