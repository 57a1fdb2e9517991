Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through
it and reported faults that they could show. A second round of cases came later
from a reading of the plan and the requirements, with nothing run. The table
keeps each case, what was changed, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``), the model's tests
(``model/test_model.py``) and the project's own sign-off scripts.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tone 0.4 bin off centre with a 24-bit increment walks 54 degrees over
       10 s of frames, so the result is 27 degrees off and 3.6% low.
     - high
     - 31-bit increment with the enable in bit 31, and every tone's NCO phase
       restarts at zero on each aligned 1PPS frame.
     - ``test_nco_error_over_one_second_with_restart``,
       ``test_selector_phase_error_over_one_second`` (model),
       ``+test=tone_offset``
   * - 2
     - With ``integration_frames`` of 1 or 2 and 80 tones, the packet outlasts
       the integration, and the next one overwrites slots not yet read. An
       unpaced readout also overflows the result FIFO.
     - medium
     - Readout paced by free FIFO space, a minimum ``INTEGRATION_FRAMES`` of
       ``512 / CHANNELS``, and an overrun trailer, sticky bit and dropped count
       when a bank swap finds the readout unfinished.
     - ``+test=max_tones``, ``+test=overrun``, ``+test=tables``
   * - 3
     - A tone table write accepted while the last frame is still in the
       pipeline changes slot order under the finished bank.
     - medium
     - Tables are writable only while idle, and ``STATUS.busy`` shows it.
     - ``+test=tables`` (writes while running, draining and idle)
   * - 4
     - Arming right after reset with the first 1PPS at frame position 37 either
       never starts the integration or integrates three frames of mixed
       alignment.
     - medium
     - The first 1PPS after arming only aligns and restarts settling, the next
       one on a boundary starts, and a later misaligned one faults and marks
       the integration invalid.
     - ``+test=pps_align``, ``+test=misaligned_pps``
   * - 5
     - A reset of one domain alone replays old commands or cuts a packet, and a
       12-cycle ``adc_clk`` stop moves the latency unflagged.
     - high
     - Crossings are reset on both sides, the ports refuse transfers in reset,
       and a buffer fill outside 1 to 7 restarts the buffer, restarts settling
       and marks the integration invalid.
     - ``+test=reset_core``, ``+test=reset_fmt``, ``+test=reset_adc``,
       ``+test=reset_all``, ``+test=reset_sweep``
   * - 6
     - Random tone table contents after power-up give garbage tones and, at 256
       channels, slots beyond the bank.
     - medium
     - The tone table is cleared by hardware after ``core_rst_n``, and an 81st
       enable is refused.
     - sign-off gate simulation from random memory contents,
       ``+test=max_tones``, ``+test=tables``
   * - 7
     - The farthest ``core_clk`` sinks sit 2.2 mm from a centroid mux, so the
       insertion delay exceeds 3.5 ns and ``scan_clk`` exceeds 3.0 ns.
     - high
     - A ``clkbuf_16`` trunk, a 2.0 ns tree budget, a separate ``scan_clk``
       branch per mux, and reset synchronizers near their roots. The layout
       uses ``clkinv_16`` trunks and inverter pairs in the tree instead.
     - the own target check on the routed layout, both modes
       (``scripts/check_targets.py``). Still missed in run route-2:
       ``core_clk`` 3.93 ns at ss, ``scan_clk`` 3.96 ns to the core tree. The
       trunk of two ``clkinv_16`` stages and the ``mux2_8`` take 1.37 ns, and
       the tree below 2.1 to 2.6 ns; a ``clkbuf_16`` trunk took 2.04 ns
   * - 8
     - Turned accumulator macros put their met4 bars parallel to the met5
       straps, and the SRAM power estimate was half the sign-off figure.
     - high
     - No macro is turned, and the estimate counts each SRAM at its Liberty
       power plus 3 mW.
     - ``flow/flow_check.tcl`` in CI (orientation), sign-off ``macros``,
       ``grid`` and ``ir`` (not yet run)
   * - 9
     - Counted from the pins, the latency is about ``CHANNELS + 53``, and it
       moves by a cycle between resets.
     - high
     - Reading starts at a synchronized fill of 2, the budgets add to
       ``CHANNELS + 45``, and the 1PPS reference sample is defined at the read
       port.
     - ``latency_cycles`` of ``+test=workload``, held by the latency goal

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - If the ``adc_clk`` edge lies near the ``core_clk`` edge that samples the
       write pointer, the 1PPS sample differs by one from reset to reset, and a
       39 MHz tone moves by 175 degrees in a result marked valid.
     - high
     - Writing starts only when both domains are out of reset, so the starting
       depth repeats, and ``CONTROL.sync_edge`` moves the first synchronizer
       stage to the falling edge, away from the ``adc_clk`` edge.
     - elastic buffer unit bench (latency at six phases and after each
       reset, both sampling edges), ``+test=reset_adc``
   * - 11
     - After a reset of one domain alone, the data word of a half-received
       command is decoded as a command, or a stale command state stores the
       next packet's first word in a table.
     - high
     - The receiver drops the rest of a packet cut by a core reset, and an
       ``fmt_clk`` reset abandons the partial command.
     - ``+test=reset_core``, ``+test=reset_fmt``, ``+test=reset_sweep``
   * - 12
     - A core reset drops ``m_axis_tvalid`` without a handshake and leaves the
       result packet without ``tlast``, and an ``fmt_clk`` reset makes the
       next word tone data in the header's place.
     - high
     - The transmitter holds its offered word across a core reset and closes
       the packet with an aborted trailer, and an ``fmt_clk`` reset abandons
       the readout's packet.
     - ``+test=reset_core``, ``+test=reset_fmt``
   * - 13
     - An overrun packet closed after 239 data words has the normal length and
       passes as complete.
     - medium
     - Every result packet ends with a trailer that carries ``tlast`` and says
       whether the data is complete.
     - ``+test=overrun``
   * - 14
     - A coefficient write through port 0 can meet a read of the same address
       on port 1, and a write while the other port has the cell open is not
       assured in silicon.
     - medium
     - The SRAM wrapper deselects port 1 in every cycle in which port 0
       writes the same word, including the hardware table clearing.
     - wrapper unit bench, ``+test=tables`` (table writes while samples flow)
   * - 15
     - A 1PPS one cycle early in the last frame of an integration marks only
       that integration invalid, but the next one integrates frames of mixed
       alignment and is reported valid.
     - high
     - Each frame carries an unsettled flag to the accumulator, and every
       integration that contains such a frame is invalid. Settling counts
       three complete frames after the fault.
     - ``+test=pps_align``, frame control unit bench (fault at position 127
       of a last frame)

