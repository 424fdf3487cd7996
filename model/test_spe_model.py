# ----------------------------------------------------------------------------
# test_spe_model.py: tests of the engine reference model and its vectors
# ----------------------------------------------------------------------------

import random

import pytest

import make_vectors
import spe_model as model
from spe_model import (ACK, FIN, MASK16, MASK32, RESULT_FIELDS, SYN, TCP_FIELDS, Engine, Slice, get_field,
                       unpack)

SIP_KEY = 0x0F0E0D0C0B0A09080706050403020100
CLIENT_IP = 0x0A000001
SERVER_IP = 0xC0A80064
CLIENT_PORT = 40000
SERVER_PORT = 443
FLOW = model.flow_key(CLIENT_IP, SERVER_IP, CLIENT_PORT, SERVER_PORT)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def write(engine, address, data, **timing):
    return engine.accept(model.config_descriptor(address, 1, data), **timing)


def read(engine, address, **timing):
    result = engine.accept(model.config_descriptor(address), **timing)
    return get_field(result, RESULT_FIELDS, "descriptor") & MASK32


def set_key(engine, key, **timing):
    for part in range(4):
        write(engine, model.SIPHASH_KEY0 + part, (key >> (32 * part)) & MASK32, **timing)


def keyed_engine(**options):
    engine = Engine(**options)
    write(engine, model.CONTROL, 1)
    set_key(engine, SIP_KEY)
    return engine


def client(flags, seq=1000, ack=0, **fields):
    return model.tcp_descriptor(dir=0, src_ip=CLIENT_IP, dst_ip=SERVER_IP, src_port=CLIENT_PORT,
                                dst_port=SERVER_PORT, flags=flags, seq=seq, ack=ack, **fields)


def server(flags, seq=5000, ack=0, **fields):
    return model.tcp_descriptor(dir=1, src_ip=SERVER_IP, dst_ip=CLIENT_IP, src_port=SERVER_PORT,
                                dst_port=CLIENT_PORT, flags=flags, seq=seq, ack=ack, **fields)


def outcome(result):
    fields = unpack(result, RESULT_FIELDS)
    fields["tcp"] = unpack(fields.pop("descriptor"), TCP_FIELDS)
    return fields


def verdict(result):
    fields = unpack(result, RESULT_FIELDS)
    return fields["verdict"], fields["reason"]


def open_flow(engine, mss=1460, wscale=7, **timing):
    """SYN and cookie ACK; returns the cookie."""
    answer = outcome(engine.accept(client(SYN, seq=1000, mss=mss, wscale=wscale), **timing))
    assert answer["verdict"] == model.SYNACK
    cookie = answer["tcp"]["seq"]
    assert verdict(engine.accept(client(ACK, seq=1001, ack=cookie + 1), **timing)) == (model.ADMIT, 0)
    return cookie


def words16(value, bits):
    return [(value >> shift) & MASK16 for shift in range(bits - 16, -1, -16)]


# ----------------------------------------------------------------------------
# SipHash
# ----------------------------------------------------------------------------

# "SipHash: a fast short-input PRF", Aumasson and Bernstein, appendix A (test values)
PAPER_MESSAGE = bytes(range(15))
PAPER_SIPHASH24 = 0xA129CA6149BE45E5


def test_siphash24_paper_vector():
    assert model.siphash(SIP_KEY, PAPER_MESSAGE, 2, 4) == PAPER_SIPHASH24


def test_siphash24_paper_vector_rejects_changed_byte():
    changed = bytearray(PAPER_MESSAGE)
    changed[7] ^= 0x01
    assert model.siphash(SIP_KEY, bytes(changed), 2, 4) != PAPER_SIPHASH24
    assert model.siphash(SIP_KEY ^ (1 << 127), PAPER_MESSAGE, 2, 4) != PAPER_SIPHASH24


def test_message_words_carry_length_in_top_byte():
    assert model.message_words(PAPER_MESSAGE) == [0x0706050403020100, 0x0F0E0D0C0B0A0908]
    assert model.message_words(b"") == [0]


def test_siphash13_is_two_compression_and_three_finalization_rounds():
    k0, k1 = SIP_KEY & model.MASK64, SIP_KEY >> 64
    state = (k0 ^ model.SIP_CONSTANTS[0], k1 ^ model.SIP_CONSTANTS[1],
             k0 ^ model.SIP_CONSTANTS[2], k1 ^ model.SIP_CONSTANTS[3])
    for word in model.message_words(PAPER_MESSAGE):
        v0, v1, v2, v3 = model.sip_round(state[0], state[1], state[2], state[3] ^ word)
        state = (v0 ^ word, v1, v2, v3)
    state = (state[0], state[1], state[2] ^ 0xFF, state[3])
    for _ in range(3):
        state = model.sip_round(*state)
    expected = state[0] ^ state[1] ^ state[2] ^ state[3]
    assert model.siphash13(SIP_KEY, PAPER_MESSAGE) == expected
    assert expected != PAPER_SIPHASH24


# ----------------------------------------------------------------------------
# Cookies
# ----------------------------------------------------------------------------

def test_cookie_message_layout():
    message = model.cookie_message(make_vectors.PAPER_FLOW, 0x0C0D, 1, 6)
    assert message == PAPER_MESSAGE


def test_cookie_fields():
    cookie = model.make_cookie(SIP_KEY, FLOW, 0x1236, 5, 3)
    digest = model.siphash13(SIP_KEY, model.cookie_message(FLOW, 0x1236, 5, 3))
    assert cookie >> 30 == 0x1236 & 3
    assert (cookie >> 27) & 7 == 5
    assert (cookie >> 24) & 7 == 3
    assert cookie & 0xFF_FFFF == digest & 0xFF_FFFF


