#!/usr/bin/env python3
"""Transaction-level reference model of apurimac_l2."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from functools import partial

CORES = 6
BANKS = 4
LINES = 256
BEATS = 8
PENDING_ENTRIES = 8
WORD_MASK = 0xFFFFFFFF

FIXED = 0
INCR = 1
WRAP = 2
OKAY = 0
SLVERR = 2

# APB registers
ID = 0x000
STATUS = 0x004
CORRECTED = 0x008
UNCORRECTABLE = 0x00C
LOG_ADDR = 0x010
LOG_SYNDROME = 0x014
CLEAR = 0x018
INJECT = 0x01C
REGISTERS = (ID, STATUS, CORRECTED, UNCORRECTABLE, LOG_ADDR, LOG_SYNDROME, CLEAR, INJECT)
ID_VALUE = 0x4C320100
INJECT_FIELDS = 0x87033F3F
INJECT_ARM = 1 << 31
COUNTER_LIMIT = 0xFFFF


# Hsiao (39,32) code

DATA_COLUMNS = [value for value in range(128) if bin(value).count("1") == 3][:32]


def check_bits(data):
    check = 0
    for bit, column in enumerate(DATA_COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def encode(data):
    return check_bits(data) << 32 | data


def syndrome(codeword):
    return check_bits(codeword & WORD_MASK) ^ codeword >> 32


def classify(syndrome_value):
    if syndrome_value == 0:
        return "clean"
    if syndrome_value in DATA_COLUMNS or syndrome_value & (syndrome_value - 1) == 0:
        return "single"
    return "uncorrectable"


def decode(codeword):
    """Return the data, the error kind and the syndrome of one codeword."""
    value = syndrome(codeword)
    data = codeword & WORD_MASK
    if value in DATA_COLUMNS:
        data ^= 1 << DATA_COLUMNS.index(value)
    return data, classify(value), value


# Addresses and bursts

def word_fields(word_address):
    """Split a word address into bank, line, beat and half."""
    return word_address >> 4 & 3, word_address >> 6 & 0xFF, word_address >> 1 & 7, word_address & 1


def word_address_of(bank, line, beat, half):
    return line << 6 | bank << 4 | beat << 1 | half


def merge(old, new, byte_enables):
    mask = 0
    for byte in range(4):
        if byte_enables >> byte & 1:
            mask |= 0xFF << 8 * byte
    return old & ~mask | new & mask


def burst_legal(length, size, burst):
    if size > 3 or burst == 3:
        return False
    return burst != WRAP or length in (2, 4, 8, 16)


def burst_addresses(address, length, size, burst):
    """Byte address of every beat of a burst, after the AXI4 address rules."""
    size_bytes = 1 << size
    aligned = address // size_bytes * size_bytes
    is_aligned = aligned == address
    span = size_bytes * length
    lower = address // span * span
    addresses = []
    current = address
    for _ in range(length):
        addresses.append(current)
        if burst == FIXED:
            continue
        if is_aligned:
            current += size_bytes
            if burst == WRAP and current >= lower + span:
                current = lower
        else:
            current = aligned + size_bytes
            is_aligned = True
        current &= 0xFFFF
    return addresses


# Transaction handles

class ProtocolError(Exception):
    pass


class NotReady(Exception):
    pass


@dataclass
class Beat:
    index: int
    data: int
    error: bool
    last: bool


@dataclass
class Invalidation:
    core: int
    line_address: int
    inv_id: int


@dataclass
class LineRead:
    core: int
    word_address: int
    tag: int = 0
    beats: list = None
    dropped: bool = False

    @property
    def done(self):
        return self.beats is not None


@dataclass
class Store:
    core: int
    word_address: int
    data: int
    byte_enables: int
    tag: int = 0
    written: bool = False
    acknowledged: bool = False
    error: bool = False
    invalidations: list = field(default_factory=list)
    dropped: bool = False

    @property
    def done(self):
        return self.acknowledged

    def complete(self):
        self.acknowledged = True


@dataclass
class AxiRead:
    arid: int
    beats: list
    dropped: bool = False

    @property
    def done(self):
        return None not in self.beats


@dataclass
class AxiWrite:
    awid: int
    remaining: int
    error: bool = False
    invalidations: list = field(default_factory=list)
    dropped: bool = False

    @property
    def done(self):
        return self.remaining == 0

    @property
    def bresp(self):
        if not self.done:
            return None
        return SLVERR if self.error else OKAY

    def complete(self):
        self.remaining -= 1


@dataclass
class PendingEntry:
    line: int
    count: int
    owner: object


class Bank:
    def __init__(self):
        self.memory = [[0, 0] for _ in range(LINES * BEATS)]
        self.sharers = [0] * LINES
        self.entries = [None] * PENDING_ENTRIES
        self.waiting = deque()

    def pending(self, line):
        return any(entry is not None and entry.line == line for entry in self.entries)

    def free_entry(self):
        for number, entry in enumerate(self.entries):
            if entry is None:
                return number
        return None


# Block

class ApurimacL2:
    def __init__(self):
        self.banks = []
        self.r_queue = deque()
        self.b_queue = deque()
        self.apb_in_reset = False
        self.reset_main()

    # Resets

    def reset_main(self, hold=False):
        """Assert rst_n. With hold the block stays in reset until release_main()."""
        for handle in self._open_handles():
            handle.dropped = True
        self.banks = [Bank() for _ in range(BANKS)]
        self.outstanding = [[] for _ in range(CORES)]
        self.r_queue = deque()
        self.b_queue = deque()
        self.corrected = 0
        self.uncorrectable = 0
        self._clear_log()
        self.inject_register = 0
        self.phase = "reset" if hold else "ready"

    def release_main(self, initialized=True):
        """Release rst_n. Without initialized the block stays in memory initialization."""
        self.phase = "ready" if initialized else "initializing"

    def reset_apb(self, hold=False):
        """Assert presetn. Counters, log and INJECT live on clk and keep their values."""
        self.apb_in_reset = hold

    def release_apb(self):
        self.apb_in_reset = False

    def _open_handles(self):
        for bank in self.banks:
            for handle, _ in bank.waiting:
                yield handle
            for entry in bank.entries:
                if entry is not None:
                    yield entry.owner
        yield from self.r_queue
        yield from self.b_queue

    def _require_ready(self):
        if self.phase != "ready":
            raise NotReady("ports are closed during main reset and memory initialization")

    # Core ports

    def read_line(self, core, word_address, tag=0):
        self._require_ready()
        bank, line, beat, _ = word_fields(word_address)
        request = LineRead(core, word_address, tag)
        self._submit(bank, request, partial(self._serve_line_read, bank, line, beat, request))
        return request

    def store(self, core, word_address, data, byte_enables, tag=0):
        self._require_ready()
        bank, line, beat, half = word_fields(word_address)
        request = Store(core, word_address, data & WORD_MASK, byte_enables & 0xF, tag)
        writes = [(beat, half, request.data, request.byte_enables)]
        self._submit(bank, request, partial(self._serve_write, bank, line, 1 << core, writes, request))
        return request

    def acknowledge(self, core, inv_id):
        if self.phase != "ready":
            return
        match = next((item for item in self.outstanding[core] if item.inv_id == inv_id), None)
        if match is None:
            raise ProtocolError(f"core {core} acknowledges id {inv_id:#04x}, which it was never sent")
        self.outstanding[core].remove(match)

        bank_number = inv_id >> 4 & 3
        bank = self.banks[bank_number]
        entry = bank.entries[inv_id & 0xF]
        entry.count -= 1
        if entry.count == 0:
            bank.entries[inv_id & 0xF] = None
            entry.owner.complete()
            self._drain(bank_number)

    def invalidations(self, core):
        """Invalidations sent to a core and not yet acknowledged."""
        return list(self.outstanding[core])

    # Fabric port

    def axi_write(self, awaddr, awlen, awsize, awburst, beats, awid=0):
        """Beats are (wdata, wstrb) or (wdata, wstrb, wlast), exactly awlen + 1 of them."""
        self._require_ready()
        length = awlen + 1
        if len(beats) != length:
            raise ValueError(f"burst of {length} beats given {len(beats)}")
        request = AxiWrite(awid, length)
        self.b_queue.append(request)

        if not burst_legal(length, awsize, awburst):
            request.error = True
            request.remaining = 0
            return request

        addresses = burst_addresses(awaddr, length, awsize, awburst)
        for number, (address, beat) in enumerate(zip(addresses, beats)):
            data, strobe = beat[0], beat[1]
            last = beat[2] if len(beat) > 2 else number == length - 1
            if last != (number == length - 1):
                request.error = True
            writes = []
            for half in (0, 1):
                enables = strobe >> 4 * half & 0xF
                if enables:
                    writes.append((address >> 3 & 7, half, data >> 32 * half & WORD_MASK, enables))
            bank = address >> 6 & 3
            line = address >> 8
            self._submit(bank, request, partial(self._serve_write, bank, line, 0, writes, request))
        return request

    def axi_read(self, araddr, arlen, arsize, arburst, arid=0):
        self._require_ready()
        length = arlen + 1
        request = AxiRead(arid, [None] * length)
        self.r_queue.append(request)

        if not burst_legal(length, arsize, arburst):
            request.beats = [(0, SLVERR, number == length - 1) for number in range(length)]
            return request

        for number, address in enumerate(burst_addresses(araddr, length, arsize, arburst)):
            bank = address >> 6 & 3
            line = address >> 8
            serve = partial(self._serve_fabric_read, bank, line, address >> 3 & 7, request, number)
            self._submit(bank, request, serve)
        return request

    def pop_r(self):
        """Oldest read burst if every beat of it is ready, else None."""
        if self.r_queue and self.r_queue[0].done:
            return self.r_queue.popleft()
        return None

    def pop_b(self):
        """Oldest write burst if its B is ready, else None."""
        if self.b_queue and self.b_queue[0].done:
            return self.b_queue.popleft()
        return None

    # Bank lookup

    def _submit(self, bank_number, handle, serve):
        bank = self.banks[bank_number]
        if bank.waiting or not serve():
            bank.waiting.append((handle, serve))

    def _drain(self, bank_number):
        bank = self.banks[bank_number]
        while bank.waiting and bank.waiting[0][1]():
            bank.waiting.popleft()

    def _serve_line_read(self, bank_number, line, beat, request):
        bank = self.banks[bank_number]
        if bank.pending(line):
            return False
        beats = []
        for step in range(BEATS):
            index = (beat + step) % BEATS
            data, error = self._read_beat(bank_number, line, index)
            beats.append(Beat(index, data, error, step == BEATS - 1))
        bank.sharers[line] |= 1 << request.core
        request.beats = beats
        return True

    def _serve_fabric_read(self, bank_number, line, beat, request, number):
        if self.banks[bank_number].pending(line):
            return False
        data, error = self._read_beat(bank_number, line, beat)
        request.beats[number] = (data, SLVERR if error else OKAY, number == len(request.beats) - 1)
        return True

    def _serve_write(self, bank_number, line, writer_bit, writes, request):
        bank = self.banks[bank_number]
        if bank.pending(line):
            return False
        others = bank.sharers[line] & ~writer_bit
        entry_number = bank.free_entry()
        if others and entry_number is None:
            return False

        for beat, half, data, enables in writes:
            if enables == 0:
                continue
            if self._write_half(bank_number, line, beat, half, data, enables):
                request.error = True
        if isinstance(request, Store):
            request.written = True
        bank.sharers[line] = writer_bit

        if not others:
            request.complete()
            return True
        bank.entries[entry_number] = PendingEntry(line, bin(others).count("1"), request)
        for core in range(CORES):
            if others >> core & 1:
                invalidation = Invalidation(core, line << 2 | bank_number, bank_number << 4 | entry_number)
                self.outstanding[core].append(invalidation)
                request.invalidations.append(invalidation)
        return True

    # Array and ECC

    def _read_beat(self, bank_number, line, beat):
        data = 0
        error = False
        for half in (0, 1):
            value, bad = self._read_half(bank_number, line, beat, half)
            data |= value << 32 * half
            error |= bad
        return data, error

    def _read_half(self, bank_number, line, beat, half):
        codeword = self.banks[bank_number].memory[line * BEATS + beat][half]
        data, kind, value = decode(codeword)
        if kind != "clean":
            self._log(word_address_of(bank_number, line, beat, half), kind, value)
        return data, kind == "uncorrectable"

    def _write_half(self, bank_number, line, beat, half, data, enables):
        """Write one half and return True if a partial store found it uncorrectable."""
        found_bad = False
        if enables == 0xF:
            codeword = encode(data)
        else:
            old, found_bad = self._read_half(bank_number, line, beat, half)
            codeword = encode(merge(old, data, enables))
            if found_bad:
                # Flip check bits 0 and 1 so that the merged word still reads as uncorrectable
                codeword ^= 0b11 << 32
        codeword ^= self._injection(bank_number, half)
        self.banks[bank_number].memory[line * BEATS + beat][half] = codeword
        return found_bad

    def _injection(self, bank_number, half):
        inject = self.inject_register
        if not inject & INJECT_ARM:
            return 0
        if (inject >> 24 & 3) != bank_number or (inject >> 26 & 1) != half:
            return 0
        mask = 0
        first = inject & 0x3F
        second = inject >> 8 & 0x3F
        if inject >> 16 & 1 and first < 39:
            mask |= 1 << first
        if inject >> 17 & 1 and second < 39:
            mask |= 1 << second
        self.inject_register &= ~INJECT_ARM
        return mask

    def _log(self, word_address, kind, syndrome_value):
        if kind == "single":
            self.corrected = min(self.corrected + 1, COUNTER_LIMIT)
        else:
            self.uncorrectable = min(self.uncorrectable + 1, COUNTER_LIMIT)
        if self.log_valid and self.log_uncorrectable:
            return
        self.log_valid = True
        self.log_uncorrectable = kind == "uncorrectable"
        self.log_word = word_address
        self.log_syndrome = syndrome_value

    def _clear_log(self):
        self.log_valid = False
        self.log_uncorrectable = False
        self.log_word = 0
        self.log_syndrome = 0

    # APB port

    def apb_read(self, offset):
        """Return prdata and pslverr of one read."""
        if self.apb_in_reset:
            raise NotReady("APB is in reset")
        if self.phase == "reset" or offset not in REGISTERS:
            return 0, True
        values = {
            ID: ID_VALUE,
            STATUS: (self.phase == "ready") | (self.inject_register >> 31) << 1,
            CORRECTED: self.corrected,
            UNCORRECTABLE: self.uncorrectable,
            LOG_ADDR: self.log_valid << 31 | self.log_uncorrectable << 30 | self.log_word << 2,
            LOG_SYNDROME: self.log_syndrome,
            CLEAR: 0,
            INJECT: self.inject_register,
        }
        return values[offset], False

    def apb_write(self, offset, value):
        """Return pslverr of one write. Writes to read-only registers are ignored."""
        if self.apb_in_reset:
            raise NotReady("APB is in reset")
        if self.phase == "reset" or offset not in REGISTERS:
            return True
        if offset == CLEAR:
            if value & 1:
                self.corrected = 0
                self.uncorrectable = 0
            if value & 2:
                self._clear_log()
        elif offset == INJECT:
            self.inject_register = value & INJECT_FIELDS
        return False

    def inject(self, bank, half, first=None, second=None):
        """Arm a one-shot injection into the next write of one half of one bank."""
        value = INJECT_ARM | bank << 24 | half << 26
        if first is not None:
            value |= 1 << 16 | first
        if second is not None:
            value |= 1 << 17 | second << 8
        return self.apb_write(INJECT, value)

    # Visibility for tests

    def peek(self, word_address):
        """Raw 39-bit codeword of one word."""
        bank, line, beat, half = word_fields(word_address)
        return self.banks[bank].memory[line * BEATS + beat][half]

    def sharers(self, line_address):
        """Sharer vector of a line address (byte address bits 15:6)."""
        return self.banks[line_address & 3].sharers[line_address >> 2]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="apurimac_l2.py")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="directed transactions against the specification")
    workload = commands.add_parser("workload", help="throughput estimate of the sustained workload")
    workload.add_argument("--buffers", type=int, choices=(1, 2), default=2)
    workload.add_argument("--cycles", type=int, default=100000)
    workload.add_argument("--seed", type=int, default=1)
    workload.add_argument("--stores", type=float, default=0.25, help="share of core requests that are stores")
    args = parser.parse_args(argv)

    if args.command == "check":
        import checks
        return checks.run()

    import throughput
    return throughput.run(args.buffers, args.cycles, args.seed, args.stores)


if __name__ == "__main__":
    sys.exit(main())
