"""Cycle-approximate throughput model of the banks, response buffers and response paths."""

import random
from collections import defaultdict, deque

CORES = 6
FABRIC = 6
BANKS = 4
LINES = 256
BEATS = 8
WORDS = 1 << 14
OUTSTANDING = 4
SKID_DEPTH = 2
QUEUE_DEPTH = 4
PENDING_ENTRIES = 8

# pipeline distances in cycles
TO_CROSSBAR = 2
TO_DRAIN = 3
TO_PORT = 2

# invalidation round trip, from lookup to the acknowledge in the bank
INVALIDATION_DELAY = 2
CORE_ACK_DELAY = 2
ACK_RETURN = 2

PARTIAL_SHARE = 0.25
FABRIC_BURST = 8
FABRIC_INTERVAL = 32
FABRIC_BACKLOG = 4
FABRIC_ROOM = 16
WARMUP = 2000


class Request:
    def __init__(self, port, kind, word, born):
        self.port = port
        self.kind = kind
        self.word = word
        self.bank = word >> 4 & 3
        self.line = word >> 6
        self.born = born
        self.ready = born + TO_CROSSBAR


class ReadJob:
    def __init__(self, core, born, start, buffer):
        self.core = core
        self.born = born
        self.start = start
        self.buffer = buffer
        self.drain_start = None

    def finished_before(self, cycle):
        return self.drain_start is not None and self.drain_start + BEATS - 1 < cycle


class StoreAck:
    def __init__(self, core, born):
        self.core = core
        self.born = born
        self.ready = None


class PendingEntry:
    def __init__(self, count, written, ack):
        self.count = count
        self.written = written
        self.ack = ack


class Invalidation:
    def __init__(self, bank, line, ready, blockers):
        self.bank = bank
        self.line = line
        self.ready = ready
        self.blockers = blockers


class Bank:
    def __init__(self, buffers):
        self.queue = deque()
        self.buffers = [deque() for _ in range(buffers)]
        self.busy_until = -1
        self.read_block_until = -1
        self.write_slots = set()
        self.partial_words = {}
        self.directory = [0] * LINES
        self.pending = {}
        self.order = [deque() for _ in range(CORES)]
        self.ack_cycle = -1
        self.busy_cycles = 0

    def tidy(self, cycle):
        for buffer in self.buffers:
            while buffer and buffer[0].finished_before(cycle):
                buffer.popleft()

    def free_buffer(self, cycle):
        """A buffer takes a new line once its previous line has begun to drain."""
        for buffer in self.buffers:
            if not buffer:
                return buffer
            if len(buffer) == 1 and buffer[0].drain_start is not None and buffer[0].drain_start < cycle:
                return buffer
        return None