@pytest.mark.parametrize("mss, code", [(0, 0), (100, 0), (536, 0), (1219, 0), (1220, 1), (1359, 2),
                                       (1452, 6), (1460, 7), (9000, 7)])
def test_mss_code(mss, code):
    assert model.mss_code(model.MSS_TABLE_RESET, mss) == code


@pytest.mark.parametrize("wscale, code, decoded", [(15, 0, 15), (0, 1, 0), (5, 6, 5), (6, 7, 6), (7, 0, 15),
                                                    (14, 0, 15)])
def test_ws_code(wscale, code, decoded):
    assert model.ws_code(wscale) == code
    assert model.ws_decode(code) == decoded


# ----------------------------------------------------------------------------
# Toeplitz hash and index
# ----------------------------------------------------------------------------

# "Verifying the RSS Hash Calculation", Microsoft network driver documentation:
# source, destination, IPv4-only hash and IPv4-with-TCP hash under the default key
RSS_TABLE = (
    ((0x420995BB, 2794), (0xA18E6450, 1766), 0x323E8FC2, 0x51CCC178),
    ((0xC75C6F02, 14230), (0x41458C53, 4739), 0xD718262A, 0xC626B0EA),
    ((0x1813C65F, 12898), (0x0C16CFB8, 38024), 0xD2D0A5DE, 0x5C2B394A),
    ((0x261BCD1E, 48228), (0xD18EA306, 2217), 0x82989176, 0xAFC7327F),
    ((0x9927A3BF, 44251), (0xCABC7F02, 1303), 0x5D1809C5, 0x10E828A2),
)


@pytest.mark.parametrize("source, destination, ip_hash, tcp_hash", RSS_TABLE)
def test_toeplitz_rss_verification(source, destination, ip_hash, tcp_hash):
    key = model.flow_key(source[0], destination[0], source[1], destination[1])
    assert model.toeplitz(model.TOEPLITZ_RESET, key) == tcp_hash
    assert model.toeplitz(model.TOEPLITZ_RESET, (source[0] << 32) | destination[0], 64) == ip_hash
    assert model.ToeplitzTable(model.TOEPLITZ_RESET).hash(key) == tcp_hash


def test_toeplitz_rss_verification_rejects_changed_key():
    source, destination, _, tcp_hash = RSS_TABLE[0]
    key = model.flow_key(source[0], destination[0], source[1], destination[1])
    assert model.toeplitz(model.TOEPLITZ_RESET ^ (1 << 100), key) != tcp_hash


def test_toeplitz_matches_window_definition():
    rng = random.Random(1)
    for _ in range(200):
        key, data = rng.getrandbits(128), rng.getrandbits(96)
        expected = 0
        for i in range(95, -1, -1):
            if (data >> i) & 1:
                top = 127 - (95 - i)
                expected ^= (key >> (top - 31)) & MASK32
        assert model.toeplitz(key, data) == expected
        assert model.ToeplitzTable(key).hash(data) == expected


@pytest.mark.parametrize("slices", [6, 7, 8])
def test_flow_index(slices):
    assert model.flow_index(0x0000_BEEF, slices) == (0, 0xEF, 0xBE)
    assert model.flow_index(0xFFFF_0000, slices) == (slices - 1, 0, 0)
    rng = random.Random(slices)
    seen = {model.flow_index(rng.getrandbits(32), slices)[0] for _ in range(2000)}
    assert seen == set(range(slices))


# ----------------------------------------------------------------------------
# Checksum and rewrite arithmetic
# ----------------------------------------------------------------------------

def test_rfc1624_example():
    # "Computation of the Internet Checksum via Incremental Update", RFC 1624, section 4
    checksum = ~model.ones_add(0xCD7A, 0x5555) & MASK16
    assert checksum == 0xDD2F
    assert model.checksum_update(checksum, 0x5555, 0x3285) == 0x0000


def test_incremental_update_matches_recomputation():
    rng = random.Random(2)
    for _ in range(5000):
        words = [rng.getrandbits(16) for _ in range(rng.randrange(2, 24))]
        checksum = model.checksum_full(words)
        changed = list(words)
        for index in rng.sample(range(len(words)), rng.randrange(1, len(words) + 1)):
            changed[index] = rng.choice((0x0000, 0xFFFF, rng.getrandbits(16)))
        if not any(changed):
            continue
        incremental = checksum
        for old, new in zip(words, changed):
            if old != new:
                incremental = model.checksum_update(incremental, old, new)
        assert incremental == model.checksum_full(changed)


def test_unchanged_words_take_part_in_the_update():
    # ~m + m is negative zero, so an unchanged word turns a checksum of 0xFFFF
    # into 0x0000, the same ones' complement value
    assert model.checksum_rewrite(0xFFFF, 0x1234_5678, 0x1234_5678, 32) == 0x0000
    assert model.checksum_rewrite(0x8001, 0x1234_5678, 0x1234_5678, 32) == 0x8001
    assert model.checksum_rewrite(0xFFFF, 0x1234_5678, 0x1234_0000, 32) == model.checksum_update(
        model.checksum_update(0xFFFF, 0x1234, 0x1234), 0x5678, 0)


def test_incremental_update_detects_wrong_old_word():
    words = [0x1234, 0xABCD, 0x0F0F]
    checksum = model.checksum_full(words)
    wrong = model.checksum_update(checksum, 0x1235, 0x4321)
    assert wrong != model.checksum_full([0x4321, 0xABCD, 0x0F0F])


