#!/usr/bin/env python3
# ============================================================================
# node_cache_model.py : reference model of the node cache
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Sizes and opcodes
# ----------------------------------------------------------------------------

RAYS          = 128
STACK_DEPTH   = 8
SPILL_SECTORS = 16
SECTOR_ENTRIES = 4
RSP_CREDITS   = 16
L2_CREDITS    = 8

OP_FETCH   = 0
OP_POP     = 1
OP_PUSH    = 2
OP_RELEASE = 3

MASK64  = (1 << 64) - 1
MASK256 = (1 << 256) - 1

# ----------------------------------------------------------------------------
# Address fields
# ----------------------------------------------------------------------------

ADDR_MASK = (1 << 52) - 1


def node_address(pointer):
    return pointer & ADDR_MASK & ~0x3F


def sector_address(address):
    return (address & ADDR_MASK) >> 5


def line_address(address):
    return (address & ADDR_MASK) >> 7


def bank_of(address):
    return (address >> 7) & 3


def set_of(address):
    return (address >> 9) & 0x1F


def tag_of(address):
    return (address & ADDR_MASK) >> 14


def node_bit(address):
    return (address >> 6) & 1


def spill_address(spill_base, ray, depth):
    return spill_base + (depth * RAYS + ray) * 32


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

def mix64(value):
    value &= MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def image_word(sector, word):
    """Word 0 to 3 of a 32-byte sector that was never written, by sector address."""
    return mix64((sector << 2) | word)


def image_sector(sector):
    data = 0
    for word in range(4):
        data |= image_word(sector, word) << (64 * word)
    return data


class Memory:
    """The L2 image: a fixed function of the address until a sector is written."""

    def __init__(self):
        self.written = {}

    def read_sector(self, sector):
        if sector in self.written:
            return self.written[sector]
        return image_sector(sector)

    def write_sector(self, sector, data):
        self.written[sector] = data & MASK256

    def read_node(self, address):
        sector = sector_address(node_address(address))
        return self.read_sector(sector) | (self.read_sector(sector + 1) << 256)


def pack_sector(entries):
    data = 0
    for index, entry in enumerate(entries):
        data |= (entry & MASK64) << (64 * index)
    return data


def unpack_sector(data):
    return [(data >> (64 * index)) & MASK64 for index in range(SECTOR_ENTRIES)]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID            = 0x000
REG_SPILL_BASE_LO = 0x008
REG_SPILL_BASE_HI = 0x00C
REG_STATUS        = 0x010

ID_VALUE          = 0x4E430100
SPILL_BASE_RESET  = 0x8_0000_0000

STATUS_OVERFLOW    = 1 << 0
STATUS_RAY_SHIFT   = 8
STATUS_CONFIG_BUSY = 1 << 16


class Registers:
    """APB view. The core keeps its own copy of SPILL_BASE (core_spill_base)."""

    def __init__(self):
        self.core_spill_base = SPILL_BASE_RESET
        self.overflow = False
        self.overflow_ray = 0
        self.apb_reset()

    def apb_reset(self):
        self.spill_base = SPILL_BASE_RESET
        self.overflow = False
        self.overflow_ray = 0

    def read(self, offset):
        """Returns (data, error)."""
        if offset == REG_ID:
            return ID_VALUE, False
        if offset == REG_SPILL_BASE_LO:
            return self.spill_base & 0xFFFF0000, False
        if offset == REG_SPILL_BASE_HI:
            return (self.spill_base >> 32) & 0xFFFFF, False
        if offset == REG_STATUS:
            value = STATUS_OVERFLOW if self.overflow else 0
            value |= self.overflow_ray << STATUS_RAY_SHIFT
            return value, False
        return 0, True

    def write(self, offset, data):
        """Returns the error flag. A SPILL_BASE write reaches the core as a whole."""
        data &= 0xFFFFFFFF
        if offset == REG_ID:
            return False
        if offset == REG_SPILL_BASE_LO:
            self.spill_base = (self.spill_base & ~0xFFFFFFFF) | (data & 0xFFFF0000)
            self.core_spill_base = self.spill_base
            return False
        if offset == REG_SPILL_BASE_HI:
            self.spill_base = (self.spill_base & 0xFFFFFFFF) | ((data & 0xFFFFF) << 32)
            self.core_spill_base = self.spill_base
            return False
        if offset == REG_STATUS:
            if data & STATUS_OVERFLOW:
                self.overflow = False
            return False
        return True

    def flag_overflow(self, ray):
        if not self.overflow:
            self.overflow = True
            self.overflow_ray = ray


