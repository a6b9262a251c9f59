"""Reference model of Kolkata-RRE as seen at its ports."""

from dataclasses import dataclass, field

# Completion status
STATUS_OK = 0
STATUS_OVERLAP = 1
STATUS_TOO_MANY_INTERVALS = 2
STATUS_PAST_END = 3
STATUS_ZERO_LENGTH = 4

# Context states
CLOSED = "closed"
OPEN = "open"
COVERED = "covered"
DONE = "done"
FAILED = "failed"

MAX_INTERVALS = 8

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_BASE_HI = 0x0008
REG_REFUSED_ENGINE = 0x0010
REG_REFUSED_FRAGMENT = 0x0014
REG_EXCEPTIONS = 0x0018
REG_COMPLETIONS = 0x001C
CONTEXT_SPACE = 0x8000

STATUS_CORE_READY = 1 << 0
STATUS_ACCESS_ERROR = 1 << 1
STATUS_COMMIT_MISMATCH = 1 << 2
STATUS_OPEN_FIFO_FULL = 1 << 3

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# Payload bytes
def payload_byte(seed, index):
    """Byte of a fragment's payload, also computed by the testbench with 32-bit arithmetic."""
    x = (seed ^ ((index * 0x9E3779B1) & MASK32)) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return (x >> 8) & 0xFF


def fragment_byte(seed, patch, index):
    if patch is not None and index in (0, 1):
        return (patch >> 8) & 0xFF if index == 0 else patch & 0xFF
    return payload_byte(seed, index)


def fragment_payload(seed, length, patch=None):
    return bytes(fragment_byte(seed, patch, i) for i in range(length))


# Checksum arithmetic
def ones_add(a, b):
    total = a + b
    while total > MASK16:
        total = (total & MASK16) + (total >> 16)
    return total


def byte_swap(value):
    return ((value & 0xFF) << 8) | (value >> 8)


def partial_sum(payload, offset):
    total = 0
    for i in range(0, len(payload), 2):
        high = payload[i]
        low = payload[i + 1] if i + 1 < len(payload) else 0
        total = ones_add(total, (high << 8) | low)
    if offset & 1:
        total = byte_swap(total)
    return total


def message_sum(partials):
    total = 0
    for value in partials:
        total = ones_add(total, value)
    return total


