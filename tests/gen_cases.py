#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected files into tests/cases."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import rre_model as rm  # noqa: E402

# Operation codes, shared with the testbench
OP_INFO = 0x00
OP_FRAGMENT = 0x01
OP_OPEN = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_WAIT = 0x05
OP_DRAIN = 0x06
OP_COMPLETION_MODE = 0x07
OP_CREDIT_MODE = 0x08
OP_CORE_RESET = 0x09
OP_REGISTER_RESET = 0x0A
OP_POLL_READY = 0x0B
OP_WINDOW = 0x0C
OP_LATENCY = 0x0D
OP_BACKGROUND = 0x0E
OP_END = 0x0F
OP_WEST_ANSWER = 0x10

MODE_ALWAYS = 0
MODE_RANDOM = 1
MODE_HELD = 2

FIGURE_THROUGHPUT = 0
FIGURE_HEADER_RATE_ALL = 1
FIGURE_HEADER_RATE_ENGINE = 2
FIGURE_HEADER_RATE_CONTEXT = 3

NONE = 0

# Estimates used only to schedule the workload
OPEN_CYCLES = 160
OPEN_SETTLE_CYCLES = 48
COMPLETION_CYCLES = 40


def field(value, high, low):
    width = high - low + 1
    return (value & ((1 << width) - 1)) << low