# ----------------------------------------------------------------------------
# Traversal stack of one ray
# ----------------------------------------------------------------------------

class RayStack:

    def __init__(self):
        self.entries = []
        self.depth = 0

    def release(self):
        self.entries = []
        self.depth = 0


class Response:

    def __init__(self, ray, pop, empty, node, entry):
        self.ray = ray
        self.pop = pop
        self.empty = empty
        self.node = node
        self.entry = entry

    def __eq__(self, other):
        return vars(self) == vars(other)

    def __repr__(self):
        return ("Response(ray=%d pop=%d empty=%d entry=%016x node=%0128x)"
                % (self.ray, self.pop, self.empty, self.entry, self.node))


# ----------------------------------------------------------------------------
# Node cache
# ----------------------------------------------------------------------------

class NodeCacheModel:
    """Function of the block as seen at its ports, one request at a time.

    Requests are applied in acceptance order (port 0 before port 1 within a
    cycle). The caches are invisible here: a node reads the memory image, and
    a spilled sector lives at its spill address in memory. The timing of
    spills, refills, writebacks and responses is not modelled.
    """

    def __init__(self):
        self.memory = Memory()
        self.registers = Registers()
        self.stacks = [RayStack() for _ in range(RAYS)]
        self.outstanding = [None] * RAYS
        self.spills = []
        self.refills = []
        self.dropped = 0

    def core_reset(self):
        self.stacks = [RayStack() for _ in range(RAYS)]
        self.outstanding = [None] * RAYS

    def apb_reset(self):
        self.registers.apb_reset()

    def request(self, ray, op, data=0):
        """Apply one accepted request. Returns its response, or None."""
        if not 0 <= ray < RAYS:
            raise ValueError("ray %d out of range" % ray)
        stack = self.stacks[ray]
        if op == OP_FETCH:
            self._claim(ray, op)
            return Response(ray, 0, 0, self.memory.read_node(data), 0)
        if op == OP_PUSH:
            self._push(ray, stack, data & MASK64)
            return None
        if op == OP_RELEASE:
            stack.release()
            return None
        if op == OP_POP:
            self._claim(ray, op)
            return self._pop(ray, stack)
        raise ValueError("opcode %d" % op)

    def respond(self, ray):
        """The response of the ray's FETCH or POP has left the block."""
        if self.outstanding[ray] is None:
            raise AssertionError("ray %d has no FETCH or POP outstanding" % ray)
        self.outstanding[ray] = None

    def _claim(self, ray, op):
        if self.outstanding[ray] is not None:
            raise AssertionError("ray %d already has a FETCH or POP outstanding" % ray)
        self.outstanding[ray] = op

    def _push(self, ray, stack, entry):
        if len(stack.entries) == STACK_DEPTH:
            if stack.depth == SPILL_SECTORS:
                self.registers.flag_overflow(ray)
                self.dropped += 1
                return
            bottom = stack.entries[:SECTOR_ENTRIES]
            address = spill_address(self.registers.core_spill_base, ray, stack.depth)
            self.memory.write_sector(sector_address(address), pack_sector(bottom))
            self.spills.append((ray, stack.depth, address))
            stack.entries = stack.entries[SECTOR_ENTRIES:]
            stack.depth += 1
        stack.entries.append(entry)

    def _pop(self, ray, stack):
        if not stack.entries:
            # a refill always lands before the next stack operation of its ray
            if stack.depth:
                raise AssertionError("ray %d: empty on-chip stack with spilled sectors" % ray)
            return Response(ray, 1, 1, 0, 0)
        entry = stack.entries.pop()
        if not stack.entries and stack.depth:
            stack.depth -= 1
            address = spill_address(self.registers.core_spill_base, ray, stack.depth)
            stack.entries = unpack_sector(self.memory.read_sector(sector_address(address)))
            self.refills.append((ray, stack.depth, address))
        return Response(ray, 1, 0, self.memory.read_node(entry), entry)

    def writeback(self, address, data):
        """An L2 write seen at the port updates the image."""
        self.memory.write_sector(sector_address(address), data)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class SelfTest:

    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, seen, expected):
        self.checks += 1
        if seen != expected:
            self.failures += 1
            print("FAIL %s: seen %r, expected %r" % (name, seen, expected))