def test_rescale_window():
    assert model.rescale_window(1000, 0, 0) == 1000
    assert model.rescale_window(1000, 7, 3) == 16000
    assert model.rescale_window(0xFFFF, 14, 0) == 0xFFFF
    assert model.rescale_window(1000, 2, 7) == 31


# ----------------------------------------------------------------------------
# Slice: insertion and displacement
# ----------------------------------------------------------------------------

def fill_slot(part, bank, row, key, other_row):
    part.place(model.Entry(key, model.STATE_PENDING, 0, 0, 0, 0, key), bank, row, other_row)


def test_insert_takes_first_free_slot_in_bank_order():
    part = Slice(3)
    for key in range(1, 5):
        assert part.insert(key, 10, 20, key, 7, 0, 8) == []
    assert [part.find(key, 10, 20)[0] for key in range(1, 5)] == [0, 1, 2, 3]
    assert [part.banks[bank][10 if bank < 2 else 20].other_row for bank in range(4)] == [20, 20, 10, 10]
    assert part.occupied == 4


def test_displacement_follows_the_toggle():
    part = Slice()
    fill_slot(part, 0, 1, 100, 50)
    fill_slot(part, 1, 1, 101, 51)
    fill_slot(part, 2, 2, 102, 52)
    fill_slot(part, 3, 2, 103, 53)

    # way 0 first: flow 100 moves to row 50 of bank 2
    assert part.insert(1, 1, 2, 0, 0, 0, 8) == []
    assert part.banks[0][1].key == 1 and part.banks[0][1].other_row == 2
    assert part.banks[2][50].key == 100 and part.banks[2][50].other_row == 1
    assert part.toggle == 1

    # then way 1: flow 101 moves to row 51 of bank 2
    assert part.insert(2, 1, 2, 0, 0, 0, 8) == []
    assert part.banks[1][1].key == 2
    assert part.banks[2][51].key == 101
    assert part.toggle == 0
    assert part.occupied == 6


def full_set(part):
    """Rows 1 (pair A) and 2 (pair B) full, every resident's other row pointing at the other."""
    fill_slot(part, 0, 1, 100, 2)
    fill_slot(part, 1, 1, 101, 2)
    fill_slot(part, 2, 2, 102, 1)
    fill_slot(part, 3, 2, 103, 1)


def test_moves_zero_fails_the_insert_at_once():
    part = Slice(5)
    full_set(part)
    events = part.insert(7, 1, 2, 0xC0FFEE, 3, 9, 0)
    assert len(events) == 1
    assert events[0] == model.Event(model.EVENT_INSERT_FAILURE, 5, model.STATE_PENDING, 3, 0, 9, 7, 0xC0FFEE)
    assert sorted(entry.key for entry in part.flows()) == [100, 101, 102, 103]
    assert part.toggle == 0


def test_move_bound_evicts_the_held_flow():
    part = Slice()
    full_set(part)
    events = part.insert(7, 1, 2, 0, 0, 0, 2)
    assert [(event.kind, event.key) for event in events] == [(model.EVENT_EVICTION, 103)]
    assert [part.banks[bank][1 if bank < 2 else 2].key for bank in range(4)] == [7, 101, 102, 100]
    assert part.toggle == 0


def test_chain_that_returns_to_the_new_flow_fails_the_insert():
    part = Slice()
    full_set(part)
    events = part.insert(7, 1, 2, 0, 0, 0, 3)
    assert [(event.kind, event.key) for event in events] == [(model.EVENT_INSERT_FAILURE, 7)]
    assert [part.banks[bank][1 if bank < 2 else 2].key for bank in range(4)] == [103, 101, 102, 100]
    assert part.toggle == 1


def test_event_beats_layout():
    event = model.Event(model.EVENT_EVICTION, 6, model.STATE_ESTABLISHED, 7, 9, 0xA5, (1 << 96) - 3, 0x89ABCDEF, 5)
    first, second = event.beats()
    assert first >> 127 == 1
    assert (first >> 124) & 7 == 2 and (first >> 121) & 7 == 6 and (first >> 119) & 3 == 2
    assert (first >> 115) & 0xF == 7 and (first >> 111) & 0xF == 9 and (first >> 103) & 0xFF == 0xA5
    assert (first >> 100) & 7 == 5 and (first >> 96) & 0xF == 0 and first & ((1 << 96) - 1) == (1 << 96) - 3
    assert second == (2 << 124) | (6 << 121) | 0x89ABCDEF


def test_entry_words_layout():
    entry = model.Entry(0xABC, model.STATE_ESTABLISHED, 7, 3, 0x81, 0x5A, 0x1234, 6)
    assert entry.key_word() == (0xABC << 32) | 0x1234
    assert entry.state_word() == ((1 << 31) | (2 << 29) | (7 << 25) | (3 << 21) | (0x81 << 13) | (0x5A << 5)
                                  | (6 << 2))


# ----------------------------------------------------------------------------
# Slice: aging
# ----------------------------------------------------------------------------

def test_sweep_expires_flows_at_the_limit():
    part = Slice(2)
    part.insert(1, 5, 6, 0, 0, 250, 8)
    part.insert(2, 7, 8, 0, 0, 253, 8)
    assert part.sweep(3, 0) == []
    assert part.sweep(3, 10) == []
    events = part.sweep(4, 10)
    assert [(event.kind, event.key, event.slice, event.age) for event in events] == [(3, 1, 2, 250)]
    assert part.find(1, 5, 6) is None and part.find(2, 7, 8) is not None
    assert part.occupied == 1


