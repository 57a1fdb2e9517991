#!/usr/bin/env python3
# Test case generator

import pathlib
import sys
from collections import namedtuple

import numpy as np

import pcal_model as model

CHANNELS = 128
SEED = 1907
FIRST_PPS_FRAME = 32

# Leave samples after the last expected integration for its readout
PAD_FRAMES = 8

# Window around the sample at the pins when a command is sent in mid-traffic, within which the
# command's CONTROL write must take effect at the filter input
SEND_WINDOW_BEFORE = 32
SEND_WINDOW_AFTER = 80

# Every file under tests/cases is written here, so rerun this script instead of editing them
CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# Stimulus

def prototype_coefficients(channels):
    """Four taps per position from a Hann-windowed sinc over four frames."""
    length = 4 * channels
    index = np.arange(length)
    centre = (length - 1) / 2
    window = 0.5 - 0.5 * np.cos(2 * np.pi * (index + 0.5) / length)
    response = np.sinc((index - centre) / channels) * window
    response = np.floor(127 * response / response.max() + 0.5).astype(int)
    taps = [response[(3 - tap) * channels:(4 - tap) * channels] for tap in range(4)]
    return model.pack_coefficients(taps)


def tone_samples(random, count, tones, noise, channels=CHANNELS):
    """Complex 8-bit samples of tones (signed bin, offset, amplitude) in Gaussian noise."""
    time = np.arange(count)
    signal = noise * (random.standard_normal(count) + 1j * random.standard_normal(count))
    for bin_, offset, amplitude in tones:
        phase = random.uniform(0, 2 * np.pi)
        signal += amplitude * np.exp(1j * (2 * np.pi * (bin_ + offset) * time / channels + phase))
    real = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return np.stack((real, imag), axis=1)


def setup_commands(tones, integration_frames):
    """Coefficient writes, tone writes and the integration length."""
    packets = [model.command_packet(model.COEF_WRITE, position, word)
               for position, word in enumerate(prototype_coefficients(CHANNELS))]
    for bin_, offset, _ in tones:
        packets.append(model.command_packet(model.TONE_WRITE, bin_ % CHANNELS,
                                            model.tone_word(offset)))
    packets.append(model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES,
                                        integration_frames))
    return packets


def frames_to_samples(frames):
    return frames * CHANNELS


# Commands sent when a sample reaches the pins, and the samples that may enter the filter while
# the first of them executes
TimedGroup = namedtuple("TimedGroup", "send_at packets first last")


def control_write_at(sample, value):
    packets = [model.command_packet(model.REG_WRITE, model.CONTROL, value),
               model.command_packet(model.REG_READ, model.CONTROL)]
    return TimedGroup(sample, packets, sample - SEND_WINDOW_BEFORE, sample + SEND_WINDOW_AFTER)


def mirrored(tones):
    """The tones, and each one's mirror bin enabled with no signal in it."""
    return tones + [(-bin_, -offset, 0.0) for bin_, offset, _ in tones]


# Cases

