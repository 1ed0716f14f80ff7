from dataclasses import dataclass

IDLE = 0
FIRST = 1
MIDDLE = 2
LAST = 3

MIN_PACKET = 2
MAX_PACKET = 1024
DATA_SYMBOLS = 240


def symbol(kind, byte=0):
    return (kind << 8) | (byte & 0xFF)


def kind_of(value):
    return (value >> 8) & 0x3


def byte_of(value):
    return value & 0xFF


def packet_symbols(data):
    """Type a packet of two or more bytes as sent, with no length check."""
    if len(data) < 2:
        raise ValueError("a packet has at least two bytes")
    kinds = [FIRST] + [MIDDLE] * (len(data) - 2) + [LAST]
    return [symbol(kind, byte) for kind, byte in zip(kinds, data)]


@dataclass(frozen=True)
class Event:
    """One dn_* cycle. An abort marker has valid 0, last 1 and error 1."""
    valid: bool
    data: int
    first: bool
    last: bool
    error: bool

    @property
    def is_abort(self):
        return not self.valid and self.last


ABORT = Event(False, 0, False, True, True)


class Delineator:

    def __init__(self):
        self.open = False
        self.count = 0
        self.stray = 0

    def codeword(self, data_symbols, failed=False, good=True):
        """Delineate the 240 data symbols of one codeword and return its events."""
        events = []
        if not good:
            if self.open:
                events.append(ABORT)
                self.open = False
            return events
        for value in data_symbols:
            event = self.symbol(value, failed)
            if event is not None:
                events.append(event)
        return events

    def symbol(self, value, error=False):
        kind = kind_of(value)
        byte = byte_of(value)

        if not self.open:
            if kind == FIRST:
                self.open = True
                self.count = 1
                return Event(True, byte, True, False, error)
            if kind != IDLE:
                self.stray += 1
            return None

        if kind == FIRST:
            self.count = 1
            return Event(True, byte, True, False, error)
        if kind == IDLE or self.count == MAX_PACKET:
            self.open = False
            return ABORT

        self.count += 1
        if kind == LAST:
            self.open = False
            return Event(True, byte, False, True, error)
        return Event(True, byte, False, False, error)


def delineate(codewords):
    """Events for a list of (data symbols, failed, good) in received order."""
    delineator = Delineator()
    events = []
    for data_symbols, failed, good in codewords:
        events.extend(delineator.codeword(data_symbols, failed, good))
    return events
