# Reference model tests

import filecmp
import pathlib

import numpy as np
import pytest

import gen_cases
import pcal_model as model

FRAMES_PER_SECOND = 625000
LIMIT_TURNS = 0.1 / 360
OFFSETS = np.concatenate((np.linspace(-0.5, 0.5, 201), [0.4, 1e-6, 0.5 / 2**31, 1.5 / 2**31 - 1e-12]))


def wrapped_turns(value):
    return (value + 0.5) % 1.0 - 0.5


def configured(channels=128, tones=((6, 0.4),), integration_frames=8):
    pcal = model.Pcal(channels)
    taps = [[0] * channels, [127] * channels, [0] * channels, [0] * channels]
    for position, word in enumerate(model.pack_coefficients(taps)):
        assert pcal.command(model.command_packet(model.COEF_WRITE, position, word))[0].data >> 16 & 0xFF == 0
    for bin_, offset in tones:
        pcal.command(model.command_packet(model.TONE_WRITE, bin_ % channels, model.tone_word(offset)))
    pcal.command(model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, integration_frames))
    return pcal


def status_of(response):
    return model.parse_response([word.data for word in response])


# FFT

@pytest.mark.parametrize("channels", [128, 256])
def test_exact_fft_is_bit_reversed_numpy_fft(channels):
    print(f"comparing the unrounded transform with numpy at {channels} channels")
    random = np.random.default_rng(11)
    values = random.normal(size=(8, channels)) + 1j * random.normal(size=(8, channels))
    expected = np.fft.fft(values, axis=1)[:, model.emission_bins(channels)] / 8
    assert np.allclose(model.fft_exact(values, channels), expected, rtol=0, atol=1e-12)


@pytest.mark.parametrize("channels", [128, 256])
def test_rounded_fft_stays_close(channels):
    print(f"comparing the rounded transform with the unrounded one at {channels} channels")
    random = np.random.default_rng(12)
    real = random.integers(-8128, 8193, size=(500, channels))
    imag = random.integers(-8128, 8193, size=(500, channels))
    out_real, out_imag = model.fft_fixed(real, imag, channels)
    error = np.abs(out_real + 1j * out_imag - model.fft_exact(real + 1j * imag, channels))
    print(f"  largest error {error.max():.2f}, rms error {np.sqrt(np.mean(error**2)):.2f}")
    assert error.max() < 24
    assert np.sqrt(np.mean(error**2)) < 2.5


@pytest.mark.parametrize("channels", [128, 256])
def test_fft_widths_hold_at_full_scale(channels):
    print(f"driving full-scale tones through the transform at {channels} channels")
    time = np.arange(channels)
    bins = np.arange(channels)
    tones = 8192 * np.exp(2j * np.pi * bins[:, None] * time[None, :] / channels)
    real = np.clip(np.floor(tones.real + 0.5), -8128, 8192)
    imag = np.clip(np.floor(tones.imag + 0.5), -8128, 8192)
    out_real, out_imag = model.fft_fixed(real, imag, channels)
    width = 15 + model.log2_channels(channels)
    assert model.fits(out_real, width) and model.fits(out_imag, width)

    # Expect each tone at its own bit-reversed index with gain CHANNELS / 8
    index = np.argsort(model.emission_bins(channels))
    peak = np.abs(out_real[bins, index] + 1j * out_imag[bins, index])
    assert np.all(np.abs(peak - 1024 * channels) < 0.01 * 1024 * channels)
    for real_value, imag_value in ((8192, 8192), (-8128, 8192), (-8128, -8128)):
        model.fft_fixed(np.full((1, channels), real_value), np.full((1, channels), imag_value), channels)


def test_output_order_is_bit_reversed():
    assert list(model.emission_bins(128)[:4]) == [0, 64, 32, 96]
    assert list(model.emission_bins(256)[:4]) == [0, 128, 64, 192]


# NCO