def workload(random):
    bins = [-60, -53, -47, -41, -35, -29, -22, -16, -10, -4, 3, 9, 15, 21, 28, 34, 40, 46, 52, 59]
    # Keep offsets on multiples of 0.05 bin, so each tone turns a whole number of times per 20 frames
    offsets = [0.0 if number % 2 == 0 else 0.05 * random.choice([-9, -7, -5, -3, -1, 1, 3, 5, 7, 9])
               for number in range(len(bins))]
    tones = [(bin_, offset, 5.0) for bin_, offset in zip(bins, offsets)]
    integration_frames = 8
    integrations = 10
    period = 20

    packets = setup_commands(tones, integration_frames)
    packets += [
        model.command_packet(model.REG_WRITE, model.CONTROL, 0),
        model.command_packet(model.REG_READ, model.CONTROL),
        model.command_packet(model.REG_READ, model.INTEGRATION_FRAMES),
        model.command_packet(model.REG_READ, model.STATUS),
        model.command_packet(model.REG_READ, model.STATUS_CLEAR),
        model.command_packet(model.REG_READ, model.INFO),
        model.command_packet(model.REG_WRITE, model.STATUS, 1),
        model.command_packet(model.REG_WRITE, model.INFO, 1),
        model.command_packet(model.REG_READ, 5),
        model.command_packet(model.TONE_READ, bins[1] % CHANNELS),
        model.command_packet(model.TONE_READ, 1),
        model.command_packet(model.COEF_READ, 70),
        model.command_packet(model.TONE_WRITE, CHANNELS, model.tone_word(0.0)),
        model.command_packet(model.COEF_READ, 0xFFFF),
        model.command_packet(0, 0x0012),
        model.command_packet(15, 0x0345),
        model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES),
        model.command_packet(model.REG_READ, model.STATUS) + [0x5A5A5A5A],
        model.command_packet(model.ARM, 0, 0),
        model.command_packet(model.REG_WRITE, model.STATUS_CLEAR, 0xE0),
        model.command_packet(model.ARM),
        model.command_packet(model.TONE_READ, 3),
        model.command_packet(model.COEF_WRITE, 3, 0x01020304),
        model.command_packet(model.TONE_WRITE, 7, model.tone_word(0.0)),
        model.command_packet(model.REG_READ, model.STATUS),
        model.command_packet(model.ARM, 0x0077),
    ]

    start = FIRST_PPS_FRAME + period
    end = start + integration_frames * integrations
    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]
    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 12.0)
    readme = (
        "Twenty tones across the band, half of them a fraction of a bin off their bin centre, are "
        "integrated in ten back-to-back integrations of 8 frames while the 1PPS comes every 20 "
        "frames, so the NCO phase restarts inside integrations. The commands before the first "
        "1PPS also read every register and draw every response status except 5 and 6.")
    return packets, pps, samples, readme


def tone_offset(random):
    tones = [(6, 0.4, 40.0)]
    integration_frames = 10
    integrations = 8
    period = 15

    packets = setup_commands(tones, integration_frames) + [model.command_packet(model.ARM)]
    start = FIRST_PPS_FRAME + period
    end = start + integration_frames * integrations
    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]
    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 6.0)
    readme = (
        "One tone at +4 MHz, 0.4 bin above the centre of bin 6, is integrated in eight "
        "integrations of 10 frames while the 1PPS comes every 15 frames, so three of them span "
        "a 1PPS event and three start on one. The tone turns a whole number of times in 15 "
        "frames, as a comb tone does in one second, so the phase restart is seamless and every "
        "integration gives the same tone phase within the noise.")
    return packets, pps, samples, readme


def max_tones(random):
    # Place a 1 MHz comb across the band, 1.6 bins apart at 128 channels
    tones = []
    for number in range(-40, 40):
        position = 1.6 * (number + 0.3)
        bin_ = int(np.floor(position + 0.5))
        tones.append((bin_, position - bin_, 3.0))
    integration_frames = 512 // CHANNELS
    integrations = 8

    # Tones at (m + 0.3) MHz turn a whole number of times in 25 frames (40 us)
    period = 25
    enabled = {bin_ % CHANNELS for bin_, _, _ in tones}
    spare = min(set(range(CHANNELS)) - enabled)

    packets = setup_commands(tones, integration_frames)
    packets += [
        model.command_packet(model.TONE_WRITE, spare, model.tone_word(0.0)),
        model.command_packet(model.TONE_WRITE, tones[0][0] % CHANNELS, model.tone_word(tones[0][1])),
        model.command_packet(model.TONE_WRITE, spare, model.tone_word(0.1, enable=False)),
        model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, integration_frames - 1),
        model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, 0),
        model.command_packet(model.REG_READ, model.INTEGRATION_FRAMES),
        model.command_packet(model.REG_READ, model.STATUS),
        model.command_packet(model.TONE_READ, spare),
        model.command_packet(model.ARM),
    ]

    start = FIRST_PPS_FRAME + period
    end = start + integration_frames * integrations
    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]
    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 4.0)
    readme = (
        "Eighty tones of a 1 MHz comb are enabled, which fills the accumulator bank, and eight "
        "integrations of the minimum length of 4 frames run back to back. Before arming, a write "
        "that would enable an 81st tone is refused with status 5 and an integration length below "
        "the minimum with status 6.")
    return packets, pps, samples, readme


