# ============================================================================
# test_chain_packets.py : product and time-series packets and frames
# ============================================================================

import zlib

import numpy as np

from rsp import packets
from rsp.corner_turn import Descriptor, Tap


def descriptor():
    return Descriptor(number=0x0102, gate_count_m1=129, length_m1=63, azimuth=0xA0B0, elevation=0x0C0D, flags=0x15)


def test_ip_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert packets.ip_checksum(header) == 0xB861


def test_frame_layout():
    payload = bytes(range(10))
    frame = packets.product_frame(payload, identification=0x1234)
    assert len(frame) == 64                                 # padded to 60, then the FCS
    assert frame[0:6] == b"\xff" * 6
    assert frame[6:12] == bytes.fromhex("020000525350")
    assert frame[12:14] == b"\x08\x00"
    assert frame[14:24] == bytes.fromhex("4500") + (38).to_bytes(2, "big") + bytes.fromhex("123440004011")
    assert frame[26:34] == bytes.fromhex("c0a80164c0a80101")
    assert frame[34:42] == (21075).to_bytes(2, "big") + (21076).to_bytes(2, "big") + (18).to_bytes(2, "big") + b"\0\0"
    assert frame[42:52] == payload and frame[52:60] == bytes(8)
    assert frame[-4:] == zlib.crc32(frame[:-4]).to_bytes(4, "little")
    assert packets.parse_frame(frame) == payload


def test_product_packets_split_by_64_gates():
    gates = 130
    records = np.arange(gates * 2 * 8).reshape(gates, 2, 8) - 1000
    payloads = packets.product_packets([(descriptor(), records)])
    heads = [(p[5], int.from_bytes(p[6:8], "big"), int.from_bytes(p[8:10], "big"), int.from_bytes(p[14:16], "big"))
             for p in payloads]
    assert heads == [(0, 0, 64, 0), (1, 0, 64, 1), (0, 64, 64, 2), (1, 64, 64, 3), (0, 128, 2, 4), (1, 128, 2, 5)]
    first = payloads[2]
    assert first[:6] == bytes.fromhex("5052010215") + b"\0"
    assert first[10:14] == bytes.fromhex("a0b00c0d")
    assert len(first) == 16 + 64 * 16
    gate, trip = 64, 0
    field = [int.from_bytes(first[16 + 2 * k:18 + 2 * k], "big") for k in range(8)]
    assert field == [int(v) & 0xFFFF for v in records[gate][trip]]


def test_series_packets_select_and_split():
    taps = []
    gates = 100
    for pulse in range(2):
        for gate in range(gates):
            for stream in range(4):
                word = pulse << 30 | gate << 8 | stream
                taps.append(Tap(word, stream, gate, pulse, 7, stream == 3 and gate == gates - 1))
    settings = packets.OutputSettings(series_enable=True, stream_mask=0b1101, gate_first=2, gate_last=98)
    payloads = packets.series_packets(taps, lambda dwell: settings)
    counts = [int.from_bytes(p[8:10], "big") for p in payloads]
    assert counts == [288, 3, 288, 3]
    first_gates = [int.from_bytes(p[6:8], "big") for p in payloads]
    assert first_gates == [2, 98, 2, 98]
    assert [p[4] for p in payloads] == [0, 0, 1, 1]
    assert [int.from_bytes(p[14:16], "big") for p in payloads] == [0, 1, 2, 3]
    assert payloads[0][:6] == bytes.fromhex("54530007000d") and payloads[0][10:14] == b"\0" * 4
    samples = [int.from_bytes(payloads[0][16 + 5 * k:21 + 5 * k], "big") for k in range(4)]
    assert samples == [2 << 8 | 0, 2 << 8 | 2, 2 << 8 | 3, 3 << 8 | 0]
    off = packets.OutputSettings(series_enable=False)
    assert packets.series_packets(taps, lambda dwell: off) == []
