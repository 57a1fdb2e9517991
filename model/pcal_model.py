# Baoding-PCAL reference model

from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

# Command codes
REG_WRITE = 1
REG_READ = 2
COEF_WRITE = 3
COEF_READ = 4
TONE_WRITE = 5
TONE_READ = 6
ARM = 7
STOP = 8
DATA_COMMANDS = (REG_WRITE, COEF_WRITE, TONE_WRITE)
COMMANDS = DATA_COMMANDS + (REG_READ, COEF_READ, TONE_READ, ARM, STOP)

# Response status codes
DONE = 0
NOT_IDLE = 1
UNKNOWN_COMMAND = 2
WRONG_LENGTH = 3
BAD_ADDRESS = 4
TOO_MANY_TONES = 5
BAD_VALUE = 6

# Register addresses
CONTROL = 0
INTEGRATION_FRAMES = 1
STATUS = 2
STATUS_CLEAR = 3
INFO = 4

# CONTROL bits
SYNC_EDGE = 1 << 0
SWAP_IQ = 1 << 1
CONTROL_BITS = SYNC_EDGE | SWAP_IQ

# Packet types
RESPONSE_TYPE = 1
RESULT_TYPE = 2
TRAILER_TYPE = 15

MAX_TONES = 80
SETTLING_FRAMES = 3
INTEGRATION_FRAMES_RESET = 625000
ACCUMULATOR_BITS = 48
WORD_MASK = 0xFFFFFFFF
PHASE_BITS = 32
TABLE_BITS = 10
QUARTER_MULTIPLIER = np.array([0, 2, 1, 3])

# Sticky status bits
STATUS_OVERRUN = 1 << 5
STATUS_ALIGN_FAULT = 1 << 6
STATUS_RECENTRED = 1 << 7

# One word on m_axis: data, the bits that are defined, and tlast
Word = namedtuple("Word", "data mask last")


class ModelError(Exception):
    pass


def log2_channels(channels):
    bits = channels.bit_length() - 1
    if channels not in (128, 256):
        raise ValueError(f"CHANNELS must be 128 or 256, not {channels}")
    return bits


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def emission_bins(channels):
    bits = log2_channels(channels)
    return np.array([bit_reverse(index, bits) for index in range(channels)])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(values, bits):
    limit = 1 << (bits - 1)
    return bool(np.all(values >= -limit) and np.all(values < limit))


# Polyphase filter

def split_coefficients(words):
    taps = np.zeros((4, len(words)), dtype=np.int64)
    for position, word in enumerate(words):
        for tap in range(4):
            taps[tap, position] = to_signed(word >> (8 * tap), 8)
    return taps


def pack_coefficients(taps):
    return [sum((int(taps[tap][position]) & 0xFF) << (8 * tap) for tap in range(4))
            for position in range(len(taps[0]))]


def fir_frames(sample_i, sample_q, coefficient_words, starts, channels):
    taps = split_coefficients(coefficient_words)
    starts = np.asarray(starts, dtype=np.int64)
    position = np.arange(channels)
    if len(starts) and starts.min() < 3 * channels:
        raise ModelError("filter history reaches before the first sample")

    real = np.zeros((len(starts), channels), dtype=np.int64)
    imag = np.zeros((len(starts), channels), dtype=np.int64)
    for tap in range(4):
        index = starts[:, None] + position[None, :] - tap * channels
        real += taps[tap] * sample_i[index]
        imag += taps[tap] * sample_q[index]
    return real >> 3, imag >> 3


# FFT