def pps_align(random):
    # Keep offsets on multiples of 0.125 bin to match the 1PPS period of 8 frames
    tones = [(-45, 0.375, 8.0), (-12, 0.0, 8.0), (-3, -0.125, 8.0), (7, 0.0, 8.0), (25, 0.25, 8.0),
             (50, -0.375, 8.0)]
    integration_frames = 8
    period = 8

    # Align at position 37, start, then move the 1PPS in the third integration
    align = frames_to_samples(FIRST_PPS_FRAME) + 37
    start = align + frames_to_samples(period)
    fault = start + frames_to_samples(2 * integration_frames + 3) + 50
    pps = [align, start, start + frames_to_samples(period), fault]
    pps += [fault + frames_to_samples(period * number) for number in range(1, 4)]
    end = fault + frames_to_samples(2 + 4 * integration_frames)

    packets = setup_commands(tones, integration_frames) + [model.command_packet(model.ARM)]
    samples = tone_samples(random, end + frames_to_samples(PAD_FRAMES), tones, 10.0)
    readme = (
        "The first 1PPS after arming falls at sample 4133, frame position 37 when sample 0 is at "
        "position 0, and only aligns the frame counter, so the first integration starts at the "
        "next 1PPS. In the third integration the 1PPS train moves 50 samples into a frame, which "
        "marks that integration invalid with the fault bit and the next one invalid while the "
        "filter settles, and from the moved train on the integrations are valid again.")
    return packets, pps, samples, readme


def swap_iq(random):
    # Keep offsets on multiples of 1/16 bin to match the 1PPS period of 16 frames
    tones = mirrored([(9, 0.25, 24.0), (-22, 0.0, 16.0), (35, -0.125, 10.0), (50, 0.375, 6.0)])
    integration_frames = 8
    integrations = 6
    period = 16

    packets = setup_commands(tones, integration_frames)
    packets += [
        model.command_packet(model.REG_WRITE, model.CONTROL, 0xFFFFFFFE),
        model.command_packet(model.REG_READ, model.CONTROL),
        model.command_packet(model.REG_WRITE, model.CONTROL, 0xFFFFFFFC),
        model.command_packet(model.REG_READ, model.CONTROL),
        model.command_packet(model.REG_WRITE, model.CONTROL, model.SWAP_IQ),
        model.command_packet(model.REG_READ, model.CONTROL),
        model.command_packet(model.ARM),
    ]

    start = FIRST_PPS_FRAME + period
    end = start + integration_frames * integrations
    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]
    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 6.0)
    readme = (
        "Four tones, each with its mirror bin enabled as well, are integrated with "
        "CONTROL.swap_iq set before arming, so that every result is that of the samples with i "
        "and q exchanged and each tone's power moves to its mirror bin. Before that, writes with "
        "every bit above bit 1 set read back as bits 1:0 alone.")
    return packets, pps, samples, readme


def swap_iq_write(random):
    tones = mirrored([(-41, 0.125, 20.0), (-6, 0.0, 12.0), (17, -0.25, 16.0), (44, 0.0, 8.0)])
    integration_frames = 8
    integrations = 10
    period = 16

    packets = setup_commands(tones, integration_frames) + [model.command_packet(model.ARM)]
    start = FIRST_PPS_FRAME + period
    end = start + integration_frames * integrations
    pps = [frames_to_samples(frame) for frame in range(FIRST_PPS_FRAME, end + 1, period)]

    # Set swap_iq in frame 6 of integration 2, whose filter history also reaches into
    # integration 3, and clear it in frame 4 of integration 6
    timed = [control_write_at(frames_to_samples(start + 2 * integration_frames + 6) + 48, model.SWAP_IQ),
             control_write_at(frames_to_samples(start + 6 * integration_frames + 4) + 48, 0)]
    samples = tone_samples(random, frames_to_samples(end + PAD_FRAMES), tones, 6.0)
    readme = (
        "Ten integrations of four tones and their mirror bins run while CONTROL.swap_iq is set "
        "in the seventh frame of the third integration and cleared in the fifth frame of the "
        "seventh. The results of the third, fourth and seventh integrations, whose frames or filter "
        "history span a write, are left open, and the others are those of the samples as they "
        "arrive or with i and q exchanged. The commands sent in mid-traffic are in "
        "timed_commands.hex, and timed.hex gives for each group of them the sample at the pins "
        "when it is sent, its number of words, and the samples between which its CONTROL write "
        "must take effect.")
    return packets, pps, samples, readme, timed


