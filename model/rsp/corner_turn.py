# ============================================================================
# corner_turn.py : corner-turn writer, half ownership and reader
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

UNKNOWN = -1                      # SRAM or header word not written since power-up

KIND_HEADER = 0
KIND_SAMPLE = 1
KIND_END = 2

STREAM_ORDER = (0, 2, 1, 3)       # H1, H2, V1, V2 within a gate on the corner-turn stream

EMPTY, WRITER, FULL, READER = range(4)

FLAG_GAP = 1 << 0
FLAG_BURST = 1 << 1
FLAG_TRIP2 = 1 << 2
FLAG_TRIP1 = 1 << 3
FLAG_AFC = 1 << 4
FLAG_OVERRANGE = 1 << 5

WORD_MASK = (1 << 36) - 1


def sram_address(half, stream, gate, pulse):
    return (half << 19) | (stream << 17) | (gate << 6) | pulse


def header_address(half, pulse, word):
    return (half << 8) | (pulse << 2) | word


@dataclass
class Tap:
    word: int
    stream: int
    gate: int
    pulse: int
    dwell: int
    pulse_end: bool


@dataclass
class Descriptor:
    number: int
    gate_count_m1: int
    length_m1: int
    azimuth: int
    elevation: int
    flags: int


@dataclass
class CtDwell:
    """One dwell as the reader sends it."""
    half: int
    descriptor: Descriptor
    stream: np.ndarray            # [entry] x (kind, gate, stream, pulse, data)

    @property
    def headers(self):
        """Header words [pulse][word] of the dwell."""
        rows = self.stream[self.stream[:, 0] == KIND_HEADER]
        return rows[:, 4].reshape(-1, 4)

    def samples(self):
        """Samples as I and Q arrays [stream][pulse][gate], stream order H1, V1, H2, V2."""
        rows = self.stream[self.stream[:, 0] == KIND_SAMPLE]
        gates = self.descriptor.gate_count_m1 + 1
        pulses = self.descriptor.length_m1 + 1
        data = np.full((4, pulses, gates), UNKNOWN, np.int64)
        data[rows[:, 2], rows[:, 3], rows[:, 1]] = rows[:, 4]
        if np.any(data == UNKNOWN):
            raise ValueError("dwell reads SRAM words that were never written")
        return unpack18(data >> 18), unpack18(data)


def unpack18(value):
    value = np.asarray(value, np.int64) & 0x3FFFF
    return np.where(value >= 1 << 17, value - (1 << 18), value)


# ============================================================================
# Writer and ownership
# ============================================================================

SEEK, HEADER, SAMPLES = range(3)