Findings of the project
-----------------------

These cases were found while the design was built and tested. The same table
form is kept.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A wrapper that deselects the read port on every port 0 write loses
       every history read, since the history memories are written each cycle.
     - high
     - The read port is deselected only when port 0 writes the same word.
     - wrapper, filter and FFT unit benches
   * - 17
     - For the 80-tone comb the free accumulator read cycles come in bursts of
       32 and 16 per frame, so a readout that holds two tones sends 0.63 words
       per ``fmt_clk`` cycle and overruns a 4-frame integration.
     - medium
     - The readout buffers 16 tones and reads while buffer and FIFO have room,
       which sends one word per cycle.
     - ``+test=max_tones``
   * - 18
     - An ``adc_clk`` stop cuts a frame that the FFT then drops with its tag,
       so the buffer-restart bit is lost and two integrations merge.
     - high
     - The FFT carries the fault and restart bits of a dropped frame to the
       next one, and the accumulator ends an open integration when a frame of
       another integration starts.
     - ``+test=reset_adc``, FFT and accumulator unit benches
   * - 19
     - The dropped frame also skips one NCO advance, so integrations after the
       settling frames and before the next 1PPS carry a phase error in
       results reported valid.
     - high
     - Frames stay unsettled from a buffer restart to the next 1PPS event.
     - ``+test=restart_settling``
   * - 20
     - An event in the first frame of an integration also cuts the last frame
       of the previous one, which the FFT emits at the same time, so the
       previous integration misses bins.
     - low
     - The specification states it, and that integration is invalid. No
       design change.
     - ``+test=cut_frame``. Its first version failed for a 1PPS at the last
       position of the first frame, where the design left the previous
       integration valid. That frame had been emitted whole (every bin written,
       equal to the reference model), so the specification was wrong there; it
       now names positions 1 to ``CHANNELS`` - 2, and the run expects the last
       position to leave the previous integration valid.
   * - 21
     - A reset of one domain alone asserts the FIFO's other side
       asynchronously, while ``pcal_config``, ``pcal_readout`` and the stream
       ports beside it stay out of reset. A reset edge near their clock edge
       can leave their state inconsistent.
     - medium
     - A synchronized assertion of the peer reset was tried first and let the
       Gray pointers jump before the peer saw the reset, which delivered
       stale words. Each crossing now recovers through a request and
       acknowledge handshake. A reset reaches its own domain only, the other
       side clears itself on its own clock, and the reset side keeps its
       pointers until that side has acknowledged. The elastic buffer uses its
       restart handshake in both directions.
     - FIFO, stream and elastic buffer unit benches, with every reset swept
       over the cycles of a transfer and over another reset's handshake
       (functional only, no metastability). At the top level,
       ``+test=reset_sweep`` starts each reset alone, core and fmt together
       and all three at 160 ns in 4.1 ns steps across a command and its
       response crossing the clocks, ``+test=reset_again`` starts a second
       reset during each handshake, and ``+test=reset_sweep_results`` and
       ``+test=reset_sweep_adc`` cut result packets and sample transfers, all
       from random start states with a word offered in the first cycle after
       the release. They pass (the case of finding 24 since its fix).
   * - 22
     - The chain stitch put a lockup latch right after a synchronizer's first
       stage where a chain changed trees, so the first stage fed a second
       load beside its second stage.
     - medium
     - Each segment before a tree change ends on a register that is not a
       first stage, and the falling-edge segments end on the tree where the
       rising ones begin.
     - sign-off ``crossings`` on the placed database (run place-3), in CI

