#!/usr/bin/env python3
"""Transaction-level reference model of the scratchpad column, and writer of its test cases."""

import argparse
import os
import random
import sys

PORTS = 4
SLICES = 4
ENTRIES = 128
SEQ_MODULUS = 512

REG_MODE = 0
REG_CLEAR = 1
REG_STATUS = 2
REG_TAGS = 3


# Interleave
def interleave(mode, addr):
    """Owning slice and local address of a 12-bit word address."""
    if mode == 1:
        return (addr >> 2) & 3, ((addr >> 4) << 2) | (addr & 3)
    if mode == 2:
        return (addr >> 10) & 3, addr & 0x3FF
    return addr & 3, addr >> 2


def address_of(mode, slice_index, local):
    """Inverse of interleave."""
    if mode == 1:
        return ((local >> 2) << 4) | (slice_index << 2) | (local & 3)
    if mode == 2:
        return (slice_index << 10) | local
    return (local << 2) | slice_index


def seq_newer(last, seq):
    return 1 <= (seq - last) % SEQ_MODULUS <= 255


# Tags
def make_tag(port, slice_index, entry, colour):
    return (port << 10) | (slice_index << 8) | (entry << 1) | colour


def tag_port(tag):
    return (tag >> 10) & 3


def tag_slice(tag):
    return (tag >> 8) & 3


def tag_entry(tag):
    return (tag >> 1) & 0x7F


def tag_meta(tag):
    return (tag_port(tag), tag & 1)


class TagTable:
    """Presence bits, meta and halves of one column's four tag tables."""

    def __init__(self):
        self.clear()
        self.dup = [0] * SLICES
        self.mismatch = [0] * SLICES

    def clear(self):
        self.halves = {}

    def parked(self):
        return len(self.halves)

    def arrive(self, kind, tag, value):
        """A result ('result') or operand ('operand') reaches its table; returns a pair or None."""
        key = (tag_slice(tag), tag_entry(tag))
        slot = self.halves.get(key)
        if slot is not None:
            if slot["kind"] == kind:
                self.dup[key[0]] = 1
                return None
            if slot["meta"] != tag_meta(tag):
                self.mismatch[key[0]] = 1
                return None
            del self.halves[key]
            if kind == "result":
                return (tag, value, slot["value"])
            return (tag, slot["value"], value)
        self.halves[key] = {"kind": kind, "meta": tag_meta(tag), "value": value}
        return None