def test_nco_error_over_one_second_with_restart():
    frames = np.arange(FRAMES_PER_SECOND)
    worst = 0.0
    for offset in OFFSETS:
        increment = model.tone_increment(offset)
        phase = model.nco_phase(increment, frames) / 2**32
        error = np.abs(wrapped_turns(phase - offset * frames)).max()
        worst = max(worst, error)
    print(f"largest NCO phase error over one second: {worst * 360:.4f} degree")
    assert worst < LIMIT_TURNS


def test_nco_error_over_ten_seconds_without_restart():
    frames = np.arange(10 * FRAMES_PER_SECOND)
    increment = model.tone_increment(0.4)
    phase = model.nco_phase(increment, frames) / 2**32
    error = np.abs(wrapped_turns(phase - 0.4 * frames)).max()
    print(f"0.4 bin over ten seconds without restart: {error * 360:.3f} degree")
    assert error > LIMIT_TURNS

    # Repeat the design case of a 24-bit increment
    coarse = np.floor(0.4 * 2**24 + 0.5) / 2**24
    walk = abs(wrapped_turns((coarse - 0.4) * 10 * FRAMES_PER_SECOND)) * 360
    print(f"24-bit increment over ten seconds: {walk:.1f} degree")
    assert 50 < walk < 58


def test_frame_phases_follow_the_nco():
    channels = 128
    events = [None] * 5 + ["on"] + [None] * 40 + ["on"] + [None] * 9
    frames = [model.Frame(number * channels, channels, event) for number, event in enumerate(events)]
    increments = [model.tone_increment(offset) for offset in (0.4, -0.23, 0.0, 0.4999)]
    phases, knowns = model.frame_phases(frames, increments)
    assert not knowns[:5].any() and knowns[5:].all()
    for number in range(5, len(frames)):
        since = number - 5 if number < 46 else number - 46
        assert list(phases[number]) == [int(model.nco_phase(value, since)) for value in increments]


def test_realigned_frame_restarts_phase():
    channels = 128
    frames = [model.Frame(0, channels, "on"), model.Frame(channels, 50, None, True),
              model.Frame(channels + 50, channels, "off"), model.Frame(2 * channels + 50, channels, None),
              model.Frame(3 * channels + 50, channels, "on")]
    increment = model.tone_increment(0.3)
    phases, knowns = model.frame_phases(frames, [increment, 0])
    assert knowns.all()
    assert list(phases[:, 0]) == [0, 2 * increment, 0, 2 * increment, 0]


def test_phase_before_first_restart_is_unknown():
    channels = 128
    frames = [model.Frame(0, channels), model.Frame(channels, channels, "on")]
    phases, knowns = model.frame_phases(frames, [model.tone_increment(0.3), 0])
    assert list(knowns[:, 0]) == [False, True]


@pytest.mark.parametrize("offset", [0.0, 0.25, 0.4, 0.1234, -0.3, 0.49, 1e-5])
def test_selector_phase_error_over_one_second(offset):
    frames = np.arange(FRAMES_PER_SECOND)
    tone = 100000 * np.exp(2j * np.pi * offset * frames)
    real = np.floor(tone.real + 0.5).astype(np.int64)
    imag = np.floor(tone.imag + 0.5).astype(np.int64)
    phase = model.nco_phase(model.tone_increment(offset), frames)
    out_real, out_imag = model.rotate(real, imag, phase)
    error = np.angle(out_real.sum() + 1j * out_imag.sum(), deg=True)
    print(f"rotated tone at {offset} bin, one second: phase error {error:.4f} degree")
    assert abs(error) < 0.1


# Packets

