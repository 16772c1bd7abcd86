import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import smlc_ref as ref  # noqa: E402


# CRC-16

def test_crc16_ccitt_check_value():
    assert ref.crc16_bytes(b"123456789") == 0x29B1


def test_crc16_bits_equal_bytes():
    data = bytes(range(1, 15))
    assert ref.crc16(int.from_bytes(data, "big"), 8 * len(data)) == ref.crc16_bytes(data)


# CRC-5, against the parallel equations of RapidIO LP-Serial physical layer, CRC-5

RAPIDIO_CRC5 = [
    # (inverted, d indices) for c(0) .. c(4); d(0) is symbol bit 23, c(0) is CRC bit 4
    (False, (18, 16, 15, 12, 10, 5, 4, 3, 1, 0)),
    (True, (18, 17, 15, 13, 12, 11, 10, 6, 3, 2, 0)),
    (True, (18, 16, 14, 13, 12, 11, 7, 4, 3, 1)),
    (True, (18, 17, 16, 14, 13, 10, 8, 3, 2, 1)),
    (False, (18, 17, 15, 14, 11, 9, 4, 3, 2, 0)),
]


def rapidio_crc5(content):
    d = [(content >> (18 - i)) & 1 for i in range(19)]
    crc = 0
    for inverted, terms in RAPIDIO_CRC5:
        bit = int(inverted)
        for i in terms:
            bit ^= d[i]
        crc = (crc << 1) | bit
    return crc


def test_crc5_matches_rapidio_equations():
    rng = random.Random(5)
    contents = [0, (1 << 19) - 1] + [1 << i for i in range(19)]
    contents += [rng.getrandbits(19) for _ in range(4000)]
    for content in contents:
        assert ref.crc5(content) == rapidio_crc5(content), hex(content)


def test_crc5_differs_from_a_plain_serial_run():
    def plain(content):
        crc = 0b11111
        for i in range(18, -1, -1):
            feedback = ((crc >> 4) ^ (content >> i)) & 1
            crc = (crc << 1) & 0x1F
            if feedback:
                crc ^= 0b10101
        return crc

    assert any(plain(c) != rapidio_crc5(c) for c in range(64))


def test_empty_symbol_slot_fails_crc5():
    assert not ref.symbol_valid(0)


def test_symbol_round_trip():
    for symbol in (ref.accepted(7, 40), ref.retry(31, 0), ref.not_accepted(3, 1),
                   ref.status(0, 12), ref.link_response(9, 31),
                   ref.link_request(4, 2), ref.link_request(0, 0, reset=True)):
        word = symbol.encode()
        decoded, good = ref.decode_symbol(word)
        assert good and decoded == symbol
        for bit in range(24):
            assert not ref.decode_symbol(word ^ (1 << bit))[1]


# flits

def random_line(rng):
    return bytes(rng.randrange(256) for _ in range(64))


def test_read_request_fields_and_crc():
    flit = ref.read_request(5, 0xA7, 0x2_3456_789A, True, 0x12)
    fields = ref.decode_flit(flit, inbound=False)
    assert fields["type"] == "read_request"
    assert (fields["ackid"], fields["tag"], fields["line_address"]) == (5, 0xA7, 0x2_3456_789A)
    assert fields["chained"] and fields["pred_tag"] == 0x12
    assert fields["crc_ok"]
    assert ref.field_get(flit, 69, 64) == 0


def test_symbols_do_not_change_packet_crc():
    plain = ref.read_request(1, 2, 3)
    with_symbols = ref.read_request(1, 2, 3, symbol_a=ref.accepted(4, 5).encode(),
                                    symbol_b=ref.status(6, 7).encode())
    assert plain & 0xFFFF == with_symbols & 0xFFFF
    assert ref.decode_flit(with_symbols, inbound=False)["crc_ok"]