def test_sweep_order_is_row_then_bank():
    part = Slice()
    part.insert(1, 9, 4, 0, 0, 0, 8)
    part.insert(2, 9, 4, 0, 0, 0, 8)
    part.insert(3, 9, 4, 0, 0, 0, 8)
    part.insert(4, 3, 200, 0, 0, 0, 8)
    assert [event.key for event in part.sweep(1, 1)] == [4, 3, 1, 2]


# ----------------------------------------------------------------------------
# Occupancy at the first failure
# ----------------------------------------------------------------------------

def test_fill_grows_with_the_move_bound():
    for seed in range(4):
        occupancy = [model.fill_to_first_failure(seed, moves) for moves in (0, 4, 8, 16)]
        assert occupancy[0][1] == model.EVENT_INSERT_FAILURE
        counts = [count for count, _ in occupancy]
        assert counts == sorted(counts)
        assert 100 < counts[0] and counts[-1] < model.SLOTS
    assert model.fill_to_first_failure(7, 8) == model.fill_to_first_failure(7, 8)


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

RESET_VALUES = {
    0x00: 0x0000_0000, 0x01: 0x0800_0000, 0x02: 0, 0x03: 0, 0x04: 0, 0x05: 0,
    0x06: (1220 << 16) | 536, 0x07: (1360 << 16) | 1300, 0x08: (1440 << 16) | 1400, 0x09: (1460 << 16) | 1452,
    0x0A: 0x0007_FFFF, 0x0B: 0x0000_1480, 0x0C: 0x0000_00F8,
    0x0D: 0x43A3_8FB0, 0x0E: 0x4167_253D, 0x0F: 0x255B_0EC2, 0x10: 0x6D5A_56DA,
    0x11: 0, 0x12: 0x1234, **{address: 0 for address in range(0x20, 0x28)},
}


def test_register_reset_values():
    engine = Engine(now=0x1234)
    for address, value in RESET_VALUES.items():
        assert read(engine, address) == value, hex(address)


def test_register_access_rules():
    engine = Engine()
    result = outcome(write(engine, model.SYNACK_REGISTER, 0xFFFF_FFFF))
    assert (result["verdict"], result["reason"]) == (model.CONFIG, 0)
    assert read(engine, model.SYNACK_REGISTER) == 0x000F_FFFF

    # read-only write and write-only read
    result = outcome(write(engine, model.TIME, 0x55))
    assert result["reason"] == 0 and get_field(write(engine, model.TIME, 0x55), RESULT_FIELDS, "descriptor") & MASK32 == 0
    write(engine, model.SIPHASH_KEY0, 0xDEAD)
    assert read(engine, model.SIPHASH_KEY0) == 0

    # unknown address
    for address in (0x13, 0x1F, 0x28, 0xFF):
        assert verdict(engine.accept(model.config_descriptor(address))) == (model.CONFIG, model.REASON_ADDRESS)


def test_register_reset_check_detects_a_wrong_value():
    engine = Engine()
    write(engine, model.TABLE, 0x44)
    assert read(engine, model.TABLE) != RESET_VALUES[model.TABLE]


def test_staged_writes_take_effect_at_once_without_a_key():
    engine = Engine()
    write(engine, model.MSS_TABLE0, (1000 << 16) | 500)
    write(engine, model.EPOCH_LENGTH, 100)
    assert read(engine, model.STATUS) == 0
    set_key(engine, SIP_KEY)
    assert read(engine, model.STATUS) == 1
    assert engine.mss_table[:2] == [500, 1000] and engine.registers[model.EPOCH_LENGTH] == 100


def test_staged_writes_wait_for_the_epoch_boundary():
    engine = keyed_engine()
    write(engine, model.EPOCH_LENGTH, 100)
    write(engine, model.MSS_TABLE3, (1500 << 16) | 1480)
    assert read(engine, model.STATUS) == 0b011
    assert read(engine, model.MSS_TABLE3) == (1500 << 16) | 1480
    answer = outcome(engine.accept(client(SYN, mss=1500)))
    assert answer["tcp"]["mss"] == 1460

    engine.advance(0x0800_0000)
    assert read(engine, model.STATUS) == (1 << 16) | 0b001
    answer = outcome(engine.accept(client(SYN, mss=1500)))
    assert answer["tcp"]["mss"] == 1500
    engine.advance(0x0800_0000 + 100)
    assert engine.epoch == 2


def test_status_shows_earlier_writes_only():
    engine = Engine()
    for part in range(3):
        write(engine, model.SIPHASH_KEY0 + part, 0x1111_1111 * (part + 1))
    assert read(engine, model.STATUS) == 0
    write(engine, model.SIPHASH_KEY3, 0x4444_4444)
    assert read(engine, model.STATUS) == 1
    write(engine, model.MSS_TABLE0, (1220 << 16) | 536)
    assert read(engine, model.STATUS) == 0b011
    engine.advance(0x0800_0000)
    assert read(engine, model.STATUS) == (1 << 16) | 1


def test_toeplitz_key_refused_after_the_first_admission():
    engine = keyed_engine()
    before = outcome(engine.accept(client(ACK, ack=5)))["slice"]
    write(engine, model.TOEPLITZ0, 0x1234_5678)
    assert read(engine, model.TOEPLITZ0) == 0x1234_5678
    assert outcome(engine.accept(client(ACK, ack=5)))["slice"] == model.flow_index(
        model.toeplitz(engine.toeplitz_key, FLOW))[0]
    assert before == model.flow_index(model.toeplitz(model.TOEPLITZ_RESET, FLOW))[0]

    open_flow(engine)
    assert read(engine, model.STATUS) & 0b100
    assert verdict(write(engine, model.TOEPLITZ0 + 1, 0)) == (model.CONFIG, model.REASON_REFUSED)
    assert read(engine, model.TOEPLITZ0 + 1) == 0x4167_253D


