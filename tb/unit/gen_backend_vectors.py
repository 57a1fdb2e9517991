#!/usr/bin/env python3
"""Vectors for the tone selector, accumulator and readout unit testbenches"""

import argparse
import math
import random
from pathlib import Path

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

TAG_RESTART = 1 << 0
TAG_INTEGRATE = 1 << 1
TAG_FIRST = 1 << 2
TAG_LAST = 1 << 3
TAG_BANK = 1 << 4
TAG_UNSETTLED = 1 << 5
TAG_FAULT = 1 << 6
TAG_RECENTRE = 1 << 7

# Accumulator pulses, one bit each in the pulse vectors
PULSE_FIRST = 1 << 0
PULSE_BANK = 1 << 1
PULSE_LAST_END = 1 << 2
PULSE_FRAME_END = 1 << 3
PULSE_WRITE = 1 << 4
PULSE_CLAIM = 1 << 5
PULSE_CLAIM_BANK = 1 << 6

READOUT_COMPLETE = 0
READOUT_ABANDONED = 1
READOUT_EITHER = 2


def bitrev(value, bits):
    result = 0
    for i in range(bits):
        if value >> i & 1:
            result |= 1 << (bits - 1 - i)
    return result


def rounded(value):
    # Refuse a value near a rounding boundary, where float could misround
    shifted = value + 0.5
    assert abs(shifted - math.floor(shifted) - 0.5) < 0.4999, value
    return math.floor(shifted)


COSINE = [rounded(16384 * math.cos(2 * math.pi * t / 1024)) for t in range(1024)]
SINE = [rounded(16384 * math.sin(2 * math.pi * t / 1024)) for t in range(1024)]