def test_result_packet_round_trip():
    random = np.random.default_rng(3)
    values = [(int(real) % 2**48, int(imag) % 2**48)
              for real, imag in random.integers(-2**47, 2**47, size=(80, 2))]
    integration = model.Integration(sequence=201, bank=1, frame_count=0xABCDEF, tone_count=80,
                                    fault=True, values=values, writes=0x89ABCDEF, latency=171)
    words = model.result_packet(integration, 256)
    assert len(words) == 3 * 80 + 5
    assert [word.last for word in words] == [0] * (len(words) - 1) + [1]
    parsed = model.parse_result([word.data for word in words])
    assert parsed["values"] == values
    assert (parsed["type"], parsed["invalid"], parsed["fault"], parsed["recentre"]) == (2, 1, 1, 0)
    assert (parsed["tone_count"], parsed["sequence"], parsed["frame_count"]) == (80, 201, 0xABCDEF)
    assert (parsed["writes"], parsed["channels"], parsed["latency"]) == (0x89ABCDEF, 256, 171)
    assert (parsed["trailer_type"], parsed["complete"], parsed["overrun"], parsed["aborted"]) == (15, 1, 0, 0)
    assert parsed["count"] == 3 * 80 + 4


def test_invalid_result_masks_tone_words():
    integration = model.Integration(sequence=0, bank=0, frame_count=6, tone_count=2, unsettled=True,
                                    writes=12)
    words = model.result_packet(integration, 128)
    assert [word.mask for word in words] == [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF0000] + [0] * 6 + [0xFFFFFFFF]
    assert words[0].data >> 27 & 1 == 1


def test_response_and_command_round_trip():
    assert model.command_packet(model.TONE_WRITE, 0x7F, 0x80000001) == [0x5000007F, 0x80000001]
    words = model.response_packet(model.REG_READ, model.BAD_ADDRESS, 0x1234, 0xDEADBEEF)
    assert [word.last for word in words] == [0, 1]
    assert words[0].data == 0x12041234
    assert model.parse_response([word.data for word in words]) == {
        "type": 1, "code": 2, "status": 4, "address": 0x1234, "data": 0xDEADBEEF}


# Commands and registers

def test_reset_values():
    pcal = model.Pcal(128)
    assert status_of(pcal.command(model.command_packet(model.REG_READ, model.INTEGRATION_FRAMES)))["data"] == 625000
    assert status_of(pcal.command(model.command_packet(model.REG_READ, model.STATUS)))["data"] == 0x10
    assert status_of(pcal.command(model.command_packet(model.REG_READ, model.CONTROL)))["data"] == 0
    info = pcal.command(model.command_packet(model.REG_READ, model.INFO))
    assert info[1].data >> 16 == 128 and info[1].mask == 0xFFFF0000
    assert status_of(pcal.command(model.command_packet(model.TONE_READ, 77)))["data"] == 0


@pytest.mark.parametrize("status, packet", [
    (model.DONE, model.command_packet(model.REG_WRITE, model.CONTROL, 1)),
    (model.UNKNOWN_COMMAND, model.command_packet(0, 3)),
    (model.UNKNOWN_COMMAND, model.command_packet(9, 3, 5)),
    (model.WRONG_LENGTH, model.command_packet(model.REG_WRITE, model.CONTROL)),
    (model.WRONG_LENGTH, model.command_packet(model.ARM, 0, 0)),
    (model.WRONG_LENGTH, model.command_packet(model.COEF_WRITE, 0, 1) + [2]),
    (model.BAD_ADDRESS, model.command_packet(model.REG_READ, 5)),
    (model.BAD_ADDRESS, model.command_packet(model.REG_WRITE, model.STATUS, 0)),
    (model.BAD_ADDRESS, model.command_packet(model.REG_WRITE, model.INFO, 0)),
    (model.BAD_ADDRESS, model.command_packet(model.TONE_READ, 128)),
    (model.BAD_ADDRESS, model.command_packet(model.COEF_WRITE, 300, 0)),
    (model.BAD_VALUE, model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, 3)),
    (model.DONE, model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, 4)),
])
def test_status_codes(status, packet):
    pcal = model.Pcal(128)
    response = status_of(pcal.command(packet))
    print(f"command {packet[0]:08x} gives status {response['status']}")
    assert response["status"] == status
    assert response["code"] == packet[0] >> 28 and response["address"] == packet[0] & 0xFFFF