class Scenario:
    """Builds one run: the model follows the operations in the order they are added."""

    def __init__(self, name, engines, seed):
        self.name = name
        self.engines = engines
        self.rng = random.Random(seed)
        self.model = rm.Model(engines)
        self.port = rm.RegisterPort(self.model)
        self.ops = []
        self.tickets = 0
        self.fragment_count = 0
        self.generation = {}
        self.latest_ticket = {}
        self.recent_fragments = {}
        self.hw_boundary = 0
        self.cq_boundary = 0
        self.base_high = self.rng.getrandbits(32)
        self.scan_mode = False

    # Register side
    def open(self, engine, context, length, descriptor=None, base=None, generation=None,
             after_completion=None, assume_processed=False):
        key = (engine, context)
        if generation is None:
            generation = (self.generation.get(key, self.rng.randrange(64)) + 1) & 0x3F
        if base is None:
            base = (self.base_high << 32) | (self.rng.getrandbits(26) << 6)
        if descriptor is None:
            descriptor = self.rng.getrandbits(16)

        # Earlier fragments of this context must be settled before the open lands, or give
        # the same outcome whichever of the two comes first.
        settled = -1
        if after_completion is not None:
            settled = self.model.completions[after_completion].fragment
        for number, frag, outcome in self.recent_fragments.get(key, []):
            if number <= settled or assume_processed:
                continue
            if outcome != "refused" or frag.generation == generation or length == 0:
                raise ValueError(f"{self.name}: fragment {number} races the open of {key}")
        self.recent_fragments[key] = []

        self.generation[key] = generation
        ticket = self.tickets
        self.tickets += 1
        self.latest_ticket[key] = ticket
        base_low = (base & 0xFFFFFFC0) | generation
        commit = (length & 0xFFFF) | ((descriptor & 0xFFFF) << 16)
        address = rm.RegisterPort.context_address(engine, context, 0)
        self.port.write(rm.REG_BASE_HI, base >> 32)
        self.port.write(address, base_low)
        self.port.write(address + 4, commit)
        dependency = NONE if after_completion is None else after_completion + 1
        self.ops.append(field(OP_OPEN, 255, 248) | field(dependency, 247, 224)
                        | field(base >> 32, 223, 192) | field(base_low, 191, 160)
                        | field(address, 159, 144) | field(commit, 127, 96) | field(ticket, 95, 72))
        return ticket

    def write(self, address, data, after_completion=None):
        self.port.write(address, data)
        dependency = NONE if after_completion is None else after_completion + 1
        self.ops.append(field(OP_WRITE, 255, 248) | field(dependency, 247, 224)
                        | field(address, 159, 144) | field(data, 127, 96))

    def read(self, address, mask=0xFFFFFFFF, expected=None):
        value = self.port.read(address)
        expected = value if expected is None else expected
        self.ops.append(field(OP_READ, 255, 248) | field(address, 159, 144)
                        | field(expected, 127, 96) | field(mask, 95, 64))
        return expected

    def read_unchecked(self, address):
        self.port.read(address)
        self.ops.append(field(OP_READ, 255, 248) | field(address, 159, 144))

    def check_counters(self):
        for address in (rm.REG_REFUSED_ENGINE, rm.REG_REFUSED_FRAGMENT, rm.REG_EXCEPTIONS,
                        rm.REG_COMPLETIONS):
            self.read(address)

    def check_status(self):
        self.read(rm.REG_STATUS)

    def clear_status(self):
        self.write(rm.REG_STATUS, rm.STATUS_ACCESS_ERROR | rm.STATUS_COMMIT_MISMATCH)

    def poll_ready(self):
        self.port.core_ready = True
        self.ops.append(field(OP_POLL_READY, 255, 248))

    def background(self, enable):
        self.ops.append(field(OP_BACKGROUND, 255, 248) | field(int(enable), 247, 240))

    # West side
    def fragment(self, engine, context, offset, length, generation=None, seed=None, patch=None,
                 reserved=0, gap=0, stall_after=0, stall_cycles=0, wait_open=True):
        key = (engine, context)
        if generation is None:
            generation = self.generation.get(key, 0)
        if seed is None:
            seed = self.rng.getrandbits(32)
        frag = rm.Fragment(engine, context, generation, offset, length, seed, patch, reserved)
        return self.send(frag, gap, stall_after, stall_cycles, wait_open)

    def send(self, frag, gap=0, stall_after=0, stall_cycles=0, wait_open=True):
        key = (frag.engine, frag.context)
        number = self.fragment_count
        self.fragment_count += 1
        outcome = self.model.fragment(frag)
        self.recent_fragments.setdefault(key, []).append((number, frag, outcome))
        dependency = NONE
        if wait_open and key in self.latest_ticket:
            dependency = self.latest_ticket[key] + 1
        patch = frag.patch if frag.patch is not None else 0
        self.ops.append(field(OP_FRAGMENT, 255, 248) | field(gap, 247, 240)
                        | field(stall_after, 239, 232) | field(stall_cycles, 231, 224)
                        | field(dependency, 223, 208) | field(frag.seed, 207, 176)
                        | field(patch, 175, 160) | field(int(frag.patch is not None), 159, 159)
                        | frag.header())
        return outcome

    @staticmethod
    def make_good(fragments):
        """Patches the first fragment of at least two bytes so that the message sums to 0xFFFF."""
        first = next(f for f in fragments if f.length >= 2)
        first.patch = 0
        total = rm.message_sum(f.partial() for f in fragments)
        word = (~total) & 0xFFFF
        first.patch = rm.byte_swap(word) if first.offset & 1 else word
        if rm.message_sum(f.partial() for f in fragments) != 0xFFFF:
            raise ValueError("patch did not give a good sum")

    # Control
    def wait(self, cycles):
        self.ops.append(field(OP_WAIT, 255, 248) | field(cycles, 247, 224))

    def drain(self, settle=64, host_beats=None, completions=None):
        """Waits until every operation is through and the host writes and completions given, all so far
        unless told, have been seen."""
        host_beats = len(self.model.host_beats) if host_beats is None else host_beats
        completions = len(self.model.completions) if completions is None else completions
        self.ops.append(field(OP_DRAIN, 255, 248) | field(settle, 247, 224)
                        | field(host_beats, 95, 64) | field(completions, 63, 32))
        self.recent_fragments = {}

    def completion_mode(self, mode, probability=128):
        self.ops.append(field(OP_COMPLETION_MODE, 255, 248) | field(mode, 247, 240)
                        | field(probability, 239, 232))

    def credit_mode(self, mode, probability=128, pool=63):
        self.ops.append(field(OP_CREDIT_MODE, 255, 248) | field(mode, 247, 240)
                        | field(probability, 239, 232) | field(pool, 231, 224))

    def core_reset(self, low_cycles):
        self.hw_boundary = len(self.model.host_beats)
        self.cq_boundary = len(self.model.completions)
        self.ops.append(field(OP_CORE_RESET, 255, 248) | field(low_cycles, 247, 224)
                        | field(self.hw_boundary, 95, 64) | field(self.cq_boundary, 63, 32))
        self.model.reset_core()
        self.port.core_ready = False
        self.generation = {}
        self.latest_ticket = {}
        self.recent_fragments = {}

    def register_reset(self, phase, address, write=False, data=0, hold=4):
        """A reset of the register side caught in one access of the register port.

        Phase 0 asserts it in the cycle after the request rises, phase 1 once the
        acknowledge is seen. A posted write acknowledged before the reset is executed.
        """
        if write and phase == 1:
            self.port.write(address, data)
        elif write:
            raise ValueError("a write caught before its acknowledge has no defined outcome")
        self.port.reset_registers()
        self.ops.append(field(OP_REGISTER_RESET, 255, 248) | field(phase, 247, 240)
                        | field(hold, 239, 224) | field(address, 159, 144)
                        | field(int(write), 143, 143) | field(data, 127, 96))

    def window(self, figure, first, last, minimum_pct=0):
        self.ops.append(field(OP_WINDOW, 255, 248) | field(figure, 247, 240)
                        | field(minimum_pct, 239, 232) | field(first, 95, 64) | field(last, 63, 32))

    def west_answer(self, cycles):
        """The west sender puts a beat on the pins `cycles` cycles after its credit, 1 at least."""
        self.ops.append(field(OP_WEST_ANSWER, 255, 248) | field(max(0, cycles - 1), 247, 240))

    def latency(self, enable, limit=12):
        self.ops.append(field(OP_LATENCY, 255, 248) | field(int(enable), 247, 240)
                        | field(limit, 239, 232))

    def last_completion(self):
        return len(self.model.completions) - 1

    # Output files
    def write_files(self, directory):
        hw = self.model.host_beats
        cq = self.model.completions
        info = (field(OP_INFO, 255, 248) | field(self.engines, 247, 240) | field(int(self.scan_mode), 239, 232)
                | field(len(hw), 95, 64) | field(len(cq), 63, 32) | field(len(self.ops) + 2, 31, 0))
        ops = [info] + self.ops + [field(OP_END, 255, 248)]
        prefix = os.path.join(directory, f"{self.name}_e{self.engines}")
        header = "// Generated by tests/gen_cases.py from model/rre_model.py, do not edit\n"

        with open(prefix + "_ops.hex", "w") as stream:
            stream.write(header)
            for word in ops:
                stream.write(f"{word:064x}\n")

        with open(prefix + "_hw.hex", "w") as stream:
            stream.write(header)
            for beat in hw:
                patch = beat.patch if beat.patch is not None else 0
                word = (field(beat.address, 255, 192) | field(beat.byte_enable, 191, 128)
                        | field(beat.seed, 127, 96) | field(beat.first_index, 95, 64)
                        | field(patch, 63, 48) | field(int(beat.patch is not None), 47, 47)
                        | field(int(beat.first), 46, 46) | field(beat.fragment, 31, 0))
                stream.write(f"{word:064x}\n")

        with open(prefix + "_cq.hex", "w") as stream:
            stream.write(header)
            for completion in cq:
                others = [value for value in completion.checksum_choices if value != completion.checksum]
                others = others[:5]
                word = field(completion.data(), 255, 128) | field(completion.host_beats_before, 127, 104)
                word |= field(len(others), 103, 100)
                for index, value in enumerate(others):
                    word |= field(value, 16 * index + 15, 16 * index)
                stream.write(f"{word:064x}\n")
        return len(ops), len(hw), len(cq)


# Message helpers
def tile(length, rng, aligned=True, max_beats=8, pieces=None):
    """Splits [0, length) into fragments; aligned tiling keeps every offset on a 64-byte line."""
    bounds = [0]
    while bounds[-1] < length:
        if aligned:
            step = 64 * rng.randint(1, max_beats)
        else:
            step = rng.randint(1, 64 * max_beats)
        bounds.append(min(length, bounds[-1] + step))
        if pieces is not None and len(bounds) > pieces:
            bounds[-1] = length
    return [(bounds[i], bounds[i + 1] - bounds[i]) for i in range(len(bounds) - 1)]


