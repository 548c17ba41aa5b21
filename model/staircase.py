"""Reference model of the staircase FEC decoder, optionally with the design's skipped codewords and dropped write-backs."""

import collections
import random
import sys

# CODE AND STREAM

POLYNOMIAL = 0x11D
FIRST_ROOT = 247
ROOT_COUNT = 8
CAPABILITY = 4
SIZE = 96                         # rows and columns of a block
LENGTH = 2 * SIZE                 # positions of a codeword
PAYLOAD_COLUMNS = SIZE - ROOT_COUNT
PERIOD = 576
BEATS_PER_ROW = 6
BEAT_BYTES = 16
OUTPUT_DELAY = 9                  # D0
LATENCY = 5 * PERIOD + OUTPUT_DELAY
IDLE = (0, 0, 0)
PARTITIONS = 6

CLEAN = "clean"
FAILED = "failed"
APPLIED = "applied"
REJECTED = "rejected"
FINAL_PASS = 4

# Decoding radius of passes 1 to 4 in each release. Release 1.0.1 has its
# late change only as a patch, and its RTL decodes to radius four throughout.
# Release 1.3 is release 1.2 at a faster clock.
RADII = {"1.0.1": (4, 4, 4, 4), "1.1": (4, 4, 4, 3), "1.2": (4, 3, 4, 3), "1.3": (4, 3, 4, 3), "1.3.1": (4, 3, 4, 3)}

# FIELD

EXP = [0] * 512
LOG = [0] * 256


def _build_field():
    element = 1
    for exponent in range(255):
        EXP[exponent] = element
        LOG[element] = exponent
        element <<= 1
        if element & 0x100:
            element ^= POLYNOMIAL
    for exponent in range(255, 512):
        EXP[exponent] = EXP[exponent - 255]


_build_field()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(exponent):
    return EXP[exponent % 255]


def exponent_of(position):
    return LENGTH - 1 - position


def evaluate(coefficients, log_x):
    total = 0
    for degree, coefficient in enumerate(coefficients):
        if coefficient:
            total ^= EXP[(LOG[coefficient] + degree * log_x) % 255]
    return total


# SYNDROMES

# Syndromes are packed in one integer with S_i in bits 8i+7:8i, as in
# syndrome_delta of the RTL package.

def syndrome_change(exponent, value):
    packed = 0
    for index in range(ROOT_COUNT):
        packed |= gf_mul(value, gf_pow(exponent * (index + FIRST_ROOT))) << (8 * index)
    return packed


def _build_syndrome_tables():
    tables = []
    for position in range(LENGTH):
        exponent = exponent_of(position)
        tables.append([syndrome_change(exponent, value) for value in range(256)])
    return tables


SYNDROME_TABLES = _build_syndrome_tables()


def syndromes(symbols):
    packed = 0
    for table, symbol in zip(SYNDROME_TABLES, symbols):
        packed ^= table[symbol]
    return packed


def unpack(packed):
    return [(packed >> (8 * index)) & 0xFF for index in range(ROOT_COUNT)]


# KEY EQUATION SOLVER

def solve_key_equation(syndrome_values):
    registers = 3 * CAPABILITY + 1
    delta = list(syndrome_values) + [0] * (registers - ROOT_COUNT - 1) + [1]
    theta = list(delta)
    gamma = 1
    order = 0

    for _ in range(ROOT_COUNT):
        delta_zero = delta[0]
        shifted = delta[1:] + [0]
        delta = [gf_mul(gamma, shifted[index]) ^ gf_mul(delta_zero, theta[index])
                 for index in range(registers)]
        if delta_zero != 0 and order >= 0:
            theta = shifted
            gamma = delta_zero
            order = -order - 1
        else:
            order += 1

    locator = delta[CAPABILITY:2 * CAPABILITY + 1]
    evaluator = delta[:CAPABILITY]
    return locator, evaluator


# CHIEN SEARCH AND FORNEY

def decode(packed):
    """Returns the status and a list of (position, value) corrections."""
    if packed == 0:
        return CLEAN, []

    locator, evaluator = solve_key_equation(unpack(packed))
    degree = max((index for index, coefficient in enumerate(locator) if coefficient), default=0)
    if degree == 0:
        return FAILED, []

    roots = [exponent for exponent in range(LENGTH) if evaluate(locator, -exponent) == 0]
    if len(roots) != degree:
        return FAILED, []

    odd_terms = [coefficient if index % 2 else 0 for index, coefficient in enumerate(locator)]
    corrections = []
    for exponent in roots:
        value = gf_div(evaluate(evaluator, -exponent), evaluate(odd_terms, -exponent))
        corrections.append((exponent_of(exponent), value))
    return APPLIED, corrections


# ENCODER

def _build_generator():
    generator = [1]
    for exponent in range(FIRST_ROOT, FIRST_ROOT + ROOT_COUNT):
        root = gf_pow(exponent)
        generator = [high ^ gf_mul(root, low) for high, low in zip(generator + [0], [0] + generator)]
    return generator