class Column:
    """The column as seen at its ports and ring registers."""

    def __init__(self):
        self.memory = {}
        self.table = TagTable()
        self.staging_mode = 0
        self.mode_written = 0
        self.shadow = (0, 0, 0)
        self.mode = 0
        self.configured = 0
        self.seq_last = [None] * PORTS
        self.seq_error = [0] * PORTS
        self.pairs = []
        self.commit()

    # Configuration
    def commit(self, clear=0):
        """Staging to shadow to core, as one handshake and apply."""
        self.shadow = (self.staging_mode, self.mode_written, clear)
        mode, mode_valid, clear_bit = self.shadow
        if mode_valid:
            self.mode = mode
        if clear_bit:
            self.table.clear()
        self.configured = 1

    def ring_write(self, addr, value):
        if addr == REG_MODE:
            self.staging_mode = value & 3
            self.mode_written = 1
            self.commit()
        elif addr == REG_CLEAR and value & 1:
            self.commit(clear=1)

    def ring_read(self, addr):
        if addr == REG_MODE:
            return (self.mode_written << 7) | self.staging_mode
        if addr == REG_CLEAR:
            # Commits are acknowledged at once here, so no clear is ever left waiting.
            return 0
        if addr == REG_STATUS:
            seq = sum(bit << port for port, bit in enumerate(self.seq_error))
            return seq | (self.configured << 5)
        if addr == REG_TAGS:
            dup = sum(bit << s for s, bit in enumerate(self.table.dup))
            mismatch = sum(bit << s for s, bit in enumerate(self.table.mismatch))
            return dup | (mismatch << 4)
        return 0

    # Resets, each taken with the column idle (stores drained)
    def core_reset(self):
        self.mode = 0
        self.configured = 0
        self.table = TagTable()
        self.seq_last = [None] * PORTS
        self.seq_error = [0] * PORTS
        # The ring side commits its shadow again without the clear bit.
        mode, mode_valid, _ = self.shadow
        self.shadow = (mode, mode_valid, 0)
        if mode_valid:
            self.mode = mode
        self.configured = 1

    def ring_reset(self):
        self.staging_mode = 0
        self.mode_written = 0
        self.shadow = (0, 0, 0)

    def both_resets(self):
        self.ring_reset()
        self.core_reset()

    # Requests, in the order a port sends them
    def check_seq(self, port, seq):
        last = self.seq_last[port]
        if last is not None and not seq_newer(last, seq):
            self.seq_error[port] = 1
        self.seq_last[port] = seq

    def word(self, addr):
        return interleave(self.mode, addr)

    def store(self, port, seq, addr, data):
        self.check_seq(port, seq)
        self.memory[self.word(addr)] = data

    def load(self, port, seq, tag, addr):
        """Carries out a load; its result reaches the table at once."""
        self.check_seq(port, seq)
        data = self.memory.get(self.word(addr))
        self.arrive("result", tag, data)
        return data

    def operand(self, tag, value):
        self.arrive("operand", tag, value)

    def arrive(self, kind, tag, value):
        pair = self.table.arrive(kind, tag, value)
        if pair is not None:
            self.pairs.append(pair)
        return pair


# Case files: one operation a line, 32 hex digits
#   [127:120] operation  [113:112] port  [107:96] tag  [91:80] address
#   [79:64] argument  [63:32] value A  [31:0] value B
OP_STORE = 0x01
OP_LOAD = 0x02
OP_OPERAND = 0x03
OP_WAIT = 0x04
OP_IDLE = 0x05
OP_MODE = 0x06
OP_STATUS = 0x07
OP_TAGS = 0x08
OP_CLEAR = 0x09
SEQ_FORCED = 1 << 31


class CaseWriter:
    """Plays a scenario on the model and writes what the testbench must send and see."""

    def __init__(self, seed):
        self.column = Column()
        self.random = random.Random(seed)
        self.lines = []
        self.seq = [0] * PORTS
        # The bench continues each port's own numbering, so the first case number is newer.
        self.column.seq_last = [SEQ_MODULUS - 1] * PORTS
        self.transactions = 0
        self.half = {}

    def emit(self, op, port=0, tag=0, addr=0, arg=0, value_a=0, value_b=0):
        word = (op << 120) | (port << 112) | (tag << 96) | (addr << 80) | (arg << 64)
        word |= (value_a << 32) | value_b
        self.lines.append("%032x" % word)

    def next_seq(self, port, seq=None):
        if seq is None:
            seq = self.seq[port]
        self.seq[port] = (seq + 1) % SEQ_MODULUS
        return seq

    def value(self):
        return self.random.getrandbits(32)

    def store(self, port, addr, data=None, seq=None):
        data = self.value() if data is None else data
        seq = self.next_seq(port, seq)
        self.column.store(port, seq, addr, data)
        self.emit(OP_STORE, port, 0, addr, 0, data, SEQ_FORCED | seq)
        return data

    def new_transaction(self):
        self.transactions += 1
        return self.transactions

    def pair(self, port, tag, addr):
        """Operand then load of one tag from one port: a pair must come back."""
        number = self.new_transaction()
        value = self.value()
        self.column.operand(tag, value)
        self.emit(OP_OPERAND, port, tag, 0, number, 0, value)
        seq = self.next_seq(port)
        data = self.column.load(port, seq, tag, addr)
        if data is None:
            raise ValueError("case loads address %03x that holds no known word" % addr)
        self.emit(OP_LOAD, port, tag, addr, number, data, SEQ_FORCED | seq)
        return data

    def half_load(self, port, tag, addr, number):
        seq = self.next_seq(port)
        before = len(self.column.pairs)
        data = self.column.load(port, seq, tag, addr)
        self.emit(OP_LOAD, port, tag, addr, number, data or 0, SEQ_FORCED | seq)
        return len(self.column.pairs) > before

    def half_operand(self, port, tag, value, number):
        self.column.operand(tag, value)
        self.emit(OP_OPERAND, port, tag, 0, number, 0, value)

    def wait(self, cycles):
        self.emit(OP_WAIT, arg=cycles)

    def idle(self):
        self.emit(OP_IDLE)

    def mode(self, mode):
        self.column.ring_write(REG_MODE, mode)
        self.emit(OP_MODE, arg=mode)

    def clear(self):
        self.column.ring_write(REG_CLEAR, 1)
        self.emit(OP_CLEAR)

    def status(self):
        self.emit(OP_STATUS, arg=self.column.ring_read(REG_STATUS) & 0xF)

    def tags(self):
        self.emit(OP_TAGS, arg=self.column.ring_read(REG_TAGS))

    def write(self, path, generator):
        with open(path, "w") as handle:
            handle.write("// Generated by model/spm_model.py (%s); do not edit\n" % generator)
            for line in self.lines:
                handle.write(line + "\n")


