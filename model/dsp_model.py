from collections import deque, namedtuple
from dataclasses import dataclass

TILES = 8
SLICES_PER_TILE = 2
SLICES = TILES * SLICES_PER_TILE
MEMORY_WORDS = 128

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
CANONICAL_NAN = 0x7FC0_0000
POSITIVE_INFINITY = 0x7F80_0000
NEGATIVE_ZERO = 0x8000_0000
SIGN_BIT = 1 << 31

RESULT_LATENCY = 8          # operation in cycle n, result in cycle n + 8
CASCADE_IN_DELAY = 2        # casc_in in cycle m feeds slice 0 of tile 0 in cycle m - 2
CASCADE_OUT_DELAY = 9       # top slice in cycle n drives casc_out in cycle n + 9
SLICE_CASCADE_OFFSET = 5    # next slice in the same tile
TILE_CASCADE_OFFSET = 7     # slice 0 of the next tile


# FP32 FUSED MULTIPLY-ADD

def decode(bits):
    """Split an FP32 word into (kind, sign, significand, exponent), value = significand x 2^exponent."""
    sign = bits >> 31 & 1
    field = bits >> 23 & 0xFF
    fraction = bits & 0x7F_FFFF
    if field == 0xFF:
        return ("nan" if fraction else "infinity"), sign, 0, 0
    if field == 0:
        return "zero", sign, 0, 0
    return "finite", sign, fraction | 1 << 23, field - 150


def round_and_pack(sign, magnitude, exponent):
    """Round magnitude x 2^exponent to 24 bits, nearest even, then flush or saturate to infinity."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        remainder = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        exponent += shift
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    leading = exponent + 23
    if leading < -126:
        return sign << 31
    if leading > 127:
        return sign << 31 | POSITIVE_INFINITY
    return sign << 31 | (leading + 127) << 23 | (kept - (1 << 23))


def fma(a, b, c):
    """Return round(a x b + c) for FP32 words, rounded once, as the slice computes it."""
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    kind_c, sign_c, significand_c, exponent_c = decode(c)

    # SPECIAL OPERANDS
    if "nan" in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN
    product_sign = sign_a ^ sign_b
    product_infinite = "infinity" in (kind_a, kind_b)
    if product_infinite and "zero" in (kind_a, kind_b):
        return CANONICAL_NAN
    if product_infinite and kind_c == "infinity" and sign_c != product_sign:
        return CANONICAL_NAN
    if product_infinite:
        return product_sign << 31 | POSITIVE_INFINITY
    if kind_c == "infinity":
        return sign_c << 31 | POSITIVE_INFINITY

    # EXACT SUM
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b
    if product == 0 and significand_c == 0:
        return (product_sign & sign_c) << 31
    if product == 0:
        return round_and_pack(sign_c, significand_c, exponent_c)
    if significand_c == 0:
        return round_and_pack(product_sign, product, product_exponent)

    exponent = min(product_exponent, exponent_c)
    total = (product << (product_exponent - exponent)) * (-1 if product_sign else 1)
    total += (significand_c << (exponent_c - exponent)) * (-1 if sign_c else 1)
    if total == 0:
        return 0
    return round_and_pack(1 if total < 0 else 0, abs(total), exponent)


# SLICE

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Mode:
    fp: bool = False
    accumulate: bool = False
    addend: int = 0             # 0 zero, 1 C, 2 cascade, 3 cascade subtracted (FP) or added (integer)
    pass_through: bool = False

    @classmethod
    def from_bits(cls, bits):
        return cls(bool(bits & 1), bool(bits >> 1 & 1), bits >> 2 & 3, bool(bits >> 4 & 1))

    def to_bits(self):
        return int(self.fp) | int(self.accumulate) << 1 | self.addend << 2 | int(self.pass_through) << 4


class Slice:
    """Architectural state of one slice. None stands for a value the design leaves unknown."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.accumulator = None
        self.channels = [None, None, None]
        self.operation_count = 0
        self.read_pointer = 0

    def fresh_addend(self, mode, c, cascade_valid, cascade_data):
        if mode.addend == 1:
            return c if mode.fp else signed(c, 32) & MASK64
        if mode.addend >= 2 and cascade_valid:
            if cascade_data is None:
                return None
            if not mode.fp:
                return cascade_data
            # Code 3 inverts the sign bit of a valid word, so the FP sum subtracts it.
            return (cascade_data ^ SIGN_BIT if mode.addend == 3 else cascade_data) & MASK32
        return NEGATIVE_ZERO if mode.fp else 0

    def operate(self, mode, a, b, c, c_valid, cascade_valid=False, cascade_data=None):
        """Perform one operation and return (fab_result, own cascade word)."""
        restart = c_valid or not mode.accumulate
        fresh = self.fresh_addend(mode, c, cascade_valid, cascade_data) if restart else None

        if mode.fp:
            channel = self.operation_count % 3
            addend = fresh if restart else self.channels[channel]
            if addend is None or a is None or b is None:
                value = None
            else:
                value = fma(a, b, addend)
            self.channels[channel] = value
            result = value
            cascade = value
        else:
            start = fresh if restart else self.accumulator
            if start is None or a is None or b is None:
                self.accumulator = None
            else:
                self.accumulator = (start + signed(a, 27) * signed(b, 27)) & MASK64
            cascade = self.accumulator
            result = None if cascade is None else cascade & MASK32

        self.operation_count += 1
        self.read_pointer = 0
        return result, cascade

    def read(self, mode):
        """Perform one read and return (fab_result, own cascade word)."""
        if mode.fp:
            value = self.channels[self.read_pointer]
            result, cascade = value, value
        else:
            cascade = self.accumulator
            result = None if cascade is None else cascade >> 32
        self.read_pointer = (self.read_pointer + 1) % 3
        return result, cascade


