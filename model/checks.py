"""Directed transactions for `apurimac_l2.py check`."""

import traceback

from apurimac_l2 import (CLEAR, CORRECTED, DATA_COLUMNS, FIXED, ID, INCR, INJECT, LOG_ADDR, LOG_SYNDROME, OKAY,
                         SLVERR, STATUS, UNCORRECTABLE, WRAP, ApurimacL2, NotReady, ProtocolError)


def show(value):
    if isinstance(value, bool) or value is None:
        return str(value)
    if isinstance(value, int):
        return hex(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(show(item) for item in value) + "]"
    return repr(value)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, got, want):
        if got == want:
            self.passed += 1
            return
        self.failed += 1
        print(f"MISS {name}: got {show(got)}, expected {show(want)}")

    def expect_raise(self, name, error, action):
        try:
            action()
        except error:
            self.passed += 1
            return
        self.failed += 1
        print(f"MISS {name}: {error.__name__} not raised")


def register(model, offset):
    value, error = model.apb_read(offset)
    return value if not error else ("pslverr", value)


def hsiao_code(results):
    results.expect("first data columns", DATA_COLUMNS[:5], [0x07, 0x0B, 0x0D, 0x0E, 0x13])
    results.expect("column of data bit 31", DATA_COLUMNS[31], 0x62)


def line_read(results):
    model = ApurimacL2()

    # line address 1 is line 0 of bank 1, words 0x10 to 0x1F
    stores = [model.store(3, word, 0x5A000000 | word, 0xF) for word in range(0x10, 0x20)]
    results.expect("stores without sharers acknowledged", [store.acknowledged for store in stores], [True] * 16)

    read = model.read_line(0, 0x0015, tag=9)
    order = [2, 3, 4, 5, 6, 7, 0, 1]
    results.expect("read served", read.done, True)
    results.expect("beat order from beat 2", [beat.index for beat in read.beats], order)
    results.expect("last on beat 1", [beat.last for beat in read.beats], [False] * 7 + [True])
    results.expect("no error flags", [beat.error for beat in read.beats], [False] * 8)
    want = [(0x5A000000 | 0x11 + 2 * index) << 32 | 0x5A000000 | 0x10 + 2 * index for index in order]
    results.expect("beat data", [beat.data for beat in read.beats], want)
    results.expect("reader added to sharers", model.sharers(1), 0b001001)

    fresh = model.read_line(2, 0x3FFF)
    results.expect("unwritten line order", [beat.index for beat in fresh.beats], [7, 0, 1, 2, 3, 4, 5, 6])
    results.expect("unwritten line reads zero", [beat.data for beat in fresh.beats], [0] * 8)


def store_invalidation(results):
    model = ApurimacL2()

    # line address 0x2A is line 10 of bank 2, words 0x2A0 to 0x2AF
    model.read_line(1, 0x2A0)
    model.read_line(2, 0x2A4)
    results.expect("two sharers", model.sharers(0x2A), 0b000110)

    store = model.store(0, 0x2A3, 0xCAFEF00D, 0xF, tag=5)
    sent = store.invalidations
    results.expect("store written", store.written, True)
    results.expect("store waits for acknowledges", store.acknowledged, False)
    results.expect("invalidated cores and line", [(item.core, item.line_address) for item in sent],
                   [(1, 0x2A), (2, 0x2A)])
    results.expect("inv_id names bank 2", [item.inv_id >> 4 for item in sent], [2, 2])
    results.expect("one entry per store", sent[0].inv_id == sent[1].inv_id, True)
    results.expect("writer is the only sharer", model.sharers(0x2A), 0b000001)

    same_line = model.read_line(1, 0x2A0)
    same_bank = model.read_line(4, 0x0A0)
    other_bank = model.read_line(4, 0x090)
    results.expect("read of pending line waits", same_line.done, False)
    results.expect("read behind it in the bank waits", same_bank.done, False)
    results.expect("read of another bank goes on", other_bank.done, True)

    inv_id = sent[0].inv_id
    results.expect_raise("acknowledge never sent", ProtocolError, lambda: model.acknowledge(3, inv_id))
    model.acknowledge(1, inv_id)
    results.expect("one of two acknowledges in", store.acknowledged, False)
    model.acknowledge(2, inv_id)
    results.expect("store acknowledged", store.acknowledged, True)
    results.expect("waiting read returns new data", same_line.beats[1].data >> 32, 0xCAFEF00D)
    results.expect("read behind it served", same_bank.done, True)
    results.expect("sharers after the reads", model.sharers(0x2A), 0b000011)

    # fabric write to the shared line, byte address 0x0A80
    write = model.axi_write(0x0A80, 0, 3, INCR, [(0x1111222233334444, 0xFF)])
    results.expect("fabric write invalidates", [item.core for item in write.invalidations], [0, 1])
    results.expect("B waits for acknowledges", write.bresp, None)
    results.expect("fabric leaves no sharer", model.sharers(0x2A), 0)
    for item in write.invalidations:
        model.acknowledge(item.core, item.inv_id)
    results.expect("B after acknowledges", model.pop_b() is write and write.bresp == OKAY, True)

    fabric_read = model.axi_read(0x0A80, 0, 3, INCR)
    results.expect("fabric read data", fabric_read.beats, [(0x1111222233334444, OKAY, True)])
    results.expect("fabric read adds no sharer", model.sharers(0x2A), 0)