def region_addr(mode, port, slice_index, index):
    """A word of a port's own region (addr[9:8] = port) in one slice under one mode."""
    slice_bits = {0: (0, 1), 1: (2, 3), 2: (10, 11)}[mode]
    addr = port << 8
    addr |= (slice_index & 1) << slice_bits[0]
    addr |= ((slice_index >> 1) & 1) << slice_bits[1]
    free = [b for b in range(12) if b not in (8, 9) + slice_bits]
    for position, bit in enumerate(free):
        addr |= ((index >> position) & 1) << bit
    return addr


class TagAllocator:
    def __init__(self, first_entry):
        self.entry = [first_entry] * SLICES

    def tag(self, port, slice_index):
        entry = self.entry[slice_index]
        self.entry[slice_index] = (entry + 1) % ENTRIES
        return make_tag(port, slice_index, entry, 0)


def ordering_case(seed=7):
    """Per-port order, forwarding, DQ full and drain, sequence check, interleave modes."""
    case = CaseWriter(seed)
    tags = TagAllocator(0)

    # Same word from one port, back to back; every port on its own word
    for port in range(PORTS):
        addr = region_addr(0, port, port, 3)
        case.store(port, addr)
        case.pair(port, tags.tag(port, (port + 1) % 4), addr)
        case.store(port, addr)
        case.store(port, addr)
        case.pair(port, tags.tag(port, (port + 2) % 4), addr)

    # Several matching stores in the DQ: the youngest forwards
    for port in range(PORTS):
        first = region_addr(0, port, port, 10)
        second = region_addr(0, port, port, 11)
        for addr in (first, second, first, second, first):
            case.store(port, addr)
        case.pair(port, tags.tag(port, port), first)
        case.pair(port, tags.tag(port, port), second)
    case.idle()

    # DQ full and drain: each port fills the DQ of its own slice past its depth, then loads back
    depth = 40
    for port in range(PORTS):
        addrs = [region_addr(0, port, port, 32 + i) for i in range(depth)]
        for addr in addrs:
            case.store(port, addr)
        for addr in reversed(addrs):
            case.pair(port, tags.tag(port, (port + 3) % 4), addr)
        # Stores and loads interleaved around the oldest entries, which leave as new stores arrive
        for i in range(30):
            case.store(port, addrs[i])
            case.pair(port, tags.tag(port, (port + 1) % 4), addrs[(i + 16) % depth])
            case.pair(port, tags.tag(port, (port + 2) % 4), addrs[i])
    case.idle()
    for port in range(PORTS):
        for i in range(0, depth, 3):
            case.pair(port, tags.tag(port, port), region_addr(0, port, port, 32 + i))
    case.idle()

    # 300 requests to other slices between two to slice 0 raise no seq_error
    port = 2
    anchor = region_addr(0, port, 0, 90)
    case.store(port, anchor)
    for i in range(300):
        case.store(port, region_addr(0, port, 1 + i % 3, 100 + i % 50))
    case.pair(port, tags.tag(port, 1), anchor)
    case.idle()
    case.status()

    # A reversed pair of numbers sets seq_error, and both stores are still carried out in order
    port = 1
    addr = region_addr(0, port, 2, 120)
    base = case.seq[port]
    case.store(port, addr, seq=(base + 1) % SEQ_MODULUS)
    case.store(port, addr, seq=base)
    case.seq[port] = (base + 2) % SEQ_MODULUS
    case.pair(port, tags.tag(port, 3), addr)
    case.idle()
    case.status()

    # Words written in mode 0 read through modes 1, 2 and 3, and back
    written = sorted(case.column.memory.items())
    for mode in (1, 2, 3, 0):
        case.mode(mode)
        effective = 0 if mode == 3 else mode
        stores = [region_addr(effective, n % PORTS, n % 4, 200 + n) for n in range(16)]
        # Words the stores below overwrite are not read here: ports run independently.
        overwritten = {interleave(effective, addr) for addr in stores}
        candidates = [item for item in written if item[0] not in overwritten]
        picks = case.random.sample(candidates, 16)
        for n, ((slice_index, local), _) in enumerate(picks):
            port = n % PORTS
            addr = address_of(effective, slice_index, local)
            case.pair(port, tags.tag(port, (slice_index + 1) % 4), addr)
        for n, addr in enumerate(stores):
            port = n % PORTS
            case.store(port, addr)
            case.pair(port, tags.tag(port, n % 4), addr)
        case.idle()
        written = sorted(case.column.memory.items())
    case.status()
    case.tags()
    return case


