# ----------------------------------------------------------------------------
# spe_model.py: transaction-level reference model of the SYN-proxy engine
# ----------------------------------------------------------------------------

import argparse
import random
import statistics
import sys
from dataclasses import dataclass

MASK8 = 0xFF
MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Field layouts
# ----------------------------------------------------------------------------

TCP_FIELDS = {
    "kind":     (223, 222),
    "dir":      (221, 221),
    "spare":    (220, 220),
    "src_ip":   (219, 188),
    "dst_ip":   (187, 156),
    "src_port": (155, 140),
    "dst_port": (139, 124),
    "seq":      (123, 92),
    "ack":      (91, 60),
    "flags":    (59, 52),
    "window":   (51, 36),
    "checksum": (35, 20),
    "mss":      (19, 4),
    "wscale":   (3, 0),
}

CONFIG_FIELDS = {
    "kind":    (223, 222),
    "write":   (221, 221),
    "address": (207, 200),
    "data":    (31, 0),
}

RESULT_FIELDS = {
    "verdict":    (239, 236),
    "reason":     (235, 232),
    "slice":      (231, 229),
    "state":      (228, 227),
    "bank":       (226, 225),
    "window":     (224, 224),
    "descriptor": (223, 0),
}

EVENT_FIELDS = {
    "first":     (127, 127),
    "kind":      (126, 124),
    "slice":     (123, 121),
    "state":     (120, 119),
    "proxy_ws":  (118, 115),
    "server_ws": (114, 111),
    "age":       (110, 103),
    "client_ws": (102, 100),
    "key":       (95, 0),
    "offset":    (31, 0),
}

# Descriptor kinds
KIND_TCP = 0
KIND_CONFIG = 1

# TCP flags
FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10

# Verdicts
PASS = 0
SYNACK = 1
ADMIT = 2
DROP = 3
SPLICE = 4
HOLD = 5
INSTALL = 6
CONFIG = 7

# Reasons
REASON_NONE = 0
REASON_HASH = 1
REASON_EPOCH = 2
REASON_NO_KEY = 3
REASON_NO_FLOW = 4
REASON_FLAGS = 5
REASON_DISABLED = 6
REASON_KIND = 7
REASON_REFUSED = 8
REASON_ADDRESS = 9

# Flow states
STATE_NONE = 0
STATE_PENDING = 1
STATE_ESTABLISHED = 2

# Event kinds
EVENT_INSERT_FAILURE = 1
EVENT_EVICTION = 2
EVENT_EXPIRY = 3

# Option values when absent
WSCALE_ABSENT = 15
MSS_ABSENT = 0


def get_field(value, layout, name):
    msb, lsb = layout[name]
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def set_field(value, layout, name, field_value):
    msb, lsb = layout[name]
    mask = (1 << (msb - lsb + 1)) - 1
    if field_value & ~mask:
        raise ValueError(f"{name} = {field_value:#x} does not fit in [{msb}:{lsb}]")
    return (value & ~(mask << lsb)) | (field_value << lsb)


def pack(layout, **fields):
    value = 0
    for name, field_value in fields.items():
        value = set_field(value, layout, name, field_value)
    return value


def unpack(value, layout):
    return {name: get_field(value, layout, name) for name in layout}


def tcp_descriptor(**fields):
    """TCP descriptor with the options absent unless given."""
    fields.setdefault("mss", MSS_ABSENT)
    fields.setdefault("wscale", WSCALE_ABSENT)
    return pack(TCP_FIELDS, kind=KIND_TCP, **fields)


def config_descriptor(address, write=0, data=0):
    return pack(CONFIG_FIELDS, kind=KIND_CONFIG, write=write, address=address, data=data)


def flow_key(client_ip, server_ip, client_port, server_port):
    return (client_ip << 64) | (server_ip << 32) | (client_port << 16) | server_port


def split_flow_key(key):
    return (key >> 64 & MASK32, key >> 32 & MASK32, key >> 16 & MASK16, key & MASK16)


