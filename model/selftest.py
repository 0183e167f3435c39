# =============================================================================
#  selftest.py  Invariants and worked examples of the reference model
# =============================================================================

import tempfile
from pathlib import Path

from model.arithmetic import (
    BRANCH_RANGE,
    COMPARE_BOUND,
    SEGMENT_LENGTH,
    WINDOW_DEFAULT,
    WINDOW_MAXIMUM,
    WINDOW_MINIMUM,
    BoundError,
    CompareStatistics,
    OperandSet,
    branch_penalties,
    derive_operands,
    llr_pair,
    maxstar,
    maxstar_modulo,
    round_llr,
)
from model.block import Scenario, ScenarioError, evaluate, unpack_llr_word
from model.channel import OperatingPoint, channel_samples, seeded
from model.lane import Schedule, backward_update, forward_update, run_lane


# -----------------------------------------------------------------------------
#  Worked example
# -----------------------------------------------------------------------------

# h0 = 32, h1 = 16, s = 64, lambda code 16. With x = 32v + 16u the energy is
# K = 64 x^2 + 8192 v^2, so k1 = floor(x^2 / 128 + v^2 + 1/2) and kmin = 3.
EXAMPLE_UPDATE    = (32, 16, 64, 16)
EXAMPLE_A0        = 32
EXAMPLE_A1        = 16
EXAMPLE_CONSTANTS = (168,  48,   0,  24,
                     104,  16,   0,  56,
                      56,   0,  16, 104,
                      24,   0,  48, 168)

# Sample 40: t(u, v) = 10 (2v + u) - k(u, v), largest 14 at (+1, +1).
EXAMPLE_SAMPLE    = 40
EXAMPLE_PENALTIES = (123, 112,  24,   8,
                     123,  60,   4,  20,
                     120,  24,   0,  48,
                      68,   4,  12,  92)

EXAMPLE_ALPHA     = [-68, -4, 1, -8]
EXAMPLE_BETA      = [-8, -4, 0, -4]

# Posterior sums 0, 68, 77, 64 give raw LLRs -9 and -13.
EXAMPLE_LLR       = (-5, -7, -9, -13)


def check_example():
    operands = derive_operands(*EXAMPLE_UPDATE)
    assert (operands.a0, operands.a1) == (EXAMPLE_A0, EXAMPLE_A1)
    assert operands.constants == EXAMPLE_CONSTANTS

    penalties = branch_penalties(EXAMPLE_SAMPLE, operands)
    assert penalties == EXAMPLE_PENALTIES

    alpha = forward_update([0, 0, 0, 0], penalties, 0, 0, None)
    assert alpha == EXAMPLE_ALPHA
    beta = backward_update([0, 0, 0, 0], penalties, "B", 0, 0, None)
    assert beta == EXAMPLE_BETA

    posterior = [(alpha[index] - alpha[0]) + (beta[index] - beta[0]) for index in range(4)]
    assert posterior == [0, 68, 77, 64]
    assert llr_pair(posterior) == EXAMPLE_LLR

    # max* and rounding
    assert maxstar(10, 7, "F", 0, 0) == 12
    assert maxstar(10, 2, "F", 0, 0) == 10
    assert maxstar(5, 5, "F", 0, 0) == 8
    assert maxstar(-3, 4, "F", 0, 0) == 5
    assert maxstar_modulo(510, 3) == 4
    rounding = {0: 0, 1: 1, 2: 1, 3: 2, -1: -1, -3: -2, 28: 14, 29: 15, 31: 15, -40: -15}
    for value, expected in rounding.items():
        assert round_llr(value) == expected, value

    # compare bound
    assert maxstar(0, -255, "F", 0, 0) == 0
    try:
        maxstar(0, -256, "WU", 7, 33)
    except BoundError as error:
        assert (error.unit, error.segment, error.step) == ("WU", 7, 33)
    else:
        raise AssertionError("bound not enforced")


# -----------------------------------------------------------------------------
#  Derivation ranges
# -----------------------------------------------------------------------------

def check_derivation():
    corners_tap = (-128, -127, -1, 0, 1, 127)
    corners_code = (0, 1, 128, 255)
    sets = []
    for h0 in corners_tap:
        for h1 in corners_tap:
            for scale in corners_code:
                for shaping in corners_code:
                    sets.append((h0, h1, scale, shaping))
    generator = seeded(11)
    for _ in range(3000):
        sets.append((generator.randint(-128, 127), generator.randint(-128, 127),
                     generator.randint(0, 255), generator.randint(0, 255)))

    for update in sets:
        operands = derive_operands(*update)
        assert -512 <= operands.a0 <= 511 and -512 <= operands.a1 <= 511
        assert min(operands.constants) == 0 and max(operands.constants) <= 1023
        assert OperandSet.from_op_data(operands.op_data()) == operands
        assert operands.op_data() < 1 << 100
        for sample in (-128, -127, -1, 0, 1, 127):
            penalties = branch_penalties(sample, operands)
            assert min(penalties) == 0 and max(penalties) <= BRANCH_RANGE
    return len(sets)