def test_single_bit_errors_fail_crc():
    rng = random.Random(16)
    flit = ref.read_request(9, 200, 0x3_0000_0001, False, symbol_a=ref.accepted(8, 1).encode())
    header = ref.write_response(3, 17, ref.RESP_SLVERR)
    control = ref.control_flit([ref.accepted(2, 3).encode(), ref.link_request(1, 1).encode()])
    write = ref.write_request(4, 33, 0x1234, rng.getrandbits(64), random_line(rng))
    # a flit whose type turns into a header with data is not good alone either
    def good_alone(word, inbound):
        return ref.decode_flit(word, inbound).get("crc_ok", False)

    for bit in range(16, 128):
        if not 16 <= bit < 64:
            assert not good_alone(flit ^ (1 << bit), False)
            assert not good_alone(header ^ (1 << bit), True)
        assert not good_alone(control ^ (1 << bit), True)
        assert not good_alone(control ^ (1 << bit), False)
        assert not ref.check_packet([write[0] ^ (1 << bit)] + write[1:], inbound=False)
    for k in range(1, 5):
        for bit in (0, 63, 127):
            bad = list(write)
            bad[k] ^= 1 << bit
            assert not ref.check_packet(bad, inbound=False)


def test_write_request_layout():
    rng = random.Random(1)
    data = random_line(rng)
    mask = 0xF0F0_0000_FFFF_0001
    flits = ref.write_request(30, 0x80, 0x3_FFFF_FFFF, mask, data)
    fields = ref.decode_flit(flits[0], inbound=False)
    assert fields["type"] == "write_request" and fields["data_flits"] == 4
    assert (fields["ackid"], fields["tag"], fields["byte_mask"]) == (30, 0x80, mask)
    assert ref.check_packet(flits, inbound=False)
    written = ref.line_bytes(flits[1:])
    for byte in range(64):
        expected = data[byte] if mask >> byte & 1 else 0
        assert written[byte] == expected


def test_read_response_and_write_response():
    rng = random.Random(2)
    data = random_line(rng)
    flits = ref.read_response(7, 0x44, ref.RESP_OKAY, data, ref.accepted(3, 9).encode())
    fields = ref.decode_flit(flits[0], inbound=True)
    assert fields["type"] == "read_response" and fields["tag"] == 0x44
    assert ref.check_packet(flits, inbound=True)
    assert ref.line_bytes(flits[1:]) == data
    assert ref.symbols_of(flits[0], (63, 39)) == [ref.accepted(3, 9)]
    write = ref.write_response(8, 0x45, ref.RESP_DECERR)
    fields = ref.decode_flit(write, inbound=True)
    assert fields["type"] == "write_response" and fields["resp"] == ref.RESP_DECERR
    assert fields["crc_ok"]
    assert ref.decode_flit(write | (0b11 << 126), inbound=True)["type"] == "invalid"


def test_control_and_idle_flits():
    idle = ref.idle_flit()
    fields = ref.decode_flit(idle, inbound=False)
    assert fields["type"] == "control" and fields["crc_ok"]
    assert fields["symbols"] == [0, 0, 0, 0]
    words = [ref.link_response(12, 4).encode()]
    flit = ref.control_flit(words)
    assert ref.decode_flit(flit, inbound=True)["symbols"][0] == words[0]
    assert ref.field_get(flit, 125, 112) == 0


# burst split

def load_cases():
    cases = []
    with open(os.path.join(ROOT, "tests", "cases", "burst_split.txt")) as text:
        for raw in text:
            words = raw.split("#")[0].split()
            if not words:
                continue
            if words[0] == "burst":
                cases.append((words[1:], []))
            else:
                cases[-1][1].append(tuple(int(w, 0) for w in words[1:]))
    return cases


BURSTS = {"fixed": ref.BURST_FIXED, "incr": ref.BURST_INCR, "wrap": ref.BURST_WRAP}


@pytest.mark.parametrize("burst,expected", load_cases(), ids=lambda case: " ".join(case)
                         if isinstance(case[0], str) else "")
def test_burst_split_hand_worked(burst, expected):
    addr, length, size, kind = int(burst[0], 0), int(burst[1]), int(burst[2]), BURSTS[burst[3]]
    lines = ref.split_burst(addr, length, size, kind)
    got = [(line.line_address, line.offset, line.beats, line.wrap, int(line.last)) for line in lines]
    assert got == expected