CASES = [("workload", "Sustained workload", workload),
         ("tone_offset", "Tone off a bin centre", tone_offset),
         ("max_tones", "Eighty tones at the minimum length", max_tones),
         ("pps_align", "1PPS alignment and fault", pps_align),
         ("swap_iq", "Exchanged i and q", swap_iq),
         ("swap_iq_write", "swap_iq written in mid-traffic", swap_iq_write)]


# File output

def write_hex(path, values, digits):
    lines = [f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def control_change(group):
    """The swap_iq value that the group's CONTROL write sets."""
    for packet in group.packets:
        if packet[0] >> 28 == model.REG_WRITE and packet[0] & 0xFFFF == model.CONTROL:
            return packet[1] & model.SWAP_IQ
    raise ValueError(f"the commands sent at sample {group.send_at} write no CONTROL")


def expected_words(packets, pps, samples, timed=()):
    pcal = model.Pcal(CHANNELS)
    words = []
    for packet in packets:
        words += pcal.command(packet)

    # Keep only integrations that end with the pad of samples to spare
    last_sample = len(samples) - frames_to_samples(PAD_FRAMES)
    changes = [(group.first, group.last, control_change(group)) for group in timed]
    results = []
    for integration in pcal.run(samples, pps, swap_changes=changes):
        final = integration.frames[-1]
        if final.start + final.length <= last_sample:
            results.append((final.start + final.length, model.result_packet(integration, CHANNELS)))

    # Put each timed group's responses after the results of the integrations that ended before it
    # was sent. An integration must not end close to that sample, or the order is not fixed.
    for group in timed:
        for end, packet in list(results):
            if group.send_at - frames_to_samples(4) < end < group.send_at + frames_to_samples(1):
                raise ValueError(f"an integration ends at sample {end}, too close to the commands "
                                 f"sent at sample {group.send_at}")
            if end <= group.send_at:
                words += packet
                results.remove((end, packet))
        for packet in group.packets:
            words += pcal.command(packet)
    for _, packet in results:
        words += packet
    return words


def command_words(packets):
    """Command stream words with tlast in bit 32."""
    words = []
    for packet in packets:
        words += [(int(position == len(packet) - 1) << 32) | word for position, word in enumerate(packet)]
    return words


def generate(number, name, title, build, directory):
    random = np.random.RandomState(SEED + number)
    packets, pps, samples, readme, *timed = build(random)
    timed = timed[0] if timed else []
    words = expected_words(packets, pps, samples, timed)

    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "samples.hex", [((i & 0xFF) << 8) | (q & 0xFF) for i, q in samples], 4)
    write_hex(folder / "commands.hex", command_words(packets), 9)
    if timed:
        write_hex(folder / "timed_commands.hex", command_words(sum((group.packets for group in timed), [])), 9)
        entries = []
        for group in timed:
            entries += [group.send_at, len(command_words(group.packets)), group.first, group.last]
        write_hex(folder / "timed.hex", entries, 8)
    write_hex(folder / "pps.hex", pps, 8)
    write_hex(folder / "expected.hex", [(word.last << 32) | word.data for word in words], 9)
    write_hex(folder / "expected_mask.hex", [word.mask for word in words], 8)

    text = (f"{title}\n{'=' * len(title)}\n\n{readme} The files in this folder are generated by "
            f"``model/gen_cases.py``.\n")
    (folder / "README.rst").write_text(text)
    return len(samples), len(words)


def main_into(directory):
    for number, (name, title, build) in enumerate(CASES):
        sample_count, word_count = generate(number, name, title, build, directory)
        print(f"{name}: {sample_count} samples, {word_count} expected words")


def main():
    main_into(pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES_DIRECTORY)


if __name__ == "__main__":
    main()