# ----------------------------------------------------------------------------
# Classification and verdicts
# ----------------------------------------------------------------------------

def test_disabled_engine_passes_and_touches_nothing():
    engine = Engine()
    set_key(engine, SIP_KEY)
    result = outcome(engine.accept(client(SYN)))
    assert (result["verdict"], result["reason"]) == (model.PASS, model.REASON_DISABLED)
    assert result["slice"] == model.flow_index(model.toeplitz(model.TOEPLITZ_RESET, FLOW))[0]
    assert unpack(client(SYN), TCP_FIELDS) == result["tcp"]
    assert read(engine, model.STATUS) & 0b100 == 0


@pytest.mark.parametrize("kind", [2, 3])
def test_other_kinds_pass(kind):
    engine = keyed_engine()
    descriptor = model.set_field(client(SYN), TCP_FIELDS, "kind", kind)
    assert engine.accept(descriptor) == model.make_result(model.PASS, descriptor, model.REASON_KIND)


def test_unexpected_flags_drop():
    engine = keyed_engine()
    assert verdict(engine.accept(client(SYN | ACK))) == (model.DROP, model.REASON_FLAGS)
    assert verdict(engine.accept(server(SYN))) == (model.DROP, model.REASON_FLAGS)


def test_misses_without_a_cookie_drop():
    engine = keyed_engine()
    assert verdict(engine.accept(client(0))) == (model.DROP, model.REASON_NO_FLOW)
    assert verdict(engine.accept(server(ACK))) == (model.DROP, model.REASON_NO_FLOW)
    assert verdict(engine.accept(server(SYN | ACK))) == (model.DROP, model.REASON_NO_FLOW)


def test_syn_without_a_key_drops():
    engine = Engine()
    write(engine, model.CONTROL, 1)
    assert verdict(engine.accept(client(SYN))) == (model.DROP, model.REASON_NO_KEY)


def test_synack_reply_fields():
    engine = Engine()
    write(engine, model.CONTROL, 1)
    write(engine, model.SYNACK_REGISTER, 0x9_1234)
    set_key(engine, SIP_KEY)
    descriptor = model.set_field(client(SYN, seq=0xFFFF_FFFF, mss=1400, wscale=5, checksum=0xBEEF,
                                        window=777), TCP_FIELDS, "spare", 1)
    result = outcome(engine.accept(descriptor))
    reply = result["tcp"]
    cookie = model.make_cookie(SIP_KEY, FLOW, 0, 4, 6)
    assert (result["verdict"], result["reason"], result["state"], result["bank"], result["window"]) == (1, 0, 0, 0, 0)
    assert reply == dict(kind=0, dir=0, spare=1, src_ip=SERVER_IP, dst_ip=CLIENT_IP, src_port=SERVER_PORT,
                         dst_port=CLIENT_PORT, seq=cookie, ack=0, flags=0x12, window=0x1234, checksum=0,
                         mss=1400, wscale=9)


@pytest.mark.parametrize("wscale", [15, 7, 9, 14])
def test_synack_reply_without_a_client_scale_has_no_option(wscale):
    engine = keyed_engine()
    reply = outcome(engine.accept(client(SYN, mss=1400, wscale=wscale)))["tcp"]
    assert reply["wscale"] == model.WSCALE_ABSENT
    assert (reply["seq"] >> 24) & 7 == 0


# ----------------------------------------------------------------------------
# Connection life
# ----------------------------------------------------------------------------

def test_admit_install_and_splice():
    engine = keyed_engine()
    cookie = open_flow(engine, mss=1300, wscale=3)
    part_number, row_a, row_b = model.flow_index(model.toeplitz(model.TOEPLITZ_RESET, FLOW))
    bank, entry = engine.slices[part_number].find(FLOW, row_a, row_b)
    assert (entry.state, entry.offset, entry.proxy_ws, entry.client_ws) == (model.STATE_PENDING, cookie, 7, 4)

    # pending flow
    result = outcome(engine.accept(client(ACK | model.PSH, seq=1001, ack=cookie + 1)))
    assert (result["verdict"], result["state"], result["bank"], result["window"]) == (model.HOLD, 1, bank, 0)
    assert verdict(engine.accept(server(ACK))) == (model.HOLD, 0)

    # install
    isn = 0x7000_0000
    result = outcome(engine.accept(server(SYN | ACK, seq=isn, ack=1001, wscale=15)))
    assert (result["verdict"], result["state"], result["bank"]) == (model.INSTALL, 2, bank)
    assert result["tcp"] == unpack(server(SYN | ACK, seq=isn, ack=1001, wscale=15), TCP_FIELDS)
    assert (entry.state, entry.offset, entry.server_ws) == (model.STATE_ESTABLISHED, (cookie - isn) & MASK32, 15)
    result = outcome(engine.accept(server(SYN | ACK, seq=isn, ack=1001, wscale=2)))
    assert (result["verdict"], result["state"]) == (model.INSTALL, 2)
    assert entry.server_ws == 15

    # splice from the client
    result = outcome(engine.accept(client(ACK, seq=1001, ack=cookie + 1, checksum=0x1111)))
    assert (result["verdict"], result["state"], result["bank"]) == (model.SPLICE, 2, bank)
    assert result["tcp"]["ack"] == isn + 1
    result = outcome(engine.accept(client(FIN, seq=1001, ack=cookie + 1)))
    assert result["verdict"] == model.SPLICE and result["tcp"]["ack"] == cookie + 1

    # splice from the server
    result = outcome(engine.accept(server(ACK, seq=isn + 1, ack=1001, window=1000)))
    assert result["verdict"] == model.SPLICE
    assert result["tcp"]["seq"] == (cookie + 1) & MASK32
    assert result["tcp"]["window"] == 1000 >> 7

    # the client's scale in force and not the server's: its window is scaled up
    result = outcome(engine.accept(client(ACK, seq=1001, ack=cookie + 1, window=1000)))
    assert result["tcp"]["window"] == 8000