def tags_case(seed=11):
    """Duplicates and mismatches in a set order on slices 0 to 2 (slice 3 is left alone)."""
    case = CaseWriter(seed)
    settle = 30

    addrs = [region_addr(0, 0, s, 250 + s) for s in range(SLICES)]
    for addr in addrs:
        case.store(0, addr)
    case.idle()

    # Duplicate operand on slice 0: the first stays and pairs
    tag = make_tag(1, 0, 70, 0)
    number = case.new_transaction()
    case.half_operand(1, tag, case.value(), number)
    case.wait(settle)
    case.half_operand(2, tag, case.value(), 0)
    case.wait(settle)
    case.half_load(1, tag, addrs[1], number)
    case.wait(settle)

    # Duplicate result on slice 1: the first load's data pairs
    tag = make_tag(2, 1, 71, 1)
    number = case.new_transaction()
    case.half_load(0, tag, addrs[2], number)
    case.wait(settle)
    case.half_load(3, tag, addrs[3], 0)
    case.wait(settle)
    case.half_operand(2, tag, case.value(), number)
    case.wait(settle)

    # Mismatch by colour on slice 2
    tag = make_tag(3, 2, 72, 0)
    number = case.new_transaction()
    case.half_load(1, tag, addrs[0], number)
    case.wait(settle)
    case.half_operand(0, tag ^ 1, case.value(), 0)
    case.wait(settle)
    case.half_operand(0, tag, case.value(), number)
    case.wait(settle)

    # Mismatch by port on slice 0: a load names the parked operand's entry for another port
    tag = make_tag(0, 0, 73, 1)
    number = case.new_transaction()
    case.half_operand(3, tag, case.value(), number)
    case.wait(settle)
    case.half_load(2, make_tag(2, 0, 73, 1), addrs[1], 0)
    case.wait(settle)
    case.half_load(2, tag, addrs[2], number)
    case.wait(settle)

    # The entries hold nothing afterwards: the other colour pairs cleanly
    for slice_index, entry in ((0, 70), (1, 71), (2, 72), (0, 73)):
        tag = make_tag(slice_index, slice_index, entry, 1)
        case.pair(slice_index, tag, addrs[slice_index])
    case.idle()
    case.tags()

    # A clear with a parked operand: its later load parks as well and pairs with a new operand
    tag = make_tag(1, 2, 74, 0)
    case.half_operand(1, tag, case.value(), 0)
    case.wait(settle)
    case.idle()
    case.clear()
    number = case.new_transaction()
    case.half_load(1, tag, addrs[3], number)
    case.wait(settle)
    case.half_operand(3, tag, case.value(), number)
    case.idle()
    case.tags()
    return case


