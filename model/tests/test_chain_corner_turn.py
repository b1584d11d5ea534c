# ============================================================================
# test_chain_corner_turn.py : corner-turn writer, ownership and reader
# ============================================================================

import pytest

from rsp import corner_turn as ct
from rsp.recoherence import header_words, sample_word

GATES = 12
PULSES = 16


def header(dwell, pulse, gates=GATES, pulses=PULSES, **flags):
    fields = dict(dwell_number=dwell, pulse_number=pulse, dwell_length_m1=pulses - 1, decimation=10,
                  gate_count_m1=gates - 1, prt=3000, trip1_valid=True, trip2_valid=True,
                  burst_valid=True, afc_step=False, overrange=False, burst_phase=(37 * pulse) & 0xFFFF,
                  phase_difference=(1000 + pulse) & 0xFFFF, azimuth=0x1234 + dwell, elevation=0x0E38)
    fields.update(flags)
    return [int(w) for w in header_words(fields)]


def value(dwell, pulse, gate, stream):
    """Distinct 18-bit I and Q for every sample of the test."""
    return (dwell << 13 | pulse << 7 | gate, -(stream << 11 | gate << 4 | dwell) - 1)


def pulse_words(dwell, pulse, gates=GATES, pulses=PULSES, **flags):
    words = header(dwell, pulse, gates, pulses, **flags)
    for gate in range(gates):
        for stream in range(4):
            i, q = value(dwell, pulse, gate, stream)
            words.append(int(sample_word(i, q)))
    return words


def dwell_words(dwell, pulses=PULSES, gates=GATES):
    return [w for pulse in range(pulses) for w in pulse_words(dwell, pulse, gates, pulses)]


def push(turn, words):
    for word in words:
        turn.push(word)


# ============================================================================
# Reordering
# ============================================================================

def test_two_dwells_land_on_the_sram_map():
    turn = ct.CornerTurn()
    dwells = []
    for number in (0, 1):
        push(turn, dwell_words(number))
        dwells.append(turn.read())
    assert [d.half for d in dwells] == [0, 1]

    for number, dwell in enumerate(dwells):
        # every sample at {half, stream, gate, pulse}, every header at {half, pulse, word}
        for pulse in range(PULSES):
            expected = header(number, pulse)
            for word in range(4):
                assert turn.header[ct.header_address(number, pulse, word)] == expected[word] & ct.WORD_MASK
            for gate in range(GATES):
                for stream in range(4):
                    address = number << 19 | stream << 17 | gate << 6 | pulse
                    assert turn.sram[address] == int(sample_word(*value(number, pulse, gate, stream)))

        # corner-turn stream: headers of every pulse, then per gate H1, H2, V1, V2 over the pulses
        rows = dwell.stream
        assert len(rows) == 4 * PULSES + 4 * GATES * PULSES + 1
        for index in range(4 * PULSES):
            pulse, word = divmod(index, 4)
            assert list(rows[index][:4]) == [ct.KIND_HEADER, 0, word, pulse]
            assert rows[index][4] == header(number, pulse)[word] & ct.WORD_MASK
        index = 4 * PULSES
        for gate in range(GATES):
            for stream in (0, 2, 1, 3):
                for pulse in range(PULSES):
                    kind, row_gate, row_stream, row_pulse, data = rows[index]
                    assert (kind, row_gate, row_stream, row_pulse) == (ct.KIND_SAMPLE, gate, stream, pulse)
                    assert data == int(sample_word(*value(number, pulse, gate, stream)))
                    index += 1
        assert list(rows[-1]) == [ct.KIND_END, 0, 0, 0, 0]

        descriptor = dwell.descriptor
        assert (descriptor.number, descriptor.gate_count_m1, descriptor.length_m1) == (number, GATES - 1, PULSES - 1)
        assert (descriptor.azimuth, descriptor.elevation, descriptor.flags) == (0x1234 + number, 0x0E38, 0)

        i, q = dwell.samples()
        assert (i[2, 5, 7], q[2, 5, 7]) == value(number, 5, 7, 2)

    assert (turn.dwells_written, turn.dwells_read, turn.partial_pulses, turn.overruns) == (2, 2, 0, 0)