# COLUMN

SliceInput = namedtuple("SliceInput", "a_valid c_valid a b c", defaults=(False, False, 0, 0, 0))
IDLE = SliceInput()
INVALID_WORD = (False, None)


class Column:
    """Cycle model of the slices of one segment, stepped once per clk cycle.

    step() takes the inputs presented in the current cycle (one SliceInput per slice, B
    included) and the casc_in word (valid, data) of the same cycle, and returns the outputs
    seen in that cycle. The mode in self.modes when step() is called is the one captured
    with the operands, and it also selects own result or pass-through for that cycle.
    """

    def __init__(self, tiles=TILES, slices_per_tile=SLICES_PER_TILE):
        self.slices_per_tile = slices_per_tile
        self.count = tiles * slices_per_tile
        self.slices = [Slice() for _ in range(self.count)]
        self.reset()

    def reset(self):
        """Main reset: drop everything in flight and clear modes, counts and read pointers."""
        for slice_model in self.slices:
            slice_model.reset()
        self.modes = [Mode()] * self.count
        self.cycle = 0
        self.pending = {}
        self.cascade_in = {}
        self.cascade_words = [{} for _ in range(self.count)]
        self.results = {}
        self.result_hold = [None] * self.count
        self.cascade_out_hold = None

    def cascade_input(self, index, cycle):
        """Cascade word that slice index adds for an operation presented in cycle."""
        if index == 0:
            return self.cascade_in.get(cycle + CASCADE_IN_DELAY, INVALID_WORD)
        if index % self.slices_per_tile == 0:
            return self.cascade_words[index - 1].get(cycle - TILE_CASCADE_OFFSET, INVALID_WORD)
        return self.cascade_words[index - 1].get(cycle - SLICE_CASCADE_OFFSET, INVALID_WORD)

    def evaluate(self, cycle):
        inputs, modes = self.pending.pop(cycle)
        delivered = {}
        for index, (request, mode) in enumerate(zip(inputs, modes)):
            cascade_valid, cascade_data = self.cascade_input(index, cycle)
            slice_model = self.slices[index]
            if request.a_valid:
                result, own = slice_model.operate(mode, request.a, request.b, request.c,
                                                  request.c_valid, cascade_valid, cascade_data)
            elif request.c_valid:
                result, own = slice_model.read(mode)
            else:
                result, own = None, None

            if request.a_valid or request.c_valid:
                delivered[index] = result
                own_word = (True, own)
            else:
                own_word = INVALID_WORD
            if mode.pass_through:
                # Pass the word on as it arrived, without the code 3 inversion.
                own_word = (cascade_valid, cascade_data)
            self.cascade_words[index][cycle] = own_word
        self.results[cycle + RESULT_LATENCY] = delivered

        # drop history that no later cycle can reach
        for words in self.cascade_words:
            words.pop(cycle - CASCADE_OUT_DELAY - 1, None)
        self.cascade_in.pop(cycle + CASCADE_IN_DELAY, None)

    def step(self, inputs=None, cascade_in=INVALID_WORD):
        """Advance one cycle. Returns (fab_result list, fab_result_valid list, (casc_out valid, data))."""
        cycle = self.cycle
        inputs = list(inputs) if inputs is not None else [IDLE] * self.count
        if len(inputs) != self.count:
            raise ValueError(f"expected {self.count} slice inputs, got {len(inputs)}")
        self.pending[cycle] = (inputs, list(self.modes))
        self.cascade_in[cycle] = cascade_in
        if cycle - CASCADE_IN_DELAY in self.pending:
            self.evaluate(cycle - CASCADE_IN_DELAY)

        # RESULT PORTS
        delivered = self.results.pop(cycle, {})
        valid = [index in delivered for index in range(self.count)]
        for index, value in delivered.items():
            self.result_hold[index] = value
        results = list(self.result_hold)

        # CASCADE OUTPUT PORT
        top_word = self.cascade_words[-1].get(cycle - CASCADE_OUT_DELAY, INVALID_WORD)
        if top_word[0]:
            self.cascade_out_hold = top_word[1]
        self.cycle += 1
        return results, valid, (top_word[0], self.cascade_out_hold)


