# =============================================================================
#  lane.py  One lane run: F, WU, B and LLR schedule
# =============================================================================

from model.arithmetic import (
    BRANCH_RANGE,
    COMPARE_BOUND,
    METRIC_MODULUS,
    SEGMENT_LENGTH,
    WINDOW_DEFAULT,
    WINDOW_MAXIMUM,
    WINDOW_MINIMUM,
    llr_pair,
    maxstar,
    maxstar_modulo,
    signed,
)


# -----------------------------------------------------------------------------
#  Schedule
# -----------------------------------------------------------------------------

class Schedule:

    def __init__(self, window=WINDOW_DEFAULT):
        assert WINDOW_MINIMUM <= window <= WINDOW_MAXIMUM
        self.window = window
        self.last = -(-SEGMENT_LENGTH // window) - 1
        self.lengths = [window] * self.last + [SEGMENT_LENGTH - window * self.last]
        self.steps = 2 * window + SEGMENT_LENGTH
        self.samples = 2 * window + SEGMENT_LENGTH

    def forward_sample(self, step):
        if step < self.window + SEGMENT_LENGTH:
            return step - self.window
        return None

    def warmup_sample(self, step):
        slot, offset = divmod(step, self.window)
        if slot < 1 or slot > self.last + 1:
            return None
        top = self.window * slot + self.window - 1
        if slot == self.last + 1:
            top = SEGMENT_LENGTH + self.window - 1
        return top - offset

    def backward_symbol(self, step):
        slot, offset = divmod(step, self.window)
        window_index = slot - 2
        if window_index < 0 or window_index > self.last:
            return None
        if offset >= self.lengths[window_index]:
            return None
        return self.window * window_index + self.lengths[window_index] - 1 - offset


# -----------------------------------------------------------------------------
#  State updates
# -----------------------------------------------------------------------------

def forward_update(alpha, penalties, segment, step, statistics):
    result = []
    for index_v in range(4):
        low = maxstar(alpha[0] - penalties[index_v], alpha[1] - penalties[4 + index_v],
                      "F", segment, step, statistics)
        high = maxstar(alpha[2] - penalties[8 + index_v], alpha[3] - penalties[12 + index_v],
                       "F", segment, step, statistics)
        result.append(maxstar(low, high, "F", segment, step, statistics))
    return result


def backward_update(beta, penalties, unit, segment, step, statistics):
    result = []
    for index_u in range(4):
        base = 4 * index_u
        low = maxstar(beta[0] - penalties[base], beta[1] - penalties[base + 1],
                      unit, segment, step, statistics)
        high = maxstar(beta[2] - penalties[base + 2], beta[3] - penalties[base + 3],
                       unit, segment, step, statistics)
        result.append(maxstar(low, high, unit, segment, step, statistics))
    return result


def forward_update_modulo(alpha, penalties):
    result = []
    for index_v in range(4):
        candidates = [(alpha[index_u] - penalties[4 * index_u + index_v]) % METRIC_MODULUS
                      for index_u in range(4)]
        low = maxstar_modulo(candidates[0], candidates[1])
        high = maxstar_modulo(candidates[2], candidates[3])
        result.append(maxstar_modulo(low, high))
    return result


def backward_update_modulo(beta, penalties):
    result = []
    for index_u in range(4):
        candidates = [(beta[index_v] - penalties[4 * index_u + index_v]) % METRIC_MODULUS
                      for index_v in range(4)]
        low = maxstar_modulo(candidates[0], candidates[1])
        high = maxstar_modulo(candidates[2], candidates[3])
        result.append(maxstar_modulo(low, high))
    return result


# -----------------------------------------------------------------------------
#  Posterior sums
# -----------------------------------------------------------------------------

def posterior_exact(alpha, beta, spread_limit, statistics):
    sums = []
    for index in range(4):
        alpha_relative = alpha[index] - alpha[0]
        beta_relative = beta[index] - beta[0]
        assert abs(alpha_relative) <= spread_limit, "forward metric spread"
        assert abs(beta_relative) <= spread_limit, "backward metric spread"
        if statistics is not None:
            statistics.spread_largest = max(statistics.spread_largest,
                                            abs(alpha_relative), abs(beta_relative))
        sums.append(alpha_relative + beta_relative)
    return sums


def posterior_modulo(alpha, beta):
    return [signed(alpha[index] - alpha[0], 9) + signed(beta[index] - beta[0], 9)
            for index in range(4)]


# -----------------------------------------------------------------------------
#  Lane run
# -----------------------------------------------------------------------------

class LaneRun:

    def __init__(self, schedule):
        self.schedule = schedule
        self.pairs = []
        self.pair_steps = []
        self.raw_llr = []
        self.forward_stream = []
        self.reverse_stream = []
        self.forward_metrics = {}
        self.warmup_metrics = {}
        self.backward_metrics = {}


def run_lane(samples, operands, first, window=WINDOW_DEFAULT, segment=0,
             branch_range=BRANCH_RANGE, statistics=None, trace=False, modulo_check=False):
    schedule = Schedule(window)
    assert len(samples) == schedule.samples
    table = operands.penalty_table(branch_range)
    spread_limit = branch_range + 6
    assert spread_limit <= COMPARE_BOUND
    run = LaneRun(schedule)

    def sample(relative):
        return samples[relative + window]

    # stream ports
    for step in range(schedule.steps):
        relative = schedule.forward_sample(step)
        run.forward_stream.append(0 if relative is None else sample(relative))
        relative = schedule.warmup_sample(step)
        run.reverse_stream.append(0 if relative is None else sample(relative))

    # forward unit
    alpha = [0, 0, 0, 0]
    alpha_modulo = [0, 0, 0, 0]
    alpha_after = {}
    alpha_after_modulo = {}
    for step in range(window + SEGMENT_LENGTH):
        relative = step - window
        penalties = table[sample(relative) & 0xFF]
        alpha = forward_update(alpha, penalties, segment, step, statistics)
        if modulo_check:
            alpha_modulo = forward_update_modulo(alpha_modulo, penalties)
            assert alpha_modulo == [value % METRIC_MODULUS for value in alpha]

        # Warm-up of a stream's first segment is computed but discarded.
        if first and step == window - 1:
            alpha = [0, 0, 0, 0]
            alpha_modulo = [0, 0, 0, 0]

        if relative >= 0:
            alpha_after[relative] = alpha
            alpha_after_modulo[relative] = alpha_modulo
        if trace:
            run.forward_metrics[step] = tuple(value % METRIC_MODULUS for value in alpha)

    # warm-up unit
    seeds = {}
    for slot in range(1, schedule.last + 2):
        beta = [0, 0, 0, 0]
        beta_modulo = [0, 0, 0, 0]
        for offset in range(window):
            step = window * slot + offset
            penalties = table[sample(schedule.warmup_sample(step)) & 0xFF]
            beta = backward_update(beta, penalties, "WU", segment, step, statistics)
            if modulo_check:
                beta_modulo = backward_update_modulo(beta_modulo, penalties)
                assert beta_modulo == [value % METRIC_MODULUS for value in beta]
            if trace:
                run.warmup_metrics[step] = tuple(value % METRIC_MODULUS for value in beta)
        seeds[slot - 1] = (beta, beta_modulo)

    # backward unit and LLRs
    for window_index in range(schedule.last + 1):
        beta, beta_modulo = seeds[window_index]
        for offset in range(schedule.lengths[window_index]):
            step = window * (window_index + 2) + offset
            position = schedule.backward_symbol(step)
            if trace:
                run.backward_metrics[step] = tuple(value % METRIC_MODULUS for value in beta)

            posterior = posterior_exact(alpha_after[position], beta, spread_limit, statistics)
            first_llr, second_llr, first_raw, second_raw = llr_pair(posterior)
            if modulo_check:
                check = posterior_modulo(alpha_after_modulo[position], beta_modulo)
                assert check == posterior, "modulo posterior differs"
            run.pairs.append((position, first_llr, second_llr))
            run.pair_steps.append(step)
            if trace:
                run.raw_llr.append((first_raw, second_raw))

            penalties = table[sample(position) & 0xFF]
            beta = backward_update(beta, penalties, "B", segment, step, statistics)
            if modulo_check:
                beta_modulo = backward_update_modulo(beta_modulo, penalties)
                assert beta_modulo == [value % METRIC_MODULUS for value in beta]

    return run