def twiddle_exponents(channels, stage):
    span = channels >> (stage + 1)
    group = 4 * span
    remainder = np.arange(channels) % group
    return (remainder % span) * QUARTER_MULTIPLIER[remainder // span], group


def twiddle_factors(channels, stage):
    exponent, group = twiddle_exponents(channels, stage)
    angle = 2 * np.pi * exponent / group
    real = np.floor(16384 * np.cos(angle) + 0.5).astype(np.int64)
    imag = np.floor(-16384 * np.sin(angle) + 0.5).astype(np.int64)
    return real, imag


def butterfly(real, imag, span):
    frames, channels = real.shape
    shape = (frames, channels // (2 * span), 2, span)
    real = real.reshape(shape)
    imag = imag.reshape(shape)
    real = np.stack((real[:, :, 0] + real[:, :, 1], real[:, :, 0] - real[:, :, 1]), axis=2)
    imag = np.stack((imag[:, :, 0] + imag[:, :, 1], imag[:, :, 0] - imag[:, :, 1]), axis=2)
    return real.reshape(frames, channels), imag.reshape(frames, channels)


def fft_fixed(real, imag, channels):
    """Rounded in-place transform of frames (rows); returns parts in emission order."""
    bits = log2_channels(channels)
    index = np.arange(channels)
    real = np.array(real, dtype=np.int64, ndmin=2)
    imag = np.array(imag, dtype=np.int64, ndmin=2)
    if not (fits(real, 15) and fits(imag, 15)):
        raise ModelError("FFT input exceeds 15 bits")

    for stage in range(bits):
        span = channels >> (stage + 1)
        odd = stage % 2 == 1

        # Multiply the fourth quarter by -j
        if odd:
            quarter = index % (4 * span) >= 3 * span
            real[:, quarter], imag[:, quarter] = imag[:, quarter], -real[:, quarter]

        real, imag = butterfly(real, imag, span)
        if not (fits(real, 16 + stage) and fits(imag, 16 + stage)):
            raise ModelError(f"FFT stage {stage} exceeds {16 + stage} bits")

        # Apply twiddles with rounding
        if odd and stage < bits - 1:
            twiddle_real, twiddle_imag = twiddle_factors(channels, stage)
            real, imag = ((real * twiddle_real - imag * twiddle_imag + 16384) >> 15,
                          (real * twiddle_imag + imag * twiddle_real + 16384) >> 15)
    return real, imag


def fft_exact(values, channels):
    """The same in-place transform in floating point with unrounded twiddles."""
    bits = log2_channels(channels)
    index = np.arange(channels)
    values = np.array(values, dtype=np.complex128, ndmin=2)

    for stage in range(bits):
        span = channels >> (stage + 1)
        odd = stage % 2 == 1
        if odd:
            quarter = index % (4 * span) >= 3 * span
            values[:, quarter] *= -1j
        real, imag = butterfly(values.real.copy(), values.imag.copy(), span)
        values = real + 1j * imag
        if odd and stage < bits - 1:
            exponent, group = twiddle_exponents(channels, stage)
            values = values * np.exp(-2j * np.pi * exponent / group) / 2
    return values


# Tone selector

def rotation_table():
    angle = 2 * np.pi * np.arange(1 << TABLE_BITS) / (1 << TABLE_BITS)
    cosine = np.floor(16384 * np.cos(angle) + 0.5).astype(np.int64)
    sine = np.floor(16384 * np.sin(angle) + 0.5).astype(np.int64)
    return cosine, sine


COSINE, SINE = rotation_table()


def rotate(real, imag, phase):
    """Rotate by minus the NCO phase, in units of 2^-32 turn."""
    shift = PHASE_BITS - TABLE_BITS
    index = ((np.asarray(phase, dtype=np.int64) + (1 << (shift - 1))) >> shift) & ((1 << TABLE_BITS) - 1)
    cosine = COSINE[index]
    sine = SINE[index]
    return ((real * cosine + imag * sine + 8192) >> 14,
            (imag * cosine - real * sine + 8192) >> 14)


def tone_increment(offset_bins):
    """Phase increment d for a tone offset_bins from a bin centre."""
    return int(np.floor(offset_bins * (1 << 31) + 0.5)) % (1 << 31)


def tone_word(offset_bins, enable=True):
    return (int(enable) << 31) | tone_increment(offset_bins)


def advance_phase(phase, increment):
    return (phase + 2 * np.asarray(increment, dtype=np.int64)) & WORD_MASK


def nco_phase(increment, frames):
    """Phase after a number of frames counted from a restart."""
    return (2 * np.asarray(increment, dtype=np.int64) * np.asarray(frames, dtype=np.int64)) & WORD_MASK


def frame_phases(frames, increments):
    """Phase of each enabled bin in each frame, and whether the specification fixes it.

    Every frame that starts with the reference sample of a 1PPS event, on a
    boundary or realigned, restarts the phase. Before the first such frame
    the phase table holds its power-up contents.
    """
    increments = np.asarray(increments, dtype=np.int64)
    phase = np.zeros(len(increments), dtype=np.int64)
    known = np.zeros(len(increments), dtype=bool)
    phases = np.zeros((len(frames), len(increments)), dtype=np.int64)
    knowns = np.zeros((len(frames), len(increments)), dtype=bool)
    for number, frame in enumerate(frames):
        if frame.event in ("on", "off"):
            phase[:] = 0
            known[:] = True
        phases[number] = phase
        knowns[number] = known
        phase = advance_phase(phase, increments)
    return phases, knowns


# Frame timing and integration control

@dataclass
class Frame:
    start: int
    length: int
    event: str = None
    cut: bool = False


@dataclass
class Integration:
    sequence: int
    bank: int
    frame_count: int
    tone_count: int
    frames: list = field(default_factory=list)
    unsettled: bool = False
    fault: bool = False
    recentre: bool = False
    mixed: bool = False
    dropped: int = 0
    values: list = None
    writes: int = None
    latency: int = None

    @property
    def invalid(self):
        return self.unsettled or self.fault or self.recentre

    @property
    def truncated(self):
        return any(frame.cut for frame in self.frames)


def frame_timeline(sample_count, pps, channels, position_zero=0):
    """Frames from the free-running position counter and the 1PPS reference samples."""
    events = sorted({int(sample) for sample in pps if 0 <= sample < sample_count})
    start = position_zero % channels
    event = None
    following = 0
    if events and events[0] < start:
        start, event, following = events[0], "off", 1

    frames = []
    while start + channels <= sample_count:
        if event is None and following < len(events) and events[following] == start:
            event = "on"
            following += 1
        end = start + channels
        next_event = None
        if following < len(events) and events[following] < end:
            end = events[following]
            next_event = "off"
            following += 1
        frames.append(Frame(start, end - start, event, next_event is not None))
        start, event = end, next_event
    return frames


class Pcal:
    def __init__(self, channels=128):
        self.channels = channels
        log2_channels(channels)
        self.control = 0
        self.integration_frames = INTEGRATION_FRAMES_RESET
        self.coefficients = [None] * channels
        self.tones = [0] * channels
        self.coef_written = False
        self.tone_cleared = True
        self.sticky = 0
        self.state = "disarmed"
        self.stop_pending = False
        self.sequence = 0
        self.bank = 1
        self.latency = None

    # Configuration

    @property
    def idle(self):
        return self.state == "disarmed"

    @property
    def tone_count(self):
        return sum(word >> 31 for word in self.tones)

    def status_word(self):
        word = int(not self.idle)
        word |= int(self.state != "disarmed") << 1
        word |= int(self.state == "running") << 2
        word |= int(self.coef_written) << 3
        word |= int(self.tone_cleared) << 4
        word |= self.sticky
        word |= self.tone_count << 8
        return word

    def command(self, words):
        """Decode one command packet (its data words) and return its response packet."""
        first = words[0]
        code = (first >> 28) & 0xF
        address = first & 0xFFFF
        data = words[1] if len(words) > 1 else 0
        status, read, mask = DONE, 0, WORD_MASK

        if code not in COMMANDS:
            status = UNKNOWN_COMMAND
        elif len(words) != (2 if code in DATA_COMMANDS else 1):
            status = WRONG_LENGTH
        elif code == REG_WRITE:
            status = self.write_register(address, data)
        elif code == REG_READ:
            status, read, mask = self.read_register(address)
        elif code in (COEF_WRITE, COEF_READ, TONE_WRITE, TONE_READ):
            status, read, mask = self.table_access(code, address, data)
        elif code == ARM:
            if self.state == "disarmed":
                self.state = "aligning"
                self.sequence = 0
        elif code == STOP:
            if self.state == "running":
                self.stop_pending = True
            elif self.state != "disarmed":
                self.state = "disarmed"
        return response_packet(code, status, address, read, mask)

    def write_register(self, address, data):
        if address == CONTROL:
            self.control = data & CONTROL_BITS
        elif address == INTEGRATION_FRAMES:
            value = data & 0xFFFFFF
            if value < 512 // self.channels:
                return BAD_VALUE
            self.integration_frames = value
        elif address == STATUS_CLEAR:
            self.sticky &= ~data & (STATUS_OVERRUN | STATUS_ALIGN_FAULT | STATUS_RECENTRED)
        else:
            return BAD_ADDRESS
        return DONE

    def read_register(self, address):
        if address == CONTROL:
            return DONE, self.control, WORD_MASK
        if address == INTEGRATION_FRAMES:
            return DONE, self.integration_frames, WORD_MASK
        if address == STATUS:
            return DONE, self.status_word(), WORD_MASK
        if address == STATUS_CLEAR:
            return DONE, 0, WORD_MASK
        if address == INFO:
            if self.latency is None:
                return DONE, self.channels << 16, 0xFFFF0000
            return DONE, (self.channels << 16) | self.latency, WORD_MASK
        return BAD_ADDRESS, 0, WORD_MASK

    def table_access(self, code, address, data):
        if address >= self.channels:
            return BAD_ADDRESS, 0, WORD_MASK
        if not self.idle:
            return NOT_IDLE, 0, WORD_MASK
        if code == COEF_WRITE:
            self.coefficients[address] = data
            self.coef_written = True
        elif code == COEF_READ:
            word = self.coefficients[address]
            return DONE, word or 0, WORD_MASK if word is not None else 0
        elif code == TONE_WRITE:
            enabling = data >> 31 and not self.tones[address] >> 31
            if enabling and self.tone_count >= MAX_TONES:
                return TOO_MANY_TONES, 0, WORD_MASK
            self.tones[address] = data
        else:
            return DONE, self.tones[address], WORD_MASK
        return DONE, 0, WORD_MASK

    # Sample path and integration control

    def enabled_slots(self):
        """Emission indices of the enabled tones, in slot order."""
        bins = emission_bins(self.channels)
        return np.array([index for index in range(self.channels) if self.tones[bins[index]] >> 31],
                        dtype=np.int64)

    def control_pass(self, frames, stop):
        """Walk the frames through the integration control and collect integrations."""
        channels = self.channels
        settled_from = frames[0].start + SETTLING_FRAMES * channels if frames else 0
        finished = []
        current = None
        owner = []

        for frame in frames:
            if stop is not None and frame.start >= stop:
                stop = None
                if self.state == "running":
                    self.stop_pending = True
                else:
                    self.state = "disarmed"

            # Handle the 1PPS event that starts this frame
            realigned = frame.event == "off"
            if realigned:
                settled_from = frame.start + SETTLING_FRAMES * channels
            if frame.event is not None:
                if self.state == "aligning":
                    settled_from = frame.start + SETTLING_FRAMES * channels
                    self.state = "waiting"
                elif self.state == "waiting" and not realigned:
                    self.state = "running"
                elif self.state == "running" and realigned:
                    self.sticky |= STATUS_ALIGN_FAULT
                    faulted = owner[-1] if owner and owner[-1] is not None else current
                    if faulted is not None:
                        faulted.fault = True

            if self.state != "running":
                owner.append(None)
                continue

            # Add the frame to the running integration
            if current is None:
                self.bank ^= 1
                current = Integration(self.sequence, self.bank, self.integration_frames,
                                      self.tone_count)
                self.sequence = (self.sequence + 1) % 256
            current.frames.append(frame)
            owner.append(current)
            if frame.start < settled_from:
                current.unsettled = True
            if len(current.frames) == current.frame_count:
                finished.append(current)
                current = None
                if self.stop_pending:
                    self.stop_pending = False
                    self.state = "disarmed"
        return finished

    def swap_settings(self, count, swap_changes):
        """Whether each sample enters the filter with i and q exchanged, and where either can apply."""
        swapped = np.full(count, bool(self.control & SWAP_IQ))
        undecided = np.zeros(count, dtype=bool)
        for first, last, value in sorted(swap_changes):
            if not 0 <= first <= last <= count:
                raise ModelError(f"swap_iq change from sample {first} to {last} is outside the run")
            swapped[last:] = bool(value)
            undecided[first:last] = True
        return swapped, undecided

    def run(self, samples, pps, stop=None, position_zero=0, swap_changes=()):
        """Run a sample stream with its 1PPS reference samples; return the finished integrations.

        samples holds (i, q) pairs as read at the elastic buffer read port.
        position_zero is any sample at position 0 of the free-running frame
        counter, and stop the sample from which a STOP applies.

        Each entry of swap_changes is a write of CONTROL.swap_iq during the run,
        as (first, last, value): samples before first keep the setting that
        CONTROL holds now, samples from last on take value, and the samples in
        between may enter the filter in either orientation. The write itself
        goes to command() as usual.
        """
        channels = self.channels
        samples = np.asarray(samples, dtype=np.int64)
        swapped, undecided = self.swap_settings(len(samples), swap_changes)

        # Exchange i and q ahead of the filter
        sample_i = np.where(swapped, samples[:, 1], samples[:, 0])
        sample_q = np.where(swapped, samples[:, 0], samples[:, 1])
        frames = frame_timeline(len(samples), pps, channels, position_zero)
        integrations = self.control_pass(frames, stop)

        indices = self.enabled_slots()
        increments = [self.tones[bin_] & 0x7FFFFFFF for bin_ in emission_bins(channels)[indices]]
        phases, knowns = frame_phases(frames, increments)
        row = {id(frame): number for number, frame in enumerate(frames)}

        for integration in integrations:
            tone_count = integration.tone_count
            if not integration.truncated:
                integration.writes = tone_count * integration.frame_count
            if integration.invalid:
                continue

            # Leave the values open where a frame's filter history spans a swap_iq write
            starts = [frame.start for frame in integration.frames]
            if any(undecided[max(start - 3 * channels, 0):start + channels].any() for start in starts):
                integration.mixed = True
                continue

            # Filter, transform and rotate every frame of the integration
            rows = [row[id(frame)] for frame in integration.frames]
            if not knowns[rows].all():
                raise ModelError(f"integration {integration.sequence} uses an undefined NCO phase")
            if any(word is None for word in self.coefficients):
                raise ModelError("coefficient table not written")
            real, imag = fir_frames(sample_i, sample_q, self.coefficients, starts, channels)
            real, imag = fft_fixed(real, imag, channels)
            real, imag = rotate(real[:, indices], imag[:, indices], phases[rows])

            # Accumulate with 48-bit wrap
            modulus = 1 << ACCUMULATOR_BITS
            integration.values = list(zip((real.sum(axis=0) % modulus).tolist(),
                                          (imag.sum(axis=0) % modulus).tolist()))
        return integrations


# Packets

def command_packet(code, address=0, data=None):
    words = [(code << 28) | (address & 0xFFFF)]
    if data is not None:
        words.append(data & WORD_MASK)
    return words


def response_packet(code, status, address, read=0, mask=WORD_MASK):
    first = (RESPONSE_TYPE << 28) | (code << 24) | (status << 16) | address
    return [Word(first, WORD_MASK, 0), Word(read & mask, mask, 1)]


def parse_response(words):
    first, second = words
    return {"type": first >> 28, "code": (first >> 24) & 0xF, "status": (first >> 16) & 0xFF,
            "address": first & 0xFFFF, "data": second}


def result_packet(integration, channels):
    """Result packet of a finished integration; undefined bits have a zero mask."""
    tone_count = integration.tone_count
    header = ((RESULT_TYPE << 28) | (int(integration.invalid) << 27) | (int(integration.fault) << 26)
              | (int(integration.recentre) << 25) | (min(integration.dropped, 255) << 16)
              | (tone_count << 8) | (integration.sequence & 0xFF))
    words = [Word(header, WORD_MASK, 0), Word(integration.frame_count, WORD_MASK, 0)]
    if integration.writes is None:
        words.append(Word(0, 0, 0))
    else:
        words.append(Word(integration.writes & WORD_MASK, WORD_MASK, 0))
    if integration.latency is None:
        words.append(Word(channels << 16, 0xFFFF0000, 0))
    else:
        words.append(Word((channels << 16) | integration.latency, WORD_MASK, 0))

    # Pack three words per slot
    for slot in range(tone_count):
        if integration.values is None:
            words.extend([Word(0, 0, 0)] * 3)
            continue
        real, imag = integration.values[slot]
        words.append(Word(real & WORD_MASK, WORD_MASK, 0))
        words.append(Word(((imag & 0xFFFF) << 16) | (real >> 32), WORD_MASK, 0))
        words.append(Word(imag >> 16, WORD_MASK, 0))

    trailer = (TRAILER_TYPE << 28) | (1 << 27) | len(words)
    words.append(Word(trailer, WORD_MASK, 1))
    return words


def parse_result(words):
    header, frames, writes, info = words[:4]
    trailer = words[-1]
    tone_count = (header >> 8) & 0xFF
    values = []
    for slot in range(tone_count):
        low, middle, high = words[4 + 3 * slot:7 + 3 * slot]
        real = ((middle & 0xFFFF) << 32) | low
        imag = (high << 16) | (middle >> 16)
        values.append((real, imag))
    return {"type": header >> 28, "invalid": (header >> 27) & 1, "fault": (header >> 26) & 1,
            "recentre": (header >> 25) & 1, "dropped": (header >> 16) & 0xFF,
            "tone_count": tone_count, "sequence": header & 0xFF,
            "frame_count": frames & 0xFFFFFF, "writes": writes, "channels": info >> 16,
            "latency": info & 0xFFFF, "values": values, "trailer_type": trailer >> 28,
            "complete": (trailer >> 27) & 1, "overrun": (trailer >> 26) & 1,
            "aborted": (trailer >> 25) & 1, "count": trailer & 0xFFFF}