def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"]
    lines += [f"{word & ((1 << (4 * digits)) - 1):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    print(f"  {path.name}: {len(words)} entries")


# Enable 80 tones, or fewer where 80 would leave the readout under 48 free read
# cycles per frame
def tone_limit(channels):
    return min(80, channels - 48)


# Place a set tone count as a comb from bin 0 when every tone can stand at
# least two bins apart, as tones do in service. A larger count cannot, and its
# bins are drawn at random like the default ones.
def comb_bins(channels, tones):
    if 2 * tones > channels:
        return None
    spacing = channels // tones
    return set(range(0, spacing * tones, spacing))


def random_part(rng, width):
    top = 1 << (width - 1)
    choice = rng.random()
    if choice < 0.05:
        return -top
    if choice < 0.10:
        return top - 1
    return rng.randrange(-top, top)


# Tone selector frames with restarts, gaps and cut frames
def selector_vectors(rng, channels, tones, comb, out):
    m = channels.bit_length() - 1
    width = 15 + m
    # Enable the first bins in emission order, which the cut frames repeat
    early = {bitrev(index, m) for index in range(7)}
    if comb:
        enabled = comb
        assert early <= enabled, "the comb misses a bin that the cut frames repeat"
    else:
        enabled = early | set(rng.sample(sorted(set(range(channels)) - early), tones - len(early)))
    table = []
    for k in range(channels):
        increment = rng.getrandbits(31)
        table.append((1 << 31 if k in enabled else 0) | increment)

    # Cut lengths cover repeats of a bin one to six cycles apart
    frames = []
    cuts = {4: 1, 7: 2, 9: 3, 12: 4, 15: 5, 18: 6, 21: 37}
    restarts = {0, 11, 22, 33}
    for f in range(40):
        tag = rng.getrandbits(8) & ~TAG_RESTART
        if f in restarts:
            tag |= TAG_RESTART
        length = cuts.get(f, channels)
        frames.append((tag, length))

    inputs = []
    for f, (tag, length) in enumerate(frames):
        for index in range(length):
            # Hold the last tag through a gap, as the FFT does. The unused draw
            # keeps every later value as it was.
            if f in (2, 19) and rng.random() < 0.2:
                gap_index = rng.randrange(channels)
                rng.getrandbits(8)
                inputs.append((0, gap_index, inputs[-1][2], 0, 0))
            re = random_part(rng, width)
            im = random_part(rng, width)
            inputs.append((1, index, tag, re, im))

    phase = [None] * channels
    slot_count = 0
    expected = []
    for valid, index, tag, re, im in inputs:
        if not valid:
            continue
        if index == 0:
            slot_count = 0
        bin_number = bitrev(index, m)
        word = table[bin_number]
        if word >> 31:
            phi = 0 if tag & TAG_RESTART else phase[bin_number]
            assert phi is not None
            phase[bin_number] = (phi + 2 * (word & 0x7FFFFFFF)) & MASK32
            t = ((phi + (1 << 21)) >> 22) & 1023
            c = COSINE[t]
            s = SINE[t]
            yr = (re * c + im * s + 8192) >> 14
            yi = (im * c - re * s + 8192) >> 14
            assert -(1 << (width)) <= yr < (1 << width)
            expected.append((1, slot_count, index, tag, yr, yi))
            slot_count += 1
        else:
            expected.append((0, 0, index, tag, 0, 0))

    write_hex(out / "selector_table.hex", table, 8)
    write_hex(out / "selector_input.hex",
              [(v << 88) | (i << 72) | (t << 56) | ((re & MASK24) << 32) | (im & MASK24)
               for v, i, t, re, im in inputs], 24)
    write_hex(out / "selector_expected.hex",
              [(e << 88) | (s << 80) | (i << 72) | (t << 56) | ((yr & MASK24) << 32) | (yi & MASK24)
               for e, s, i, t, yr, yi in expected], 24)


# Accumulator integrations in both banks, with flags, cut and missing frames and
# cut last frames
def accumulator_vectors(rng, channels, tones, comb, shortest, out):
    m = channels.bit_length() - 1
    width = 16 + m
    if comb:
        enabled = sorted(bitrev(k, m) for k in comb)
    else:
        enabled = sorted(set(range(6)) | set(rng.sample(range(6, channels), tones - 6)))

    # List the frames as (tag, length), one integration after another, and
    # each integration's INTEGRATION_FRAMES, whole frames and flags
    schedule = []
    settings = []

    def idle(count):
        for _ in range(count):
            schedule.append((rng.getrandbits(1) * TAG_RESTART, channels))

    def integration(bank, count, extra=None, cut_frame=None, cut_last=None, drop=(), losses=0):
        # Lengthen to the shortest integration in whole frames, with plain
        # frames before the last, so that the frame numbers of the calls below
        # keep their place
        shortened = len(drop) + len(cut_frame or {}) + int(cut_last is not None)
        frames = max(count, shortest + shortened)
        whole = 0
        flags = 0
        for n in range(frames):
            if n == frames - 1:
                f = count - 1
            elif n < count - 1:
                f = n
            else:
                f = None
            if f in drop:
                continue
            tag = TAG_INTEGRATE | (TAG_BANK if bank else 0)
            if n == 0:
                tag |= TAG_FIRST
            if n == frames - 1:
                tag |= TAG_LAST
            if extra and f in extra:
                tag |= extra[f]
            flags |= tag
            length = channels
            if cut_frame is not None and f in cut_frame:
                length = cut_frame[f]
            if cut_last is not None and n == frames - 1:
                length = cut_last
            schedule.append((tag, length))
            whole += int(length == channels)
        settings.append(dict(frames=frames, whole=whole, losses=losses,
                             unsettled=int(bool(flags & TAG_UNSETTLED)), fault=int(bool(flags & TAG_FAULT)),
                             recentre=int(bool(flags & TAG_RECENTRE))))

    idle(2)
    integration(0, 5)
    integration(1, 5)
    integration(0, 4, extra={1: TAG_UNSETTLED})
    integration(1, 4, extra={2: TAG_FAULT})
    integration(0, 4, extra={3: TAG_RECENTRE})
    integration(1, 5, extra={1: TAG_FAULT, 2: TAG_FAULT}, cut_frame={1: 3, 2: 4})
    integration(0, 4, cut_last=60)
    integration(1, 6, extra={0: TAG_FAULT | TAG_UNSETTLED, 1: TAG_UNSETTLED, 2: TAG_UNSETTLED})
    idle(1)
    integration(0, 4)
    integration(1, 5, losses=3)

    # Close a cut integration by a first frame, then run whole integrations
    integration(0, 4, cut_last=min(70, channels - 10))
    integration(1, 4, extra={0: TAG_FAULT})
    integration(0, 4)
    integration(1, 4)

    # Close a cut integration by idle frames
    integration(0, 4, cut_last=50)
    idle(2)
    integration(1, 4, extra={1: TAG_RECENTRE})
    integration(0, 4)

    # Close a cut integration by the second frame of the next one, whose first
    # frame is missing
    integration(1, 4, cut_last=40)
    integration(0, 4, drop={0}, extra={1: TAG_RECENTRE})
    integration(1, 4)

    # Repeat in the other banks, after a last frame that is missing altogether
    integration(0, 4, drop={3})
    integration(1, 4, drop={0}, extra={1: TAG_FAULT})
    integration(0, 4)
    idle(2)

    inputs = []
    for tag, length in schedule:
        slot = 0
        for index in range(length):
            if rng.random() < 0.02:
                inputs.append((0, 0, 0, rng.randrange(channels), 0, 0, 0))
            is_enabled = index in enabled
            re = random_part(rng, width)
            im = random_part(rng, width)
            inputs.append((1, int(is_enabled), slot if is_enabled else rng.getrandbits(7), index, tag, re, im))
            if is_enabled:
                slot += 1

    # Model the accumulation and the pulses that follow the write stage, six
    # cycles after a bin enters, with the claim of each write four cycles
    # ahead of it. The bench closes each integration as the
    # integration ledger does: at the last_end of a whole last frame, and
    # otherwise in the cycle before the writes of the frame that ends it.
    banks = [[(0, 0)] * 128 for _ in range(2)]
    pulses = {}
    closes = []
    run = None

    def close(cycle, emitted, slots=None):
        closes.append(dict(cycle=cycle, bank=run["bank"], emitted=emitted, slots=slots))

    for cycle, (valid, is_enabled, slot, index, tag, re, im) in enumerate(inputs):
        if not valid:
            continue
        integrate = bool(tag & TAG_INTEGRATE)
        first = bool(tag & TAG_FIRST)
        bank = int(bool(tag & TAG_BANK))
        frame_start = index == 0
        at = cycle + 6

        if frame_start:
            other = not integrate or first or (run is not None and bank != run["bank"])
            if run is not None and other:
                close(at - 1, False)
                run = None
            if integrate and run is None:
                run = dict(bank=bank)

        bits = 0
        if integrate and is_enabled:
            bits |= PULSE_WRITE
            pulses[at - 4] = pulses.get(at - 4, 0) | PULSE_CLAIM | (bank * PULSE_CLAIM_BANK)
            old_re, old_im = (0, 0) if first else banks[bank][slot]
            banks[bank][slot] = ((old_re + re) & MASK48, (old_im + im) & MASK48)
        if integrate and index == channels - 1:
            bits |= PULSE_FRAME_END | (bank * PULSE_BANK)
            if tag & TAG_LAST:
                bits |= PULSE_LAST_END
        if frame_start and first:
            bits |= PULSE_FIRST
        if bits:
            pulses[at] = pulses.get(at, 0) | bits

        if integrate and tag & TAG_LAST and index == channels - 1:
            close(at, True, list(banks[bank][:tones]))
            run = None

    # Count the writes and whole frames in each close's window, as the ledger
    # does. The slot values are compared where every frame was whole.
    assert len(settings) == len(closes), (len(settings), len(closes))
    done_events = []
    previous = -1
    sequence = 0
    for n, (c, setting) in enumerate(zip(closes, settings)):
        window = [bits for at, bits in pulses.items() if previous < at <= c["cycle"]]
        updates = sum(1 for bits in window if bits & PULSE_WRITE)
        whole = sum(1 for bits in window if bits & PULSE_FRAME_END)
        assert whole == setting["whole"], (n, whole, setting)
        previous = c["cycle"]
        # Number the integrations again from an ARM before the eighth
        if n == 8:
            sequence = 0
        invalid = int(setting["unsettled"] or setting["fault"] or setting["recentre"] or setting["losses"] != 0
                      or whole != setting["frames"])
        done_events.append(dict(cycle=c["cycle"] + 1, close=c["cycle"], emitted=int(c["emitted"]), bank=c["bank"],
                                defined=int(c["emitted"] and whole == setting["frames"]),
                                unsettled=setting["unsettled"], invalid=invalid, fault=setting["fault"],
                                recentre=setting["recentre"], losses=setting["losses"], sequence=sequence,
                                latency=channels + 45 + rng.randrange(4), frames=setting["frames"],
                                updates=updates, slots=c["slots"]))
        sequence = (sequence + 1) & 0xFF
    emitted = sum(d["emitted"] for d in done_events)
    print(f"  accumulator: {len(done_events)} integrations, {emitted} closed at their last_end,"
          f" {sum(d['defined'] for d in done_events)} with values to compare, {len(pulses)} pulse cycles")

    # Sort each readout by what the interface allows. A packet must complete
    # when no integration follows, or when the next one leaves it at least
    # (whole frames - 1) * (CHANNELS - T) free read cycles. It cannot complete,
    # so it is abandoned or dropped without a packet, when fewer than T cycles
    # between its done and the first claim of its bank by a newer integration,
    # widened by the pipeline depth, leave the read port free of accumulation,
    # which reads in every enabled bin of an integrating frame but the first.
    assert len(settings) == len(done_events), (len(settings), len(done_events))
    margin = 16
    busy = [valid and is_enabled and bool(tag & TAG_INTEGRATE) and not tag & TAG_FIRST
            for valid, is_enabled, slot, index, tag, re, im in inputs]
    claims = sorted((at, int(bool(bits & PULSE_CLAIM_BANK))) for at, bits in pulses.items() if bits & PULSE_CLAIM)
    outcomes = []
    for n, d in enumerate(done_events):
        if n + 1 == len(done_events):
            outcomes.append(READOUT_COMPLETE)
            continue
        claimed = [at for at, bank in claims if at > d["close"] and bank == d["bank"]]
        end = claimed[0] if claimed else len(busy)
        free = sum(1 for cycle in range(max(0, d["cycle"] - margin), end + margin)
                   if cycle >= len(busy) or not busy[cycle])
        covered = (settings[n + 1]["whole"] - 1) * (channels - tones) >= tones
        assert not (covered and free < tones), (n, free)
        if covered:
            outcomes.append(READOUT_COMPLETE)
        elif free < tones:
            outcomes.append(READOUT_ABANDONED)
        else:
            outcomes.append(READOUT_EITHER)
    print(f"  readout: {outcomes.count(READOUT_COMPLETE)} must complete, {outcomes.count(READOUT_ABANDONED)} cannot"
          f" complete, {outcomes.count(READOUT_EITHER)} may be either")

    write_hex(out / "acc_input.hex",
              [(v << 92) | (e << 88) | (s << 80) | (i << 72) | (t << 56) | ((re & MASK24) << 32) | (im & MASK24)
               for v, e, s, i, t, re, im in inputs], 24)
    write_hex(out / "acc_done.hex",
              [(d["close"] << 112) | (d["unsettled"] << 109) | (d["emitted"] << 108) | (d["bank"] << 104)
               | (d["defined"] << 100)
               | (d["invalid"] << 96) | (d["fault"] << 92) | (d["recentre"] << 88) | (d["losses"] << 80)
               | (d["sequence"] << 72) | (d["latency"] << 56) | (d["frames"] << 32) | d["updates"]
               for d in done_events], 36)
    slots = []
    for d in done_events:
        for k in range(tones):
            re, im = d["slots"][k] if d["slots"] else (0, 0)
            slots.append((re << 48) | im)
    write_hex(out / "acc_slots.hex", slots, 24)
    write_hex(out / "acc_pulses.hex", [(at << 8) | bits for at, bits in sorted(pulses.items())], 10)
    write_hex(out / "acc_readout.hex", [(o << 28) | (s["frames"] & MASK24) for o, s in zip(outcomes, settings)], 8)


# Readout events, responses, ready phases and FIFO resets
def readout_vectors(rng, channels, tones, out):
    events = []
    responses = []
    ready_phases = []
    resets = []
    arms = []

    def event(cycle, count, losses=0):
        events.append(dict(cycle=cycle, tones=count, losses=losses))

    # Normal traffic with responses in between
    cycle = 200
    for n in range(6):
        event(cycle, [tones, tones, 3, 0, tones, 1][n], [0, 2, 0, 1, 0, 0][n])
        cycle += 560
    ready_phases.append((0, 1))

    # Held ready across several integrations
    ready_phases.append((cycle - 300, 2))
    for n in range(4):
        event(cycle, tones)
        cycle += 520
    ready_phases.append((cycle - 200, 1))
    cycle += 600

    # FIFO resets during a packet, then an arm
    for n in range(3):
        event(cycle, tones)
        resets.append((cycle + 60 + 40 * n, 12))
        cycle += 560
    arms.append(cycle - 100)
    for n in range(4):
        event(cycle, rng.choice([tones, tones // 2, 2]))
        cycle += 540

    # Back-to-back integrations at the minimum length with ready always high
    ready_phases.append((cycle - 50, 0))
    for n in range(4):
        event(cycle, tones)
        cycle += 512

    # Drop an integration with lost ones behind a held stream, so that the
    # next header's dropped count saturates
    ready_phases.append((cycle, 2))
    event(cycle + 50, tones)
    event(cycle + 610, 2, 200)
    event(cycle + 620, 2, 100)
    ready_phases.append((cycle + 700, 0))
    event(cycle + 1300, 2)
    cycle += 1900

    for c in range(150, cycle + 700, 97):
        if rng.random() < 0.5:
            code = rng.randrange(1, 9)
            address = rng.getrandbits(16)
            responses.append((c, (1 << 28) | (code << 24) | (rng.randrange(7) << 16) | address, rng.getrandbits(32)))
    # A burst of responses while a result is pending
    burst = events[2]["cycle"] + 2
    for k in range(4):
        responses.append((burst + k, (1 << 28) | (2 << 24) | k, rng.getrandbits(32)))
    responses.sort(key=lambda r: r[0])

    # Directed FIFO resets with a trailer at the write register
    # These come after the last response, so that no response takes FIFO
    # space, and draw no random number before the event words below, so that
    # the traffic above stays as it was. Ready mode 2 holds the stream, and
    # mode 3 lets exactly one word leave the full FIFO and then holds it.
    # A packet of four tones is 16 words before its trailer, which is the
    # FIFO depth.
    cycle += 1200

    # Hold a plain trailer in the write register behind a full FIFO
    ready_phases.append((cycle, 2))
    event(cycle + 50, 4)
    resets.append((cycle + 250, 12))
    ready_phases.append((cycle + 300, 0))
    event(cycle + 600, 2)
    cycle += 1200

    # Let the same trailer enter the FIFO one word later
    ready_phases.append((cycle, 2))
    event(cycle + 50, 4)
    ready_phases.append((cycle + 250, 3))
    resets.append((cycle + 300, 12))
    ready_phases.append((cycle + 350, 0))
    event(cycle + 650, 2)
    cycle += 1200

    # Close a held packet by overrun, then move its trailer into the write register
    # The packet has more slots than the slot buffer, so that the claim of its
    # bank after the next done finds slots left.
    held = max(tones, 40)
    ready_phases.append((cycle, 2))
    event(cycle + 50, held)
    event(cycle + 610, 2)
    ready_phases.append((cycle + 630, 3))
    resets.append((cycle + 670, 12))
    ready_phases.append((cycle + 720, 0))
    event(cycle + 1300, 2)
    cycle += 1900

    # Reset while that overrun trailer still waits behind a tone word
    ready_phases.append((cycle, 2))
    event(cycle + 50, held)
    event(cycle + 610, 2)
    resets.append((cycle + 670, 12))
    ready_phases.append((cycle + 720, 0))
    event(cycle + 1300, 2)

    # Number the integrations across 255 to 0, and again from each ARM
    sequence = 250
    arm_index = 0
    event_words = []
    slot_words = []
    for n, e in enumerate(events):
        while arm_index < len(arms) and arms[arm_index] < e["cycle"]:
            sequence = 0
            arm_index += 1
        invalid = rng.getrandbits(1) if n % 3 == 1 else 0
        invalid |= int(e["losses"] != 0)
        fault = rng.getrandbits(1) if invalid else 0
        recentre = rng.getrandbits(1) if invalid else 0
        word = ((e["cycle"] << 128) | ((n & 1) << 124) | (invalid << 122) | (fault << 121) | (recentre << 120)
                | (e["tones"] << 112) | (sequence << 104) | (rng.getrandbits(24) << 80)
                | (rng.getrandbits(32) << 48) | (rng.getrandbits(16) << 32) | (e["losses"] << 24))
        event_words.append(word)
        sequence = (sequence + 1) & 0xFF
        for k in range(e["tones"]):
            slot_words.append((rng.getrandbits(48) << 48) | rng.getrandbits(48))

    write_hex(out / "ro_events.hex", event_words, 40)
    write_hex(out / "ro_slots.hex", slot_words, 24)
    write_hex(out / "ro_responses.hex", [(c << 64) | (w0 << 32) | w1 for c, w0, w1 in responses], 24)
    write_hex(out / "ro_ready.hex", [(c << 8) | mode for c, mode in ready_phases], 10)
    write_hex(out / "ro_resets.hex", [(c << 16) | length for c, length in resets], 12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=128)
    parser.add_argument("--tones", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=Path("build/backend/vectors"))
    args = parser.parse_args()

    # Keep the default vectors as they were. A set tone count gets its own
    # folder, and its integrations are at least the shortest that the
    # configuration accepts, which the readout must cover.
    if args.tones is None:
        tones = tone_limit(args.channels)
        comb = None
        shortest = 0
        out = args.out / str(args.channels)
    else:
        tones = args.tones
        # The cut frames of the selector vectors need seven enabled bins
        assert 7 <= tones <= min(80, args.channels), f"{tones} tones at {args.channels} channels"
        comb = comb_bins(args.channels, tones)
        shortest = 512 // args.channels
        out = args.out / f"{args.channels}-{tones}"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    placement = "a comb" if comb else "random bins"
    print(f"writing vectors for {args.channels} channels and {tones} tones on {placement} into {out}")
    if shortest:
        print(f"  integrations of at least {shortest} whole frames")
    selector_vectors(rng, args.channels, tones, comb, out)
    accumulator_vectors(rng, args.channels, tones, comb, shortest, out)
    readout_vectors(rng, args.channels, tones, out)


if __name__ == "__main__":
    main()