CASES = {
    "ordering": ordering_case,
    "tags": tags_case,
}


# Self-test
class SelfTestError(Exception):
    pass


def expect(what, got, want):
    if got != want:
        raise SelfTestError("%s: got %r, expected %r" % (what, got, want))


def self_test():
    checks = 0

    # Interleave by hand: 0x123 = 0001 0010 0011
    expect("mode 0", interleave(0, 0x123), (3, 0x48))
    expect("mode 1", interleave(1, 0x123), (0, 0x4B))
    expect("mode 2", interleave(2, 0x123), (0, 0x123))
    expect("mode 3", interleave(3, 0x123), (3, 0x48))
    for mode in (0, 1, 2):
        for addr in range(0, 4096, 37):
            expect("inverse", address_of(mode, *interleave(mode, addr)), addr)
    checks += 4

    # Serial arithmetic modulo 512
    expect("511 then 0", seq_newer(511, 0), True)
    expect("10 then 9", seq_newer(10, 9), False)
    expect("0 then 255", seq_newer(0, 255), True)
    expect("0 then 256", seq_newer(0, 256), False)
    expect("equal", seq_newer(5, 5), False)
    checks += 5

    # Per-port order and the first request after a reset
    column = Column()
    column.store(0, 100, 0x005, 1)
    column.store(0, 101, 0x005, 2)
    expect("youngest store", column.load(0, 102, make_tag(0, 0, 1, 0), 0x005), 2)
    column.store(1, 7, 0x006, 3)
    column.store(1, 6, 0x006, 4)
    expect("reversed pair carried out", column.memory[interleave(0, 0x006)], 4)
    expect("reversed pair flag", column.ring_read(REG_STATUS) & 0xF, 0b0010)
    column.core_reset()
    expect("flag after reset", column.ring_read(REG_STATUS) & 0xF, 0)
    column.store(1, 0, 0x006, 5)
    expect("first after reset", column.ring_read(REG_STATUS) & 0xF, 0)
    checks += 5

    # Tag rules
    column = Column()
    tag = make_tag(2, 1, 9, 0)
    column.operand(tag, 0xAA)
    column.operand(tag, 0xBB)
    expect("dup flag", column.ring_read(REG_TAGS), 0x02)
    column.memory[interleave(0, 0x010)] = 0x55
    column.load(0, 0, tag, 0x010)
    expect("pair keeps first operand", column.pairs[-1], (tag, 0x55, 0xAA))
    column.load(0, 1, make_tag(2, 1, 10, 0), 0x010)
    column.operand(make_tag(2, 1, 10, 1), 0xCC)
    expect("colour mismatch", column.ring_read(REG_TAGS), 0x22)
    column.operand(make_tag(2, 1, 10, 0), 0xDD)
    expect("pair after mismatch", column.pairs[-1], (make_tag(2, 1, 10, 0), 0x55, 0xDD))
    expect("table empty", column.table.parked(), 0)
    checks += 5

    # Clear, configuration and resets
    column = Column()
    column.load(0, 0, make_tag(0, 3, 4, 0), 0x000)
    column.ring_write(REG_MODE, 2)
    column.ring_write(REG_CLEAR, 1)
    expect("back-to-back writes: mode", column.mode, 2)
    expect("back-to-back writes: clear", column.table.parked(), 0)
    expect("MODE read", column.ring_read(REG_MODE), 0x82)
    column.core_reset()
    expect("mode follows shadow after core reset", column.mode, 2)
    column.ring_reset()
    expect("MODE after ring reset", column.ring_read(REG_MODE), 0x00)
    column.load(0, 1, make_tag(0, 3, 5, 0), 0x000)
    column.ring_write(REG_CLEAR, 1)
    expect("clear-only write keeps mode", column.mode, 2)
    expect("clear-only write clears", column.table.parked(), 0)
    column.core_reset()
    expect("core reset after ring reset", column.mode, 0)
    checks += 8

    # A write of 0 to CLEAR changes nothing, and CLEAR reads 0 once its commit is acknowledged
    column = Column()
    column.load(0, 0, make_tag(0, 3, 4, 0), 0x000)
    column.ring_write(REG_CLEAR, 0)
    expect("CLEAR write of 0 ignored", column.table.parked(), 1)
    column.ring_write(REG_CLEAR, 1)
    expect("CLEAR write clears", column.table.parked(), 0)
    expect("CLEAR after its commit", column.ring_read(REG_CLEAR), 0)
    column.ring_write(REG_MODE, 1)
    column.both_resets()
    expect("both resets give mode 0", (column.mode, column.configured), (0, 1))
    expect("MODE after both resets", column.ring_read(REG_MODE), 0x00)
    checks += 5

    # Interleave through the column: a word written in mode 2 read back in mode 0
    column = Column()
    column.ring_write(REG_MODE, 2)
    column.store(0, 0, 0x801, 0x1234)
    column.ring_write(REG_MODE, 0)
    expect("mode 2 word in mode 0", column.load(0, 1, make_tag(0, 0, 1, 0), address_of(0, 2, 0x001)), 0x1234)
    checks += 1

    # Case files come out the same every time
    for name, build in CASES.items():
        expect("%s case repeatable" % name, build().lines, build().lines)
        checks += 1

    # The checker must reject a wrong expectation.
    try:
        column = Column()
        column.store(0, 0, 0x020, 0x77)
        expect("deliberately wrong expectation", column.load(0, 1, make_tag(0, 0, 2, 0), 0x020), 0x78)
    except SelfTestError as error:
        print("wrong expectation caught: %s" % error)
    else:
        raise SelfTestError("a wrong expectation passed")
    checks += 1
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="check the model against known answers")
    parser.add_argument("--write-cases", metavar="DIR", help="write the case files into DIR")
    parser.add_argument("--check-cases", metavar="DIR", help="fail if the case files in DIR are stale")
    args = parser.parse_args()

    if args.self_test:
        try:
            checks = self_test()
        except SelfTestError as error:
            print("self-test FAILED: %s" % error)
            return 1
        print("self-test passed, %d checks" % checks)

    for directory, writing in ((args.write_cases, True), (args.check_cases, False)):
        if directory is None:
            continue
        for name, build in CASES.items():
            path = os.path.join(directory, name + ".hex")
            case = build()
            generator = "--write-cases, case %s" % name
            if writing:
                case.write(path, generator)
                print("%s: %d lines" % (path, len(case.lines)))
                continue
            try:
                with open(path) as handle:
                    lines = [line.strip() for line in handle if not line.startswith("//")]
            except OSError as error:
                print("%s: %s" % (path, error))
                return 1
            if lines != case.lines:
                print("%s is stale: run model/spm_model.py --write-cases %s" % (path, directory))
                return 1
            print("%s matches the model" % path)

    if not (args.self_test or args.write_cases or args.check_cases):
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