def test_burst_split_properties():
    rng = random.Random(3)
    for _ in range(3000):
        size = rng.randrange(5)
        if rng.random() < 0.3:
            kind, length = ref.BURST_WRAP, rng.choice([2, 4, 8, 16])
            addr = rng.getrandbits(16) & ~((1 << size) - 1)
        else:
            kind, length = ref.BURST_INCR, rng.randrange(1, 257)
            addr = rng.getrandbits(16)
        lines = ref.split_burst(addr, length, size, kind)
        assert sum(line.beats for line in lines) == length
        assert [line.last for line in lines] == [False] * (len(lines) - 1) + [True]
        for line in lines:
            assert 1 <= line.beats <= 64
            assert all(a >> 6 == line.line_address for a in line.addresses)
            assert line.offset == line.addresses[0] & 0x3F
            if line.wrap:
                assert len(lines) == 1 and line.wrap == (length << size) - 1
        for before, after in zip(lines, lines[1:]):
            assert before.line_address != after.line_address


# AXI against a byte memory

def test_write_then_narrow_read():
    memory = ref.Memory()
    data = [int.from_bytes(bytes(range(16 * b, 16 * b + 16)), "little") for b in range(4)]
    write = ref.Transaction("write", 3, 0x1000, 4, 4, wdata=data, wstrb=[0xFFFF] * 4)
    read = ref.Transaction("read", 3, 0x1004, 3, 2)
    r_beats, b_responses = ref.run_transactions([write, read], memory)
    assert [b.resp for b in b_responses[3]] == [ref.RESP_OKAY]
    beats = r_beats[3]
    assert [b.last for b in beats] == [False, False, True]
    # a narrow beat carries the whole 16-byte chunk of its address
    assert all(b.data == data[0] for b in beats[:2])
    assert beats[2].data == data[0]


def test_wrap_read_order_and_rlast():
    memory = ref.Memory()
    for address in range(0x100):
        memory.bytes[address] = address & 0xFF
    r_beats, _ = ref.run_transactions([ref.Transaction("read", 1, 0x90, 16, 4, ref.BURST_WRAP)], memory)
    chunks = [b.data & 0xFF for b in r_beats[1]]
    assert chunks == [0x90, 0xA0, 0xB0, 0xC0, 0xD0, 0xE0, 0xF0, 0x00, 0x10, 0x20, 0x30,
                      0x40, 0x50, 0x60, 0x70, 0x80]
    assert [b.last for b in r_beats[1]].count(True) == 1 and r_beats[1][-1].last


def test_strobes_and_worst_response():
    def status(line_address, kind):
        return {0x41: ref.RESP_SLVERR, 0x42: ref.RESP_DECERR}.get(line_address, ref.RESP_OKAY)

    memory = ref.Memory(status)
    write = ref.Transaction("write", 2, 0x1030, 4, 4, wdata=[(1 << 128) - 1] * 4,
                            wstrb=[0x0001, 0x8000, 0, 0xFFFF])
    _, b_responses = ref.run_transactions([write], memory)
    assert b_responses[2][0].resp == ref.RESP_SLVERR
    assert memory.read(0x1030) == 0xFF and memory.read(0x1031) == 0
    assert memory.read(0x104F) == 0
    big = ref.Transaction("write", 2, 0x1000, 16, 4, wdata=[0] * 16, wstrb=[0xFFFF] * 16)
    _, b_responses = ref.run_transactions([big], memory)
    assert b_responses[2][0].resp == ref.RESP_DECERR


def test_write_line_masks():
    write = ref.Transaction("write", 0, 0x3C, 2, 2, wdata=[0x11223344 << 96, 0x55667788],
                            wstrb=[0xF000, 0x000F])
    (first, mask0, data0), (second, mask1, data1) = ref.write_line_masks(write)
    assert (first.line_address, mask0) == (0, 0xF << 60)
    assert data0[60:64] == bytes([0x44, 0x33, 0x22, 0x11])
    assert (second.line_address, mask1) == (1, 0xF)
    assert data1[0:4] == bytes([0x88, 0x77, 0x66, 0x55])


# packet sequences

def test_packet_sequence_and_chaining():
    lines = [("read", 5, 0, 0x10), ("read", 5, 1, 0x11), ("write", 5, 2, 0x12),
             ("read", 6, 3, 0x13), ("read", 5, 4, 0x14)]
    requests = ref.chain_requests(lines)
    assert [(r.chained, r.pred_tag) for r in requests] == [
        (False, 0), (True, 0), (False, 0), (False, 0), (True, 1)]
    requests[2].byte_mask = 0xFF
    requests[2].data = bytes(range(64))
    flits = ref.packet_sequence(requests, first_ackid=30)
    assert len(flits) == 4 + 5
    assert [ref.decode_flit(f, inbound=False)["ackid"] for f in (flits[0], flits[1], flits[2])] \
        == [30, 31, 0]
    assert ref.check_packet(flits[2:7], inbound=False)
    fields = ref.decode_flit(flits[8], inbound=False)
    assert fields["ackid"] == 2 and fields["chained"] and fields["pred_tag"] == 1