def safe_order(pieces, length, rng, tries=50):
    """A shuffled order that never breaks the interval rules, else arrival in order."""
    for _ in range(tries):
        order = pieces[:]
        rng.shuffle(order)
        intervals = []
        good = True
        for offset, size in order:
            intervals = rm.merge_interval(intervals, offset, offset + size)
            if len(intervals) > rm.MAX_INTERVALS or (
                    len(intervals) == rm.MAX_INTERVALS and intervals[0][0] > 0
                    and intervals[-1][1] < length):
                good = False
                break
        if good:
            return order
    return pieces[:]


def spread_contexts(engines, per_engine, first=0):
    return [(engine, first + index) for index in range(per_engine) for engine in range(engines)]


# Runs
def new_message(s, key, length, pieces, good=False):
    """Fragments of one message at its context's current generation, in arrival order."""
    fragments = [rm.Fragment(key[0], key[1], s.generation[key], offset, size, s.rng.getrandbits(32))
                 for offset, size in pieces]
    if good:
        Scenario.make_good(fragments)
    return fragments


def send_all(s, fragments, expect="written", **options):
    for frag in fragments:
        outcome = s.send(frag, **options)
        if expect is not None and outcome != expect:
            raise ValueError(f"{s.name}: fragment {frag} gave {outcome}, not {expect}")


def interleave(messages, rng):
    queues = [list(message) for message in messages if message]
    merged = []
    while queues:
        queue = rng.choice(queues)
        merged.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return merged