class CornerTurn:
    """ct_memory from the sample FIFO output to the corner-turn stream.

    Words are taken one at a time in FIFO order, with the FIFO lost flag.
    The reader runs only when read() is called and then sends a whole
    dwell, so a read is never cut by a claim here.
    """

    def __init__(self):
        self.sram = np.full(1 << 20, UNKNOWN, np.int64)
        self.header = np.full(1 << 9, UNKNOWN, np.int64)
        self.backend_reset()

    def backend_reset(self):
        self.owner = [EMPTY, EMPTY]
        self.write_half = 0
        self.next_half = 0
        self.gap = False
        self.state = SEEK
        self.writing = False
        self.half = 0
        self.dwell = 0
        self.pulse = 0
        self.length_m1 = 0
        self.gates_m1 = 0
        self.header_word = 0
        self.stream = 0
        self.gate = 0
        self.taps = []
        self.partial_pulses = 0
        self.overruns = 0
        self.dwells_written = 0
        self.dwells_read = 0

    # ------------------------------------------------------------------------
    # Ownership events
    # ------------------------------------------------------------------------

    def _cut(self):
        if self.state in (HEADER, SAMPLES):
            self.partial_pulses = (self.partial_pulses + 1) & 0xFFFF
        self.owner[self.write_half] = EMPTY
        self.next_half = self.write_half
        self.gap = True
        self.writing = False
        self.state = SEEK

    def _claim(self):
        target = self.next_half
        if self.owner[target] in (FULL, READER):
            self.overruns = (self.overruns + 1) & 0xFFFF
            self.gap = True
        self.owner[target] = WRITER
        self.write_half = target
        return target

    def _complete(self):
        self.owner[self.write_half] = FULL
        self.next_half = 1 - self.write_half
        self.dwells_written = (self.dwells_written + 1) & 0xFFFF

    def sample_reset(self):
        """Sample-domain reset: the FIFO is emptied and the open dwell is cut."""
        if self.writing:
            self._cut()
        self.state = SEEK
        self.writing = False

    # ------------------------------------------------------------------------
    # Writer
    # ------------------------------------------------------------------------

    def push(self, word, lost=False):
        word = int(word)
        start = bool(word >> 37 & 1)
        is_header = bool(word >> 36 & 1)
        data = word & WORD_MASK
        word_dwell = data >> 20 & 0xFFFF
        word_pulse = data >> 14 & 0x3F
        word_length_m1 = data >> 8 & 0x3F
        dwell_start = start and word_pulse == 0
        continues = (self.state == SEEK and self.pulse != self.length_m1 and not lost
                     and word_dwell == self.dwell and word_pulse == (self.pulse + 1) & 0x3F
                     and word_length_m1 == self.length_m1)

        # Any word that does not continue the open dwell exactly cuts it.
        cut = False
        if self.writing:
            if start:
                cut = dwell_start or not continues
            elif self.state == HEADER:
                cut = not is_header or (self.header_word == 1 and self.pulse != 0
                                        and (data >> 25 & 0x7FF) != self.gates_m1)
            elif self.state == SAMPLES:
                cut = is_header
            else:
                cut = True
        if cut:
            self._cut()

        if dwell_start or (start and continues and self.writing and not cut):
            if dwell_start:
                self.half = self._claim()
                self.dwell = word_dwell
                self.length_m1 = word_length_m1
            self.writing = True
            self.state = HEADER
            self.pulse = word_pulse
            self.header_word = 1
            self.stream = 0
            self.gate = 0
            self.header[header_address(self.half, word_pulse, 0)] = data
            return
        if cut or not self.writing:
            return

        if self.state == HEADER:
            self.header[header_address(self.half, self.pulse, self.header_word)] = data
            if self.header_word == 1:
                self.gates_m1 = data >> 25 & 0x7FF
            if self.header_word == 3:
                self.state = SAMPLES
            self.header_word = (self.header_word + 1) & 3
        elif self.state == SAMPLES:
            complete = self.stream == 3 and self.gate == self.gates_m1
            self.sram[sram_address(self.half, self.stream, self.gate, self.pulse)] = data
            self.taps.append(Tap(data, self.stream, self.gate, self.pulse, self.dwell, complete))
            if self.stream == 3:
                self.gate += 1
            self.stream = (self.stream + 1) & 3
            if complete:
                self.state = SEEK
                if self.pulse == self.length_m1:
                    self.writing = False
                    self._complete()

    def push_words(self, words, lost=None):
        for index, word in enumerate(words):
            self.push(word, bool(lost[index]) if lost is not None else False)

    # ------------------------------------------------------------------------
    # Reader
    # ------------------------------------------------------------------------

    def offer(self):
        half = 1 - self.next_half
        return half if self.owner[half] == FULL else None

    def read(self):
        """Take the offered half, if any, and send the whole dwell."""
        half = self.offer()
        if half is None:
            return None
        self.owner[half] = READER
        gap = self.gap
        self.gap = False

        settings = [self.header[header_address(half, 0, word)] for word in (0, 1, 3)]
        if UNKNOWN in settings:
            raise ValueError("pulse-0 header of the offered half was never written")
        word0, word1, word3 = (int(value) for value in settings)
        length_m1 = word0 >> 8 & 0x3F
        gates_m1 = word1 >> 25 & 0x7FF
        pulses = length_m1 + 1

        # headers of every pulse, then per gate H1, H2, V1, V2 over the pulses
        headers = [[KIND_HEADER, 0, word, pulse, self.header[header_address(half, pulse, word)]]
                   for pulse in range(pulses) for word in range(4)]
        gate, position, pulse = np.meshgrid(np.arange(gates_m1 + 1), np.arange(4), np.arange(pulses),
                                            indexing="ij")
        stream = np.array(STREAM_ORDER)[position.reshape(-1)]
        gate = gate.reshape(-1)
        pulse = pulse.reshape(-1)
        data = self.sram[(half << 19) | (stream << 17) | (gate << 6) | pulse]
        samples = np.stack([np.full(len(gate), KIND_SAMPLE), gate, stream, pulse, data], axis=1)
        end = np.array([[KIND_END, 0, 0, 0, 0]])
        entries = np.concatenate([np.array(headers, np.int64).reshape(-1, 5), samples, end])

        flags = FLAG_GAP if gap else 0
        for pulse in range(pulses):
            word = self.header[header_address(half, pulse, 1)]
            if word == UNKNOWN:
                raise ValueError(f"header of pulse {pulse} of the offered half was never written")
            flags |= 0 if word >> 2 & 1 else FLAG_BURST
            flags |= 0 if word >> 3 & 1 else FLAG_TRIP2
            flags |= 0 if word >> 4 & 1 else FLAG_TRIP1
            flags |= FLAG_AFC if word >> 1 & 1 else 0
            flags |= FLAG_OVERRANGE if word & 1 else 0
        descriptor = Descriptor(word0 >> 20 & 0xFFFF, gates_m1, length_m1,
                                word3 >> 20 & 0xFFFF, word3 >> 4 & 0xFFFF, flags)

        self.owner[half] = EMPTY
        self.dwells_read = (self.dwells_read + 1) & 0xFFFF
        return CtDwell(half, descriptor, entries)

    def read_all(self):
        dwells = []
        while True:
            dwell = self.read()
            if dwell is None:
                return dwells
            dwells.append(dwell)