def test_not_idle_refuses_table_access():
    pcal = configured()
    assert status_of(pcal.command(model.command_packet(model.ARM)))["status"] == model.DONE
    for packet in (model.command_packet(model.COEF_WRITE, 0, 5), model.command_packet(model.COEF_READ, 0),
                   model.command_packet(model.TONE_WRITE, 9, model.tone_word(0.1)),
                   model.command_packet(model.TONE_READ, 6)):
        assert status_of(pcal.command(packet))["status"] == model.NOT_IDLE
    assert pcal.tones[9] == 0
    assert status_of(pcal.command(model.command_packet(model.REG_READ, model.STATUS)))["data"] & 0x7 == 0x3
    assert status_of(pcal.command(model.command_packet(model.STOP)))["status"] == model.DONE
    assert status_of(pcal.command(model.command_packet(model.TONE_READ, 6)))["status"] == model.DONE


def test_eighty_one_tones_refused():
    pcal = model.Pcal(128)
    for bin_ in range(80):
        assert status_of(pcal.command(model.command_packet(model.TONE_WRITE, bin_, model.tone_word(0.1))))["status"] == 0
    assert status_of(pcal.command(model.command_packet(model.TONE_WRITE, 80, model.tone_word(0.0))))["status"] == 5
    assert pcal.tones[80] == 0
    assert status_of(pcal.command(model.command_packet(model.TONE_WRITE, 5, model.tone_word(0.2))))["status"] == 0
    assert status_of(pcal.command(model.command_packet(model.TONE_WRITE, 80, model.tone_word(0.0, False))))["status"] == 0
    assert status_of(pcal.command(model.command_packet(model.TONE_WRITE, 5, model.tone_word(0.0, False))))["status"] == 0
    assert status_of(pcal.command(model.command_packet(model.TONE_WRITE, 81, model.tone_word(0.0))))["status"] == 0
    assert status_of(pcal.command(model.command_packet(model.REG_READ, model.STATUS)))["data"] >> 8 == 80


def test_minimum_integration_frames_by_channels():
    for channels, minimum in ((128, 4), (256, 2)):
        pcal = model.Pcal(channels)
        write = model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, minimum - 1)
        assert status_of(pcal.command(write))["status"] == model.BAD_VALUE
        assert pcal.integration_frames == 625000
        write = model.command_packet(model.REG_WRITE, model.INTEGRATION_FRAMES, minimum)
        assert status_of(pcal.command(write))["status"] == model.DONE


def test_status_clear():
    pcal = model.Pcal(128)
    pcal.sticky = model.STATUS_OVERRUN | model.STATUS_ALIGN_FAULT | model.STATUS_RECENTRED
    pcal.command(model.command_packet(model.REG_WRITE, model.STATUS_CLEAR, 0x40))
    assert pcal.sticky == model.STATUS_OVERRUN | model.STATUS_RECENTRED
    assert status_of(pcal.command(model.command_packet(model.REG_READ, model.STATUS_CLEAR)))["data"] == 0


# Integration control

def noise_samples(count, seed=4):
    random = np.random.default_rng(seed)
    return random.integers(-40, 41, size=(count, 2))


def test_first_pps_only_aligns_and_integrations_alternate_banks():
    channels = 128
    pcal = configured()
    pcal.command(model.command_packet(model.ARM))
    pps = [20 * channels + 37, 30 * channels + 37]
    integrations = pcal.run(noise_samples(80 * channels), pps)
    assert [integration.frames[0].start for integration in integrations[:3]] == [
        30 * channels + 37, 38 * channels + 37, 46 * channels + 37]
    assert [integration.bank for integration in integrations[:4]] == [0, 1, 0, 1]
    assert [integration.sequence for integration in integrations[:3]] == [0, 1, 2]
    assert not any(integration.invalid for integration in integrations)


def test_start_within_settling_is_invalid():
    channels = 128
    pcal = configured()
    pcal.command(model.command_packet(model.ARM))
    integrations = pcal.run(noise_samples(40 * channels), [20 * channels + 5, 22 * channels + 5])
    assert integrations[0].unsettled and integrations[0].values is None
    assert not integrations[1].invalid