def build_workload(engines, seed, beats=12000):
    """Sustained traffic at aligned offsets over every engine, reopening contexts as they complete."""
    s = Scenario("workload", engines, seed)
    rng = s.rng
    contexts = spread_contexts(engines, max(1, 24 // engines), first=16)
    messages = {}
    clock = {"time": 0, "register": 0}

    def start(key, after=None):
        clock["register"] = max(clock["register"], clock["time"] + COMPLETION_CYCLES) + OPEN_CYCLES
        length = rng.randint(1, 12000)
        s.open(key[0], key[1], length, after_completion=after)
        pieces = safe_order(tile(length, rng, max_beats=24), length, rng)
        messages[key] = {"fragments": new_message(s, key, length, pieces, good=rng.random() < 0.5),
                         "ready": clock["register"] + OPEN_SETTLE_CYCLES + 64}

    for key in contexts:
        start(key)

    # West order from estimated open times, one beat a cycle
    sent_beats = 0
    first_fragment = None
    last_fragment = None
    while sent_beats < beats:
        ready = [key for key, message in messages.items() if message["ready"] <= clock["time"]]
        if not ready:
            clock["time"] = min(message["ready"] for message in messages.values())
            continue
        key = rng.choice(ready)
        frag = messages[key]["fragments"].pop(0)
        if sent_beats >= beats // 20 and first_fragment is None:
            first_fragment = s.fragment_count
        if sent_beats >= beats - beats // 20 and last_fragment is None:
            last_fragment = s.fragment_count
        send_all(s, [frag])
        clock["time"] += frag.west_beats
        sent_beats += frag.west_beats
        if not messages[key]["fragments"]:
            completion = s.last_completion()
            last = s.model.completions[completion]
            if (last.engine, last.context, last.status) != (key[0], key[1], rm.STATUS_OK):
                raise ValueError("workload message did not complete")
            start(key, after=completion)

    s.window(FIGURE_THROUGHPUT, first_fragment, last_fragment)
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_misaligned(engines, seed):
    """Fragments at every offset within a line, single and multi-beat, back to back."""
    s = Scenario("misaligned", engines, seed)
    rng = s.rng
    contexts = spread_contexts(engines, 8 // engines + 1)[:8]

    # Each message walks through 16 line offsets, so two passes of four messages cover all 64
    messages = []
    for kind in ("single", "multi"):
        residues = list(range(64))
        rng.shuffle(residues)
        residues.remove(0)
        residues.insert(0, 0)
        for index in range(4):
            wanted = residues[16 * index:16 * index + 16]
            bounds = [0]
            for residue in wanted:
                if residue == 0 and bounds == [0]:
                    continue
                step = (residue - bounds[-1]) % 64 or 64
                if kind == "multi":
                    step += 64 * rng.randint(1, 3)
                bounds.append(bounds[-1] + step)

                # Some fragments end on a line, so that a misaligned one needs no extra beat
                if rng.random() < 0.3:
                    step = 64 - bounds[-1] % 64
                    if kind == "multi":
                        step += 64 * rng.randint(1, 2)
                    bounds.append(bounds[-1] + step)
            tail = rng.randint(1, 64) if kind == "single" else rng.randint(65, 250)
            bounds.append(bounds[-1] + tail)
            messages.append(bounds)

    plans = []
    for key, bounds in zip(contexts, messages):
        length = bounds[-1]
        pieces = [(bounds[i], bounds[i + 1] - bounds[i]) for i in range(len(bounds) - 1)]
        plans.append((key, length, pieces))
        s.open(key[0], key[1], length)
    s.drain()

    lists = []
    for key, length, pieces in plans:
        fragments = new_message(s, key, length, safe_order(pieces, length, rng), good=rng.random() < 0.5)
        for frag in fragments:
            frag.reserved = rng.getrandbits(128)
        lists.append(fragments)
    for frag in interleave(lists, rng):
        stall = frag.west_beats > 1 and rng.random() < 0.15
        outcome = s.send(frag, stall_after=1 if stall else 0, stall_cycles=rng.randint(1, 9) if stall else 0)
        if outcome != "written":
            raise ValueError("misaligned fragment not written")

    # The same once more, with the east side returning credits at random
    s.drain()
    s.credit_mode(MODE_RANDOM, probability=160, pool=6)
    extra = []
    for number, key in enumerate(contexts):
        completion = [c for c in range(len(s.model.completions))
                      if (s.model.completions[c].engine, s.model.completions[c].context) == key][-1]
        length = rng.randint(64, 700)
        pieces = tile(length, rng, aligned=False, max_beats=3)
        s.open(key[0], key[1], length, after_completion=completion)
        extra.append(new_message(s, key, length, safe_order(pieces, length, rng), good=number % 2 == 0))
    send_all(s, interleave(extra, rng))
    s.drain()
    s.credit_mode(MODE_ALWAYS)
    s.check_counters()
    s.check_status()
    return s


def build_rates(engines, seed):
    """Latency at every slot phase, then header rates over all engines, one engine and one context."""
    s = Scenario("rates", engines, seed)
    rng = s.rng
    far = engines - 1

    # Latency, isolated fragments on the farthest engine at both slot phases
    latency_key = (far, 1)
    pieces = []
    offset = 0
    for number in range(16):
        size = [64, 1, 512, 57, 200, 64, 130, 9][number % 8]
        pieces.append((offset, size))
        offset += size
    s.open(far, 1, offset)
    for engine in range(engines - 1):
        s.open(engine, 1, 256)
    s.drain()
    s.latency(True, 12)
    fragments = new_message(s, latency_key, offset, pieces, good=True)
    for number, frag in enumerate(fragments):
        send_all(s, [frag], gap=40 + number)
    for engine in range(engines - 1):
        send_all(s, new_message(s, (engine, 1), 256, [(0, 64), (64, 192)]), gap=41)
    s.drain()
    s.latency(False)

    # All engines, single-beat fragments in turn
    per_engine = 4
    keys = [(engine, 8 + index) for engine in range(engines) for index in range(per_engine)]
    for key in keys:
        s.open(key[0], key[1], 0xFFFF)
    s.drain()
    next_offset = {key: 0 for key in keys}
    first = s.fragment_count
    for number in range(400):
        engine = number % engines
        key = (engine, 8 + (number // engines) % per_engine)
        s.fragment(key[0], key[1], next_offset[key], 64)
        next_offset[key] += 64
    s.window(FIGURE_HEADER_RATE_ALL, first + 40, first + 360, minimum_pct=97)
    s.drain()

    # One engine, single-beat fragments over its contexts
    first = s.fragment_count
    for number in range(200):
        key = (0, 8 + number % per_engine)
        s.fragment(key[0], key[1], next_offset[key], 64)
        next_offset[key] += 64
    s.window(FIGURE_HEADER_RATE_ENGINE, first + 20, first + 180, minimum_pct=47)
    s.drain()

    # One context, single-beat fragments in order and then mixed lengths
    key = (1 % engines, 100)
    pieces = []
    offset = 0
    for number in range(260):
        size = rng.randint(1, 64) if number < 200 else rng.randint(1, 192)
        pieces.append((offset, size))
        offset += size
    s.open(key[0], key[1], offset)
    s.drain()
    first = s.fragment_count
    send_all(s, new_message(s, key, offset, pieces, good=True))
    s.window(FIGURE_HEADER_RATE_CONTEXT, first + 20, first + 180, minimum_pct=47)
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_exceptions(engines, seed):
    """Every exception and refusal on every engine, bad engine numbers and register errors."""
    s = Scenario("exceptions", engines, seed)
    rng = s.rng

    def key_of(number, shift):
        return ((number + shift) % engines, 32 + 16 * shift + number)

    def frag(key, offset, length, expect, **options):
        outcome = s.fragment(key[0], key[1], offset, length, reserved=rng.getrandbits(128), **options)
        if outcome != expect:
            raise ValueError(f"exceptions: {key} {offset} {length} gave {outcome}, not {expect}")

    # Every case once on each engine
    lengths = {0: 1000, 1: 1000, 2: 1000, 3: 60000, 4: 2000, 5: 2000, 6: 2000, 7: 900, 8: 300,
               9: 1000, 11: 0, 12: 400, 13: 640, 14: 500}
    for shift in range(engines):
        for number, length in lengths.items():
            key = key_of(number, shift)
            s.open(key[0], key[1], length)
        s.drain()

        # Overlap, then refused as failed
        frag(key_of(0, shift), 0, 100, "written")
        frag(key_of(0, shift), 50, 100, "exception")
        frag(key_of(0, shift), 100, 100, "refused")

        # Zero length, past the end, and an end that needs 17 bits
        frag(key_of(1, shift), 0, 0, "exception")
        frag(key_of(2, shift), 900, 200, "exception")
        frag(key_of(3, shift), 0, 64, "written")
        frag(key_of(3, shift), 65000, 1000, "exception")

        # Ninth interval, eight intervals from offset 0 first
        for index in range(8):
            frag(key_of(4, shift), 200 * index, 10, "written")
        frag(key_of(4, shift), 1600, 10, "exception")

        # Nine holes, eight intervals touching neither end
        for index in range(7):
            frag(key_of(5, shift), 100 + 200 * index, 10, "written")
        frag(key_of(5, shift), 1500, 10, "exception")

        # Eight intervals with the last touching the end leave eight holes, then complete
        for index in range(7):
            frag(key_of(6, shift), 100 + 200 * index, 10, "written")
        frag(key_of(6, shift), 1990, 10, "written")
        holes = [(0, 100)] + [(110 + 200 * index, 190) for index in range(7)]
        holes[-1] = (1310, 680)
        rng.shuffle(holes)
        for offset, length in holes:
            frag(key_of(6, shift), offset, length, "written")

        # Nine fragments in order, with a good sum
        pieces = [(100 * index, 100) for index in range(9)]
        send_all(s, new_message(s, key_of(7, shift), 900, pieces, good=True))

        # A new interval that joins both neighbours, then the rest
        pieces = [(0, 64), (128, 64), (64, 64), (192, 108)]
        send_all(s, new_message(s, key_of(8, shift), 300, pieces, good=True))

        # Overlap by one byte
        frag(key_of(9, shift), 0, 100, "written")
        frag(key_of(9, shift), 99, 101, "exception")

        # Refusals: never opened, opened with length 0, generation mismatch, done
        frag(key_of(10, shift), 0, 64, "refused")
        frag(key_of(11, shift), 0, 64, "refused")
        key = key_of(12, shift)
        frag(key, 0, 200, "refused", generation=(s.generation[key] + 1) & 0x3F)
        frag(key, 0, 200, "written")
        frag(key, 200, 200, "written")
        frag(key, 200, 130, "refused")

        # Covered with partials pending: the duplicate follows the covering fragment at once
        key = key_of(13, shift)
        frag(key, 0, 64, "written")
        frag(key, 64, 576, "written")
        frag(key, 0, 64, "refused")

        # Bad engine numbers mixed into a message, some of several beats
        key = key_of(14, shift)
        pieces = tile(500, rng, aligned=False, max_beats=2)
        fragments = new_message(s, key, 500, safe_order(pieces, 500, rng))
        for index, good in enumerate(fragments):
            for engine in range(engines, 8):
                if rng.random() < 0.6:
                    frag((engine, rng.randrange(256)), rng.randrange(1000), rng.choice([0, 1, 64, 65, 300]),
                         "refused_engine")
            send_all(s, [good])
        s.drain()

    # Register errors, each on its own between clears of the status bits
    s.read(rm.REG_ID)
    s.check_status()
    missing = min(engines, 15)
    wrong = [
        ("read", 0x000C), ("read", 0x0020), ("read", 0x4000),
        ("read", rm.RegisterPort.context_address(missing, 7, 0)),
        ("write", rm.RegisterPort.context_address(missing, 7, 0)),
        ("write", rm.RegisterPort.context_address(15, 255, 4)),
    ]
    for kind, address in wrong:
        if kind == "read":
            s.read(address)
        else:
            s.write(address, 0x1234_5640)
        s.check_status()
        s.clear_status()
    s.read(rm.RegisterPort.context_address(0, 3, 0))
    s.read(rm.RegisterPort.context_address(engines - 1, 3, 4))
    s.check_status()
    s.write(rm.REG_BASE_HI, 0x0000_0042)
    s.read(rm.REG_BASE_HI)
    s.write(rm.RegisterPort.context_address(0, 150, 0), 0x0001_0005)
    s.write(rm.RegisterPort.context_address(0, 151, 4), 0x0007_0100)
    s.check_status()
    s.clear_status()
    s.check_status()
    s.drain()
    frag((0, 151), 0, 64, "refused", generation=5, wait_open=False)
    s.drain()
    s.check_counters()
    return s


def build_backpressure(engines, seed):
    """East credits withheld and completions held in mid-traffic, one engine alone, and the
    write-back pattern A B C D E A B C D."""
    s = Scenario("backpressure", engines, seed)
    rng = s.rng

    # Long messages on every engine, east credits withheld for 1,000 cycles
    first_keys = spread_contexts(engines, 8 // engines + 1)[:8]
    for key in first_keys:
        s.open(key[0], key[1], rng.randint(8000, 16000))
    s.drain()
    lists = []
    for key in first_keys:
        length = s.model.contexts[key].length
        lists.append(new_message(s, key, length, safe_order(tile(length, rng, max_beats=16), length, rng)))
    send_all(s, interleave(lists, rng))
    completions_first = {}
    for number, completion in enumerate(s.model.completions):
        completions_first[(completion.engine, completion.context)] = number

    # Opens for the later phases, posted while this traffic runs
    many = [(engine, 64 + index) for index in range(36 // engines + 1) for engine in range(engines)][:36]
    for key in many:
        s.open(key[0], key[1], rng.choice([64, 100, 128, 200, 256]))
    pattern = [(engines - 1, 120 + index) for index in range(10)]
    for key in pattern:
        s.open(key[0], key[1], 512 if key[1] < 125 else 128)
    s.wait(300)
    s.credit_mode(MODE_HELD)
    s.wait(1000)
    s.credit_mode(MODE_ALWAYS)
    s.drain()

    # Completions held for 1,000 cycles, with retransmissions after completion
    s.completion_mode(MODE_HELD)
    for number, key in enumerate(many):
        length = s.model.contexts[key].length
        pieces = tile(length, rng, aligned=False, max_beats=2, pieces=2)
        fragments = new_message(s, key, length, pieces, good=number % 3 == 0)
        send_all(s, fragments)
        if number % 6 == 0:
            send_all(s, [fragments[0]], expect="refused")
    s.wait(1000)
    s.completion_mode(MODE_ALWAYS)
    s.drain()

    # One engine alone, single-beat fragments, slow east credits and completions
    engine_keys = [(0, 100 + index) for index in range(4)]
    for key in engine_keys:
        s.open(key[0], key[1], 25 * 64)
    s.drain()
    s.credit_mode(MODE_RANDOM, probability=100, pool=4)
    s.completion_mode(MODE_RANDOM, probability=64)
    lists = [new_message(s, key, 25 * 64, [(64 * i, 64) for i in range(25)]) for key in engine_keys]
    send_all(s, interleave(lists, rng))
    s.drain()
    s.credit_mode(MODE_ALWAYS)
    s.completion_mode(MODE_ALWAYS)

    # Write-back pattern to one engine: first with four-beat fragments, then single-beat ones
    for group in (pattern[:5], pattern[5:]):
        messages = []
        for key in group:
            length = s.model.contexts[key].length
            messages.append(new_message(s, key, length, [(0, length // 2), (length // 2, length // 2)]))
        order = [message[0] for message in messages] + [message[1] for message in messages]
        send_all(s, order)
    s.drain()

    # Every context of the pattern reopened, which needs its entry written back, then ten
    # single-beat fragments to each in turn so that all entries stay busy
    for key in pattern:
        s.open(key[0], key[1], 640)
    s.drain()
    messages = [new_message(s, key, 640, [(64 * i, 64) for i in range(10)]) for key in pattern]
    send_all(s, [message[i] for i in range(10) for message in messages])
    s.drain()
    for key in pattern[:5]:
        s.open(key[0], key[1], 64)
    s.drain()
    send_all(s, [new_message(s, key, 64, [(0, 64)])[0] for key in pattern[:5]])
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_core_reset(engines, seed):
    """A core reset alone in mid-traffic with register reads running, then traffic again."""
    s = Scenario("core_reset", engines, seed)
    rng = s.rng
    keys = spread_contexts(engines, 8 // engines + 1)[:8]
    for key in keys:
        s.open(key[0], key[1], rng.randint(4000, 9000))
    s.drain()
    s.background(True)
    lists = []
    for key in keys:
        length = s.model.contexts[key].length
        lists.append(new_message(s, key, length, safe_order(tile(length, rng, max_beats=8), length, rng)))
    send_all(s, interleave(lists, rng))

    # An open posted just before the reset is lost with everything else
    lost = (engines - 1, 200)
    s.open(lost[0], lost[1], 128)
    s.wait(600)
    s.credit_mode(MODE_ALWAYS, pool=1)
    s.wait(40)

    # A counter read still crossing to the core when the reset comes has no defined result
    s.background(False)
    s.wait(60)
    s.read_unchecked(rm.REG_EXCEPTIONS)
    s.wait(10)
    s.core_reset(16)
    s.background(True)

    # The sender's first beat goes out on the first credit: a context that is closed
    s.fragment(keys[0][0], keys[0][1], 0, 64, generation=0, wait_open=False)

    # A commit while the core is not ready is dropped
    s.wait(30)
    dropped = (0, 201)
    s.write(rm.REG_BASE_HI, 0x0000_0017)
    s.write(rm.RegisterPort.context_address(dropped[0], dropped[1], 0), 0x0003_0009)
    s.write(rm.RegisterPort.context_address(dropped[0], dropped[1], 4), 0x0001_0080)
    s.read(rm.REG_COMPLETIONS)
    s.poll_ready()
    s.clear_status()
    s.check_status()

    # Traffic again, with one credit on the east side until the first message is through
    again = keys[:4]
    for key in again:
        s.open(key[0], key[1], rng.randint(500, 3000))
    first_key = again[0]
    length = s.model.contexts[first_key].length
    send_all(s, new_message(s, first_key, length, tile(length, rng, aligned=False, max_beats=3), good=True))
    s.drain()
    s.credit_mode(MODE_ALWAYS)
    lists = []
    for key in again[1:]:
        length = s.model.contexts[key].length
        lists.append(new_message(s, key, length, safe_order(tile(length, rng, max_beats=8), length, rng)))
    send_all(s, interleave(lists, rng))
    send_all(s, [rm.Fragment(lost[0], lost[1], 0, 0, 128, rng.getrandbits(32))], expect="refused")
    send_all(s, [rm.Fragment(dropped[0], dropped[1], 9, 0, 128, rng.getrandbits(32))], expect="refused")
    s.drain()
    s.background(False)
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_register_reset(engines, seed):
    """A reset of the register side alone, caught in a read and in a posted commit."""
    s = Scenario("register_reset", engines, seed)
    rng = s.rng
    keys = spread_contexts(engines, 8 // engines + 1)[:8]
    for key in keys:
        s.open(key[0], key[1], rng.randint(6000, 12000))
    s.drain()
    lists = []
    for key in keys:
        length = s.model.contexts[key].length
        lists.append(new_message(s, key, length, safe_order(tile(length, rng, max_beats=8), length, rng)))
    send_all(s, interleave(lists, rng))

    # A counter read caught by the reset is lost, and the next access starts in the first cycle
    s.wait(200)
    s.register_reset(0, rm.REG_EXCEPTIONS)
    s.read(rm.REG_ID)
    s.check_status()

    # A commit acknowledged before the reset runs exactly once
    target = (1 % engines, 210)
    generation = 21
    base = 0x0000_0033_0001_0000
    s.write(rm.REG_BASE_HI, base >> 32)
    address = rm.RegisterPort.context_address(target[0], target[1], 0)
    s.write(address, (base & 0xFFFFFFC0) | generation)
    s.register_reset(1, address + 4, write=True, data=(0x5A5A << 16) | 1000)
    s.read(rm.REG_ID)
    s.generation[target] = generation
    s.drain()
    pieces = [(0, 300), (300, 200), (500, 500)]
    fragments = new_message(s, target, 1000, pieces, good=True)
    send_all(s, fragments[:2])
    s.wait(400)
    send_all(s, fragments[2:])

    # Opens after the reset still reach the core
    later = (2 % engines, 211)
    s.open(later[0], later[1], 640)
    send_all(s, new_message(s, later, 640, [(320, 320), (0, 320)]))
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_reopen(engines, seed):
    """Reopens against late, duplicate and long fragments of the previous message, and opens
    queued behind a held open on every engine."""
    s = Scenario("reopen", engines, seed)
    rng = s.rng
    duplicate = (0, 60)
    racing = [(index % engines, 61 + index) for index in range(4)]
    long_exception = (2 % engines, 66)
    retransmit = (1 % engines, 68)
    for key in [duplicate] + racing + [retransmit]:
        s.open(key[0], key[1], 640)
    s.open(long_exception[0], long_exception[1], 0xFFFF)
    s.drain()

    # A duplicate of the old message after a reopen is refused by its generation
    old = new_message(s, duplicate, 640, [(0, 320), (320, 320)])
    send_all(s, old)
    s.open(duplicate[0], duplicate[1], 384, after_completion=s.last_completion())
    send_all(s, [old[1]], expect="refused")
    send_all(s, new_message(s, duplicate, 384, [(128, 256), (0, 128)], good=True))

    # An old fragment sent straight after completion races the reopen
    for number, key in enumerate(racing):
        old = new_message(s, key, 640, [(0, 640)])
        send_all(s, old)
        done = s.last_completion()
        send_all(s, [old[0]], expect="refused", gap=60 + 30 * number, wait_open=False)
        s.open(key[0], key[1], 256, after_completion=done)
        send_all(s, new_message(s, key, 256, [(0, 256)]))
    s.drain()

    # A long overlapping fragment ends in an exception, and the reopen follows at once
    send_all(s, [rm.Fragment(long_exception[0], long_exception[1], s.generation[long_exception],
                             0, 64, rng.getrandbits(32))])
    send_all(s, [rm.Fragment(long_exception[0], long_exception[1], s.generation[long_exception],
                             0, 64000, rng.getrandbits(32))], expect="exception")
    s.open(long_exception[0], long_exception[1], 640, after_completion=s.last_completion())
    send_all(s, new_message(s, long_exception, 640, [(0, 640)], good=True))
    s.drain()

    # On each engine, a long accepted fragment holds its context, so the open waits for its
    # partial, and opens to the same engine queue up behind it until a commit has to wait for room
    for engine in range(engines):
        long_accepted = (engine, 67)
        s.open(long_accepted[0], long_accepted[1], 0xFFFF)
        s.drain()
        send_all(s, [rm.Fragment(long_accepted[0], long_accepted[1], s.generation[long_accepted],
                                 64, 60000, rng.getrandbits(32))])
        s.wait(100)
        s.open(long_accepted[0], long_accepted[1], 640, assume_processed=True)
        queued = [(engine, 70 + index) for index in range(6)]
        for key in queued:
            s.open(key[0], key[1], 128)
        s.read(rm.REG_STATUS, mask=0x7)
        s.drain()
        send_all(s, new_message(s, long_accepted, 640, [(320, 320), (0, 320)], good=True))
        for key in queued:
            send_all(s, new_message(s, key, 128, [(0, 128)]))

    # Retransmission after an exception
    send_all(s, [rm.Fragment(retransmit[0], retransmit[1], s.generation[retransmit], 0, 0, 1)],
             expect="exception")
    send_all(s, [rm.Fragment(retransmit[0], retransmit[1], s.generation[retransmit], 0, 640, 2)],
             expect="refused")
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_queues(engines, seed):
    """Deep queues on every engine: completion buffers held behind other engines, the former's
    result FIFO filled while east credits are withheld, and folds that complete in every entry."""
    s = Scenario("queues", engines, seed)
    rng = s.rng

    # One engine's header queue drains while the others take single-fragment messages, so that
    # completions arrive faster than the queue takes them and wait in every engine's buffer
    for busy in range(engines):
        others = [engine for engine in range(engines) if engine != busy] or [busy]
        burst = [(busy, 130 + index) for index in range(16)]
        stream = [(others[index % len(others)], 150 + index // len(others))
                  for index in range(12 * len(others))]
        for key in burst + stream:
            s.open(key[0], key[1], rng.randint(1, 64))
        s.drain()
        for key in burst + stream:
            length = s.model.contexts[key].length
            send_all(s, new_message(s, key, length, [(0, length)], good=length > 1 and rng.random() < 0.5))
        s.drain()

    # Result FIFO of each engine filled while east credits are held. A 63-beat fragment first uses
    # up the credits that the block can hold, then 18 single-beat fragments fill the FIFO. Each fill
    # leaves the store's write position one place further on, so that over 15 fills the store is
    # found full at each of its positions.
    fill = 18
    rounds = 15
    for engine in range(engines):
        key = (engine, 200)
        stuffing_key = (engine, 201)
        s.open(key[0], key[1], 64 * fill * rounds)
        s.open(stuffing_key[0], stuffing_key[1], 4032 * rounds)
        s.drain()
        fragments = new_message(s, key, 64 * fill * rounds,
                                [(64 * index, 64) for index in range(fill * rounds)])
        stuffing = new_message(s, stuffing_key, 4032 * rounds,
                               [(4032 * index, 4032) for index in range(rounds)])
        for number in range(rounds):
            s.credit_mode(MODE_HELD)
            send_all(s, [stuffing[number]] + fragments[fill * number:fill * (number + 1)])
            s.wait(150)
            s.credit_mode(MODE_ALWAYS)
            s.drain()

    # Folds that complete a message in every write-back entry, from several contexts of one engine
    # at once and covering fragments of one to four beats
    for engine in range(engines):
        keys = [(engine, 220 + index) for index in range(6)]
        for key in keys:
            s.open(key[0], key[1], rng.randint(64, 600))
        s.drain()
        lists = []
        for key in keys:
            length = s.model.contexts[key].length
            pieces = tile(length, rng, aligned=False, max_beats=4)
            lists.append(new_message(s, key, length, safe_order(pieces, length, rng), good=rng.random() < 0.5))
        send_all(s, interleave(lists, rng))
        s.drain()

    s.check_counters()
    s.check_status()
    return s


def build_scan_mode(engines, seed):
    """Scan mode with scan_en low, where the reset pins drive the resets directly: the block leaves
    reset, carries traffic, and takes a register reset and a core reset in mid-traffic."""
    s = Scenario("scan_mode", engines, seed)
    s.scan_mode = True
    rng = s.rng

    keys = [(engine, 90 + index) for index in range(2) for engine in range(engines)]
    for key in keys:
        s.open(key[0], key[1], rng.randint(200, 3000))
    s.drain()
    lists = []
    for key in keys:
        length = s.model.contexts[key].length
        pieces = tile(length, rng, aligned=False, max_beats=4)
        lists.append(new_message(s, key, length, safe_order(pieces, length, rng), good=rng.random() < 0.5))
    send_all(s, interleave(lists, rng))

    # Register reset caught in a read while the traffic runs
    s.wait(100)
    s.register_reset(0, rm.REG_COMPLETIONS)
    s.read(rm.REG_ID)
    s.check_status()
    s.drain()
    s.check_counters()

    # Core reset in mid-traffic, then traffic again
    keys = [(engine, 95) for engine in range(engines)]
    for key in keys:
        s.open(key[0], key[1], rng.randint(3000, 6000))
    s.drain()
    lists = []
    for key in keys:
        length = s.model.contexts[key].length
        lists.append(new_message(s, key, length, safe_order(tile(length, rng, max_beats=8), length, rng)))
    send_all(s, interleave(lists, rng))
    s.wait(300)
    s.credit_mode(MODE_ALWAYS, pool=1)
    s.wait(40)
    s.core_reset(16)
    s.poll_ready()
    s.check_status()

    # One east credit until the first message is through, so that a lost first credit stops the run
    for key in keys:
        s.open(key[0], key[1], rng.randint(200, 1500))
    lists = []
    for key in keys:
        length = s.model.contexts[key].length
        pieces = tile(length, rng, aligned=False, max_beats=3)
        lists.append(new_message(s, key, length, safe_order(pieces, length, rng), good=True))
    send_all(s, lists[0])
    s.drain()
    s.credit_mode(MODE_ALWAYS)
    send_all(s, interleave(lists[1:], rng))
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_open_delay(engines, seed):
    """Opens of idle contexts posted while an open of the same engine waits for a long fragment's
    partial, each checked by a fragment that follows the long one."""
    s = Scenario("open_delay", engines, seed)
    rng = s.rng
    last = engines - 1
    long_length = 60800
    cases = [
        {"held": (0, 10), "opens": [(0, 20)], "stall": 0},
        {"held": (0, 11), "opens": [(0, 21), (1 % engines, 22)], "stall": 0},
        {"held": (last, 12), "opens": [(last, 23)], "stall": 200},
        {"held": (0, 13), "opens": [(0, 24), (0, 24), (0, 25), (2 % engines, 26)], "stall": 0},
        {"held": (0, 14), "opens": [(0, 27)], "stall": 0, "reopens": 5},
    ]
    for case in cases:
        s.open(case["held"][0], case["held"][1], 65472)
    s.drain()

    for case in cases:
        held = case["held"]

        # The long fragment is merged and holds its context until its partial arrives
        long_fragment = rm.Fragment(held[0], held[1], s.generation[held], 0, long_length, rng.getrandbits(32))
        send_all(s, [long_fragment], stall_after=300 if case["stall"] else 0, stall_cycles=case["stall"])
        long_written = len(s.model.host_beats)
        done = len(s.model.completions)
        s.wait(20)

        # The header is in the engine well before the reopen is posted, so the fragment comes first. Five
        # reopens in a row all wait for the same partial, and each replaces the one before it.
        for _ in range(case.get("reopens", 1)):
            s.open(held[0], held[1], 640, assume_processed=True)
        for key in case["opens"]:
            s.open(key[0], key[1], 640)

        # Every message sent after the long fragment, so that it reaches the engine after the opens
        lists = [new_message(s, key, 640, [(0, 192), (192, 448)], good=True)
                 for key in dict.fromkeys(case["opens"])]
        send_all(s, [message[0] for message in lists] + [message[1] for message in lists])

        # A refused fragment shows in the counter before its missing host writes stop the run
        s.drain(host_beats=long_written, completions=done)
        s.read(rm.REG_REFUSED_FRAGMENT)
        s.drain()

    # Every reopen stands
    for case in cases:
        send_all(s, new_message(s, case["held"], 640, [(320, 320), (0, 320)], good=True))
    s.drain()
    s.check_counters()
    s.check_status()
    return s


def build_short_fragments(engines, seed):
    """West rate for fragments of one to eight beats with a sender that answers late, then
    completions held while hundreds of single-beat fragments pass them."""
    s = Scenario("short_fragments", engines, seed)
    rng = s.rng
    sizes = [1, 2, 3, 4, 8]
    answers = [8, 4]
    beats = 1000

    # One message per engine for each answer time and size, all opened first
    per_engine = {size: beats // size // engines for size in sizes}
    contexts = {}
    for answer in answers:
        for size in sizes:
            contexts[answer, size] = [(engine, 16 + len(contexts)) for engine in range(engines)]
            for key in contexts[answer, size]:
                s.open(key[0], key[1], 64 * size * per_engine[size])
    s.drain()

    # Fragments to the engines in turn, one window per answer time and size in loop order. The
    # bench takes a whole percent as the minimum, so the goal of 99.5% is checked at 99.
    for answer in answers:
        s.west_answer(answer)
        for size in sizes:
            count = per_engine[size]
            pieces = [(64 * size * index, 64 * size) for index in range(count)]
            lists = [new_message(s, key, 64 * size * count, pieces, good=rng.random() < 0.5)
                     for key in contexts[answer, size]]
            first = s.fragment_count
            send_all(s, [message[index] for index in range(count) for message in lists])
            total = count * engines
            s.window(FIGURE_THROUGHPUT, first + total // 10, first + total - total // 20, minimum_pct=99)
        s.drain()
    s.west_answer(1)

    # Seven completions held, then single-beat fragments that give none pass them
    closed = [(engine, 250 + index) for index in range(2) for engine in range(engines)]
    for number, passing in enumerate((140, 300, 600)):
        keys = [(index % engines, 100 + 8 * number + index) for index in range(7)]
        for key in keys:
            s.open(key[0], key[1], rng.randint(1, 500))
        s.drain()
        s.completion_mode(MODE_HELD)
        held = len(s.model.completions)
        for key in keys:
            length = s.model.contexts[key].length
            send_all(s, new_message(s, key, length, [(0, length)], good=length > 1 and rng.random() < 0.5))
        for index in range(passing):
            key = closed[index % len(closed)]
            send_all(s, [rm.Fragment(key[0], key[1], 0, 0, rng.randint(1, 64), rng.getrandbits(32))],
                     expect="refused")
        s.drain(completions=held)
        s.read(rm.REG_REFUSED_FRAGMENT)
        s.completion_mode(MODE_ALWAYS)
        s.wait(40)
        s.read(rm.REG_COMPLETIONS)

        # More refused fragments, so that completions that wait for later traffic still leave
        # and the run goes on to its figures
        for index in range(200):
            key = closed[index % len(closed)]
            send_all(s, [rm.Fragment(key[0], key[1], 0, 0, 64, rng.getrandbits(32))], expect="refused")
        s.drain()

    s.check_counters()
    s.check_status()
    return s


BUILDERS = {
    "workload": build_workload,
    "misaligned": build_misaligned,
    "rates": build_rates,
    "exceptions": build_exceptions,
    "backpressure": build_backpressure,
    "core_reset": build_core_reset,
    "register_reset": build_register_reset,
    "reopen": build_reopen,
    "queues": build_queues,
    "scan_mode": build_scan_mode,
    "open_delay": build_open_delay,
    "short_fragments": build_short_fragments,
}



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", type=int, nargs="+", default=[4])
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("runs", nargs="*", default=sorted(BUILDERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for engines in args.engines:
        for name in args.runs:
            scenario = BUILDERS[name](engines, args.seed)
            counts = scenario.write_files(args.out)
            print(f"{name} e{engines}: {counts[0]} operations, {counts[1]} host beats, "
                  f"{counts[2]} completions")


if __name__ == "__main__":
    main()