def partial_over_double_error(results):
    model = ApurimacL2()

    # word 0x125 is half 1 of beat 2, line 4, bank 2
    model.inject(2, 1, first=0, second=1)
    results.expect("armed in STATUS", register(model, STATUS), 0b11)
    model.store(1, 0x125, 0, 0xF)
    results.expect("injection disarms", register(model, STATUS), 0b01)
    results.expect("data bits 0 and 1 inverted", model.peek(0x125), 0x3)

    read = model.read_line(1, 0x124)
    results.expect("double error flagged", (read.beats[0].index, read.beats[0].error), (2, True))
    results.expect("raw data returned", read.beats[0].data >> 32, 0x3)
    results.expect("one uncorrectable", register(model, UNCORRECTABLE), 1)
    results.expect("log address", register(model, LOG_ADDR), 0xC0000494)
    results.expect("log syndrome", register(model, LOG_SYNDROME), 0x0C)

    # the merge of 0xF0 into byte 0 gives data 0xF0, whose check bits are 0x09
    partial = model.store(1, 0x125, 0x000000F0, 0x1)
    results.expect("partial store acknowledged with error", (partial.acknowledged, partial.error), (True, True))
    results.expect("check bits 0 and 1 inverted", model.peek(0x125), 0x0A << 32 | 0xF0)
    results.expect("counted again", register(model, UNCORRECTABLE), 2)
    results.expect("first uncorrectable kept in log", register(model, LOG_SYNDROME), 0x0C)

    again = model.read_line(1, 0x125)
    results.expect("still uncorrectable", (again.beats[0].data >> 32, again.beats[0].error), (0xF0, True))
    model.apb_write(CLEAR, 0b10)
    results.expect("log cleared", register(model, LOG_ADDR), 0)
    model.read_line(1, 0x125)
    results.expect("syndrome of the inverted pair", register(model, LOG_SYNDROME), 0x03)

    # single error under a partial store, in the other half of the same beat
    model.apb_write(CLEAR, 0b01)
    model.inject(2, 0, first=2)
    model.store(1, 0x124, 0x0000FFFF, 0xF)
    results.expect("data bit 2 inverted", model.peek(0x124) & 0xFFFFFFFF, 0x0000FFFB)
    merged = model.store(1, 0x124, 0xAB000000, 0x8)
    results.expect("single error under partial store", (merged.acknowledged, merged.error), (True, False))
    results.expect("single error counted", register(model, CORRECTED), 1)
    check = model.read_line(1, 0x124)
    results.expect("merged into corrected data", check.beats[0].data & 0xFFFFFFFF, 0xAB00FFFF)
    results.expect("written with valid check bits", register(model, CORRECTED), 1)


def axi_wrap(results):
    model = ApurimacL2()
    data = [0x0101010101010101 * (number + 1) for number in range(4)]

    # WRAP of four 8-byte beats from 0x0110 visits 0x110, 0x118, 0x100, 0x108
    write = model.axi_write(0x0110, 3, 3, WRAP, [(value, 0xFF) for value in data])
    results.expect("WRAP write B", (model.pop_b() is write, write.bresp), (True, OKAY))
    read = model.read_line(5, 0x0044)
    results.expect("line order", [beat.index for beat in read.beats], [2, 3, 4, 5, 6, 7, 0, 1])
    by_beat = {beat.index: beat.data for beat in read.beats}
    results.expect("wrapped beats", [by_beat[index] for index in range(8)], [data[2], data[3], data[0], data[1], 0, 0, 0, 0])

    # narrow WRAP of four 4-byte beats from 0x0114 visits 0x114, 0x118, 0x11C, 0x110
    narrow = model.axi_read(0x0114, 3, 2, WRAP)
    results.expect("narrow WRAP returns whole words", [beat[0] for beat in narrow.beats], [data[0], data[1], data[1], data[0]])
    results.expect("narrow WRAP responses", [beat[1:] for beat in narrow.beats],
                   [(OKAY, False), (OKAY, False), (OKAY, False), (OKAY, True)])
    results.expect("R in AR order", model.pop_r() is narrow, True)
    results.expect("only the core is a sharer", model.sharers(4), 0b100000)

    fixed = model.axi_read(0x0110, 2, 3, FIXED)
    results.expect("FIXED read", [beat[0] for beat in fixed.beats], [data[0]] * 3)

    # burst errors
    odd_wrap = model.axi_read(0x0100, 2, 3, WRAP)
    results.expect("WRAP of three beats", odd_wrap.beats, [(0, SLVERR, False), (0, SLVERR, False), (0, SLVERR, True)])
    wide = model.axi_write(0x0110, 0, 4, INCR, [(0xFFFFFFFFFFFFFFFF, 0xFF)])
    reserved = model.axi_write(0x0110, 0, 3, 3, [(0xFFFFFFFFFFFFFFFF, 0xFF)])
    results.expect("size 16 and burst type 3", (wide.bresp, reserved.bresp), (SLVERR, SLVERR))
    results.expect("rejected writes have no effect", model.axi_read(0x0110, 0, 3, INCR).beats[0][0], data[0])
    mismatch = model.axi_write(0x0200, 1, 3, INCR, [(1, 0xFF, True), (2, 0xFF, True)])
    results.expect("wlast mismatch", mismatch.bresp, SLVERR)

    # INCR past the top of the space continues at 0
    model.axi_write(0xFFF8, 1, 3, INCR, [(0x1111111111111111, 0xFF), (0x2222222222222222, 0xFF)])
    results.expect("INCR wraps at 64 KB", model.axi_read(0x0000, 0, 3, INCR).beats[0][0], 0x2222222222222222)

    # strobes
    model.axi_write(0x0300, 1, 3, INCR, [(0xAAAAAAAABBBBBBBB, 0x0F), (0xCCCCCCCCDDDDDDDD, 0x00)])
    results.expect("half strobes and empty beat", [beat[0] for beat in model.axi_read(0x0300, 1, 3, INCR).beats],
                   [0x00000000BBBBBBBB, 0])