def test_alignment_fault_and_settling():
    channels = 128
    pcal = configured(integration_frames=8)
    pcal.command(model.command_packet(model.ARM))
    fault = 29 * channels + 50
    pps = [10 * channels, 15 * channels, fault, fault + 9 * channels]
    integrations = pcal.run(noise_samples(60 * channels), pps)
    assert integrations[1].fault and integrations[1].invalid and integrations[1].writes is None
    assert integrations[2].unsettled and not integrations[2].fault
    assert integrations[2].frames[0].start == fault + 1 * channels
    assert not integrations[3].invalid and integrations[3].frames[0].start == fault + 9 * channels
    assert pcal.sticky & model.STATUS_ALIGN_FAULT


def test_stop_finishes_running_integration():
    channels = 128
    pcal = configured()
    pcal.command(model.command_packet(model.ARM))
    integrations = pcal.run(noise_samples(60 * channels), [10 * channels, 15 * channels],
                            stop=29 * channels)
    assert len(integrations) == 2
    assert pcal.state == "disarmed"


@pytest.mark.parametrize("channels", [128, 256])
def test_run_matches_floating_point(channels):
    tones = ((6, 0.4), (-20, 0.0), (33, -0.15))
    pcal = configured(channels, tones=tones, integration_frames=8)
    coefficients = np.array(gen_cases.prototype_coefficients(channels))
    for position, word in enumerate(coefficients):
        pcal.command(model.command_packet(model.COEF_WRITE, position, int(word)))
    pcal.command(model.command_packet(model.ARM))
    random = np.random.RandomState(8)
    samples = gen_cases.tone_samples(random, 40 * channels, [(bin_, offset, 30.0) for bin_, offset in tones],
                                     3.0, channels)
    integrations = pcal.run(samples, [10 * channels, 20 * channels])
    taps = model.split_coefficients(list(coefficients))

    for integration in integrations[:2]:
        sums = np.zeros(len(tones), dtype=complex)
        for frame in integration.frames:
            history = [samples[frame.start - tap * channels:frame.start - (tap - 1) * channels] for tap in range(4)]
            filtered = sum(taps[tap] * (history[tap][:, 0] + 1j * history[tap][:, 1]) for tap in range(4)) / 8
            spectrum = np.fft.fft(filtered) / 8
            since = (frame.start - 20 * channels) // channels
            bits = model.log2_channels(channels)
            order = sorted(tones, key=lambda tone: model.bit_reverse(tone[0] % channels, bits))
            for slot, (bin_, offset) in enumerate(order):
                sums[slot] += spectrum[bin_ % channels] * np.exp(-2j * np.pi * offset * since)
        for slot, (real, imag) in enumerate(integration.values):
            value = model.to_signed(real, 48) + 1j * model.to_signed(imag, 48)
            print(f"slot {slot}: model {abs(value):.0f} at {np.angle(value, deg=True):.2f}, "
                  f"floating point {abs(sums[slot]):.0f} at {np.angle(sums[slot], deg=True):.2f}")
            assert abs(value - sums[slot]) < 0.01 * abs(sums[slot])


# CONTROL.swap_iq

SWAP_TONES = ((6, 0.4), (-6, -0.4), (-20, 0.0), (20, 0.0), (33, -0.15))


def test_swap_iq_reads_back_beside_sync_edge():
    pcal = model.Pcal(128)
    for written, read in ((2, 2), (3, 3), (1, 1), (0, 0), (0xFFFFFFFE, 2), (0xFFFFFFFC, 0), (6, 2)):
        write = model.command_packet(model.REG_WRITE, model.CONTROL, written)
        assert status_of(pcal.command(write))["status"] == model.DONE
        read_back = status_of(pcal.command(model.command_packet(model.REG_READ, model.CONTROL)))["data"]
        print(f"CONTROL written {written:08x}, read {read_back:08x}")
        assert read_back == read