# -----------------------------------------------------------------------------
#  Lane schedule for every window length
# -----------------------------------------------------------------------------

def check_schedule():
    generator = seeded(12)
    operands = derive_operands(28, 14, 84, 6)
    for window in range(WINDOW_MINIMUM, WINDOW_MAXIMUM + 1):
        schedule = Schedule(window)
        samples = [generator.randint(-128, 127) for _ in range(schedule.samples)]
        run = run_lane(samples, operands, False, window, modulo_check=True)
        positions = [position for position, _, _ in run.pairs]
        assert sorted(positions) == list(range(SEGMENT_LENGTH))

        # window order, each window descending
        start = 0
        for window_index, length in enumerate(schedule.lengths):
            chunk = positions[start:start + length]
            assert chunk == list(range(window * window_index + length - 1,
                                       window * window_index - 1, -1))
            start += length

        # port streams
        assert run.forward_stream[:window + SEGMENT_LENGTH] == samples[:window + SEGMENT_LENGTH]
        for slot in range(1, schedule.last + 2):
            top = window * slot + window - 1
            if slot == schedule.last + 1:
                top = SEGMENT_LENGTH + window - 1
            for offset in range(window):
                step = window * slot + offset
                assert run.reverse_stream[step] == samples[top - offset + window]
        assert run.pair_steps[-1] == schedule.steps - 1


# -----------------------------------------------------------------------------
#  Modulo datapath and symmetry
# -----------------------------------------------------------------------------

def check_modulo_and_symmetry():
    generator = seeded(13)
    sets = [derive_operands(28, 14, 84, 6), derive_operands(-128, 127, 255, 255),
            derive_operands(127, 127, 255, 0), derive_operands(30, -12, 182, 0)]
    checked = 0
    for operands in sets:
        for first in (False, True):
            samples = [generator.randint(-127, 127) for _ in range(SEGMENT_LENGTH + 2 * WINDOW_DEFAULT)]
            run = run_lane(samples, operands, first, modulo_check=True)
            mirror = run_lane([-value for value in samples], operands, first, modulo_check=True)
            for (position, llr_first, llr_second), (other, mirror_first, mirror_second) in zip(
                    run.pairs, mirror.pairs):
                assert position == other
                assert mirror_first == -llr_first
                assert mirror_second == llr_second
                checked += 1
    return checked


# -----------------------------------------------------------------------------
#  Hard decisions against sent symbols
# -----------------------------------------------------------------------------

# Gray labels -3 = 00, -1 = 01, +1 = 11, +3 = 10, and a positive LLR favours 0.
def check_decisions():
    point = OperatingPoint(34, 10, 11.0, 0.06)
    samples, symbols = channel_samples(point, 8 * SEGMENT_LENGTH, seeded(14))
    scenario = Scenario()
    scenario.add_event("operand", tag=0, data=point.update_word())
    scenario.add_beats(samples)
    scenario.add_event("flush")
    result = evaluate(scenario, modulo_check=True)

    errors = 0
    for beat, word in enumerate(result.llr_beats):
        for lane, (first, second) in enumerate(unpack_llr_word(word)):
            symbol = symbols[8 * beat + lane]
            errors += (first < 0) != (symbol > 0)
            errors += (second < 0) != (abs(symbol) == 1)
    bits = 2 * len(symbols)
    assert errors < bits // 100
    return errors, bits


# -----------------------------------------------------------------------------
#  Port rules
# -----------------------------------------------------------------------------

def zero_stream(scenario, samples):
    scenario.add_beats([0] * samples)


