#!/usr/bin/env python3
"""Stimulus and expected outputs for the filter and FFT unit testbenches"""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy

FIR_LATENCY = 7
FFT_EXTRA_LATENCY = 18
FFT_INDEX_LATENCY = FFT_EXTRA_LATENCY + 1
TAG_SEED = 0xA5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def round_half_up(value):
    # Round as floor(x + 0.5), refusing values that double precision
    # cannot place on the right side of a boundary
    shifted = value + 0.5
    result = math.floor(shifted)
    if abs(shifted - round(shifted)) < 1e-6 and abs(value) > 1e-9:
        sys.exit(f"value {value} is too close to a rounding boundary")
    return result


def twiddle(e, group):
    # Take the quarter turns exactly, the rest from cos and sin
    if (4 * e) % group == 0:
        quarter = (4 * e) // group % 4
        cosine, sine = ((1, 0), (0, 1), (-1, 0), (0, -1))[quarter]
        return 16384 * cosine, -16384 * sine
    angle = 2 * math.pi * e / group
    return round_half_up(16384 * math.cos(angle)), round_half_up(-16384 * math.sin(angle))


# FFT exactly as the specification defines it
def spec_fft(frame, m, exact_arithmetic=False):
    n_points = 1 << m
    multiplier = (0, 2, 1, 3)
    values = [complex(v) for v in frame] if exact_arithmetic else [tuple(v) for v in frame]
    for s in range(m):
        span = n_points >> (s + 1)
        if s % 2 == 1:
            for n in range(n_points):
                if n % (4 * span) >= 3 * span:
                    if exact_arithmetic:
                        values[n] = values[n] * -1j
                    else:
                        re, im = values[n]
                        values[n] = (im, -re)
        for n in range(n_points):
            if n % (2 * span) < span:
                a, b = values[n], values[n + span]
                if exact_arithmetic:
                    values[n], values[n + span] = a + b, a - b
                else:
                    values[n] = (a[0] + b[0], a[1] + b[1])
                    values[n + span] = (a[0] - b[0], a[1] - b[1])
        if not exact_arithmetic:
            limit = 1 << (15 + s)
            for re, im in values:
                assert -limit <= re < limit and -limit <= im < limit, f"stage {s} overflows {16 + s} bits"
        if s % 2 == 1 and s < m - 1:
            group = 4 * span
            for n in range(n_points):
                r = n % group
                e = (r % span) * multiplier[r // span]
                if exact_arithmetic:
                    values[n] = values[n] * numpy.exp(-2j * numpy.pi * e / group) / 2
                else:
                    wr, wi = twiddle(e, group)
                    re, im = values[n]
                    values[n] = ((re * wr - im * wi + 16384) >> 15, (re * wi + im * wr + 16384) >> 15)
                    limit = 1 << (15 + s)
                    assert -limit <= values[n][0] < limit and -limit <= values[n][1] < limit
    return values


def check_fft_against_numpy(m, generator):
    n_points = 1 << m
    scale = 2 ** len(range(1, m - 1, 2))
    worst_exact = 0.0
    worst_rounded = 0.0
    for trial in range(20):
        frame = [complex(generator.randint(-16384, 16383), generator.randint(-16384, 16383)) for _ in range(n_points)]
        reference = numpy.fft.fft(numpy.array(frame)) / scale
        exact = spec_fft(frame, m, exact_arithmetic=True)
        rounded = spec_fft([(int(v.real), int(v.imag)) for v in frame], m)
        for j in range(n_points):
            k = bit_reverse(j, m)
            worst_exact = max(worst_exact, abs(exact[j] - reference[k]))
            worst_rounded = max(worst_rounded, abs(complex(*rounded[j]) - reference[k]))
    print(f"  M={m}: unrounded spec vs numpy.fft.fft/{scale}: worst error {worst_exact:.3g}")
    print(f"  M={m}: rounded spec vs numpy.fft.fft/{scale}: worst error {worst_rounded:.3g} LSB")
    if worst_exact > 1e-6:
        sys.exit(f"the specified FFT does not equal the DFT at M={m}")
    return worst_rounded


# Filter exactly as the specification defines it
def spec_fir(sample, history, coefficients):
    taps = [sample] + history
    total = 0
    for k in range(4):
        total += signed(coefficients >> (8 * k), 8) * taps[k]
    return total >> 3


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def position_stream(n_points, generator, plan):
    """Return per-cycle (valid, position) following the frame counter's rules,
    and the tags that the plan sets, by the cycle of their frame start.

    plan is a list of steps: ("idle", count), ("frames", count),
    ("run_to", position), ("realign", 0), ("gap", count), ("tag", value).
    """
    stream = []
    chosen_tags = {}
    position = 0
    for step, argument in plan:
        if step == "idle":
            stream += [(0, 0)] * argument
            position = 0
        elif step == "frames":
            for _ in range(argument * n_points):
                stream.append((1, position))
                position = (position + 1) % n_points
        elif step == "run_to":
            while position != argument:
                stream.append((1, position))
                position = (position + 1) % n_points
        elif step == "realign":
            position = 0
        elif step == "gap":
            # Hold the position while no sample is read, then restart the frame
            stream += [(0, position)] * argument
            position = 0
        elif step == "tag":
            # Give the frame that starts next this tag
            assert position == 0, "a chosen tag needs a frame start"
            chosen_tags[len(stream)] = argument
    return stream, chosen_tags


def sample_value(generator, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    choice = generator.random()
    if choice < 0.25:
        return generator.choice((low, high))
    if choice < 0.3:
        return generator.choice((low + 1, high - 1, 0, -1, 1))
    return generator.randint(low, high)


def make_tags(stream, generator, chosen_tags=None):
    chosen_tags = chosen_tags or {}
    tags = []
    tag = 0
    for cycle, (valid, position) in enumerate(stream):
        if valid and position == 0:
            tag = generator.randint(0, 255)
            if cycle in chosen_tags:
                tag = chosen_tags[cycle]
        else:
            assert cycle not in chosen_tags, f"cycle {cycle} starts no frame"
        tags.append(tag)
    return tags


def fir_vectors(n_points, generator, directory):
    m = n_points.bit_length() - 1
    coefficients = [0] * n_points
    stimulus = []
    expected = []

    def coef_word(position):
        word = 0
        for k in range(4):
            word |= (sample_value(generator, 8) & 0xFF) << (8 * k)
        return word

    # Load the coefficient table, then read back a few words
    port = []
    for position in range(n_points):
        coefficients[position] = coef_word(position)
        port.append((1, 1, position, coefficients[position]))
    readback = generator.sample(range(n_points), 8)
    for position in readback:
        port.append((1, 0, position, 0))
    port += [(0, 0, 0, 0)] * 4

    # Samples: whole frames, realignments, a gap, whole frames
    plan = [("idle", 6), ("frames", 4), ("run_to", 57), ("realign", 0), ("frames", 2),
            ("run_to", 1), ("realign", 0), ("run_to", 2), ("realign", 0), ("run_to", 3),
            ("realign", 0), ("run_to", 2), ("realign", 0), ("frames", 1), ("run_to", 30),
            ("gap", 5), ("frames", 2), ("run_to", min(90, n_points - 10)), ("realign", 0), ("frames", 5)]
    frames, _ = position_stream(n_points, generator, plan)
    stream = [(0, 0)] * len(port) + frames
    tags = make_tags(stream, generator)
    cycles = len(stream) + FIR_LATENCY + 4
    stream += [(0, stream[-1][1])] * (cycles - len(stream))
    tags += [tags[-1]] * (cycles - len(tags))

    history_i = [[0, 0, 0] for _ in range(n_points)]
    history_q = [[0, 0, 0] for _ in range(n_points)]
    outputs = {}
    rdata = {}
    held_tag = 0
    checked = 0
    for cycle in range(cycles):
        if cycle < len(port):
            coef_en, coef_we, coef_addr, coef_wdata = port[cycle]
        else:
            coef_en, coef_we, coef_addr, coef_wdata = 0, 0, 0, 0
        if coef_en and not coef_we:
            rdata[cycle + 2] = coefficients[coef_addr]
        valid, position = stream[cycle]
        sample_i = sample_value(generator, 8) if valid or generator.random() < 0.5 else 0
        sample_q = sample_value(generator, 8) if valid or generator.random() < 0.5 else 0
        if position == 0:
            held_tag = tags[cycle]
        if valid:
            value_i = spec_fir(sample_i, history_i[position], coefficients[position])
            value_q = spec_fir(sample_q, history_q[position], coefficients[position])
            history_i[position] = [sample_i] + history_i[position][:2]
            history_q[position] = [sample_q] + history_q[position][:2]
            outputs[cycle + FIR_LATENCY] = (1, position, held_tag, value_i, value_q)
        else:
            outputs[cycle + FIR_LATENCY] = (0, position, held_tag, 0, 0)
        stimulus.append((coef_en << 88) | (coef_we << 84) | (coef_addr << 72) | (coef_wdata << 40)
                        | (valid << 36) | (tags[cycle] << 28) | (position << 16)
                        | ((sample_i & 0xFF) << 8) | (sample_q & 0xFF))

    for cycle in range(cycles):
        word = 0
        if cycle in rdata:
            word |= (1 << 120) | (rdata[cycle] << 88)
        if cycle in outputs:
            valid, position, tag, value_i, value_q = outputs[cycle]
            word |= (1 << 84) | (valid << 80) | (position << 72) | (tag << 64)
            if valid:
                word |= (1 << 83) | ((value_i & 0x7FFF) << 32) | (value_q & 0x7FFF)
                checked += 1
        expected.append(word)

    write_hex(directory / f"fir_{n_points}_stimulus.hex", stimulus, 24)
    write_hex(directory / f"fir_{n_points}_expected.hex", expected, 32)
    print(f"  filter {n_points}: {cycles} cycles, {checked} checked outputs, "
          f"{len(rdata)} coefficient readbacks")


def fft_frame(generator, n_points, kind):
    low, high = -16384, 16383
    if kind == "random":
        return [(sample_value(generator, 15), sample_value(generator, 15)) for _ in range(n_points)]
    if kind == "negative":
        return [(low, low)] * n_points
    if kind == "positive":
        return [(high, high)] * n_points
    if kind == "alternating":
        return [((low, high) if n % 2 else (high, low)) for n in range(n_points)]
    if kind == "extremes":
        return [(generator.choice((low, high)), generator.choice((low, high))) for _ in range(n_points)]
    if kind == "impulse":
        frame = [(0, 0)] * n_points
        frame[generator.randrange(n_points)] = (low, high)
        return frame
    if kind == "tone":
        bin_index = generator.randrange(n_points)
        return [(int(round(16383 * math.cos(2 * math.pi * bin_index * n / n_points))),
                 int(round(16383 * math.sin(2 * math.pi * bin_index * n / n_points))))
                for n in range(n_points)]
    raise ValueError(kind)


# Tag bits at the FFT input
TAG_RESTART = 1 << 0
TAG_INTEGRATE = 1 << 1
TAG_FIRST = 1 << 2
TAG_LAST = 1 << 3
TAG_BANK = 1 << 4
TAG_FAULT = 1 << 6
TAG_RECENTRE = 1 << 7


def events(tag):
    return (tag >> 6) & 3


def fft_vectors(n_points, generator, directory):
    m = n_points.bit_length() - 1
    plan = [("idle", 40), ("frames", 8), ("run_to", 57), ("realign", 0), ("frames", 2),
            ("run_to", n_points // 2 + 3), ("realign", 0), ("frames", 1), ("run_to", 2),
            ("realign", 0), ("frames", 1), ("run_to", 20), ("gap", 3), ("frames", 3),
            ("run_to", min(100, n_points - 10)), ("gap", 1), ("run_to", 5), ("realign", 0), ("frames", 4)]

    # Cut the last frame of one integration and the first of the next, then
    # emit a frame that continues the second. Neither event reaches it.
    plan += [("tag", TAG_INTEGRATE | TAG_LAST | TAG_RECENTRE), ("run_to", 57), ("realign", 0),
             ("tag", TAG_INTEGRATE | TAG_FIRST | TAG_BANK | TAG_RESTART | TAG_FAULT), ("run_to", 30),
             ("gap", 2), ("tag", TAG_INTEGRATE | TAG_BANK), ("frames", 2)]

    # Cut a continuing frame, then emit the next frame of the same integration
    plan += [("tag", TAG_INTEGRATE | TAG_FAULT), ("run_to", 40), ("gap", 2),
             ("tag", TAG_INTEGRATE | TAG_RECENTRE), ("frames", 1)]

    # Cut a continuing frame, then emit the first frame of the next integration
    plan += [("tag", TAG_INTEGRATE | TAG_BANK | TAG_RECENTRE), ("run_to", min(90, n_points - 10)), ("realign", 0),
             ("tag", TAG_INTEGRATE | TAG_FIRST | TAG_RESTART), ("frames", 2)]

    stream, chosen_tags = position_stream(n_points, generator, plan)
    tags = make_tags(stream, generator, chosen_tags)
    cycles = len(stream) + n_points + FFT_EXTRA_LATENCY + 8
    stream += [(0, stream[-1][1])] * (cycles - len(stream))
    tags += [tags[-1]] * (cycles - len(tags))

    # Fill each frame start with a new pattern
    kinds = ["random", "negative", "alternating", "extremes", "random", "impulse", "positive",
             "tone", "random"]
    samples = []
    frame = fft_frame(generator, n_points, "random")
    frame_count = 0
    for valid, position in stream:
        if valid and position == 0:
            frame = fft_frame(generator, n_points, kinds[frame_count % len(kinds)])
            frame_count += 1
        if valid:
            samples.append(frame[position])
        else:
            samples.append((sample_value(generator, 15), sample_value(generator, 15)))

    # Frame bookkeeping as seen at the input. A frame that is cut short is
    # not emitted, and an emitted frame keeps its own tag. Bit 8 of a ready
    # frame marks one that follows a dropped frame with event bits, so that
    # the bench can show that those events are not passed on.
    running = 0
    pending_tag = 0
    pending_emitted = True
    dropped_events = 0
    ready = {}
    after_dropped = 0
    for cycle, (valid, position) in enumerate(stream):
        previous = stream[cycle - 1][1] if cycle > 0 else 0
        if position == 0:
            if valid:
                if not pending_emitted:
                    dropped_events |= events(pending_tag)
                pending_emitted = False
            running = valid
            pending_tag = tags[cycle]
        else:
            running = running & valid & (position == (previous + 1) % n_points)
        if position == n_points - 1 and running:
            ready[cycle] = (int(dropped_events != 0) << 8) | pending_tag
            after_dropped += int(dropped_events != 0)
            dropped_events = 0
            pending_emitted = True

    # Output stream, cycle by cycle
    expected = []
    out_valid = 0
    out_tag = 0
    previous_index = 0
    start = 0
    checked = 0
    spectra = {}
    for cycle in range(cycles):
        word = 0
        if cycle >= FFT_INDEX_LATENCY:
            source = cycle - FFT_INDEX_LATENCY
            index = (stream[source][1] + 1) % n_points
            if source in ready:
                out_valid, out_tag = 1, ready[source]
                start = source - (n_points - 1)
            elif index == 0 or index != (previous_index + 1) % n_points:
                out_valid = 0
            previous_index = index
            word |= (1 << 88) | (out_valid << 84) | (index << 72)
            if out_valid:
                if start not in spectra:
                    spectra[start] = spec_fft(samples[start:start + n_points], m)
                re, im = spectra[start][index]
                mask = (1 << (15 + m)) - 1
                word |= (1 << 89) | (out_tag << 56) | ((re & mask) << 32) | (im & mask)
                checked += 1
        expected.append(word)

    stimulus = []
    for cycle in range(cycles):
        valid, position = stream[cycle]
        re, im = samples[cycle]
        stimulus.append((valid << 56) | (tags[cycle] << 48) | (position << 32)
                        | ((re & 0x7FFF) << 16) | (im & 0x7FFF))

    write_hex(directory / f"fft_{n_points}_stimulus.hex", stimulus, 16)
    write_hex(directory / f"fft_{n_points}_expected.hex", expected, 24)
    print(f"  FFT {n_points}: {cycles} cycles, {frame_count} frames started, {checked} checked bins, "
          f"{after_dropped} emitted after a dropped frame with events, "
          f"index 0 due {n_points} + {FFT_EXTRA_LATENCY} cycles after position 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/dsp", help="vector directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)

    print("checking the specified FFT against numpy")
    for m in (7, 8):
        check_fft_against_numpy(m, generator)

    print(f"writing vectors to {directory}")
    for n_points in (128, 256):
        fir_vectors(n_points, generator, directory)
        fft_vectors(n_points, generator, directory)

    # Draw the 64-channel vectors last, so that those at 128 and 256 keep their values
    check_fft_against_numpy(6, generator)
    fir_vectors(64, generator, directory)
    fft_vectors(64, generator, directory)


if __name__ == "__main__":
    main()