Review of the reset handshake
-----------------------------

The handshake of finding 21 was reviewed against the specification, with
resets of each domain alone, both together, a second reset during a handshake
and the shortest reset worked through the RTL cycle by cycle and run in the
testbench at every offset of a transfer.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - ``core_rst_n`` falls just after an ``fmt_clk`` edge while commands
       stream on ``s_axis``. The configuration FIFO sees the request only at
       the second edge after it, so ``s_axis_tready`` stays high for three
       edges, and three command words are accepted after the core logic is in
       reset. The FIFO clears them, and they get no response (24 such words in
       the 79 core resets of ``+test=reset_sweep``).
     - low
     - None. Closing the port at once needs ``core_rst_n`` in the ``fmt_clk``
       domain without a synchronizer, which finding 21 removed. The words are
       lost like the commands already in the FIFO, and the specification
       states that ``s_axis_tready`` is low from the fourth ``fmt_clk`` edge.
     - ``+test=reset_sweep`` checks ``s_axis_tready`` from the fourth edge
       and requires no response to a word taken before it
   * - 24
     - An ``adc_rst_n`` of 160 ns at about frame position 57 of an
       integration's last frame, and a second one 140 ns after its release.
       The first restart cuts the last frame and the second cuts the first
       frame of the next integration, so the accumulator finds no first frame with which
       to hand the restart back. The integration in which both restarts fell
       is reported invalid without the buffer restart bit (header
       ``2800085d``), and only the next one has it (``2a00085e``). A second
       reset 220 ns after the release gives the same. The design before the
       handshake behaves the same.
     - low
     - Fixed in the RTL. The FFT sorts the fault and restart bits of each
       frame that it drops by the integration that the event cut: bits that
       belong to the integration of the frames that follow stay in the tag's
       event bits, all others go to two more tag bits, which the accumulator
       gives to the integration that the frame closes.
     - ``+test=reset_sweep_adc`` (second adc reset in frame 3), which failed
       before the fix and passes at seeds 1 to 24; FFT and accumulator unit
       benches, whose new cases fail on the RTL before the fix