@dataclass
class Fragment:
    engine: int
    context: int
    generation: int
    offset: int
    length: int
    seed: int = 0
    patch: int = None
    reserved: int = 0

    def header(self):
        """128-bit header, with any reserved bits from `reserved` at their own positions."""
        value = self.reserved & ~((0xFF) | (0x7 << 8) | (0x3F << 16) | (MASK32 << 32))
        value |= self.context & 0xFF
        value |= (self.engine & 0x7) << 8
        value |= (self.generation & 0x3F) << 16
        value |= (self.offset & MASK16) << 32
        value |= (self.length & MASK16) << 48
        return value & ((1 << 128) - 1)

    @property
    def end(self):
        return self.offset + self.length

    @property
    def west_beats(self):
        return max(1, (self.length + 63) // 64)

    @property
    def host_beats(self):
        if self.length == 0:
            return 0
        return ((self.offset % 64) + self.length + 63) // 64

    def payload(self):
        return fragment_payload(self.seed, self.length, self.patch)

    def partial(self):
        return partial_sum(self.payload(), self.offset)


@dataclass
class Open:
    engine: int
    context: int
    base: int
    generation: int
    length: int
    descriptor: int


@dataclass
class HostBeat:
    address: int
    byte_enable: int
    fragment: int
    seed: int
    patch: object
    first_index: int
    first: bool

    def lane_byte(self, lane):
        return fragment_byte(self.seed, self.patch, self.first_index + lane)


@dataclass
class Completion:
    engine: int
    context: int
    generation: int
    descriptor: int
    checksum: int
    good: bool
    status: int
    fragment: int
    host_beats_before: int
    checksum_choices: list = field(default_factory=list)

    def data(self):
        value = self.descriptor & MASK16
        value |= (self.checksum & MASK16) << 16
        value |= int(self.good) << 32
        value |= (self.status & 0x7) << 33
        value |= (self.context & 0xFF) << 40
        value |= (self.engine & 0x7) << 48
        value |= (self.generation & 0x3F) << 56
        return value


@dataclass
class Context:
    state: str = CLOSED
    generation: int = 0
    base: int = 0
    length: int = 0
    descriptor: int = 0
    intervals: list = field(default_factory=list)
    partials: list = field(default_factory=list)


def merge_interval(intervals, start, end):
    """Insert [start, end) and join it with touching neighbours; None on overlap."""
    for low, high in intervals:
        if low < end and start < high:
            return None
    merged = []
    for low, high in sorted(intervals + [(start, end)]):
        if merged and merged[-1][1] == low:
            merged[-1] = (merged[-1][0], high)
        else:
            merged.append((low, high))
    return merged


class Model:
    def __init__(self, engines=4):
        self.engines = engines
        self.host_beats = []
        self.completions = []
        self.fragments = 0
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.contexts = {}
        self.refused_engine = 0
        self.refused_fragment = 0
        self.exceptions = 0
        self.completion_count = 0

    def context(self, engine, index):
        return self.contexts.setdefault((engine, index), Context())

    # Context open
    def open(self, request):
        ctx = self.context(request.engine, request.context)
        ctx.state = OPEN if request.length else CLOSED
        ctx.generation = request.generation & 0x3F
        ctx.base = request.base & MASK64 & ~0x3F
        ctx.length = request.length & MASK16
        ctx.descriptor = request.descriptor & MASK16
        ctx.intervals = []
        ctx.partials = []

    # Fragment arrival
    def fragment(self, frag):
        """Apply one fragment in arrival order and return its outcome."""
        number = self.fragments
        self.fragments += 1
        if frag.engine >= self.engines:
            self.refused_engine = (self.refused_engine + 1) & MASK32
            return "refused_engine"

        ctx = self.context(frag.engine, frag.context)
        if ctx.state != OPEN or (frag.generation & 0x3F) != ctx.generation:
            self.refused_fragment = (self.refused_fragment + 1) & MASK32
            return "refused"

        status = self.exception_status(ctx, frag)
        if status != STATUS_OK:
            ctx.state = FAILED
            self.exceptions = (self.exceptions + 1) & MASK32
            self.emit_completion(frag, ctx, status, number)
            return "exception"

        ctx.intervals = merge_interval(ctx.intervals, frag.offset, frag.end)
        ctx.partials.append(frag.partial())
        self.emit_host_beats(frag, ctx, number)
        if ctx.intervals == [(0, ctx.length)]:
            ctx.state = DONE
            self.emit_completion(frag, ctx, STATUS_OK, number)
        return "written"

    def exception_status(self, ctx, frag):
        """Checks in order, so a fragment that breaks two rules reports the first."""
        if frag.length == 0:
            return STATUS_ZERO_LENGTH
        if frag.end > ctx.length:
            return STATUS_PAST_END
        merged = merge_interval(ctx.intervals, frag.offset, frag.end)
        if merged is None:
            return STATUS_OVERLAP
        if len(merged) > MAX_INTERVALS:
            return STATUS_TOO_MANY_INTERVALS
        if len(merged) == MAX_INTERVALS and merged[0][0] > 0 and merged[-1][1] < ctx.length:
            return STATUS_TOO_MANY_INTERVALS
        return STATUS_OK

    def emit_host_beats(self, frag, ctx, number):
        line = frag.offset & ~0x3F
        for beat in range(frag.host_beats):
            position = line + 64 * beat
            enable = 0
            for lane in range(64):
                if frag.offset <= position + lane < frag.end:
                    enable |= 1 << lane
            self.host_beats.append(HostBeat(
                address=(ctx.base + position) & MASK64,
                byte_enable=enable,
                fragment=number,
                seed=frag.seed,
                patch=frag.patch,
                first_index=position - frag.offset,
                first=beat == 0,
            ))

    def emit_completion(self, frag, ctx, status, number):
        # An exception carries the sum so far, and partials of earlier fragments may still be
        # on their way, so every prefix of the folded partials is a correct answer.
        total = message_sum(ctx.partials)
        choices = [total]
        if status != STATUS_OK:
            choices = []
            for count in range(len(ctx.partials), -1, -1):
                value = message_sum(ctx.partials[:count])
                if value not in choices:
                    choices.append(value)
        self.completion_count = (self.completion_count + 1) & MASK32
        self.completions.append(Completion(
            engine=frag.engine,
            context=frag.context,
            generation=ctx.generation,
            descriptor=ctx.descriptor,
            checksum=total,
            good=status == STATUS_OK and total == 0xFFFF,
            status=status,
            fragment=number,
            host_beats_before=len(self.host_beats),
            checksum_choices=choices,
        ))

    def counter(self, address):
        return {
            REG_REFUSED_ENGINE: self.refused_engine,
            REG_REFUSED_FRAGMENT: self.refused_fragment,
            REG_EXCEPTIONS: self.exceptions,
            REG_COMPLETIONS: self.completion_count,
        }[address]


class RegisterPort:
    """The north port's registers in front of a core model."""

    def __init__(self, model):
        self.model = model
        self.core_ready = True
        self.reset_registers()

    def reset_registers(self):
        self.base_high = 0
        self.staged = None
        self.access_error = False
        self.commit_mismatch = False

    def status(self):
        value = STATUS_CORE_READY if self.core_ready else 0
        value |= STATUS_ACCESS_ERROR if self.access_error else 0
        value |= STATUS_COMMIT_MISMATCH if self.commit_mismatch else 0
        return value

    @staticmethod
    def context_address(engine, context, register):
        return CONTEXT_SPACE + engine * 0x800 + context * 8 + register

    def decode_context(self, address):
        offset = address - CONTEXT_SPACE
        return offset >> 11, (offset >> 3) & 0xFF, offset & 0x7

    def read(self, address):
        if address == REG_ID:
            return 0x52524500 + self.model.engines
        if address == REG_STATUS:
            return self.status()
        if address == REG_BASE_HI:
            return self.base_high
        if address in (REG_REFUSED_ENGINE, REG_REFUSED_FRAGMENT, REG_EXCEPTIONS, REG_COMPLETIONS):
            if not self.core_ready:
                self.access_error = True
                return 0
            return self.model.counter(address)
        if address >= CONTEXT_SPACE:
            engine, _, register = self.decode_context(address)
            if engine < self.model.engines and register in (0, 4):
                return 0
        self.access_error = True
        return 0

    def write(self, address, data):
        data &= MASK32
        if address == REG_STATUS:
            if data & STATUS_ACCESS_ERROR:
                self.access_error = False
            if data & STATUS_COMMIT_MISMATCH:
                self.commit_mismatch = False
            return
        if address == REG_BASE_HI:
            self.base_high = data
            return
        if address >= CONTEXT_SPACE:
            engine, context, register = self.decode_context(address)
            if engine < self.model.engines and register == 0:
                self.staged = (engine, context, data)
                return
            if engine < self.model.engines and register == 4:
                if not self.core_ready:
                    self.access_error = True
                    return
                if self.staged is None or self.staged[:2] != (engine, context):
                    self.commit_mismatch = True
                    return
                base = (self.base_high << 32) | (self.staged[2] & ~0x3F)
                self.model.open(Open(
                    engine=engine,
                    context=context,
                    base=base,
                    generation=self.staged[2] & 0x3F,
                    length=data & MASK16,
                    descriptor=data >> 16,
                ))
                return
        self.access_error = True