# FEEDER

def feed_address(base, stride, count, operation):
    count = count or MEMORY_WORDS
    return (base + (operation % count) * stride) % MEMORY_WORDS


def owned_halves(base, stride, count):
    count = count or MEMORY_WORDS
    if (base & 63) + (count - 1) * stride <= 63:
        return frozenset({base >> 6 & 1})
    return frozenset({0, 1})


def lane(word, index):
    return None if word is None else word >> (32 * index) & MASK32


class Feeder:
    """Cycle model of one tile's feeder. step() is called once per clk edge."""

    QUEUE_WORDS = 9             # queue of 8 plus the B register
    LEAD_WORDS = 2

    def __init__(self, memory, slices=SLICES_PER_TILE):
        self.memory = memory
        self.slices = slices
        self.running = False
        self.overflow = False
        self.base = self.stride = self.count = 0

    def start(self, base, stride, count):
        self.base, self.stride, self.count = base, stride, count or MEMORY_WORDS
        self.running = True
        self.issued = 0
        self.taken = [0] * self.slices
        self.held = [deque() for _ in range(self.slices)]
        self.lost = [False] * self.slices
        self.read_pending = False
        self.read_word = None
        for _ in range(self.LEAD_WORDS):
            self.deliver(self.fetch(), [False] * self.slices)

    def stop(self):
        self.running = False

    def halves(self):
        if not self.running:
            return frozenset()
        return owned_halves(self.base, self.stride, self.count)

    def fetch(self):
        word = self.memory[feed_address(self.base, self.stride, self.count, self.issued)]
        self.issued += 1
        return word

    def deliver(self, word, taking):
        for index in range(self.slices):
            if len(self.held[index]) >= self.QUEUE_WORDS and not taking[index] and not self.lost[index]:
                self.lost[index] = True
                self.overflow = True
            if not self.lost[index]:
                self.held[index].append(lane(word, index))

    def step(self, operations):
        """Take one edge with operations[s] true for each slice that accepts an operation.

        Returns {slice: B} for those slices. B is None where the lane was lost.
        """
        if not self.running:
            return {index: 0 for index, operation in enumerate(operations) if operation}

        values = {}
        for index, operation in enumerate(operations):
            if not operation:
                continue
            if self.lost[index]:
                values[index] = None
            else:
                if not self.held[index]:
                    raise AssertionError(f"slice {index} has no B word at edge of operation {self.taken[index]}")
                values[index] = self.held[index].popleft()
            self.taken[index] += 1

        # word read at the previous edge enters the queues
        if self.read_pending:
            self.deliver(self.read_word, operations)
            self.read_pending = False

        # keep the leader two words ahead
        if self.issued - max(self.taken) < self.LEAD_WORDS:
            self.read_word = self.fetch()
            self.read_pending = True
        return values


# REGISTERS AND WRITE PORT

ID_VALUE = 0x4453 << 16 | TILES << 8 | SLICES_PER_TILE
REVISION_ADDRESS = 0x01
REVISION_VALUE = 2          # 0 up to release 1.3.1, 1 in release 1.4, 2 from release 1.5
MODE_MASK = 0x1F
FEED_MASK = 0x7F_7F7F
STATUS_RUNNING = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_WR_ERROR = 1 << 2
STATUS_OWNS_HALF = (1 << 4, 1 << 5)
FEED_OFFSET = 4
CTRL_OFFSET = 5
STATUS_OFFSET = 6