@pytest.mark.parametrize("side", ["client", "server"])
def test_splice_checksum_matches_recomputation(side):
    rng = random.Random(side)
    engine = keyed_engine()
    open_flow(engine, wscale=7)
    engine.accept(server(SYN | ACK, seq=0x1357_9BDF, wscale=9))
    for _ in range(200):
        other = [rng.getrandbits(16) for _ in range(10)]
        seq, ack, window = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16)
        covered = other + words16(seq, 32) + words16(ack, 32) + words16(window, 16)
        segment = client if side == "client" else server
        result = outcome(engine.accept(segment(ACK, seq=seq, ack=ack, window=window,
                                               checksum=model.checksum_full(covered))))
        tcp = result["tcp"]
        assert result["verdict"] == model.SPLICE
        recomputed = other + words16(tcp["seq"], 32) + words16(tcp["ack"], 32) + words16(tcp["window"], 16)
        assert tcp["checksum"] == model.checksum_full(recomputed)


# ----------------------------------------------------------------------------
# Window scaling
# ----------------------------------------------------------------------------

SERVER_ISN = 0x4000_0000


def scaled_engine(proxy_scale):
    """Engine whose SYNACK scale is written while no key is valid, so at once."""
    engine = Engine()
    write(engine, model.CONTROL, 1)
    write(engine, model.SYNACK_REGISTER, (proxy_scale << 16) | 0xFFFF)
    set_key(engine, SIP_KEY)
    return engine


def flow_entry(engine):
    number, row_a, row_b = model.flow_index(engine.toeplitz_table.hash(FLOW))
    return engine.slices[number].find(FLOW, row_a, row_b)[1]


def scaled_flow(engine, client_ws, server_ws, **timing):
    """SYN, cookie ACK and server SYN-ACK; returns the SYNACK and ADMIT scales."""
    reply = outcome(engine.accept(client(SYN, seq=1000, mss=1460, wscale=client_ws)))["tcp"]
    admitted = outcome(engine.accept(client(ACK, seq=1001, ack=reply["seq"] + 1), **timing))
    assert admitted["verdict"] == model.ADMIT
    installed = engine.accept(server(SYN | ACK, seq=SERVER_ISN, ack=1001, wscale=server_ws))
    assert verdict(installed) == (model.INSTALL, 0)
    return reply["wscale"], admitted["tcp"]["wscale"]


def spliced_window(engine, side, window):
    entry = flow_entry(engine)
    if side == "client":
        segment = client(ACK, seq=1001, ack=(entry.offset + SERVER_ISN + 1) & MASK32, window=window)
    else:
        segment = server(ACK, seq=SERVER_ISN + 1, ack=1001, window=window)
    result = outcome(engine.accept(segment))
    assert result["verdict"] == model.SPLICE
    return result["tcp"]["window"]


def test_client_without_the_option_gets_none_and_unscaled_windows():
    engine = scaled_engine(13)
    assert scaled_flow(engine, 15, 15) == (15, 15)
    entry = flow_entry(engine)
    assert (entry.proxy_ws, entry.client_ws, entry.server_ws) == (15, 0, 15)
    assert spliced_window(engine, "server", 52057) == 52057
    assert spliced_window(engine, "client", 52057) == 52057


def test_server_without_the_option_gets_the_client_window_scaled_up():
    engine = scaled_engine(13)
    assert scaled_flow(engine, 1, 15) == (13, 1)
    entry = flow_entry(engine)
    assert (entry.proxy_ws, entry.client_ws, entry.server_ws) == (13, 2, 15)
    assert spliced_window(engine, "client", 40) == 80
    assert spliced_window(engine, "client", 40000) == 0xFFFF
    assert spliced_window(engine, "server", 52057) == 6


@pytest.mark.parametrize("client_ws, server_ws", [(14, 15), (7, 5)])
def test_client_scale_above_six_turns_scaling_off(client_ws, server_ws):
    engine = scaled_engine(13)
    assert scaled_flow(engine, client_ws, server_ws) == (15, 15)
    assert flow_entry(engine).client_ws == 0
    assert spliced_window(engine, "client", 53) == 53
    assert spliced_window(engine, "server", 53) == 53


def test_both_sides_scaled():
    engine = scaled_engine(13)
    assert scaled_flow(engine, 2, 3) == (13, 2)
    assert spliced_window(engine, "client", 1000) == 1000
    assert spliced_window(engine, "server", 0xFFFF) == (0xFFFF << 3) >> 13


@pytest.mark.parametrize("later", [0, 1])
def test_flow_keeps_the_scale_sent_with_its_cookie(later):
    length = 0x0800_0000
    engine = scaled_engine(9)
    reply = outcome(engine.accept(client(SYN, seq=1000, wscale=2)))["tcp"]
    assert reply["wscale"] == 9
    write(engine, model.SYNACK_REGISTER, 0x3_FFFF)
    assert read(engine, model.STATUS) == 0b011
    assert read(engine, model.SYNACK_REGISTER) == 0x3_FFFF
    now = later * length
    assert verdict(engine.accept(client(ACK, seq=1001, ack=reply["seq"] + 1), now=now)) == (model.ADMIT, 0)
    engine.accept(server(SYN | ACK, seq=SERVER_ISN, ack=1001, wscale=0))
    assert flow_entry(engine).proxy_ws == 9
    assert spliced_window(engine, "server", 14752) == 14752 >> 9
    fresh = outcome(engine.accept(client(SYN, seq=7, wscale=2)))["tcp"]
    assert fresh["wscale"] == (3 if later else 9)


