# ============================================================================
# packets.py : product and time-series packets as Ethernet frames
# ============================================================================

import zlib
from dataclasses import dataclass

PRODUCT_TYPE = 0x5052
SERIES_TYPE = 0x5453
RECORDS_PER_PACKET = 64
SAMPLES_PER_PACKET = 288
MIN_FRAME = 60                    # without the FCS


@dataclass
class Station:
    mac: int = 0x020000525350
    ip: int = 0xC0A80164
    host_port: int = 21075
    product_mac: int = 0xFFFFFFFFFFFF
    product_ip: int = 0xC0A80101
    product_port: int = 21076
    series_mac: int = 0xFFFFFFFFFFFF
    series_ip: int = 0xC0A80101
    series_port: int = 21077


@dataclass
class OutputSettings:
    """OUTPUT_CONTROL and SERIES_GATES of the back-end domain."""
    product_enable: bool = True
    series_enable: bool = False
    stream_mask: int = 0xF
    gate_first: int = 0
    gate_last: int = 2047

    def control_word(self):
        return int(self.product_enable) | int(self.series_enable) << 1 | (self.stream_mask & 0xF) << 4

    def gates_word(self):
        return (self.gate_first & 0x7FF) | (self.gate_last & 0x7FF) << 16


def be(value, size):
    return int(value & ((1 << (8 * size)) - 1)).to_bytes(size, "big")


# ============================================================================
# UDP payloads
# ============================================================================

def product_payload(descriptor, trip, first_gate, records, sequence):
    """records: [record][8] fields, any sign, packed big-endian."""
    header = (be(PRODUCT_TYPE, 2) + be(descriptor.number, 2) + be(descriptor.flags, 1) + be(trip, 1)
              + be(first_gate, 2) + be(len(records), 2) + be(descriptor.azimuth, 2)
              + be(descriptor.elevation, 2) + be(sequence, 2))
    body = b"".join(be(int(value), 2) for record in records for value in record)
    return header + body


def series_payload(dwell, pulse, mask, first_gate, words, dropped, sequence):
    header = (be(SERIES_TYPE, 2) + be(dwell, 2) + be(pulse, 1) + be(mask, 1) + be(first_gate, 2)
              + be(len(words), 2) + be(dropped, 2) + be(0, 2) + be(sequence, 2))
    return header + b"".join(be(int(word) & ((1 << 36) - 1), 5) for word in words)


# ============================================================================
# Formatters
# ============================================================================

def product_packets(dwells):
    """Payloads in send order from [(descriptor, records[gate][trip][8])].

    Records of a trip collect until 64 are held or the dwell's last record
    has been taken. At the end of a dwell trip 1 goes before trip 2.
    """
    payloads = []
    sequence = 0
    for descriptor, records in dwells:
        held = [[], []]
        first = [0, 0]

        def flush(trip):
            nonlocal sequence
            payloads.append(product_payload(descriptor, trip, first[trip], held[trip], sequence))
            sequence = (sequence + 1) & 0xFFFF
            held[trip] = []

        gates = len(records)
        for gate in range(gates):
            for trip in range(2):
                if not held[trip]:
                    first[trip] = gate
                held[trip].append(records[gate][trip])
                last = gate == gates - 1 and trip == 1
                if len(held[trip]) == RECORDS_PER_PACKET and not last:
                    flush(trip)
        for trip in range(2):
            if held[trip]:
                flush(trip)
    return payloads


def series_packets(taps, settings_of):
    """Payloads from the time-series tap.

    settings_of(dwell) gives the OutputSettings in force when the first
    sample of a pulse of that dwell is tapped. A pulse's packets close at
    288 samples, at its last sample, or when the tap moves to another pulse.
    """
    payloads = []
    sequence = 0
    open_packet = None
    current = None
    held = None

    def close():
        nonlocal sequence, open_packet
        dwell, pulse, mask, first, words = open_packet
        payloads.append(series_payload(dwell, pulse, mask, first, words, 0, sequence))
        sequence = (sequence + 1) & 0xFFFF
        open_packet = None

    for tap in taps:
        key = (tap.dwell, tap.pulse)
        if key != current:
            if open_packet is not None:
                close()
            current = key
            held = settings_of(tap.dwell)
        selected = (held.series_enable and held.stream_mask >> tap.stream & 1
                    and held.gate_first <= tap.gate <= held.gate_last)
        if selected:
            if open_packet is None:
                open_packet = (tap.dwell, tap.pulse, held.stream_mask, tap.gate, [])
            open_packet[4].append(tap.word)
            if len(open_packet[4]) == SAMPLES_PER_PACKET or tap.pulse_end:
                close()
        elif tap.pulse_end and open_packet is not None:
            close()
    if open_packet is not None:
        close()
    return payloads


# ============================================================================
# Frames
# ============================================================================

def ip_checksum(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(payload, destination_mac, destination_ip, destination_port, identification, station=None):
    """Frame from the destination MAC to the FCS, without preamble."""
    station = station or Station()
    udp_length = 8 + len(payload)
    ip = bytearray(be(0x4500, 2) + be(20 + udp_length, 2) + be(identification, 2) + be(0x4000, 2)
                   + be(0x4011, 2) + be(0, 2) + be(station.ip, 4) + be(destination_ip, 4))
    ip[10:12] = be(ip_checksum(bytes(ip)), 2)
    udp = be(station.host_port, 2) + be(destination_port, 2) + be(udp_length, 2) + be(0, 2)
    frame = be(destination_mac, 6) + be(station.mac, 6) + be(0x0800, 2) + bytes(ip) + udp + payload
    frame += bytes(max(0, MIN_FRAME - len(frame)))
    return frame + zlib.crc32(frame).to_bytes(4, "little")


def product_frame(payload, identification, station=None):
    station = station or Station()
    return udp_frame(payload, station.product_mac, station.product_ip, station.product_port,
                     identification, station)


def series_frame(payload, identification, station=None):
    station = station or Station()
    return udp_frame(payload, station.series_mac, station.series_ip, station.series_port,
                     identification, station)


def parse_frame(frame):
    """Check the FCS and IP checksum of a frame and return its UDP payload."""
    frame = bytes(frame)
    if zlib.crc32(frame[:-4]).to_bytes(4, "little") != frame[-4:]:
        raise ValueError("bad FCS")
    if ip_checksum(frame[14:34]) != 0:
        raise ValueError("bad IP header checksum")
    udp_length = int.from_bytes(frame[38:40], "big")
    return frame[42:34 + udp_length]