class Workload:
    def __init__(self, buffers, cycles, seed, store_share):
        self.random = random.Random(seed)
        self.cycles = cycles
        self.store_share = store_share
        self.banks = [Bank(buffers) for _ in range(BANKS)]
        self.ports = [deque() for _ in range(CORES + 1)]
        self.outstanding = [0] * CORES
        self.locked_until = [-1] * CORES
        self.pointer = [0] * CORES
        self.invalidations = [[] for _ in range(CORES)]
        self.events = defaultdict(list)
        self.fabric_backlog = deque()
        self.fabric_room = FABRIC_ROOM
        self.fabric_writes = False
        self.counts = {"core read beats": 0, "fabric read beats": 0, "core words written": 0, "fabric words written": 0}
        self.stalls = {"empty queue": 0, "pending line": 0, "partial store": 0, "no buffer": 0, "no entry": 0}
        self.read_latency = []
        self.store_latency = []

    # Counting

    def in_window(self, cycle):
        return WARMUP <= cycle < self.cycles

    def count(self, name, cycle):
        if self.in_window(cycle):
            self.counts[name] += 1

    def stall(self, reason, cycle):
        if self.in_window(cycle):
            self.stalls[reason] += 1

    # Core requests

    def issue(self, cycle):
        for core in range(CORES):
            if self.outstanding[core] >= OUTSTANDING or len(self.ports[core]) >= SKID_DEPTH:
                continue
            word = self.random.randrange(WORDS)
            if self.random.random() >= self.store_share:
                kind = "read"
            elif self.random.random() < PARTIAL_SHARE:
                kind = "partial"
            else:
                kind = "store"
            self.ports[core].append(Request(core, kind, word, cycle))
            self.outstanding[core] += 1

    def issue_fabric(self, cycle):
        if cycle % FABRIC_INTERVAL == 0 and len(self.fabric_backlog) < FABRIC_BACKLOG:
            self.fabric_writes = not self.fabric_writes
            kind = "fabric_write" if self.fabric_writes else "fabric_read"
            base = self.random.randrange(WORDS) & ~0xF
            self.fabric_backlog.extend((kind, base + 2 * beat) for beat in range(FABRIC_BURST))

        port = self.ports[FABRIC]
        if not self.fabric_backlog or len(port) >= SKID_DEPTH:
            return
        kind, word = self.fabric_backlog[0]
        if kind == "fabric_read":
            if self.fabric_room == 0:
                return
            self.fabric_room -= 1
        self.fabric_backlog.popleft()
        port.append(Request(FABRIC, kind, word, cycle))

    # Request crossbar

    def crossbar(self, cycle, queue_lengths):
        heads = [port[0] if port and port[0].ready <= cycle else None for port in self.ports]
        for number, bank in enumerate(self.banks):
            if queue_lengths[number] >= QUEUE_DEPTH:
                continue
            candidates = [head for head in heads if head is not None and head.bank == number]
            if not candidates:
                continue
            chosen = min(candidates, key=lambda head: (head.ready, head.port))
            self.ports[chosen.port].popleft()
            chosen.ready = cycle + 1
            bank.queue.append(chosen)

    # Lookup stage

    def lookup(self, cycle, number):
        bank = self.banks[number]
        if bank.busy_until >= cycle or cycle in bank.write_slots:
            return
        if not bank.queue or bank.queue[0].ready > cycle:
            self.stall("empty queue", cycle)
            return
        request = bank.queue[0]
        if request.line in bank.pending:
            self.stall("pending line", cycle)
            return
        if bank.partial_words.get(request.word, -1) >= cycle:
            self.stall("partial store", cycle)
            return

        if request.kind == "read":
            if cycle <= bank.read_block_until:
                self.stall("partial store", cycle)
                return
            buffer = bank.free_buffer(cycle)
            if buffer is None:
                self.stall("no buffer", cycle)
                return
            job = ReadJob(request.port, request.born, cycle, buffer)
            buffer.append(job)
            bank.order[request.port].append(job)
            bank.busy_until = cycle + BEATS - 1
            bank.directory[request.line] |= 1 << request.port

        elif request.kind == "fabric_read":
            returned = cycle + TO_DRAIN + TO_PORT
            self.count("fabric read beats", returned)
            self.events[returned].append(("room",))

        else:
            writer = 0 if request.port == FABRIC else 1 << request.port
            others = bank.directory[request.line] & ~writer
            if others and len(bank.pending) >= PENDING_ENTRIES:
                self.stall("no entry", cycle)
                return
            written = cycle
            if request.kind == "partial":
                written = cycle + 2
                bank.write_slots.add(written)
                bank.read_block_until = written
                bank.partial_words[request.word] = written
            self.count("fabric words written" if request.port == FABRIC else "core words written", written)
            bank.directory[request.line] = writer

            ack = None
            if request.port != FABRIC:
                ack = StoreAck(request.port, request.born)
                bank.order[request.port].append(ack)
            if others:
                bank.pending[request.line] = PendingEntry(bin(others).count("1"), written, ack)
                self.invalidate(cycle, number, request.line, others)
            elif ack is not None:
                ack.ready = written + TO_DRAIN

        if self.in_window(cycle):
            bank.busy_cycles += {"read": BEATS, "partial": 2}.get(request.kind, 1)
        bank.queue.popleft()

    def invalidate(self, cycle, number, line, others):
        bank = self.banks[number]
        for core in range(CORES):
            if others >> core & 1:
                # An invalidation never overtakes beats for its core that are already buffered
                blockers = [job for buffer in bank.buffers for job in buffer if job.core == core]
                self.invalidations[core].append(Invalidation(number, line, cycle + INVALIDATION_DELAY, blockers))

    def acknowledge(self, cycle, number, line):
        bank = self.banks[number]
        entry = bank.pending[line]
        entry.count -= 1
        if entry.count:
            return
        del bank.pending[line]
        if entry.ack is not None:
            entry.ack.ready = max(entry.written + TO_DRAIN, cycle + 1)

    # Invalidation and response paths

    def deliver_invalidations(self, cycle):
        for core in range(CORES):
            for invalidation in self.invalidations[core]:
                if invalidation.ready > cycle:
                    continue
                if not all(job.finished_before(cycle) for job in invalidation.blockers):
                    continue
                self.invalidations[core].remove(invalidation)
                arrival = cycle + CORE_ACK_DELAY + ACK_RETURN
                self.events[arrival].append(("ack", invalidation.bank, invalidation.line))
                break

    def respond(self, cycle):
        for core in range(CORES):
            if self.locked_until[core] >= cycle:
                continue
            for step in range(BANKS):
                number = (self.pointer[core] + step) % BANKS
                if self.respond_from(cycle, core, number):
                    self.pointer[core] = (number + 1) % BANKS
                    break

    def respond_from(self, cycle, core, number):
        bank = self.banks[number]
        if not bank.order[core]:
            return False
        head = bank.order[core][0]

        if isinstance(head, ReadJob):
            if head.start + TO_DRAIN > cycle or head.buffer[0] is not head:
                return False
            head.drain_start = cycle
            self.locked_until[core] = cycle + BEATS - 1
            for beat in range(BEATS):
                self.count("core read beats", cycle + TO_PORT + beat)
            done = cycle + TO_PORT + BEATS - 1
            if self.in_window(cycle + TO_PORT):
                self.read_latency.append(cycle + TO_PORT - head.born)
        else:
            if head.ready is None or head.ready > cycle or bank.ack_cycle == cycle:
                return False
            bank.ack_cycle = cycle
            done = cycle + TO_PORT
            if self.in_window(done):
                self.store_latency.append(done - head.born)

        bank.order[core].popleft()
        self.events[done + 1].append(("complete", core))
        return True

    # Cycle loop

    def run(self):
        for cycle in range(self.cycles):
            for event in self.events.pop(cycle, []):
                if event[0] == "ack":
                    self.acknowledge(cycle, event[1], event[2])
                elif event[0] == "complete":
                    self.outstanding[event[1]] -= 1
                else:
                    self.fabric_room += 1

            for bank in self.banks:
                bank.tidy(cycle)
            self.respond(cycle)
            self.deliver_invalidations(cycle)

            queue_lengths = [len(bank.queue) for bank in self.banks]
            for number in range(BANKS):
                self.lookup(cycle, number)
            self.crossbar(cycle, queue_lengths)

            self.issue_fabric(cycle)
            self.issue(cycle)

            if cycle % 1024 == 0:
                for bank in self.banks:
                    bank.write_slots = {slot for slot in bank.write_slots if slot >= cycle}
                    bank.partial_words = {word: slot for word, slot in bank.partial_words.items() if slot >= cycle}


def run(buffers, cycles, seed, store_share):
    if cycles <= WARMUP:
        print(f"workload: --cycles must exceed the warm-up of {WARMUP} cycles")
        return 1
    workload = Workload(buffers, cycles, seed, store_share)
    workload.run()

    window = cycles - WARMUP
    figure = 1000 * sum(workload.counts.values()) / window
    reads = workload.read_latency
    stores = workload.store_latency
    print(f"buffers {buffers}, cycles {cycles} ({window} measured), seed {seed}, stores {store_share:.0%}")
    print(", ".join(f"{name} {value}" for name, value in workload.counts.items()))
    print(f"line read latency to first beat: mean {sum(reads) / max(len(reads), 1):.1f}, max {max(reads, default=0)}")
    print(f"store acknowledge latency: mean {sum(stores) / max(len(stores), 1):.1f}, max {max(stores, default=0)}")
    print("bank busy: " + " ".join(f"{100 * bank.busy_cycles / window:.0f}%" for bank in workload.banks))
    print("idle lookup cycles: " + ", ".join(f"{reason} {value}" for reason, value in workload.stalls.items()))
    print(f"estimate bank_accesses_per_kcycle {figure:.0f}")
    return 0