def check_port_rules():
    word = 0x06540E1C
    cutoff_three = (3 * SEGMENT_LENGTH - WINDOW_DEFAULT) // 8

    # on time at the cut-off beat, late one beat after it
    for offset, target, late in ((0, 3, False), (1, 4, True)):
        scenario = Scenario()
        zero_stream(scenario, 8 * cutoff_three)
        scenario.add_event("operand", tag=3, data=word)
        zero_stream(scenario, 5 * SEGMENT_LENGTH - 8 * cutoff_three)
        if offset:
            scenario.events[0].beat += 1
        scenario.add_event("flush")
        record = evaluate(scenario).updates[0]
        assert (record["applied"], record["late"]) == (target, late)

    # after reset c is -1: tag 126 on time, tag 127 late
    for tag, late in ((126, False), (127, True)):
        scenario = Scenario()
        scenario.add_event("operand", tag=tag, data=word)
        zero_stream(scenario, SEGMENT_LENGTH)
        scenario.add_event("flush")
        assert evaluate(scenario).updates[0]["late"] == late

    # flush: next stream at S + 2, an empty flush does nothing
    scenario = Scenario()
    zero_stream(scenario, 264)
    scenario.add_event("flush")
    scenario.add_event("flush")
    zero_stream(scenario, 8)
    scenario.add_event("flush")
    result = evaluate(scenario)
    assert [stream.base for stream in result.streams] == [0, 3]
    assert [len(stream.llr_beats) for stream in result.streams] == [33, 1]

    # core reset: segment 0, zero set, prefix of computable lines
    scenario = Scenario()
    scenario.add_event("operand", tag=0, data=word)
    zero_stream(scenario, 512)
    scenario.add_event("reset")
    zero_stream(scenario, 256)
    scenario.add_event("flush")
    result = evaluate(scenario)
    assert [stream.base for stream in result.streams] == [0, 0]
    assert result.streams[1].segment_sets[0][1] is None
    # segment 1 is cut after the warm-up of its window 256 // W - 2
    computable_windows = SEGMENT_LENGTH // WINDOW_DEFAULT - 1
    assert len(result.streams[0].llr_beats) == 32 + WINDOW_DEFAULT * computable_windows // 8

    # a full-queue verdict that depends on run timing is refused
    scenario = Scenario()
    for index in range(12):
        scenario.add_event("operand", tag=1 + index, data=word)
    zero_stream(scenario, 6 * SEGMENT_LENGTH)
    scenario.add_event("operand", tag=30, data=word)
    zero_stream(scenario, 8)
    scenario.add_event("flush")
    try:
        evaluate(scenario)
    except ScenarioError:
        pass
    else:
        raise AssertionError("timing-dependent queue verdict accepted")


# -----------------------------------------------------------------------------
#  Generated cases
# -----------------------------------------------------------------------------

def check_cases():
    from model import make_cases

    cases, results = make_cases.build_all()
    statistics = CompareStatistics()
    for result in results.values():
        statistics.merge(result.statistics)
    assert statistics.largest() <= COMPARE_BOUND

    # files on disk match the generator
    stale = []
    with tempfile.TemporaryDirectory() as folder:
        for name in cases:
            make_cases.write_case(name, cases[name], results[name], Path(folder) / name)
            for path in sorted((Path(folder) / name).iterdir()):
                stored = make_cases.ROOT / "tests" / "cases" / name / path.name
                if not stored.exists() or stored.read_text() != path.read_text():
                    stale.append(f"{name}/{path.name}")
    return statistics, results, cases, stale


def check_bound_failure(cases):
    try:
        evaluate(cases["saturation"].scenario, branch_range=130)
    except BoundError as error:
        return str(error)
    raise AssertionError("branch range 130 passed the saturation case")


# -----------------------------------------------------------------------------
#  Runner
# -----------------------------------------------------------------------------

def run_all():
    check_example()
    print("worked example: operands, penalties, F and B steps, LLR, max*, rounding: pass")

    count = check_derivation()
    print(f"derivation ranges and op_data packing over {count} updates: pass")

    check_schedule()
    print(f"lane schedule and modulo datapath for W = {WINDOW_MINIMUM} to {WINDOW_MAXIMUM}: pass")

    count = check_modulo_and_symmetry()
    print(f"negated samples negate the first LLR and keep the second ({count} pairs): pass")

    check_port_rules()
    print("port rules: cut-off timing, tag window, flush, reset, queue verdict: pass")

    errors, bits = check_decisions()
    print(f"hard decisions at h0 34, h1 10, sigma 11 LSB: {errors} bit errors in {bits}: pass")

    statistics, results, cases, stale = check_cases()
    for name in ("saturation", "flush"):
        evaluate(cases[name].scenario, modulo_check=True)
    print("nine-bit modulo datapath equals exact metrics on saturation and flush: pass")
    print(f"compare bound over every case: largest |a - b| {statistics.largest()} "
          f"of {statistics.total()} compares: pass")

    message = check_bound_failure(cases)
    print(f"branch range 130 on the saturation case raises: {message}")

    if stale:
        print("case files differ from the generator: " + ", ".join(stale))
        return 1
    print("case files match the generator: pass")
    return 0