class RegisterMap:
    """Register file, buffer SRAMs and write port at the level of completed accesses."""

    def __init__(self, tiles=TILES, slices_per_tile=SLICES_PER_TILE):
        self.tiles = tiles
        self.slices_per_tile = slices_per_tile
        self.memories = [[None] * MEMORY_WORDS for _ in range(tiles)]
        self.feeders = [Feeder(memory, slices_per_tile) for memory in self.memories]
        self.wr_error = [False] * tiles
        self.main_reset()

    def main_reset(self):
        self.modes = [[0] * self.slices_per_tile for _ in range(self.tiles)]
        self.feed = [0] * self.tiles
        self.control = [0] * self.tiles
        for feeder in self.feeders:
            feeder.stop()
            feeder.overflow = False

    def fabric_reset(self):
        self.wr_error = [False] * self.tiles

    def decode_address(self, address):
        """Return (tile, offset) of a tile register, or None outside the tile blocks."""
        tile = (address >> 4) - 1
        if not 0 <= tile < self.tiles:
            return None
        return tile, address & 15

    def mode(self, slice_index):
        return Mode.from_bits(self.modes[slice_index // self.slices_per_tile][slice_index % self.slices_per_tile])

    def read(self, address):
        if address == 0:
            return ID_VALUE
        if address == REVISION_ADDRESS:
            return REVISION_VALUE
        location = self.decode_address(address)
        if location is None:
            return 0
        tile, offset = location
        if offset < self.slices_per_tile:
            return self.modes[tile][offset]
        if offset == FEED_OFFSET:
            return self.feed[tile]
        if offset == CTRL_OFFSET:
            return self.control[tile]
        if offset == STATUS_OFFSET:
            return self.status(tile)
        return 0

    def status(self, tile):
        feeder = self.feeders[tile]
        value = STATUS_RUNNING if feeder.running else 0
        value |= STATUS_OVERFLOW if feeder.overflow else 0
        value |= STATUS_WR_ERROR if self.wr_error[tile] else 0
        for half in feeder.halves():
            value |= STATUS_OWNS_HALF[half]
        return value

    def write(self, address, data):
        location = self.decode_address(address)
        if location is None:
            return
        tile, offset = location
        if offset < self.slices_per_tile:
            self.modes[tile][offset] = data & MODE_MASK
        elif offset == FEED_OFFSET:
            self.feed[tile] = data & FEED_MASK
        elif offset == CTRL_OFFSET:
            self.control[tile] = data & 1
            if data & 1:
                feed = self.feed[tile]
                self.feeders[tile].start(feed & 0x7F, feed >> 8 & 0x7F, feed >> 16 & 0x7F)
            else:
                self.feeders[tile].stop()
        elif offset == STATUS_OFFSET:
            if data & STATUS_OVERFLOW:
                self.feeders[tile].overflow = False
            if data & STATUS_WR_ERROR:
                self.wr_error[tile] = False

    def write_memory(self, address, data, mask):
        """One accepted write port transfer. Returns True if it lands, False if it is dropped."""
        tile = address >> 7 & 7
        word = address & 0x7F
        if word >> 6 in self.feeders[tile].halves():
            self.wr_error[tile] = True
            return False
        bit_mask = 0
        for byte in range(8):
            if mask >> byte & 1:
                bit_mask |= 0xFF << (8 * byte)
        old = self.memories[tile][word]
        if old is None and bit_mask != MASK64:
            self.memories[tile][word] = None
        else:
            self.memories[tile][word] = ((old or 0) & ~bit_mask | data & bit_mask) & MASK64
        return True


# SEGMENT

class Segment:
    """Column, feeders and registers together. Register accesses are applied between cycles."""

    def __init__(self):
        self.registers = RegisterMap()
        self.column = Column()

    def main_reset(self):
        self.registers.main_reset()
        self.column.reset()

    def step(self, inputs, cascade_in=INVALID_WORD):
        """Inputs are SliceInput per slice. Their b field is ignored and taken from the feeders."""
        inputs = list(inputs)
        per_tile = SLICES_PER_TILE
        for tile, feeder in enumerate(self.registers.feeders):
            lanes = inputs[tile * per_tile:(tile + 1) * per_tile]
            b_values = feeder.step([request.a_valid for request in lanes])
            for local, value in b_values.items():
                index = tile * per_tile + local
                inputs[index] = inputs[index]._replace(b=value)
        self.column.modes = [self.registers.mode(index) for index in range(SLICES)]
        return self.column.step(inputs, cascade_in)