def test_tap_follows_the_writes():
    turn = ct.CornerTurn()
    push(turn, dwell_words(0))
    assert len(turn.taps) == 4 * GATES * PULSES
    ends = [t for t in turn.taps if t.pulse_end]
    assert len(ends) == PULSES
    assert all((t.stream, t.gate) == (3, GATES - 1) for t in ends)
    first = turn.taps[0]
    assert (first.stream, first.gate, first.pulse, first.dwell) == (0, 0, 0, 0)


def test_descriptor_flags_gather_every_pulse():
    turn = ct.CornerTurn()
    words = []
    for pulse in range(PULSES):
        flags = {}
        if pulse == 0:
            flags["trip2_valid"] = False
        if pulse == 3:
            flags.update(afc_step=True)
        if pulse == 9:
            flags.update(overrange=True, burst_valid=False)
        words += pulse_words(0, pulse, **flags)
    push(turn, words)
    flags = turn.read().descriptor.flags
    assert flags == ct.FLAG_TRIP2 | ct.FLAG_AFC | ct.FLAG_OVERRANGE | ct.FLAG_BURST


# ============================================================================
# Broken sequences
# ============================================================================

def test_partial_pulse_drops_the_dwell_whole():
    turn = ct.CornerTurn()
    words = dwell_words(0)
    per_pulse = 4 + 4 * GATES
    cut = 6 * per_pulse + 4 + 17            # pulse 6 stops inside gate 4
    push(turn, words[:cut] + words[7 * per_pulse:])
    assert turn.partial_pulses == 1
    assert turn.read() is None               # nothing is handed to the reader
    assert turn.dwells_written == 0
    assert not [t for t in turn.taps if t.pulse == 6 and t.pulse_end]
    assert max(t.pulse for t in turn.taps) == 6

    # the next dwell takes the same half and reports the gap
    push(turn, dwell_words(1))
    dwell = turn.read()
    assert dwell.half == 0
    assert dwell.descriptor.number == 1
    assert dwell.descriptor.flags == ct.FLAG_GAP
    push(turn, dwell_words(2))
    assert turn.read().descriptor.flags == 0


@pytest.mark.parametrize("fault", ["lost", "skip", "gates", "header", "sample", "reset"])
def test_cut_dwells(fault):
    turn = ct.CornerTurn()
    words = dwell_words(0)
    per_pulse = 4 + 4 * GATES
    start = 5 * per_pulse
    if fault == "skip":
        words = words[:start] + words[start + per_pulse:]
    elif fault == "gates":
        words[start + 1] = header(0, 5, gates=GATES - 1)[1]
    elif fault == "header":
        words.insert(start + 10, header(0, 5)[2])
    elif fault == "sample":
        words.insert(start + 2, int(sample_word(1, 1)))
    for index, word in enumerate(words):
        if fault == "reset" and index == start + 3:
            turn.sample_reset()
        turn.push(word, index == start and fault == "lost")
    assert turn.read() is None
    assert turn.dwells_written == 0
    assert turn.gap


def test_claim_wins_over_an_unread_dwell():
    turn = ct.CornerTurn()
    for number in range(3):
        push(turn, dwell_words(number))
    assert turn.overruns == 1
    dwell = turn.read()
    assert dwell.descriptor.number == 2
    assert dwell.half == 0
    assert dwell.descriptor.flags & ct.FLAG_GAP
    assert turn.read() is None                # dwell 1 was offered but never taken


def test_backend_reset_frees_both_halves():
    turn = ct.CornerTurn()
    push(turn, dwell_words(0))
    push(turn, dwell_words(1)[:100])
    turn.backend_reset()
    assert turn.read() is None
    assert (turn.dwells_written, turn.partial_pulses) == (0, 0)
    push(turn, dwell_words(2))
    dwell = turn.read()
    assert (dwell.half, dwell.descriptor.number, dwell.descriptor.flags) == (0, 2, 0)