def self_test():
    test = SelfTest()

    # address fields and spill placement, worked by hand
    test.check("spill address ray 5 depth 2", spill_address(SPILL_BASE_RESET, 5, 2), 0x8_0000_20A0)
    test.check("spill bank follows ray bits 3:2", bank_of(spill_address(SPILL_BASE_RESET, 5, 2)), 1)
    test.check("spill set follows ray bits 6:4", set_of(spill_address(SPILL_BASE_RESET, 0x70, 0)), 7)
    test.check("spill sector follows ray bits 1:0", (spill_address(SPILL_BASE_RESET, 3, 0) >> 5) & 3, 3)
    banks = {bank_of(spill_address(SPILL_BASE_RESET, ray, 0)) for ray in range(RAYS)}
    test.check("first spills reach every bank", banks, {0, 1, 2, 3})
    lines = [line_address(spill_address(SPILL_BASE_RESET, ray, 0)) for ray in range(RAYS)]
    per_bank = [len({line for line in lines if (line & 3) == bank}) for bank in range(4)]
    test.check("first spills take 8 lines per bank", per_bank, [8, 8, 8, 8])
    test.check("tag field", tag_of(0xF_FFFF_FFFF_C000), (1 << 38) - 1)
    test.check("node bit", node_bit(0x40), 1)

    # memory image
    test.check("mix64 of zero", mix64(0), 0)
    test.check("mix64 of one", mix64(1), 0x5692161D100B05E5)
    model = NodeCacheModel()
    node = model.memory.read_node(0x1_0000_0040 | 0x3F)
    test.check("node low sector", node & MASK256, image_sector(0x1_0000_0040 >> 5))
    test.check("node high sector", node >> 256, image_sector((0x1_0000_0040 >> 5) + 1))
    test.check("pointer bits 63:52 ignored",
               model.memory.read_node(0xABC0_0001_0000_0040), model.memory.read_node(0x1_0000_0040))

    # fetch
    response = model.request(3, OP_FETCH, 0x1_0000_0080)
    test.check("fetch response", response, Response(3, 0, 0, model.memory.read_node(0x1_0000_0080), 0))
    model.respond(3)

    # push, pop and empty
    model.request(4, OP_PUSH, 0x1234_0001_0000_01C5)
    response = model.request(4, OP_POP)
    test.check("pop entry", response.entry, 0x1234_0001_0000_01C5)
    test.check("pop node", response.node, model.memory.read_node(0x4_0001_0000_01C0))
    model.respond(4)
    response = model.request(4, OP_POP)
    test.check("empty pop", response, Response(4, 1, 1, 0, 0))
    model.respond(4)

    # spill of the bottom four entries on the ninth push
    entries = [(0x100 + index) << 6 for index in range(9)]
    for entry in entries:
        model.request(7, OP_PUSH, entry)
    test.check("one spill", model.spills, [(7, 0, SPILL_BASE_RESET + 7 * 32)])
    test.check("spilled sector contents",
               model.memory.read_sector(sector_address(SPILL_BASE_RESET + 7 * 32)),
               pack_sector(entries[:4]))
    test.check("on-chip count after spill", len(model.stacks[7].entries), 5)

    # pops come back in reverse order, with a refill after the last on-chip entry
    popped = []
    for _ in range(9):
        popped.append(model.request(7, OP_POP).entry)
        model.respond(7)
    test.check("pop order through a refill", popped, entries[::-1])
    test.check("one refill", model.refills, [(7, 0, SPILL_BASE_RESET + 7 * 32)])
    test.check("stack empty again", model.request(7, OP_POP).empty, 1)
    model.respond(7)

    # refill data comes from L2 after a writeback of the sector
    model.request(8, OP_PUSH, 1 << 6)
    for index in range(8):
        model.request(8, OP_PUSH, (2 + index) << 6)
    address = model.spills[-1][2]
    model.writeback(address, pack_sector([0xA, 0xB, 0xC, 0xD]))
    for _ in range(5):
        model.request(8, OP_POP)
        model.respond(8)
    test.check("refill after writeback", model.request(8, OP_POP).entry, 0xD)
    model.respond(8)

    # overflow past 16 spilled sectors
    pushes = STACK_DEPTH + SPILL_SECTORS * SECTOR_ENTRIES
    for index in range(pushes + 3):
        model.request(9, OP_PUSH, index << 6)
    test.check("spill depth at the limit", model.stacks[9].depth, SPILL_SECTORS)
    test.check("pushes dropped", model.dropped, 3)
    test.check("overflow flag", model.registers.read(REG_STATUS), ((9 << 8) | 1, False))
    last_spill = spill_address(SPILL_BASE_RESET, 9, SPILL_SECTORS - 1)
    test.check("last spill address", model.spills[-1][2], last_spill)
    test.check("last spill sector offset", last_spill - SPILL_BASE_RESET, (15 * 128 + 9) * 32)
    model.request(10, OP_PUSH, 0)
    for index in range(pushes):
        model.request(10, OP_PUSH, index << 6)
    test.check("first overflow ray kept", model.registers.read(REG_STATUS)[0] >> 8, 9)
    model.request(9, OP_POP)
    test.check("top entry after drops", model.stacks[9].entries[-1], (pushes - 2) << 6)
    model.respond(9)

    # release
    model.request(9, OP_RELEASE)
    test.check("release clears depth", (model.stacks[9].depth, model.stacks[9].entries), (0, []))

    # registers
    registers = Registers()
    test.check("ID", registers.read(REG_ID), (ID_VALUE, False))
    test.check("SPILL_BASE_HI reset", registers.read(REG_SPILL_BASE_HI), (0x8, False))
    test.check("SPILL_BASE_LO reset", registers.read(REG_SPILL_BASE_LO), (0, False))
    test.check("STATUS reset", registers.read(REG_STATUS), (0, False))
    test.check("unmapped read", registers.read(0x014)[1], True)
    test.check("unmapped write", registers.write(0x7FC, 1), True)
    registers.write(REG_SPILL_BASE_LO, 0x1234FFFF)
    registers.write(REG_SPILL_BASE_HI, 0xFFF00003)
    test.check("SPILL_BASE_LO low half reads 0", registers.read(REG_SPILL_BASE_LO)[0], 0x12340000)
    test.check("SPILL_BASE_HI width", registers.read(REG_SPILL_BASE_HI)[0], 0x3)
    test.check("core base", registers.core_spill_base, 0x3_1234_0000)
    registers.flag_overflow(77)
    registers.write(REG_STATUS, 0)
    test.check("W1C needs a one", registers.read(REG_STATUS)[0] & 1, 1)
    registers.write(REG_STATUS, 1)
    test.check("W1C clears", registers.read(REG_STATUS)[0] & 1, 0)
    registers.apb_reset()
    test.check("APB reset restores the base", registers.read(REG_SPILL_BASE_HI)[0], 0x8)
    test.check("APB reset keeps the core base", registers.core_spill_base, 0x3_1234_0000)

    # ordering rule
    try:
        model.request(11, OP_FETCH, 0)
        model.request(11, OP_FETCH, 0)
        test.check("second fetch refused", "accepted", "refused")
    except AssertionError:
        test.check("second fetch refused", "refused", "refused")

    print("self-test: %d checks, %d failed" % (test.checks, test.failures))
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Node cache reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