# generated vectors

def test_vectors_file_is_current(tmp_path):
    fresh = tmp_path / "crc_vectors.hex"
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "smlc_ref.py"), "vectors",
                    "-o", str(fresh)], check=True)
    committed = os.path.join(ROOT, "tb", "vectors", "crc_vectors.hex")
    with open(committed) as old:
        assert old.read() == fresh.read_text()


def test_vectors_check_themselves():
    codes = set()
    for line in ref.crc_vectors():
        fields = line.split("_")
        code = int(fields[0], 16)
        flits = [int(f, 16) for f in fields[2:7]]
        crc = int(fields[7], 16)
        codes.add(code)
        if code == 1:
            assert ref.packet_crc(flits[0]) == crc == flits[0] & 0xFFFF
        elif code == 2:
            assert ref.control_crc(flits[0]) == crc
        elif code in (3, 4):
            assert ref.packet_crc(flits[0], flits[1:], zero_symbols=code == 3) == crc
        elif code == 5:
            assert rapidio_crc5(flits[4]) == crc
    assert codes == {0, 1, 2, 3, 4, 5}


# pick, both revisions

def test_base_pick_serves_class_3_first():
    assert ref.pick_order([1, 1, 1, 40], revision=1) == [3] * 40 + [2, 1, 0]


def test_guard_gives_grant_17_to_the_highest_waiting_lower_class():
    order = ref.pick_order([1, 1, 1, 40], revision=2)
    assert order[:17] == [3] * 16 + [2]


def test_lower_grant_clears_the_count():
    order = ref.pick_order([1, 1, 1, 40], revision=2)
    assert order == [3] * 16 + [2] + [3] * 16 + [1] + [3] * 8 + [0]


def test_class_3_alone_leaves_the_count_at_zero():
    pick = ref.Pick(revision=2)
    for _ in range(10):
        assert pick.step([False, False, False, True]) == 3
    assert pick.run == 0
    grants = [pick.step([True, False, False, True]) for _ in range(17)]
    assert grants == [3] * 16 + [0]


def test_open_cycle_without_a_pick_clears_the_count():
    pick = ref.Pick(revision=2)
    for _ in range(10):
        pick.step([True, False, False, True], gates_open=True)
    assert pick.run == 10
    assert pick.step([False, False, False, False]) is None
    assert pick.run == 0


def test_closed_gate_holds_the_count():
    pick = ref.Pick(revision=2)
    grants = []
    for cycle in range(60):
        gates_open = cycle % 3 == 0
        grants.append(pick.step([True, False, False, True], gates_open))
    made = [grant for grant in grants if grant is not None]
    assert made[:17] == [3] * 16 + [0]
    assert ref.pick_order([1, 0, 0, 30], revision=2, gates=[True] * 5 + [False] * 400) \
        == ref.pick_order([1, 0, 0, 30], revision=2)


def test_guard_never_opens_a_closed_gate():
    pick = ref.Pick(revision=2)
    pick.run = ref.GUARD_RUN
    assert pick.step([True, True, True, True], gates_open=False) is None
    assert pick.run == ref.GUARD_RUN
    assert pick.step([True, True, True, True]) == 2


def test_busy_classes_share_slots_one_in_17():
    pick = ref.Pick(revision=2)
    grants = [pick.step([True, False, False, True]) for _ in range(170)]
    assert grants.count(0) == 10
    assert max(len(run) for run in "".join(map(str, grants)).split("0")) == 16


def test_guard_serves_class_2_before_class_0():
    pick = ref.Pick(revision=2)
    grants = [pick.step([True, False, True, True]) for _ in range(170)]
    assert grants.count(2) == 10 and grants.count(0) == 0


def test_pick_has_two_revisions():
    with pytest.raises(ValueError):
        ref.Pick(revision=3)
