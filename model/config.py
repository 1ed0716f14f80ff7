from dataclasses import dataclass

READ = 0x01
WRITE = 0x02

OK = 0x00
UNKNOWN_OPCODE = 0x01
BAD_LENGTH = 0x02
BAD_KEEP = 0x03
UNMAPPED = 0x04
READ_ONLY = 0x05

FULL_KEEP = 0xF
RESPONSE_KEEP = 0x01FF
RESPONSE_DEST = 4
COUNTER_MASK = 0xFFFF
ID_VALUE = 0x4B460100

PORT_COUNTERS = ("CODEWORDS", "FAILED", "CORRECTED", "ERASURES", "RESYNCS", "DROPPED", "UP_DISCARDED", "UP_MALFORMED")


@dataclass(frozen=True)
class Register:
    name: str
    access: str
    mask: int


def register_map():
    registers = {
        0x000: Register("ID", "ro", 0xFFFFFFFF),
        0x001: Register("CONTROL", "rw", 0x00000FFF),
        0x002: Register("AGE_LIMIT", "rw", 0x0000000F),
        0x003: Register("SCRATCH", "rw", 0xFFFFFFFF),
        0x008: Register("CFG_MALFORMED", "counter", COUNTER_MASK),
        0x009: Register("CFG_DISCARDED", "counter", COUNTER_MASK),
        0x00A: Register("TDEST_INVALID", "counter", COUNTER_MASK),
    }
    for port in range(4):
        for offset, name in enumerate(PORT_COUNTERS):
            registers[0x010 + 0x10 * port + offset] = Register("%s_%d" % (name, port), "counter", COUNTER_MASK)
    return registers


REGISTERS = register_map()
ADDRESSES = {register.name: address for address, register in REGISTERS.items()}


@dataclass(frozen=True)
class Beat:
    data: int
    keep: int = FULL_KEEP
    last: bool = False


@dataclass(frozen=True)
class Response:
    header: int
    data: int
    status: int

    @property
    def tdata(self):
        return self.header | (self.data << 32) | (self.status << 64)


def request_words(opcode, address, tag=0, data=None):
    header = (opcode << 24) | (tag << 16) | address
    if data is None:
        return [Beat(header, FULL_KEEP, True)]
    return [Beat(header), Beat(data, FULL_KEEP, True)]


class ConfigEngine:

    def __init__(self, age_max):
        self.age_max = age_max
        self.reset()

    def reset(self):
        self.values = {address: 0 for address in REGISTERS}
        self.values[ADDRESSES["ID"]] = ID_VALUE
        self.values[ADDRESSES["CONTROL"]] = 0x00000FFF
        self.values[ADDRESSES["AGE_LIMIT"]] = self.age_max

    def read(self, address):
        return self.values[address]

    def value(self, name):
        return self.values[ADDRESSES[name]]

    def increment(self, name, amount=1):
        address = ADDRESSES[name]
        self.values[address] = (self.values[address] + amount) & COUNTER_MASK

    def store(self, address, data, increment=0):
        """Write as the register does and return the value now held.

        A counter written in the cycle of an increment keeps the increment.
        AGE_LIMIT takes the whole word and clamps it to AGE_MAX.
        """
        register = REGISTERS[address]
        if register.access == "counter":
            value = (data + increment) & COUNTER_MASK
        elif register.name == "AGE_LIMIT":
            value = min(data, self.age_max)
        else:
            value = data & register.mask
        self.values[address] = value
        return value

    def check(self, beats):
        header = beats[0].data
        opcode = (header >> 24) & 0xFF
        address = header & 0xFFFF
        expected_length = 2 if opcode == WRITE else 1

        if any(beat.keep != FULL_KEEP for beat in beats):
            return BAD_KEEP
        if len(beats) != expected_length:
            return BAD_LENGTH
        if opcode not in (READ, WRITE):
            return UNKNOWN_OPCODE
        if address not in REGISTERS:
            return UNMAPPED
        if opcode == WRITE and REGISTERS[address].access == "ro":
            return READ_ONLY
        return OK

    def request(self, beats, increment=0):
        """Execute one configuration packet, up to TLAST, and return its response.

        increment is what the addressed counter gains in the cycle the request
        executes. Any status other than OK counts in CFG_MALFORMED.
        """
        header = beats[0].data
        status = self.check(beats)
        address = header & 0xFFFF
        opcode = (header >> 24) & 0xFF

        if status != OK:
            self.increment("CFG_MALFORMED")
            return Response(header, 0, status)
        if opcode == READ:
            data = self.values[address]
            if increment:
                self.increment(REGISTERS[address].name, increment)
            return Response(header, data, OK)
        return Response(header, self.store(address, beats[1].data, increment), OK)

    def count_codeword(self, port, failed, corrected, erasures):
        self.increment("CODEWORDS_%d" % port)
        self.increment("FAILED_%d" % port, int(failed))
        self.increment("CORRECTED_%d" % port, corrected)
        self.increment("ERASURES_%d" % port, min(erasures, 31))


def route(host_packets):
    """Split host packets by the TDEST of their first beat.

    Returns per-port word lists, configuration packets and the TDEST_INVALID
    count. Each host packet is (tdest, beats).
    """
    ports = {port: [] for port in range(4)}
    requests = []
    invalid = 0
    for tdest, beats in host_packets:
        if tdest < 4:
            ports[tdest].extend(beats)
        elif tdest == RESPONSE_DEST:
            requests.append(beats)
        else:
            invalid += 1
    return ports, requests, invalid