GENERATOR = _build_generator()
PARITY_FEEDBACK = [int.from_bytes(bytes(gf_mul(feedback, coefficient) for coefficient in GENERATOR[1:]), "big")
                   for feedback in range(256)]
PARITY_MASK = (1 << (8 * ROOT_COUNT)) - 1


def parity(information):
    """Parity symbols for positions 184 to 191, given the symbols of positions 0 to 183."""
    register = 0
    for symbol in information:
        feedback = symbol ^ (register >> (8 * ROOT_COUNT - 8))
        register = ((register << 8) & PARITY_MASK) ^ PARITY_FEEDBACK[feedback]
    return register.to_bytes(ROOT_COUNT, "big")


def zero_block():
    return [bytearray(SIZE) for _ in range(SIZE)]


def copy_block(block):
    return [bytearray(row) for row in block]


def codeword(older, newer, index):
    return bytes(older[row][index] for row in range(SIZE)) + bytes(newer[index])


class Encoder:
    def __init__(self, generator):
        self.random = generator
        self.previous = zero_block()

    def restart(self):
        self.previous = zero_block()

    def next_block(self):
        block = []
        for row in range(SIZE):
            payload = self.random.randbytes(PAYLOAD_COLUMNS)
            column = bytes(self.previous[index][row] for index in range(SIZE))
            block.append(bytearray(payload + parity(column + payload)))
        self.previous = block
        return copy_block(block)


# STREAM FORMAT