def descriptor_flow_key(fields):
    if fields["dir"] == 0:
        return flow_key(fields["src_ip"], fields["dst_ip"], fields["src_port"], fields["dst_port"])
    return flow_key(fields["dst_ip"], fields["src_ip"], fields["dst_port"], fields["src_port"])


# ----------------------------------------------------------------------------
# SipHash
# ----------------------------------------------------------------------------

SIP_CONSTANTS = (0x736F6D6570736575, 0x646F72616E646F6D, 0x6C7967656E657261, 0x7465646279746573)


def rotate_left(x, bits):
    return ((x << bits) | (x >> (64 - bits))) & MASK64


def sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = rotate_left(v1, 13) ^ v0
    v0 = rotate_left(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = rotate_left(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK64
    v3 = rotate_left(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK64
    v1 = rotate_left(v1, 17) ^ v2
    v2 = rotate_left(v2, 32)
    return v0, v1, v2, v3


def message_words(message):
    """Little-endian 64-bit words, the length byte in the top byte of the last."""
    tail = len(message) % 8
    words = [int.from_bytes(message[i:i + 8], "little") for i in range(0, len(message) - tail, 8)]
    last = int.from_bytes(message[len(message) - tail:], "little")
    words.append(last | ((len(message) & MASK8) << 56))
    return words


def siphash(key, message, compression_rounds=2, finalization_rounds=4):
    """SipHash-c-d of a byte string under a 128-bit key, k0 = key[63:0]."""
    k0 = key & MASK64
    k1 = (key >> 64) & MASK64
    v0 = k0 ^ SIP_CONSTANTS[0]
    v1 = k1 ^ SIP_CONSTANTS[1]
    v2 = k0 ^ SIP_CONSTANTS[2]
    v3 = k1 ^ SIP_CONSTANTS[3]

    for word in message_words(message):
        v3 ^= word
        for _ in range(compression_rounds):
            v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
        v0 ^= word

    v2 ^= 0xFF
    for _ in range(finalization_rounds):
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def siphash13(key, message):
    return siphash(key, message, 1, 3)


# ----------------------------------------------------------------------------
# SYN cookies
# ----------------------------------------------------------------------------

MSS_TABLE_RESET = (536, 1220, 1300, 1360, 1400, 1440, 1452, 1460)


def mss_code(table, mss):
    if mss == MSS_ABSENT:
        return 0
    code = 0
    for index, entry in enumerate(table):
        if entry <= mss:
            code = index
    return code


def ws_code(wscale):
    """Client scale code of a cookie; a scale of 7 to 14 does not fit, so the client gets no option."""
    if wscale > 6:
        return 0
    return wscale + 1


def ws_decode(code):
    return WSCALE_ABSENT if code == 0 else code - 1


def cookie_message(key_of_flow, epoch, mss_index, ws_index):
    client_ip, server_ip, client_port, server_port = split_flow_key(key_of_flow)
    return (client_ip.to_bytes(4, "big") + server_ip.to_bytes(4, "big")
            + client_port.to_bytes(2, "big") + server_port.to_bytes(2, "big")
            + epoch.to_bytes(2, "big") + bytes([(mss_index << 3) | ws_index]))


def cookie_hash(sip_key, key_of_flow, epoch, mss_index, ws_index):
    return siphash13(sip_key, cookie_message(key_of_flow, epoch, mss_index, ws_index))


def make_cookie(sip_key, key_of_flow, epoch, mss_index, ws_index):
    digest = cookie_hash(sip_key, key_of_flow, epoch, mss_index, ws_index)
    return ((epoch & 3) << 30) | (mss_index << 27) | (ws_index << 24) | (digest & 0xFF_FFFF)


# ----------------------------------------------------------------------------
# Toeplitz index hash
# ----------------------------------------------------------------------------

TOEPLITZ_RESET = 0x6D5A56DA_255B0EC2_4167253D_43A38FB0


def toeplitz(key, data, data_bits=96, key_bits=128):
    """Toeplitz hash, the first data bit taking the key's top 32 bits."""
    result = 0
    for position in range(data_bits):
        if (data >> (data_bits - 1 - position)) & 1:
            result ^= (key >> (key_bits - 32 - position)) & MASK32
    return result


class ToeplitzTable:
    """Byte-wise lookup form of the 96-bit Toeplitz hash under one key."""

    def __init__(self, key):
        self.key = key
        self.tables = []
        for byte_index in range(12):
            columns = [toeplitz(key, 1 << (95 - 8 * byte_index - bit)) for bit in range(8)]
            table = [0] * 256
            for value in range(256):
                for bit in range(8):
                    if value & (0x80 >> bit):
                        table[value] ^= columns[bit]
            self.tables.append(table)

    def hash(self, data):
        result = 0
        for byte_index in range(12):
            result ^= self.tables[byte_index][(data >> (88 - 8 * byte_index)) & MASK8]
        return result


def flow_index(hash_value, slices=8):
    """Slice, row A and row B of a flow from its index hash."""
    return ((hash_value >> 16) * slices) >> 16, hash_value & MASK8, (hash_value >> 8) & MASK8


# ----------------------------------------------------------------------------
# Checksum
# ----------------------------------------------------------------------------

def ones_add(a, b):
    total = a + b
    return (total & MASK16) + (total >> 16)


def checksum_full(words):
    total = 0
    for word in words:
        total = ones_add(total, word)
    return ~total & MASK16


def checksum_update(checksum, old_word, new_word):
    """RFC 1624 equation 3: HC' = ~(~HC + ~m + m')."""
    return ~ones_add(ones_add(~checksum & MASK16, ~old_word & MASK16), new_word) & MASK16


def checksum_rewrite(checksum, old_value, new_value, bits):
    """Update for every 16-bit word of a rewritten field, changed or not."""
    for shift in range(bits - 16, -1, -16):
        checksum = checksum_update(checksum, (old_value >> shift) & MASK16, (new_value >> shift) & MASK16)
    return checksum


def rescale_window(window, up, down):
    return min(MASK16, (window << up) >> down)


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

@dataclass
class Event:
    kind: int
    slice: int
    state: int
    proxy_ws: int
    server_ws: int
    age: int
    key: int
    offset: int
    client_ws: int = 0

    def beats(self):
        first = pack(EVENT_FIELDS, first=1, kind=self.kind, slice=self.slice, state=self.state,
                     proxy_ws=self.proxy_ws, server_ws=self.server_ws, age=self.age,
                     client_ws=self.client_ws, key=self.key)
        second = pack(EVENT_FIELDS, first=0, kind=self.kind, slice=self.slice, offset=self.offset)
        return first, second


# ----------------------------------------------------------------------------
# Flow table slice
# ----------------------------------------------------------------------------

BANKS = 4
ROWS = 256
SLOTS = BANKS * ROWS


@dataclass
class Entry:
    key: int
    state: int
    proxy_ws: int
    server_ws: int
    age: int
    other_row: int
    offset: int
    client_ws: int = 0

    def key_word(self):
        return (self.key << 32) | self.offset

    def state_word(self):
        return ((1 << 31) | (self.state << 29) | (self.proxy_ws << 25) | (self.server_ws << 21)
                | (self.age << 13) | (self.other_row << 5) | (self.client_ws << 2))


def slots_of(row_a, row_b):
    return ((0, row_a), (1, row_a), (2, row_b), (3, row_b))


class Slice:
    """One slice: four banks of 256 rows, bounded cuckoo displacement."""

    def __init__(self, number=0):
        self.number = number
        self.banks = [[None] * ROWS for _ in range(BANKS)]
        self.toggle = 0
        self.occupied = 0

    def event(self, kind, entry):
        return Event(kind, self.number, entry.state, entry.proxy_ws, entry.server_ws,
                     entry.age, entry.key, entry.offset, entry.client_ws)

    def find(self, key, row_a, row_b):
        for bank, row in slots_of(row_a, row_b):
            entry = self.banks[bank][row]
            if entry is not None and entry.key == key:
                return bank, entry
        return None

    def place(self, entry, bank, row, other_row):
        entry.other_row = other_row
        if self.banks[bank][row] is None:
            self.occupied += 1
        self.banks[bank][row] = entry

    def insert(self, key, row_a, row_b, offset, proxy_ws, age, moves, client_ws=0):
        """Insert a pending flow and return the events that it causes."""
        new = Entry(key, STATE_PENDING, proxy_ws, 0, age, 0, offset, client_ws)

        # first free slot in bank order
        for bank, row in slots_of(row_a, row_b):
            if self.banks[bank][row] is None:
                self.place(new, bank, row, row_b if bank < 2 else row_a)
                return []

        # displacement chain
        held, pair, row, other_row = new, 0, row_a, row_b
        displacements = 0
        while True:
            if displacements == moves:
                kind = EVENT_INSERT_FAILURE if held is new else EVENT_EVICTION
                return [self.event(kind, held)]

            bank = 2 * pair + self.toggle
            victim = self.banks[bank][row]
            self.place(held, bank, row, other_row)
            self.toggle ^= 1
            displacements += 1

            held, pair = victim, pair ^ 1
            row, other_row = victim.other_row, row
            for bank in (2 * pair, 2 * pair + 1):
                if self.banks[bank][row] is None:
                    self.place(held, bank, row, other_row)
                    return []

    def sweep(self, age_now, limit):
        """Aging sweep over the slots, row by row and in bank order."""
        events = []
        if limit == 0 or self.occupied == 0:
            return events
        for row in range(ROWS):
            for bank in range(BANKS):
                entry = self.banks[bank][row]
                if entry is not None and (age_now - entry.age) & MASK8 >= limit:
                    self.banks[bank][row] = None
                    self.occupied -= 1
                    events.append(self.event(EVENT_EXPIRY, entry))
        return events

    def flows(self):
        return [entry for bank in self.banks for entry in bank if entry is not None]


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

CONTROL = 0x00
EPOCH_LENGTH = 0x01
SIPHASH_KEY0 = 0x02
SIPHASH_KEY3 = 0x05
MSS_TABLE0 = 0x06
MSS_TABLE3 = 0x09
SYNACK_REGISTER = 0x0A
AGING = 0x0B
TABLE = 0x0C
TOEPLITZ0 = 0x0D
TOEPLITZ3 = 0x10
STATUS = 0x11
TIME = 0x12
COUNT_BASE = 0x20
COUNT_EVENT = 0x27

REGISTER_RESET = {
    CONTROL:         0x0000_0000,
    EPOCH_LENGTH:    0x0800_0000,
    SYNACK_REGISTER: 0x0007_FFFF,
    AGING:           0x0000_1480,
    TABLE:           0x0000_00F8,
}

REGISTER_MASK = {
    CONTROL:         0x0000_0001,
    EPOCH_LENGTH:    0xFFFF_FFFF,
    SYNACK_REGISTER: 0x000F_FFFF,
    AGING:           0x0000_1FFF,
    TABLE:           0x0000_00FF,
}

READ_ONLY = {STATUS, TIME} | set(range(COUNT_BASE, COUNT_EVENT + 1))
KNOWN = set(range(CONTROL, TIME + 1)) | set(range(COUNT_BASE, COUNT_EVENT + 1))


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def make_result(verdict, descriptor, reason=0, slice_number=0, state=0, bank=0, window=0):
    return pack(RESULT_FIELDS, verdict=verdict, reason=reason, slice=slice_number, state=state,
                bank=bank, window=window, descriptor=descriptor)


class Engine:
    """The engine at transaction level: each descriptor sees every earlier one."""

    def __init__(self, slices=8, window=0, now=0):
        self.slices_count = slices
        self.window_cycles = window
        self.reset(now)

    # ---- reset and time -------------------------------------------------------

    def reset(self, now=0):
        self.registers = dict(REGISTER_RESET)
        self.staged_length = None
        self.key_parts = [0, 0, 0]
        self.key = (0, False)
        self.previous_key = (0, False)
        self.staged_key = None
        self.mss_table = list(MSS_TABLE_RESET)
        self.previous_mss_table = list(MSS_TABLE_RESET)
        self.staged_mss_table = None
        self.proxy_scale = (REGISTER_RESET[SYNACK_REGISTER] >> 16) & 0xF
        self.previous_proxy_scale = self.proxy_scale
        self.staged_proxy_scale = None
        self.toeplitz_key = TOEPLITZ_RESET
        self.toeplitz_table = ToeplitzTable(TOEPLITZ_RESET)
        self.admitted = False
        self.counters = [0] * 8
        self.now = now & MASK32
        self.epoch = 0
        self.epoch_start = self.now
        self.tick_count = 0
        self.slices = [Slice(number) for number in range(self.slices_count)]
        self.window = []
        self.cycle = -1
        self.events = []

    def epoch_boundary(self):
        self.epoch = (self.epoch + 1) & MASK16
        self.previous_key = self.key
        self.previous_mss_table = list(self.mss_table)
        self.previous_proxy_scale = self.proxy_scale
        if self.staged_key is not None:
            self.key = (self.staged_key, True)
            self.staged_key = None
        if self.staged_mss_table is not None:
            self.mss_table = self.staged_mss_table
            self.staged_mss_table = None
        if self.staged_length is not None:
            self.registers[EPOCH_LENGTH] = self.staged_length
            self.staged_length = None
        if self.staged_proxy_scale is not None:
            self.proxy_scale = self.staged_proxy_scale
            self.staged_proxy_scale = None

    def tick(self):
        self.tick_count = (self.tick_count + 1) & MASK8
        limit = self.registers[AGING] & MASK8
        for part in self.slices:
            self.emit(part.sweep(self.tick_count, limit))

    def advance(self, now):
        """Move the time forward to now, crossing epoch boundaries and ticks."""
        now &= MASK32

        # epoch boundaries
        # A boundary already due, after a shorter length took effect, fires at the current time.
        time = self.now
        while True:
            length = max(self.registers[EPOCH_LENGTH], 1)
            if (now - self.epoch_start) & MASK32 < length:
                break
            if (time - self.epoch_start) & MASK32 < length:
                self.epoch_start = (self.epoch_start + length) & MASK32
            else:
                self.epoch_start = time
            time = self.epoch_start
            self.epoch_boundary()

        # aging ticks
        tick_bit = (self.registers[AGING] >> 8) & 0x1F
        ticks = ((now >> tick_bit) - (self.now >> tick_bit)) & (MASK32 >> tick_bit)
        while ticks and any(part.occupied for part in self.slices):
            self.tick()
            ticks -= 1
        self.tick_count = (self.tick_count + ticks) & MASK8
        self.now = now

    def emit(self, events):
        self.events.extend(events)
        self.counters[7] = (self.counters[7] + len(events)) & MASK32

    def take_events(self):
        events, self.events = self.events, []
        return events

    # ---- descriptors ----------------------------------------------------------

    def accept(self, descriptor, now=None, cycle=None):
        """Process one descriptor and return its 240-bit result."""
        if now is not None:
            self.advance(now)
        self.cycle = self.cycle + 1 if cycle is None else cycle

        kind = get_field(descriptor, TCP_FIELDS, "kind")
        if kind == KIND_CONFIG:
            result = self.configure(descriptor)
        elif kind == KIND_TCP:
            result = self.segment(descriptor)
        else:
            result = make_result(PASS, descriptor, REASON_KIND)

        if get_field(result, RESULT_FIELDS, "verdict") != CONFIG:
            verdict = get_field(result, RESULT_FIELDS, "verdict")
            self.counters[verdict] = (self.counters[verdict] + 1) & MASK32
        return result

    def counter_value(self, address):
        if address == COUNT_EVENT:
            return self.counters[7]
        return self.counters[(SYNACK, ADMIT, DROP, SPLICE, HOLD, INSTALL, PASS)[address - COUNT_BASE]]

    def in_window(self, key):
        self.window = [(cycle, flow) for cycle, flow in self.window
                       if 0 <= self.cycle - cycle <= self.window_cycles]
        return any(flow == key and self.cycle - cycle > 0 for cycle, flow in self.window)

    def lookup(self, key, slice_number, row_a, row_b):
        """Return ('window', None, None), ('table', bank, entry) or None."""
        if self.in_window(key):
            return "window", None, None
        found = self.slices[slice_number].find(key, row_a, row_b)
        if found is None:
            return None
        bank, entry = found
        entry.age = self.tick_count
        return "table", bank, entry

    def segment(self, descriptor):
        fields = unpack(descriptor, TCP_FIELDS)
        key = descriptor_flow_key(fields)
        slice_number, row_a, row_b = flow_index(self.toeplitz_table.hash(key), self.slices_count)

        def result(verdict, reason=0, state=0, bank=0, window=0, rewritten=descriptor):
            return make_result(verdict, rewritten, reason, slice_number, state, bank, window)

        if not self.registers[CONTROL] & 1:
            return result(PASS, REASON_DISABLED)

        syn = bool(fields["flags"] & SYN)
        ack = bool(fields["flags"] & ACK)
        client = fields["dir"] == 0

        # cookie issue and unexpected flags
        if client and syn and not ack:
            return self.issue(fields, key, result)
        if syn and (ack == client):
            return result(DROP, REASON_FLAGS)

        # lookup
        found = self.lookup(key, slice_number, row_a, row_b)
        if found is None:
            if client and ack:
                return self.check(descriptor, fields, key, slice_number, row_a, row_b, result)
            return result(DROP, REASON_NO_FLOW)
        place, bank, entry = found
        if place == "window":
            return result(HOLD, state=STATE_PENDING, window=1)

        # server SYN-ACK install
        if syn:
            if entry.state == STATE_PENDING:
                entry.offset = (entry.offset - fields["seq"]) & MASK32
                entry.server_ws = fields["wscale"]
                entry.state = STATE_ESTABLISHED
            return result(INSTALL, state=entry.state, bank=bank)

        if entry.state == STATE_PENDING:
            return result(HOLD, state=STATE_PENDING, bank=bank)
        return result(SPLICE, state=STATE_ESTABLISHED, bank=bank,
                      rewritten=self.splice(descriptor, fields, entry))

    @staticmethod
    def scales_in_force(entry):
        """Scaling in force on the client's and the server's side of a flow."""
        client = entry.client_ws != 0
        return client, client and entry.server_ws != WSCALE_ABSENT

    def splice(self, descriptor, fields, entry):
        checksum = fields["checksum"]
        client_scaled, server_scaled = self.scales_in_force(entry)
        if fields["dir"] == 0:
            window = fields["window"]
            if client_scaled and not server_scaled:
                window = rescale_window(window, entry.client_ws - 1, 0)
            if fields["flags"] & ACK:
                ack = (fields["ack"] - entry.offset) & MASK32
                checksum = checksum_rewrite(checksum, fields["ack"], ack, 32)
                descriptor = set_field(descriptor, TCP_FIELDS, "ack", ack)
        else:
            seq = (fields["seq"] + entry.offset) & MASK32
            window = rescale_window(fields["window"], min(entry.server_ws, 14) if server_scaled else 0,
                                    entry.proxy_ws if client_scaled else 0)
            checksum = checksum_rewrite(checksum, fields["seq"], seq, 32)
            descriptor = set_field(descriptor, TCP_FIELDS, "seq", seq)
        checksum = checksum_rewrite(checksum, fields["window"], window, 16)
        descriptor = set_field(descriptor, TCP_FIELDS, "window", window)
        return set_field(descriptor, TCP_FIELDS, "checksum", checksum)

    def issue(self, fields, key, result):
        sip_key, valid = self.key
        if not valid:
            return result(DROP, REASON_NO_KEY)
        mss_index = mss_code(self.mss_table, fields["mss"])
        # a proxy scale of 15 sends no option, so no scale is in force
        ws_index = 0 if self.proxy_scale == WSCALE_ABSENT else ws_code(fields["wscale"])
        cookie = make_cookie(sip_key, key, self.epoch, mss_index, ws_index)
        synack = self.registers[SYNACK_REGISTER]
        reply_scale = self.proxy_scale if ws_index else WSCALE_ABSENT
        reply = pack(TCP_FIELDS,
                     kind=fields["kind"], dir=fields["dir"], spare=fields["spare"],
                     src_ip=fields["dst_ip"], dst_ip=fields["src_ip"],
                     src_port=fields["dst_port"], dst_port=fields["src_port"],
                     seq=cookie, ack=(fields["seq"] + 1) & MASK32, flags=SYN | ACK,
                     window=synack & MASK16, checksum=0,
                     mss=self.mss_table[mss_index], wscale=reply_scale)
        return result(SYNACK, rewritten=reply)

    def check(self, descriptor, fields, key, slice_number, row_a, row_b, result):
        cookie = (fields["ack"] - 1) & MASK32
        code = cookie >> 30
        if code == self.epoch & 3:
            epoch, (sip_key, valid), table, scale = self.epoch, self.key, self.mss_table, self.proxy_scale
        elif code == (self.epoch - 1) & 3:
            epoch, (sip_key, valid), table = (self.epoch - 1) & MASK16, self.previous_key, self.previous_mss_table
            scale = self.previous_proxy_scale
        else:
            return result(DROP, REASON_EPOCH)
        if not valid:
            return result(DROP, REASON_NO_KEY)
        mss_index = (cookie >> 27) & 7
        ws_index = (cookie >> 24) & 7
        if make_cookie(sip_key, key, epoch, mss_index, ws_index) != cookie:
            return result(DROP, REASON_HASH)

        # admission
        self.admitted = True
        self.window.append((self.cycle, key))
        proxy_ws = scale if ws_index else WSCALE_ABSENT
        moves = self.registers[TABLE] & 0xF
        self.emit(self.slices[slice_number].insert(
            key, row_a, row_b, cookie, proxy_ws, self.tick_count, moves, ws_index))
        admitted = set_field(descriptor, TCP_FIELDS, "mss", table[mss_index])
        admitted = set_field(admitted, TCP_FIELDS, "wscale", ws_decode(ws_index))
        return result(ADMIT, rewritten=admitted)

    # ---- configuration --------------------------------------------------------

    def read_register(self, address):
        if address in self.registers:
            if address == EPOCH_LENGTH and self.staged_length is not None:
                return self.staged_length
            return self.registers[address]
        if MSS_TABLE0 <= address <= MSS_TABLE3:
            table = self.staged_mss_table or self.mss_table
            index = 2 * (address - MSS_TABLE0)
            return table[index] | (table[index + 1] << 16)
        if TOEPLITZ0 <= address <= TOEPLITZ3:
            return (self.toeplitz_key >> (32 * (address - TOEPLITZ0))) & MASK32
        if address == STATUS:
            staged = any(item is not None for item in (self.staged_key, self.staged_mss_table, self.staged_length,
                                                       self.staged_proxy_scale))
            return int(self.key[1]) | (int(staged) << 1) | (int(self.admitted) << 2) | (self.epoch << 16)
        if address == TIME:
            return self.now
        if COUNT_BASE <= address <= COUNT_EVENT:
            return self.counter_value(address)
        return 0

    def write_register(self, address, data):
        at_once = not self.key[1]
        if address == EPOCH_LENGTH:
            if at_once:
                self.registers[EPOCH_LENGTH] = data
            else:
                self.staged_length = data
        elif address in self.registers:
            self.registers[address] = data & REGISTER_MASK[address]
            if address == SYNACK_REGISTER:
                scale = (data >> 16) & 0xF
                if at_once:
                    self.proxy_scale = scale
                else:
                    self.staged_proxy_scale = scale
        elif SIPHASH_KEY0 <= address < SIPHASH_KEY3:
            self.key_parts[address - SIPHASH_KEY0] = data
        elif address == SIPHASH_KEY3:
            value = (data << 96) | (self.key_parts[2] << 64) | (self.key_parts[1] << 32) | self.key_parts[0]
            if at_once:
                self.key = (value, True)
            else:
                self.staged_key = value
        elif MSS_TABLE0 <= address <= MSS_TABLE3:
            table = list(self.staged_mss_table or self.mss_table)
            index = 2 * (address - MSS_TABLE0)
            table[index] = data & MASK16
            table[index + 1] = data >> 16
            if at_once:
                self.mss_table = table
            else:
                self.staged_mss_table = table
        elif TOEPLITZ0 <= address <= TOEPLITZ3:
            shift = 32 * (address - TOEPLITZ0)
            self.toeplitz_key = (self.toeplitz_key & ~(MASK32 << shift)) | (data << shift)
            self.toeplitz_table = ToeplitzTable(self.toeplitz_key)

    def configure(self, descriptor):
        address = get_field(descriptor, CONFIG_FIELDS, "address")
        write = get_field(descriptor, CONFIG_FIELDS, "write")
        data = get_field(descriptor, CONFIG_FIELDS, "data")

        if address not in KNOWN:
            answer = descriptor if write else set_field(descriptor, CONFIG_FIELDS, "data", 0)
            return make_result(CONFIG, answer, REASON_ADDRESS)
        if not write:
            return make_result(CONFIG, set_field(descriptor, CONFIG_FIELDS, "data", self.read_register(address)))
        if address in READ_ONLY:
            return make_result(CONFIG, set_field(descriptor, CONFIG_FIELDS, "data", 0))
        if TOEPLITZ0 <= address <= TOEPLITZ3 and self.admitted:
            return make_result(CONFIG, descriptor, REASON_REFUSED)
        self.write_register(address, data)
        return make_result(CONFIG, descriptor)


# ----------------------------------------------------------------------------
# Occupancy at the first insert failure
# ----------------------------------------------------------------------------

def fill_to_first_failure(seed, moves, slice_number=0, slices=8, toeplitz_key=TOEPLITZ_RESET):
    """Insert random distinct keys of one slice until the first event.

    Returns the flows held after the failing insert and the event kind.
    """
    rng = random.Random(seed)
    hasher = ToeplitzTable(toeplitz_key)
    part = Slice(slice_number)
    seen = set()
    while True:
        key = rng.getrandbits(96)
        if key in seen:
            continue
        number, row_a, row_b = flow_index(hasher.hash(key), slices)
        if number != slice_number:
            continue
        seen.add(key)
        events = part.insert(key, row_a, row_b, 0, 0, 0, moves)
        if events:
            return part.occupied, events[0].kind


def occupancy_statistics(moves, seeds=200):
    counts = [fill_to_first_failure(seed, moves)[0] for seed in range(seeds)]
    return statistics.mean(counts), min(counts), max(counts)


def main(argv=None):
    parser = argparse.ArgumentParser(description="SYN-proxy engine reference model")
    parser.add_argument("command", choices=["occupancy"])
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--moves", type=int, nargs="+", default=[0, 4, 8, 16])
    arguments = parser.parse_args(argv)

    print(f"{'moves':>5}  {'mean':>8}  {'min':>5}  {'max':>5}  {'mean %':>7}")
    for moves in arguments.moves:
        mean, low, high = occupancy_statistics(moves, arguments.seeds)
        print(f"{moves:>5}  {mean:>8.1f}  {low:>5}  {high:>5}  {100 * mean / SLOTS:>7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
