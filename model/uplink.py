from model import framing
from model import rs
from model.config import Beat

IDLE_SYMBOL = framing.symbol(framing.IDLE)


def split_packets(words):
    """Group up_* words into packets at up_last. Trailing words without up_last stay out."""
    packets = []
    current = []
    for word in words:
        current.append(word)
        if word.last:
            packets.append(current)
            current = []
    return packets


def packet_bytes(words):
    """Bytes of one packet, byte i of a word in bits 8i+7:8i, null bytes skipped."""
    data = []
    for word in words:
        for lane in range(4):
            if (word.keep >> lane) & 1:
                data.append((word.data >> (8 * lane)) & 0xFF)
    return data


def frame(words):
    """Data symbols for the framer and the UP_MALFORMED count.

    A packet of fewer than two bytes is dropped. A longer packet than 1024
    bytes sends its 1024th byte as last and drops the rest.
    """
    symbols = []
    malformed = 0
    for packet in split_packets(words):
        data = packet_bytes(packet)
        if len(data) < framing.MIN_PACKET:
            malformed += 1
            continue
        if len(data) > framing.MAX_PACKET:
            malformed += 1
            data = data[:framing.MAX_PACKET]
        symbols.extend(framing.packet_symbols(data))
    return symbols, malformed


def transmit(words, leading_idles=0, codewords=None):
    """phy_tx_* stream as (frame flag, symbol), one entry a clk_qtr cycle.

    The stream starts with symbol 0 of a codeword. The framer is taken to
    have its next byte ready at every data slot once the first byte is, so
    idle symbols appear only before the first byte (leading_idles) and after
    the last.
    """
    symbols, _ = frame(words)
    symbols = [IDLE_SYMBOL] * leading_idles + symbols
    needed = -(-len(symbols) // rs.K)
    if codewords is None:
        codewords = max(1, needed)
    if codewords < needed:
        raise ValueError("%d codewords cannot carry %d symbols" % (codewords, len(symbols)))
    symbols += [IDLE_SYMBOL] * (codewords * rs.K - len(symbols))

    stream = []
    for index in range(codewords):
        codeword = rs.encode(symbols[index * rs.K:(index + 1) * rs.K])
        stream.extend((position == 0, value) for position, value in enumerate(codeword))
    return stream


def words_from_bytes(data):
    """Pack bytes into up_* words with all lanes valid, last on the final word."""
    words = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        value = 0
        for lane, byte in enumerate(chunk):
            value |= byte << (8 * lane)
        words.append(Beat(value, (1 << len(chunk)) - 1, False))
    if not words:
        words.append(Beat(0, 0, False))
    words[-1] = Beat(words[-1].data, words[-1].keep, True)
    return words