def test_proxy_scale_15_sends_no_option():
    engine = scaled_engine(15)
    assert scaled_flow(engine, 2, 3) == (15, 15)
    entry = flow_entry(engine)
    assert (entry.proxy_ws, entry.client_ws) == (15, 0)
    assert spliced_window(engine, "server", 1000) == 1000
    assert spliced_window(engine, "client", 1000) == 1000


def test_synack_window_takes_effect_at_once():
    engine = keyed_engine()
    write(engine, model.SYNACK_REGISTER, 0x5_1234)
    reply = outcome(engine.accept(client(SYN, wscale=0)))["tcp"]
    assert (reply["window"], reply["wscale"]) == (0x1234, 7)
    engine.advance(0x0800_0000)
    assert outcome(engine.accept(client(SYN, wscale=0)))["tcp"]["wscale"] == 5


def test_event_carries_the_client_scale_code():
    engine = scaled_engine(5)
    write(engine, model.AGING, (4 << 8) | 1)
    scaled_flow(engine, 3, 15)
    engine.advance(16 * 3)
    events = engine.take_events()
    assert [(event.proxy_ws, event.server_ws, event.client_ws) for event in events] == [(5, 15, 4)]
    first, _ = events[0].beats()
    assert (first >> 100) & 7 == 4 and (first >> 111) & 0xF == 15


# ----------------------------------------------------------------------------
# Cookie checks, epochs and keys
# ----------------------------------------------------------------------------

def test_cookie_refusal_reasons():
    engine = keyed_engine()
    cookie = outcome(engine.accept(client(SYN)))["tcp"]["seq"]
    assert verdict(engine.accept(client(ACK, ack=(cookie ^ 1) + 1))) == (model.DROP, model.REASON_HASH)
    assert verdict(engine.accept(client(ACK, ack=(cookie ^ (2 << 30)) + 1))) == (model.DROP, model.REASON_EPOCH)
    assert verdict(engine.accept(client(ACK, ack=(cookie ^ (1 << 27)) + 1))) == (model.DROP, model.REASON_HASH)

    # epoch 0 after reset: the previous epoch (code 3) has no key
    assert verdict(engine.accept(client(ACK, ack=(cookie | (3 << 30)) + 1))) == (model.DROP, model.REASON_NO_KEY)


def test_cookie_lives_for_its_own_epoch_and_the_next():
    length = 0x0800_0000
    for later, expected in ((0, (model.ADMIT, 0)), (1, (model.ADMIT, 0)), (2, (model.DROP, model.REASON_EPOCH)),
                            (3, (model.DROP, model.REASON_EPOCH)), (4, (model.DROP, model.REASON_HASH)),
                            (5, (model.DROP, model.REASON_HASH))):
        engine = keyed_engine()
        cookie = outcome(engine.accept(client(SYN, mss=1460)))["tcp"]["seq"]
        result = engine.accept(client(ACK, seq=1001, ack=cookie + 1), now=later * length)
        assert verdict(result) == expected, later
        if expected[0] == model.ADMIT:
            assert outcome(result)["tcp"]["mss"] == 1460 and outcome(result)["tcp"]["wscale"] == 15


def test_rekey_between_syn_and_ack():
    length = 0x0800_0000
    new_key = 0x1122_3344_5566_7788_99AA_BBCC_DDEE_FF00

    # same epoch: the old key still checks
    engine = keyed_engine()
    cookie = outcome(engine.accept(client(SYN)))["tcp"]["seq"]
    set_key(engine, new_key)
    assert read(engine, model.STATUS) == 0b011
    assert verdict(engine.accept(client(ACK, ack=cookie + 1))) == (model.ADMIT, 0)

    # next epoch: the old key is the previous one, new cookies use the new key
    engine = keyed_engine()
    cookie = outcome(engine.accept(client(SYN)))["tcp"]["seq"]
    set_key(engine, new_key)
    write(engine, model.MSS_TABLE3, (1500 << 16) | 1480, now=length - 1)
    assert verdict(engine.accept(client(ACK, ack=cookie + 1), now=length)) == (model.ADMIT, 0)
    assert outcome(engine.accept(client(ACK, ack=cookie + 1)))["verdict"] == model.HOLD
    fresh = outcome(engine.accept(client(SYN, mss=1500)))["tcp"]
    assert fresh["seq"] == model.make_cookie(new_key, FLOW, 1, 7, 0) and fresh["mss"] == 1500


def test_epoch_length_change_is_staged():
    engine = keyed_engine()
    write(engine, model.EPOCH_LENGTH, 1000)
    engine.advance(0x0800_0000 - 1)
    assert engine.epoch == 0
    engine.advance(0x0800_0000)
    assert engine.epoch == 1 and read(engine, model.EPOCH_LENGTH) == 1000
    engine.advance(0x0800_0000 + 2999)
    assert engine.epoch == 3


# ----------------------------------------------------------------------------
# Admission window and ordering
# ----------------------------------------------------------------------------

