# =============================================================================
#  arithmetic.py  Bit-exact operand, branch, max* and LLR arithmetic
# =============================================================================

# -----------------------------------------------------------------------------
#  Number formats
# -----------------------------------------------------------------------------

SYMBOLS          = (-3, -1, 1, 3)
BRANCH_RANGE     = 123
JACOBIAN_TABLE   = (3, 2, 2, 2, 1, 1, 1, 1)
METRIC_MODULUS   = 512
COMPARE_BOUND    = 255
LLR_LIMIT        = 15
CONSTANT_LIMIT   = 1023
SEGMENT_LENGTH   = 256
WINDOW_DEFAULT   = 16
WINDOW_MINIMUM   = 16
WINDOW_MAXIMUM   = 24

# Branch index j = 4 * iu + iv, with iu and iv counting -3, -1, +1, +3.
BRANCHES = tuple((u, v) for u in SYMBOLS for v in SYMBOLS)


def signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


# -----------------------------------------------------------------------------
#  Bound violation
# -----------------------------------------------------------------------------

class BoundError(AssertionError):

    def __init__(self, unit, segment, step, first, second):
        self.unit = unit
        self.segment = segment
        self.step = step
        self.first = first
        self.second = second
        difference = first - second
        super().__init__(
            f"max* compare bound exceeded in unit {unit}, segment {segment}, "
            f"step {step}: a = {first}, b = {second}, |a - b| = {abs(difference)} "
            f"> {COMPARE_BOUND}")


# -----------------------------------------------------------------------------
#  Compare statistics
# -----------------------------------------------------------------------------

class CompareStatistics:

    def __init__(self):
        self.histogram = [0] * (COMPARE_BOUND + 1)
        self.spread_largest = 0

    def largest(self):
        return max((index for index, count in enumerate(self.histogram) if count), default=0)

    def near_bound(self, margin):
        return sum(self.histogram[COMPARE_BOUND - margin:])

    def total(self):
        return sum(self.histogram)

    def merge(self, other):
        for index, count in enumerate(other.histogram):
            self.histogram[index] += count
        self.spread_largest = max(self.spread_largest, other.spread_largest)


# -----------------------------------------------------------------------------
#  Operand set
# -----------------------------------------------------------------------------

class OperandSet:

    def __init__(self, a0, a1, constants):
        self.a0 = a0
        self.a1 = a1
        self.constants = tuple(constants)
        self._penalty_tables = {}

    def __eq__(self, other):
        return (self.a0, self.a1, self.constants) == (other.a0, other.a1, other.constants)

    def __hash__(self):
        return hash((self.a0, self.a1, self.constants))

    def __repr__(self):
        return f"OperandSet(a0={self.a0}, a1={self.a1}, k={list(self.constants)})"

    def constant(self, u, v):
        return self.constants[4 * SYMBOLS.index(u) + SYMBOLS.index(v)]

    def op_data(self):
        word = (self.a0 & 0x3FF) | ((self.a1 & 0x3FF) << 10)
        for index_u, u in enumerate(SYMBOLS):
            for index_v, v in enumerate((1, 3)):
                j = 2 * index_u + index_v
                word |= self.constant(u, v) << (20 + 10 * j)
        return word

    @classmethod
    def from_op_data(cls, word):
        a0 = signed(word, 10)
        a1 = signed(word >> 10, 10)
        constants = [0] * 16
        for index_u, u in enumerate(SYMBOLS):
            for index_v, v in enumerate((1, 3)):
                j = 2 * index_u + index_v
                value = (word >> (20 + 10 * j)) & 0x3FF
                constants[4 * SYMBOLS.index(u) + SYMBOLS.index(v)] = value
                constants[4 * SYMBOLS.index(-u) + SYMBOLS.index(-v)] = value
        return cls(a0, a1, constants)

    def penalty_table(self, branch_range=BRANCH_RANGE):
        table = self._penalty_tables.get(branch_range)
        if table is None:
            table = tuple(branch_penalties(signed(code, 8), self, branch_range)
                          for code in range(256))
            self._penalty_tables[branch_range] = table
        return table


ZERO_OPERANDS = OperandSet(0, 0, [0] * 16)


