#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass, field

LINE_BYTES = 64
BEAT_BYTES = 16
FLIT_BITS = 128
FLIT_MASK = (1 << FLIT_BITS) - 1

# flit types, bits [127:126]
TYPE_READ = 0b00
TYPE_CONTROL = 0b01
TYPE_WRITE_RESPONSE = 0b10
TYPE_INVALID = 0b11

# control symbol codes
STYPE0_ACCEPTED = 0b000
STYPE0_RETRY = 0b001
STYPE0_NOT_ACCEPTED = 0b010
STYPE0_STATUS = 0b100
STYPE0_LINK_RESPONSE = 0b110
STYPE1_LINK_REQUEST = 0b100
STYPE1_NOP = 0b111
CMD_NONE = 0b000
CMD_RESET = 0b011
CMD_INPUT_STATUS = 0b100

# AXI
BURST_FIXED = 0b00
BURST_INCR = 0b01
BURST_WRAP = 0b10
RESP_OKAY = 0b00
RESP_SLVERR = 0b10
RESP_DECERR = 0b11


def field_get(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def field_put(value, high, low, content):
    width = high - low + 1
    if content < 0 or content >> width:
        raise ValueError(f"{content:#x} does not fit in [{high}:{low}]")
    mask = ((1 << width) - 1) << low
    return (value & ~mask) | (content << low)


# crc

def crc16(value, bits, crc=0xFFFF):
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc = crc16(byte, 8, crc)
    return crc


def crc5(content):
    # The RapidIO equations equal this register run over the 19 bits and
    # then one more zero bit; a plain 19-bit run gives different check bits.
    if content >> 19:
        raise ValueError("symbol content is 19 bits")
    crc = 0b11111
    value = content << 1
    for i in range(19, -1, -1):
        feedback = ((crc >> 4) ^ (value >> i)) & 1
        crc = (crc << 1) & 0x1F
        if feedback:
            crc ^= 0b10101
    return crc


# control symbols

@dataclass
class Symbol:
    stype0: int = STYPE0_STATUS
    param0: int = 0
    param1: int = 0
    stype1: int = STYPE1_NOP
    cmd: int = CMD_NONE

    def content(self):
        return (self.stype0 << 16) | (self.param0 << 11) | (self.param1 << 6) \
            | (self.stype1 << 3) | self.cmd

    def encode(self):
        content = self.content()
        return (content << 5) | crc5(content)


def decode_symbol(word):
    content = word >> 5
    symbol = Symbol(stype0=field_get(word, 23, 21), param0=field_get(word, 20, 16),
                    param1=field_get(word, 15, 11), stype1=field_get(word, 10, 8),
                    cmd=field_get(word, 7, 5))
    return symbol, crc5(content) == (word & 0x1F)


def symbol_valid(word):
    return decode_symbol(word)[1]


def accepted(ackid, buffers):
    return Symbol(STYPE0_ACCEPTED, ackid, min(buffers, 31))


def retry(ackid, buffers):
    return Symbol(STYPE0_RETRY, ackid, min(buffers, 31))


def not_accepted(ackid, cause):
    return Symbol(STYPE0_NOT_ACCEPTED, ackid, cause)


def status(ackid, buffers):
    return Symbol(STYPE0_STATUS, ackid, min(buffers, 31))


def link_response(ackid, buffers):
    return Symbol(STYPE0_LINK_RESPONSE, ackid, min(buffers, 31))


def link_request(expected, buffers, reset=False):
    return Symbol(STYPE0_STATUS, expected, min(buffers, 31), STYPE1_LINK_REQUEST,
                  CMD_RESET if reset else CMD_INPUT_STATUS)


# flits

def packet_crc(header, data=(), zero_symbols=True):
    value = header >> 16
    if zero_symbols:
        value &= ~((1 << 48) - 1)
    crc = crc16(value, 112)
    for flit in data:
        crc = crc16(flit, FLIT_BITS, crc)
    return crc


def control_crc(flit):
    return crc16(flit >> 16, 112)


def read_request(ackid, tag, line_address, chained=False, pred_tag=0,
                 symbol_a=0, symbol_b=0):
    flit = field_put(0, 127, 126, TYPE_READ)
    flit = field_put(flit, 125, 121, ackid)
    flit = field_put(flit, 120, 113, tag)
    flit = field_put(flit, 112, 79, line_address)
    flit = field_put(flit, 78, 78, int(chained))
    flit = field_put(flit, 77, 70, pred_tag if chained else 0)
    flit = field_put(flit, 63, 40, symbol_a)
    flit = field_put(flit, 39, 16, symbol_b)
    return field_put(flit, 15, 0, packet_crc(flit))


def write_request(ackid, tag, line_address, byte_mask, data):
    # the header has no symbol fields, so its CRC covers [63:16] as sent
    flit = field_put(0, 127, 127, 1)
    flit = field_put(flit, 126, 122, ackid)
    flit = field_put(flit, 121, 114, tag)
    flit = field_put(flit, 113, 80, line_address)
    flit = field_put(flit, 79, 16, byte_mask)
    flits = data_flits(data, byte_mask)
    return [field_put(flit, 15, 0, packet_crc(flit, flits, zero_symbols=False))] + flits


def response_header(kind, ackid, tag, resp, symbol_a=0, symbol_b=0):
    flit = field_put(0, 127, 126, TYPE_READ if kind == "read" else TYPE_WRITE_RESPONSE)
    flit = field_put(flit, 125, 121, ackid)
    flit = field_put(flit, 120, 113, tag)
    flit = field_put(flit, 112, 111, resp)
    flit = field_put(flit, 63, 40, symbol_a)
    return field_put(flit, 39, 16, symbol_b)


def read_response(ackid, tag, resp, data, symbol_a=0, symbol_b=0):
    header = response_header("read", ackid, tag, resp, symbol_a, symbol_b)
    flits = data_flits(data)
    return [field_put(header, 15, 0, packet_crc(header, flits))] + flits


def write_response(ackid, tag, resp, symbol_a=0, symbol_b=0):
    header = response_header("write", ackid, tag, resp, symbol_a, symbol_b)
    return field_put(header, 15, 0, packet_crc(header))


def control_flit(symbols=()):
    if len(symbols) > 4:
        raise ValueError("a control flit has four symbol slots")
    flit = field_put(0, 127, 126, TYPE_CONTROL)
    for slot, word in enumerate(symbols):
        high = 111 - 24 * slot
        flit = field_put(flit, high, high - 23, word)
    return field_put(flit, 15, 0, control_crc(flit))


def idle_flit():
    return control_flit()


def data_flits(data, byte_mask=(1 << LINE_BYTES) - 1):
    if len(data) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    flits = []
    for k in range(4):
        flit = 0
        for j in range(BEAT_BYTES):
            byte = 16 * k + j
            if byte_mask >> byte & 1:
                flit |= data[byte] << (8 * j)
        flits.append(flit)
    return flits


def line_bytes(flits):
    return bytes((flits[k] >> (8 * j)) & 0xFF for k in range(4) for j in range(BEAT_BYTES))


def symbols_of(flit, slots):
    found = []
    for high in slots:
        word = field_get(flit, high, high - 23)
        if word and symbol_valid(word):
            found.append(decode_symbol(word)[0])
    return found


def decode_flit(flit, inbound):
    kind = field_get(flit, 127, 126)
    if kind == TYPE_CONTROL:
        return {"type": "control", "crc_ok": control_crc(flit) == flit & 0xFFFF,
                "symbols": [field_get(flit, h, h - 23) for h in (111, 87, 63, 39)]}
    if not inbound and flit >> 127:
        return {"type": "write_request", "ackid": field_get(flit, 126, 122),
                "tag": field_get(flit, 121, 114), "line_address": field_get(flit, 113, 80),
                "byte_mask": field_get(flit, 79, 16), "data_flits": 4}
    if inbound and kind == TYPE_INVALID:
        return {"type": "invalid", "crc_ok": False}
    if inbound:
        name = "read_response" if kind == TYPE_READ else "write_response"
        fields = {"type": name, "ackid": field_get(flit, 125, 121),
                  "tag": field_get(flit, 120, 113), "resp": field_get(flit, 112, 111),
                  "symbols": [field_get(flit, 63, 40), field_get(flit, 39, 16)],
                  "data_flits": 4 if kind == TYPE_READ else 0}
    else:
        fields = {"type": "read_request", "ackid": field_get(flit, 125, 121),
                  "tag": field_get(flit, 120, 113), "line_address": field_get(flit, 112, 79),
                  "chained": bool(field_get(flit, 78, 78)), "pred_tag": field_get(flit, 77, 70),
                  "symbols": [field_get(flit, 63, 40), field_get(flit, 39, 16)],
                  "data_flits": 0}
    if fields["data_flits"] == 0:
        fields["crc_ok"] = packet_crc(flit) == flit & 0xFFFF
    return fields


def check_packet(flits, inbound):
    header = decode_flit(flits[0], inbound)
    zero = header["type"] != "write_request"
    return packet_crc(flits[0], flits[1:], zero_symbols=zero) == flits[0] & 0xFFFF


# burst split

@dataclass
class Line:
    line_address: int
    offset: int
    size: int
    beats: int
    wrap: int
    last: bool
    addresses: list = field(default_factory=list)


def beat_addresses(addr, length, size, burst):
    nbytes = 1 << size
    if burst == BURST_WRAP:
        if length not in (2, 4, 8, 16) or addr % nbytes:
            raise ValueError("WRAP takes 2, 4, 8 or 16 beats from an aligned address")
        container = length * nbytes
        base = addr - addr % container
        return [base + (addr - base + n * nbytes) % container for n in range(length)]
    if not 1 <= length <= 256:
        raise ValueError("INCR takes 1 to 256 beats")
    aligned = addr - addr % nbytes
    first = [addr]
    return first + [aligned + n * nbytes for n in range(1, length)]


def split_burst(addr, length, size, burst):
    if size > 4:
        raise ValueError("beats are at most 16 bytes")
    addresses = beat_addresses(addr, length, size, burst)
    container = length << size
    wrap = 0
    if burst == BURST_WRAP and container <= LINE_BYTES:
        wrap = container - 1
    lines = []
    for beat_addr in addresses:
        if lines and lines[-1].line_address == beat_addr >> 6 \
                and (wrap or beat_addr > lines[-1].addresses[-1]):
            lines[-1].beats += 1
            lines[-1].addresses.append(beat_addr)
            continue
        lines.append(Line(beat_addr >> 6, beat_addr & 0x3F, size, 1, wrap, False, [beat_addr]))
    lines[-1].last = True
    return lines


# AXI against a byte memory

@dataclass
class Transaction:
    kind: str
    id: int
    addr: int
    length: int
    size: int
    burst: int = BURST_INCR
    wdata: list = field(default_factory=list)
    wstrb: list = field(default_factory=list)


@dataclass
class RBeat:
    id: int
    data: object
    resp: int
    last: bool


@dataclass
class BResponse:
    id: int
    resp: int


class Memory:
    def __init__(self, line_status=None):
        self.bytes = {}
        self.line_status = line_status or (lambda line_address, kind: RESP_OKAY)

    def read(self, address):
        return self.bytes.get(address, 0)

    def chunk(self, address):
        base = address - address % BEAT_BYTES
        return sum(self.read(base + j) << (8 * j) for j in range(BEAT_BYTES))


def worst(responses):
    order = {RESP_OKAY: 0, RESP_SLVERR: 1, RESP_DECERR: 2}
    return max(responses, key=lambda resp: order[resp])


def run_transactions(transactions, memory=None):
    # each transaction completes before the next one starts
    memory = memory or Memory()
    r_beats = {}
    b_responses = {}
    for tr in transactions:
        lines = split_burst(tr.addr, tr.length, tr.size, tr.burst)
        statuses = [memory.line_status(line.line_address, tr.kind) for line in lines]
        if tr.kind == "read":
            beats = r_beats.setdefault(tr.id, [])
            for line, resp in zip(lines, statuses):
                for beat_addr in line.addresses:
                    data = memory.chunk(beat_addr) if resp == RESP_OKAY else None
                    beats.append(RBeat(tr.id, data, resp, False))
            beats[-1].last = True
            continue
        beat = 0
        for line, resp in zip(lines, statuses):
            for beat_addr in line.addresses:
                base = beat_addr - beat_addr % BEAT_BYTES
                for j in range(BEAT_BYTES):
                    if resp == RESP_OKAY and tr.wstrb[beat] >> j & 1:
                        memory.bytes[base + j] = tr.wdata[beat] >> (8 * j) & 0xFF
                beat += 1
        b_responses.setdefault(tr.id, []).append(BResponse(tr.id, worst(statuses)))
    return r_beats, b_responses


def write_line_masks(tr):
    lines = split_burst(tr.addr, tr.length, tr.size, tr.burst)
    masks = []
    beat = 0
    for line in lines:
        mask = 0
        data = bytearray(LINE_BYTES)
        for beat_addr in line.addresses:
            base = beat_addr % LINE_BYTES - beat_addr % BEAT_BYTES
            for j in range(BEAT_BYTES):
                if tr.wstrb[beat] >> j & 1:
                    mask |= 1 << (base + j)
                    data[base + j] = tr.wdata[beat] >> (8 * j) & 0xFF
            beat += 1
        masks.append((line, mask, bytes(data)))
    return masks


# packets for a list of lines

@dataclass
class Request:
    kind: str
    tag: int
    line_address: int
    chained: bool = False
    pred_tag: int = 0
    byte_mask: int = 0
    data: bytes = bytes(LINE_BYTES)


def packet_sequence(requests, first_ackid=0):
    flits = []
    ackid = first_ackid
    for req in requests:
        if req.kind == "read":
            flits.append(read_request(ackid, req.tag, req.line_address, req.chained, req.pred_tag))
        else:
            flits.extend(write_request(ackid, req.tag, req.line_address, req.byte_mask, req.data))
        ackid = (ackid + 1) % 32
    return flits


def chain_requests(lines):
    # lines: (kind, id, tag, line_address) in allocation order, none retired
    tails = {}
    requests = []
    for kind, axi_id, tag, line_address in lines:
        pred = tails.get((kind, axi_id))
        chained = pred is not None and kind == "read"
        requests.append(Request(kind, tag, line_address, chained, pred if chained else 0))
        tails[(kind, axi_id)] = tag
    return requests


# pick among the class queues

GUARD_RUN = 16


class Pick:
    # revision 1 is strict priority from class 3 down; revision 2 adds the starvation guard
    def __init__(self, revision=1):
        if revision not in (1, 2):
            raise ValueError("the block has revisions 1 and 2")
        self.revision = revision
        self.run = 0

    def step(self, pickable, gates_open=True):
        # pickable[c] is true while the head of class c can go; returns the granted class or None
        lower_waiting = any(pickable[:3])
        due = self.revision == 2 and lower_waiting and self.run == GUARD_RUN
        grant = None
        if gates_open:
            for number in (2, 1, 0) if due else (3, 2, 1, 0):
                if pickable[number]:
                    grant = number
                    break
        if not lower_waiting or (grant is not None and grant < 3):
            self.run = 0
        elif grant == 3:
            self.run += 1
        return grant


def pick_order(lines, revision=1, gates=None, run=0):
    # lines[c] lines wait in class c before the first slot; gates gives the gate of each cycle, open when it runs out
    waiting = list(lines)
    pick = Pick(revision)
    pick.run = run
    order = []
    cycle = 0
    while sum(waiting):
        gates_open = gates is None or cycle >= len(gates) or gates[cycle]
        grant = pick.step([count > 0 for count in waiting], gates_open)
        if grant is not None:
            waiting[grant] -= 1
            order.append(grant)
        cycle += 1
    return order


# vectors for the testbench

VECTOR_FORMAT = """\
// one record a line, 672 bits: code[671:664], zero[663:656], payload[655:16], crc[15:0]
// payload holds flits 0..4 at [655:528] [527:400] [399:272] [271:144] [143:16]
// code 01: one-flit packet, CRC-16 over flit 0 [127:16] with [63:16] taken as zero
// code 02: control flit, CRC-16 over flit 0 [127:16] as sent
// code 03: read response packet, CRC-16 over header (symbols zero) and four data flits
// code 04: write request packet, CRC-16 over header [127:16] as sent and four data flits
// code 05: control symbol, payload [34:16] = symbol bits [23:5], crc [4:0] = CRC-5
// code 00 ends the list"""


def vector_record(code, flits, crc):
    payload = 0
    for k, flit in enumerate(flits):
        payload |= flit << (FLIT_BITS * (4 - k))
    groups = [f"{code:02x}", "00"] + [f"{(payload >> (FLIT_BITS * (4 - k))) & FLIT_MASK:032x}"
                                      for k in range(5)] + [f"{crc:04x}"]
    return "_".join(groups)


def crc_vectors(seed=2024):
    rng = random.Random(seed)
    records = []

    def random_symbol():
        return Symbol(rng.choice([0, 1, 2, 4, 6]), rng.randrange(32), rng.randrange(32),
                      rng.choice([STYPE1_NOP, STYPE1_LINK_REQUEST]), rng.randrange(8)).encode()

    # one-flit packets
    fixed = [0, FLIT_MASK, 1 << 127, 1 << 16]
    for flit in fixed + [rng.getrandbits(FLIT_BITS) for _ in range(8)]:
        flit &= ~0xFFFF
        flit = field_put(flit, 15, 0, packet_crc(flit))
        records.append(vector_record(1, [flit], flit & 0xFFFF))
    for _ in range(4):
        flit = read_request(rng.randrange(32), rng.randrange(256), rng.getrandbits(34),
                            rng.random() < 0.5, rng.randrange(256), random_symbol(), random_symbol())
        records.append(vector_record(1, [flit], flit & 0xFFFF))
        flit = write_response(rng.randrange(32), rng.randrange(256), rng.choice([0, 2, 3]),
                              random_symbol(), random_symbol())
        records.append(vector_record(1, [flit], flit & 0xFFFF))

    # control flits
    records.append(vector_record(2, [idle_flit()], idle_flit() & 0xFFFF))
    for count in (1, 2, 3, 4, 4, 4):
        flit = control_flit([random_symbol() for _ in range(count)])
        records.append(vector_record(2, [flit], flit & 0xFFFF))

    # five-flit packets
    for _ in range(6):
        data = bytes(rng.randrange(256) for _ in range(LINE_BYTES))
        flits = read_response(rng.randrange(32), rng.randrange(256), rng.choice([0, 2, 3]), data,
                              random_symbol(), random_symbol())
        records.append(vector_record(3, flits, flits[0] & 0xFFFF))
    for mask in ((1 << 64) - 1, 0x00000000FFFF0000, rng.getrandbits(64), rng.getrandbits(64)):
        data = bytes(rng.randrange(256) for _ in range(LINE_BYTES))
        flits = write_request(rng.randrange(32), rng.randrange(256), rng.getrandbits(34), mask, data)
        records.append(vector_record(4, flits, flits[0] & 0xFFFF))

    # control symbols
    contents = [0, (1 << 19) - 1, 1, 1 << 18] + [rng.getrandbits(19) for _ in range(12)]
    for content in contents:
        records.append(vector_record(5, [0, 0, 0, 0, content], crc5(content)))

    records.append(vector_record(0, [], 0))
    return records


def write_vectors(path):
    lines = ["// generated by model/smlc_ref.py vectors; edit the generator, not this file",
             VECTOR_FORMAT] + crc_vectors()
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="smlc_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the CRC vectors for the testbench")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    vectors.add_argument("-o", "--output",
                         default=os.path.join(root, "tb", "vectors", "crc_vectors.hex"))
    split = commands.add_parser("split", help="print the line requests of one burst")
    split.add_argument("addr", type=lambda text: int(text, 0))
    split.add_argument("length", type=int, help="beats (AxLEN + 1)")
    split.add_argument("size", type=int, help="AxSIZE")
    split.add_argument("burst", choices=["fixed", "incr", "wrap"])
    args = parser.parse_args(argv)

    if args.command == "vectors":
        write_vectors(args.output)
        return 0

    codes = {"fixed": BURST_FIXED, "incr": BURST_INCR, "wrap": BURST_WRAP}
    for line in split_burst(args.addr, args.length, args.size, codes[args.burst]):
        print(f"line {line.line_address:#x} offset {line.offset:#04x} size {line.size} "
              f"beats {line.beats} wrap {line.wrap:#04x} last {int(line.last)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