def block_beats(block):
    beats = []
    for row in block:
        for beat in range(BEATS_PER_ROW):
            beats.append(int.from_bytes(row[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little"))
    return beats


def beat_of(block, grid_cycle):
    row, beat = divmod(grid_cycle, BEATS_PER_ROW)
    return int.from_bytes(block[row][BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little")


# OMISSIONS

# A skipped codeword is named by its decode, a dropped write-back by the byte
# and value that it would have corrected. Both carry the time of the grid
# start, since period and block numbers count from there.
Skip = collections.namedtuple("Skip", "grid period pass_number index")
Drop = collections.namedtuple("Drop", "grid block row column value")


class Omissions:
    def __init__(self, skips=(), drops=()):
        self.skips = collections.Counter(skips)
        self.drops = collections.Counter(drops)

    @staticmethod
    def _take(table, key):
        if table[key] > 0:
            table[key] -= 1
            return True
        return False

    def take_skip(self, key):
        return self._take(self.skips, key)

    def take_drop(self, key):
        return self._take(self.drops, key)

    def unused(self):
        """Skips and drops that met no decode or correction of the run."""
        return sorted(self.skips.elements()), sorted(self.drops.elements())


# DECODER

# With omissions, a skipped codeword is not decoded in that pass. A dropped
# write-back still corrects the block that later decodes see, as the
# syndrome messages do in the design, and only the block that leaves keeps
# the byte uncorrected.
#
# A decode that locates more errors than the radius of its pass is rejected.
# It changes nothing and counts as failed, and "rejected" counts it once more
# on its own, for the cases' notes; the design has no such counter. Without
# radii, reject_final_four picks release 1.1's (the late change) or release
# 1.0.1's RTL.
class StaircaseModel:
    def __init__(self, trace=None, omissions=None, reject_final_four=False, radii=None):
        self.trace = trace
        self.omissions = omissions
        if radii is None:
            radii = RADII["1.1"] if reject_final_four else RADII["1.0.1"]
        if len(radii) != FINAL_PASS or not all(0 < radius <= CAPABILITY for radius in radii):
            raise ValueError("radii are four numbers from 1 to %d, one a pass, not %s" % (CAPABILITY, radii))
        self.radii = tuple(radii)
        self.time = 0
        self.grid_start = None
        self.grid_starts = []
        self.counters = {"blocks": 0, "decoded": 0, "corrected": 0, "failed": 0,
                         "symbols": 0, "align_lost": 0, "rejected": 0}
        self.period_reads = []
        self._discard()

    def _discard(self):
        self.blocks = {}
        self.received = set()
        self.incoming = None
        self.withheld = {}

    def _start_grid(self, time):
        self.grid_start = time
        self.grid_starts.append(time)
        self.incoming = []

    def _lose_alignment(self):
        self.counters["align_lost"] += 1
        self.grid_start = None
        self._discard()

    def cycle(self, valid, start, data):
        """Applies one input cycle and returns the egress beat of the same grid cycle."""
        time = self.time
        self.time += 1
        start = bool(start and valid)

        # alignment
        if self.grid_start is None:
            if start:
                self._start_grid(time)
        else:
            grid_cycle = (time - self.grid_start) % PERIOD
            if start and grid_cycle != 0:
                self._lose_alignment()
                self._start_grid(time)
            elif grid_cycle == 0:
                self.incoming = [] if start else None
                if valid and not start:
                    self._lose_alignment()
            elif bool(valid) != (self.incoming is not None):
                self._lose_alignment()

        if self.grid_start is None:
            return IDLE
        period, grid_cycle = divmod(time - self.grid_start, PERIOD)
        if self.incoming is not None:
            self.incoming.append(data)

        # egress of block P-5
        leaving = period - 5
        beat = IDLE
        if leaving in self.received:
            data = beat_of(self.blocks[leaving], grid_cycle)
            if leaving in self.withheld:
                data ^= self._withheld_mask(leaving, grid_cycle)
            beat = (1, int(grid_cycle == 0), data)

        if grid_cycle == PERIOD - 1:
            self._end_period(period)
        return beat

    def _end_period(self, period):
        if self.incoming is not None:
            beats = b"".join(data.to_bytes(BEAT_BYTES, "little") for data in self.incoming)
            row_bytes = BEAT_BYTES * BEATS_PER_ROW
            self.blocks[period] = [bytearray(beats[row_bytes * row:row_bytes * (row + 1)])
                                   for row in range(SIZE)]
            self.received.add(period)
            self.counters["blocks"] += 1
            self.incoming = None

        reads = 0
        for pass_number, first in ((2, period - 4), (3, period - 3), (4, period - 4), (1, period - 1)):
            if first in self.received and first + 1 in self.received:
                self._decode_pair(period, pass_number, first)
                reads += SIZE
        self.period_reads.append(reads)

        for number in [number for number in self.blocks if number < period - 4]:
            del self.blocks[number]
            self.received.discard(number)
            self.withheld.pop(number, None)

    def _withheld_mask(self, number, grid_cycle):
        row, beat = divmod(grid_cycle, BEATS_PER_ROW)
        mask = 0
        for (held_row, column), value in self.withheld[number].items():
            if held_row == row and column // BEAT_BYTES == beat:
                mask |= value << (8 * (column % BEAT_BYTES))
        return mask

    def _decode_pair(self, period, pass_number, first):
        older = self.blocks[first]
        newer = self.blocks[first + 1]
        omissions = self.omissions
        for index in range(SIZE):
            if omissions is not None and omissions.take_skip(Skip(self.grid_start, period, pass_number, index)):
                continue
            status, corrections = decode(syndromes(codeword(older, newer, index)))
            self.counters["decoded"] += 1
            if status == APPLIED and len(corrections) > self.radii[pass_number - 1]:
                status = REJECTED
            if status == REJECTED:
                self.counters["failed"] += 1
                self.counters["rejected"] += 1
            elif status == FAILED:
                self.counters["failed"] += 1
            elif status == APPLIED:
                self.counters["corrected"] += 1
                self.counters["symbols"] += len(corrections)
                for position, value in corrections:
                    if position < SIZE:
                        number, row, column = first, position, index
                    else:
                        number, row, column = first + 1, index, position - SIZE
                    self.blocks[number][row][column] ^= value
                    if omissions is not None and omissions.take_drop(Drop(self.grid_start, number, row, column, value)):
                        held = self.withheld.setdefault(number, {})
                        held[row, column] = held.get((row, column), 0) ^ value
            if self.trace is not None and status != CLEAN:
                self.trace.append((period, pass_number, first, index, status, corrections))


def run(stream, length, model=None):
    """Port outputs (out_valid, out_start, out_data) for cycles 0 to length-1, idle input after the stream."""
    if model is None:
        model = StaircaseModel()
    outputs = [IDLE] * OUTPUT_DELAY
    for time in range(length - OUTPUT_DELAY):
        valid, start, data = stream[time] if time < len(stream) else IDLE
        outputs.append(model.cycle(valid, start, data))
    return outputs


# WRITE-BACKS

WriteBack = collections.namedtuple("WriteBack", "period pass_number partition incoming block row column")


def write_backs(trace):
    """Row-store write-backs of the applied decodes in a trace, one entry per corrected symbol."""
    entries = []
    for period, pass_number, first, index, status, corrections in trace:
        if status != APPLIED:
            continue
        for position, _ in corrections:
            if position < SIZE:
                entries.append(WriteBack(period, pass_number, position % PARTITIONS, True,
                                         first, position, index))
            else:
                entries.append(WriteBack(period, pass_number, index % PARTITIONS, False,
                                         first + 1, index, position - SIZE))
    return entries


# SELF-TEST

def self_test(trials=200, seed=1):
    """Decodes random codewords with 1 to 4 errors and returns a list of mismatches."""
    generator = random.Random(seed)
    mismatches = []
    for count in range(1, CAPABILITY + 1):
        for trial in range(trials):
            information = generator.randbytes(LENGTH - ROOT_COUNT)
            sent = information + parity(information)
            received = bytearray(sent)
            for position in generator.sample(range(LENGTH), count):
                received[position] ^= generator.randrange(1, 256)

            status, corrections = decode(syndromes(received))
            for position, value in corrections:
                received[position] ^= value
            if status != APPLIED or len(corrections) != count or bytes(received) != sent:
                mismatches.append("%d errors, trial %d: %s with %d corrections" % (count, trial, status, len(corrections)))
    return mismatches


if __name__ == "__main__":
    failures = self_test()
    for failure in failures:
        print("FAIL", failure)
    print("self-test %s" % ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)