def swap_samples(channels, frames=80):
    random = np.random.RandomState(21)
    tones = [(6, 0.4, 30.0), (-20, 0.0, 12.0), (33, -0.15, 20.0)]
    return gen_cases.tone_samples(random, frames * channels, tones, 3.0, channels)


def swap_run(samples, control=0, swap_changes=(), channels=128):
    pcal = configured(channels, tones=SWAP_TONES, integration_frames=8)
    for position, word in enumerate(gen_cases.prototype_coefficients(channels)):
        pcal.command(model.command_packet(model.COEF_WRITE, position, int(word)))
    pcal.command(model.command_packet(model.REG_WRITE, model.CONTROL, control))
    pcal.command(model.command_packet(model.ARM))
    return pcal.run(samples, [10 * channels, 20 * channels], swap_changes=swap_changes)


def values_of(integrations):
    return [integration.values for integration in integrations]


@pytest.mark.parametrize("channels", [128, 256])
def test_swap_iq_is_the_run_on_exchanged_samples(channels):
    samples = swap_samples(channels)
    exchanged = samples[:, ::-1]
    plain = values_of(swap_run(samples, channels=channels))
    swapped = values_of(swap_run(samples, model.SWAP_IQ, channels=channels))
    assert len(plain) >= 5 and all(values is not None for values in plain)
    assert swapped == values_of(swap_run(exchanged, channels=channels))

    # Exchange twice
    assert values_of(swap_run(exchanged, model.SWAP_IQ, channels=channels)) == plain

    # Expect the tone at bin 6 in bin -6 once exchanged
    slots = sorted(SWAP_TONES, key=lambda tone: model.bit_reverse(tone[0] % channels, model.log2_channels(channels)))
    power = {}
    for name, values in (("plain", plain[0]), ("swapped", swapped[0])):
        for (bin_, _), (real, imag) in zip(slots, values):
            power[name, bin_] = abs(model.to_signed(real, 48) + 1j * model.to_signed(imag, 48))
    print(f"bin 6 and -6: plain {power['plain', 6]:.0f} and {power['plain', -6]:.0f}, "
          f"swapped {power['swapped', 6]:.0f} and {power['swapped', -6]:.0f}")
    assert power["plain", 6] > 20 * power["plain", -6]
    assert power["swapped", -6] > 20 * power["swapped", 6]


def test_swap_iq_write_leaves_out_the_integrations_that_span_it():
    channels = 128
    samples = swap_samples(channels)
    plain = values_of(swap_run(samples))
    swapped = values_of(swap_run(samples, model.SWAP_IQ))

    # Set in the third frame of integration 1, clear in the last frame of integration 3, whose
    # filter history reaches into integration 4
    changes = [(30 * channels + 40, 30 * channels + 60, 1), (51 * channels + 40, 51 * channels + 60, 0)]
    written = swap_run(samples, swap_changes=changes)
    print("mixed:", [integration.mixed for integration in written])
    assert [integration.mixed for integration in written] == [False, True, False, True, True, False, False]
    assert not any(integration.invalid for integration in written)
    expected = [plain[0], None, swapped[2], None, None, plain[5], plain[6]]
    assert values_of(written) == expected
    words = model.result_packet(written[1], channels)
    assert [word.mask for word in words[4:-1]] == [0] * 3 * len(SWAP_TONES)
    assert words[0].mask == model.WORD_MASK and not words[0].data >> 27 & 1


def test_swap_iq_window_outside_the_run_is_refused():
    with pytest.raises(model.ModelError):
        swap_run(swap_samples(128), swap_changes=[(100, 90000, 1)])


# Generated cases

def test_cases_regenerate_identically(tmp_path):
    gen_cases.main_into(tmp_path)
    committed = pathlib.Path(gen_cases.CASES_DIRECTORY)
    for name, _, _ in gen_cases.CASES:
        files = sorted(path.name for path in (committed / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(committed / name, tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ from the committed case"