def injection(results):
    model = ApurimacL2()

    # word 0x3B is half 1 of beat 5, line 0, bank 3
    model.inject(3, 1, first=5)
    results.expect("INJECT read back", register(model, INJECT), 0x87010005)
    model.store(0, 0x2B, 0x12345678, 0xF)
    model.store(0, 0x3A, 0x12345678, 0xF)
    results.expect("other bank and half not injected", register(model, STATUS), 0b11)
    model.store(0, 0x3B, 0x12345678, 0xF)
    results.expect("ARM clears itself", (register(model, STATUS), register(model, INJECT)), (0b01, 0x07010005))
    results.expect("data bit 5 inverted", model.peek(0x3B) & 0xFFFFFFFF, 0x12345658)

    read = model.read_line(0, 0x3A)
    results.expect("corrected on read", (read.beats[0].data >> 32, read.beats[0].error), (0x12345678, False))
    results.expect("corrected count", register(model, CORRECTED), 1)
    results.expect("log address", register(model, LOG_ADDR), 0x800000EC)
    results.expect("log syndrome is column 5", register(model, LOG_SYNDROME), 0x15)
    results.expect("not written back", model.peek(0x3B) & 0xFFFFFFFF, 0x12345658)

    # check bit 3 of word 0x0BA, half 0 of beat 5, line 2, bank 3
    model.inject(3, 0, first=35)
    model.store(0, 0x0BA, 0, 0xF)
    results.expect("check bit 3 inverted", model.peek(0x0BA), 1 << 35)
    model.read_line(0, 0x0BA)
    results.expect("check bit error corrected", register(model, CORRECTED), 2)
    results.expect("syndrome of check bit 3", register(model, LOG_SYNDROME), 0x08)

    model.inject(3, 0, first=40)
    model.store(0, 0x13A, 0, 0xF)
    results.expect("position 40 inverts nothing", (model.peek(0x13A), register(model, STATUS)), (0, 0b01))

    # resets
    model.inject(1, 0, first=1)
    model.reset_apb()
    model.release_apb()
    results.expect("APB reset keeps counters", register(model, CORRECTED), 2)
    results.expect("APB reset keeps INJECT", register(model, INJECT) >> 31, 1)

    waiting_store = model.store(1, 0x3A, 0, 0xF)
    results.expect("store over a sharer waits", waiting_store.acknowledged, False)
    model.reset_main(hold=True)
    results.expect("open store dropped", waiting_store.dropped, True)
    results.expect("APB read during main reset", model.apb_read(ID), (0, True))
    results.expect("APB write during main reset", model.apb_write(INJECT, 0x80000000), True)
    results.expect_raise("core port closed in reset", NotReady, lambda: model.read_line(0, 0))

    model.release_main(initialized=False)
    results.expect("READY low during initialization", register(model, STATUS), 0)
    results.expect("ID served during initialization", register(model, ID), 0x4C320100)
    results.expect("counters cleared", (register(model, CORRECTED), register(model, INJECT)), (0, 0))
    results.expect_raise("core port closed in initialization", NotReady, lambda: model.store(0, 0, 0, 0xF))

    model.release_main()
    results.expect("READY after initialization", register(model, STATUS), 1)
    results.expect("memory cleared", model.peek(0x3B), 0)
    results.expect("log cleared", register(model, LOG_ADDR), 0)
    results.expect("unknown offset", model.apb_read(0x020), (0, True))


def run():
    results = Results()
    for group in (hsiao_code, line_read, store_invalidation, partial_over_double_error, axi_wrap, injection):
        try:
            group(results)
        except Exception:
            results.failed += 1
            print(f"MISS {group.__name__} raised")
            traceback.print_exc()
    print(f"check: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0