def test_admission_window_holds_followers():
    engine = keyed_engine(window=4)
    cookie = outcome(engine.accept(client(SYN), cycle=0))["tcp"]["seq"]
    assert verdict(engine.accept(client(ACK, ack=cookie + 1), cycle=10)) == (model.ADMIT, 0)
    for cycle in range(11, 15):
        result = outcome(engine.accept(client(ACK, ack=cookie + 1), cycle=cycle))
        assert (result["verdict"], result["state"], result["bank"], result["window"]) == (model.HOLD, 1, 0, 1)
    result = outcome(engine.accept(client(ACK, ack=cookie + 1), cycle=15))
    assert (result["verdict"], result["state"], result["window"]) == (model.HOLD, 1, 0)
    assert sum(len(part.flows()) for part in engine.slices) == 1
    assert read(engine, model.COUNT_BASE + 1) == 1


def test_server_synack_inside_the_window_is_held():
    engine = keyed_engine(window=4)
    cookie = outcome(engine.accept(client(SYN), cycle=0))["tcp"]["seq"]
    engine.accept(client(ACK, ack=cookie + 1), cycle=1)
    result = outcome(engine.accept(server(SYN | ACK, seq=77), cycle=2))
    assert (result["verdict"], result["window"]) == (model.HOLD, 1)
    assert outcome(engine.accept(server(SYN | ACK, seq=77), cycle=6))["verdict"] == model.INSTALL


def test_configuration_applies_to_later_descriptors_only():
    engine = keyed_engine()
    assert outcome(engine.accept(client(SYN)))["verdict"] == model.SYNACK
    write(engine, model.CONTROL, 0)
    assert verdict(engine.accept(client(SYN))) == (model.PASS, model.REASON_DISABLED)


# ----------------------------------------------------------------------------
# Statistics and events
# ----------------------------------------------------------------------------

def test_statistics_count_earlier_results():
    engine = keyed_engine()
    engine.accept(model.set_field(client(SYN), TCP_FIELDS, "kind", 2))
    open_flow(engine)
    engine.accept(client(0, seq=9))
    engine.accept(server(SYN | ACK, seq=1))
    engine.accept(client(ACK, ack=3))
    engine.accept(client(SYN | ACK))
    expected = {0x20: 1, 0x21: 1, 0x22: 1, 0x23: 1, 0x24: 1, 0x25: 1, 0x26: 1, 0x27: 0}
    assert {address: read(engine, address) for address in expected} == expected


def test_aging_expires_idle_flows():
    engine = keyed_engine()
    write(engine, model.AGING, (4 << 8) | 3)
    open_flow(engine)
    engine.advance(16 * 2)
    engine.accept(client(0))
    engine.advance(16 * 3)
    assert engine.take_events() == []
    engine.advance(16 * 5)
    events = engine.take_events()
    assert [(event.kind, event.key, event.state, event.age) for event in events] == [(3, FLOW, 1, 2)]
    assert events[0].slice == model.flow_index(model.toeplitz(model.TOEPLITZ_RESET, FLOW))[0]
    assert read(engine, model.COUNT_EVENT) == 1
    assert verdict(engine.accept(client(0))) == (model.DROP, model.REASON_NO_FLOW)


def test_aging_limit_zero_keeps_flows():
    engine = keyed_engine()
    write(engine, model.AGING, 4 << 8)
    open_flow(engine)
    engine.advance(16 * 1000)
    assert engine.take_events() == [] and engine.tick_count == 1000 & 0xFF


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def data_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


def cookie_line_ok(line):
    word = int(line, 16)
    field = lambda lsb, bits: (word >> lsb) & ((1 << bits) - 1)
    expected = model.cookie_hash(field(184, 128), field(88, 96), field(72, 16), field(67, 3), field(64, 3))
    return len(line) == 80 and word >> 312 == 0 and field(70, 2) == 0 and field(0, 64) == expected


def toeplitz_line_ok(line):
    word = int(line, 16)
    return len(line) == 64 and model.toeplitz(word >> 128, (word >> 32) & ((1 << 96) - 1)) == word & MASK32


def test_vector_files_are_current():
    assert make_vectors.COOKIE_FILE.read_text() == make_vectors.cookie_vectors()
    assert make_vectors.TOEPLITZ_FILE.read_text() == make_vectors.toeplitz_vectors()
    assert make_vectors.COOKIE_FILE.read_text().startswith("// Generated by model/make_vectors.py")


def test_vector_lines_check_against_the_model():
    cookies = data_lines(make_vectors.COOKIE_FILE)
    hashes = data_lines(make_vectors.TOEPLITZ_FILE)
    assert len(cookies) == 64 and len(hashes) == 64
    assert all(cookie_line_ok(line) for line in cookies)
    assert all(toeplitz_line_ok(line) for line in hashes)
    assert cookies[0].startswith("000f0e0d0c0b0a09080706050403020100000102030405060708090a0b0c0d0e")
    assert hashes[0] == f"{model.TOEPLITZ_RESET:032x}" + "0" * 32
    assert sum(line.startswith(f"{model.TOEPLITZ_RESET:032x}") for line in hashes) == 48


def test_vector_check_detects_a_changed_digit():
    cookie = data_lines(make_vectors.COOKIE_FILE)[5]
    toeplitz = data_lines(make_vectors.TOEPLITZ_FILE)[5]
    flip = lambda line, at: line[:at] + format(int(line[at], 16) ^ 1, "x") + line[at + 1:]
    assert not cookie_line_ok(flip(cookie, 79))
    assert not cookie_line_ok(flip(cookie, 30))
    assert not toeplitz_line_ok(flip(toeplitz, 63))
    assert not toeplitz_line_ok(flip(toeplitz, 40))
