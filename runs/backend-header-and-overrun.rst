backend-header-and-overrun: header word 1 and abandoned readouts in the back-end bench
=======================================================================================

Reason
------

The back-end unit bench (accumulator and readout together) drove the
readout's frame count with a constant 4 and did not look at header word 1.
No run at 64 channels enabled more than 56 tones, the most whose readout the
shortest integration always covers (Baoding-PCAL interface, Result readout),
so no bench saw a readout abandoned by the next integration there. The RTL
is unchanged.

Checks added
------------

The vector generator now writes ``acc_readout.hex``, one word per
integration. It holds the integration's ``INTEGRATION_FRAMES``, which is the
number of frames that the generator scheduled for it, missing and cut frames
included. The bench presents that count to the readout from the cycle that
closes the integration until the next one closes, as the frame control holds
it in the block, and compares header word 1 of every packet with
``{8'd0, INTEGRATION_FRAMES}``.

The same word also gives the outcome that the interface allows for the
packet:

======================  ===================================================================
Outcome                 When
======================  ===================================================================
must complete           no integration follows, or ``(whole frames - 1) * (CHANNELS - T)``
                        of the next integration is at least ``T``
must be abandoned       fewer than ``T`` cycles from its ``done`` to the next (16 cycles
                        added at each end) leave the read port free of accumulation
either                  any other packet
======================  ===================================================================

Accumulation reads the port in every enabled bin of an integrating frame but
the first, whose write needs no old value. The bench then checks each packet
against its outcome. A complete packet has ``3 T + 4`` words before a trailer
with ``complete`` set. An abandoned packet has fewer, each equal to the
word at the same place in the complete packet, and a trailer with
``overrun`` set and the count of the words before it. Further checks cover
the ``dropped`` field of the next header, which must equal the number of
packets abandoned since the last header, and the overrun event that sets
``STATUS.overrun``, one per abandoned packet and at most 4 cycles after a
``done``. A packet closed by overrun must come after the next integration's
``done``. The link from that event to the sticky ``STATUS`` bit is the
configuration bench's check.

New runs 64-60 and 64-64 (``UNIT_OVERRUN_TONES``) run the back-end and readout
benches. The accumulator bench fails at these sizes because it reads every
bank to its end (``ERROR: bank of integration 17 not read before the next
done``). That is its own limit, since it is the readout that abandons, so it
does not run them.

Fail-once evidence
------------------

Each fault ran with the committed bench, changed only as stated, in the
build folder:

==============================================================  ===============================================================================
Fault                                                           First lines
==============================================================  ===============================================================================
frame count register bit 20 forced to 1, 128 channels           ``ERROR: packet 0 frame count word 00100005, expected 00000005`` (23 errors)
frame count presented 8 cycles after ``done``, 128 channels     ``ERROR: packet 0 frame count word 00000000, expected 00000005`` (8 errors)
the same at 64 channels and 64 tones                            ``ERROR: packet 5 frame count word 00000008, expected 0000000a`` (12 errors)
packets 0 and 14 given the other outcome, vector copy, 64-64    ``ERROR: packet 0 abandoned after 128 words, but the interface requires it
                                                                complete`` and ``ERROR: packet 14 complete, but its bank has fewer free read
                                                                cycles than tones``
readout's overrun trailer flag forced to 0, 64-64               ``ERROR: packet 0 trailer f8000080 after 128 words`` (21 errors)
readout's dropped count forced to 0, 64-64                      ``ERROR: packet 1 header 20004001, 1 dropped since the last header``
overrun event forced to 0, 64-64                                ``ERROR: 0 overrun events for 21 abandoned packets``
overrun event forced to 1 for a cycle, 128 channels             ``ERROR: overrun 199 cycles after the last done``
extra ``done`` into the readout during packet 5, 128 channels   ``ERROR: packet 5 closed by overrun after 6 done pulses``
``tlast`` forced to 0, 128 channels                             ``ERROR: packet 0 last flag missing on word 244``
==============================================================  ===============================================================================

A wrong frame count in a copy of the vectors does not fail the run, because
the bench both presents that count and expects it. The frame count faults
are therefore forced in the readout, and the late presentation shows that the
check picks out the integration that each count belongs to.

Results
-------

``make unit`` passes 34 of 34 runs (151 s from an empty ``build/unit``), the
30 earlier runs and the four new ones. The vector files of the earlier sizes
are byte-identical to before. The generator and the back-end bench give::

    64-60:  readout: 1 must complete, 0 must be abandoned, 22 may be either
            backend: 23 packets, 21 complete, 2 abandoned, 2 overrun events, 480 slots compared
    64-64:  readout: 1 must complete, 2 must be abandoned, 20 may be either
            backend: packet 17 checked, invalid 1, abandoned after 44 words
            backend: 23 packets, 2 complete, 21 abandoned, 21 overrun events, 371 slots compared
    128:    backend: 23 packets, 23 complete, 0 abandoned, 0 overrun events, 640 slots compared

At 60 tones most packets complete, because the first frame of each
integration leaves the whole read port to the readout. The interface's bound
is a condition that suffices, so this is allowed. Packets 17 and 20 are
abandoned at 60 and 64 tones, where the next integration has lost its first
frame. At 64 tones the stream and the 16-tone buffer limit the reads in that
first frame, and every packet but two is abandoned, after 41 to 173 of its
197 words. The readout bench passes at both new sizes (``21 complete
packets, 1 overrun trailers, 5 overrun pulses, dropped up to 3``).

Not checked
-----------

At 60 tones the vectors decide no packet as one that must be abandoned, so
the abandoned packets there are checked for their format and count only. The
first-frame reads are not written in the interface's Accumulator read slot
rule, which names only enabled and disabled bins. The sign-off command
was not run, since none of its checks reads the unit benches.