# -----------------------------------------------------------------------------
#  Operand derivation
# -----------------------------------------------------------------------------

def unpack_update(data):
    h0 = signed(data, 8)
    h1 = signed(data >> 8, 8)
    scale = (data >> 16) & 0xFF
    shaping = (data >> 24) & 0xFF
    return h0, h1, scale, shaping


def pack_update(h0, h1, scale, shaping):
    return (h0 & 0xFF) | ((h1 & 0xFF) << 8) | ((scale & 0xFF) << 16) | ((shaping & 0xFF) << 24)


def derive_operands(h0, h1, scale, shaping):
    assert -128 <= h0 <= 127 and -128 <= h1 <= 127
    assert 0 <= scale <= 255 and 0 <= shaping <= 255

    # scaled taps
    product0 = h0 * scale
    product1 = h1 * scale
    a0 = (product0 + 32) >> 6
    a1 = (product1 + 32) >> 6
    assert -512 <= a0 <= 511 and -512 <= a1 <= 511

    # branch constants
    rounded = []
    for u, v in BRANCHES:
        energy = (h0 * v + h1 * u) * (v * product0 + u * product1) + 512 * shaping * v * v
        assert 0 <= energy < 1 << 28
        rounded.append((energy + 4096) >> 13)
    smallest = min(rounded)
    constants = [min(CONSTANT_LIMIT, value - smallest) for value in rounded]

    # mirror symmetry
    for u, v in BRANCHES:
        index = 4 * SYMBOLS.index(u) + SYMBOLS.index(v)
        mirror = 4 * SYMBOLS.index(-u) + SYMBOLS.index(-v)
        assert constants[index] == constants[mirror]

    return OperandSet(a0, a1, constants)


def derive_from_update(data):
    return derive_operands(*unpack_update(data))


# -----------------------------------------------------------------------------
#  Branch penalties
# -----------------------------------------------------------------------------

def branch_penalties(sample, operands, branch_range=BRANCH_RANGE):
    assert -128 <= sample <= 127
    product0 = sample * operands.a0
    product1 = sample * operands.a1
    assert abs(product0) <= 65536 and abs(product1) <= 65536

    metrics = []
    for index, (u, v) in enumerate(BRANCHES):
        metric = ((v * product0 + u * product1) >> 6) - operands.constants[index]
        assert -16384 <= metric <= 16383
        metrics.append(metric)

    largest = max(metrics)
    return tuple(min(branch_range, largest - metric) for metric in metrics)


# -----------------------------------------------------------------------------
#  max* with the compare bound
# -----------------------------------------------------------------------------

def maxstar(first, second, unit, segment, step, statistics=None):
    difference = first - second
    if difference < 0:
        difference = -difference
    if difference > COMPARE_BOUND:
        raise BoundError(unit, segment, step, first, second)
    if statistics is not None:
        statistics.histogram[difference] += 1
    larger = first if first >= second else second
    if difference < 8:
        return larger + JACOBIAN_TABLE[difference]
    return larger


# The LLR unit compares exact posterior sums of up to 10 bits, not modulo
# metrics, so its max* carries no compare bound.
def maxstar_plain(first, second):
    difference = abs(first - second)
    larger = max(first, second)
    if difference < 8:
        return larger + JACOBIAN_TABLE[difference]
    return larger


def maxstar_modulo(first, second):
    difference = signed(first - second, 9)
    larger = first if difference >= 0 else second
    magnitude = min(abs(difference), 8)
    correction = JACOBIAN_TABLE[magnitude] if magnitude < 8 else 0
    return (larger + correction) % METRIC_MODULUS


# -----------------------------------------------------------------------------
#  LLR rounding
# -----------------------------------------------------------------------------

def round_llr(value):
    magnitude = (abs(value) + 1) >> 1
    if value < 0:
        magnitude = -magnitude
    return max(-LLR_LIMIT, min(LLR_LIMIT, magnitude))


def llr_pair(posterior):
    first = maxstar_plain(posterior[0], posterior[1]) - maxstar_plain(posterior[2], posterior[3])
    second = maxstar_plain(posterior[0], posterior[3]) - maxstar_plain(posterior[1], posterior[2])
    return round_llr(first), round_llr(second), first, second
