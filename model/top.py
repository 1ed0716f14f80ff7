from dataclasses import dataclass, field

BEAT_BYTES = 16
BUFFER_BEATS = 256
DESCRIPTORS = 16
PORTS = 4
SOURCES = PORTS + 1


@dataclass
class Packet:
    data: list = field(default_factory=list)
    user: bool = False
    cut: bool = False


def packets(events):
    """Output packets of one port from its dn_* events, in order.

    A dn_first while a packet is open and an abort marker both end the open
    packet as cut, with the error bit. A packet that ends on dn_last has the
    error bit when any of its bytes had dn_error. A packet still open at the
    end is left out, because nothing has left for it yet but whole beats.
    """
    result = []
    current = None
    for event in events:
        if event.is_abort:
            if current is not None:
                current.user = True
                current.cut = True
                result.append(current)
                current = None
            continue

        if event.first:
            if current is not None:
                current.user = True
                current.cut = True
                result.append(current)
            current = Packet()

        current.data.append(event.data)
        current.user = current.user or event.error
        if event.last:
            result.append(current)
            current = None
    return result


def output_lines(port_packets):
    """Lines of NAME.out.hex: bit 9 ends the packet, bit 8 its error bit, bits 7:0 byte."""
    lines = []
    for packet in port_packets:
        for index, byte in enumerate(packet.data):
            value = byte
            if index == len(packet.data) - 1:
                value |= 1 << 9
                if packet.user:
                    value |= 1 << 8
            lines.append(value)
    return lines


def user_bits(index, error):
    """TUSER with the end bit of byte index, and its error bit if error."""
    return (1 | int(error) << 1) << (2 * index)


def beats(packet):
    """Beats of one packet as (bytes, tkeep, tlast, tuser), full beats first.

    The packet's last byte has its end bit, and its error bit when the packet
    is flagged. An empty packet, left when a cut finds no byte pending, is one
    closing beat, whose 0x00 byte is not part of the packet.
    """
    if not packet.data:
        return [([0], 0x0001, True, user_bits(0, True))]
    result = []
    for start in range(0, len(packet.data), BEAT_BYTES):
        chunk = packet.data[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(packet.data)
        user = user_bits(len(chunk) - 1, packet.user) if last else 0
        result.append((chunk, (1 << len(chunk)) - 1, last, user))
    return result


def reassemble(transfers):
    """Packets of one TDEST as the bridge rebuilds them from (bytes, tkeep, tuser).

    Only bytes with their TKEEP bit count, and each byte ends a packet by its
    own end bit, so removed or inserted null bytes and packed transfers give
    the same packets. A closing beat's 0x00 stays in its packet, and bytes
    after the last end are left out.
    """
    result = []
    current = []
    for data, keep, user in transfers:
        for index, byte in enumerate(data):
            if not keep >> index & 1:
                continue
            current.append(byte)
            if user >> (2 * index) & 1:
                result.append(Packet(current, bool(user >> (2 * index + 1) & 1)))
                current = []
    return result


def blocked_buffer(port_packets, buffer_beats=BUFFER_BEATS, descriptors=DESCRIPTORS):
    """Packets that one port buffer keeps while m_axis_tready stays low, and DROPPED.

    Only the SRAM beats and the packet-end descriptors are counted. The beat
    register and the output register hold a little more in the hardware, so
    the hardware keeps at least what this returns.
    """
    kept = []
    dropped = 0
    beats_used = 0
    descriptors_used = 0
    for packet in port_packets:
        if descriptors_used == descriptors or beats_used == buffer_beats:
            dropped += 1
            continue
        needed = max(1, -(-len(packet.data) // BEAT_BYTES))
        room = buffer_beats - beats_used
        descriptors_used += 1
        if needed <= room:
            beats_used += needed
            kept.append(packet)
            continue
        beats_used += room
        dropped += 1
        kept.append(Packet(packet.data[:room * BEAT_BYTES], True, True))
    return kept, dropped


def round_robin(beats_held, sources=SOURCES):
    """Grant order by beat. Source 4 is the response queue.

    The pointer starts at port 0 and moves past each grant. Every source is
    taken to hold all its beats from the start, with m_axis_tready high.
    """
    remaining = list(beats_held)
    pointer = 0
    order = []
    while any(remaining):
        for offset in range(sources):
            source = (pointer + offset) % sources
            if remaining[source]:
                break
        order.append(source)
        remaining[source] -= 1
        pointer = (source + 1) % sources
    return order
