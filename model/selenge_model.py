# =============================================================================
#  selenge_model.py  Reference model entry point and self-test
# =============================================================================

import argparse
import sys

from model.arithmetic import (
    BRANCH_RANGE,
    BoundError,
    OperandSet,
    branch_penalties,
    derive_from_update,
    derive_operands,
)
from model.block import Scenario, ScenarioError, evaluate
from model.lane import Schedule, run_lane

__all__ = [
    "BoundError",
    "OperandSet",
    "Scenario",
    "ScenarioError",
    "Schedule",
    "branch_penalties",
    "derive_from_update",
    "derive_operands",
    "evaluate",
    "run_lane",
]


# -----------------------------------------------------------------------------
#  Command line
# -----------------------------------------------------------------------------

def evaluate_case(name, branch_range):
    from model.cases import CASES

    case = CASES[name]()
    result = evaluate(case.scenario, branch_range)
    statistics = result.statistics
    print(f"{name}: {len(result.llr_beats)} lines, {statistics.total()} max* compares, "
          f"largest |a - b| {statistics.largest()}, within 10 of 255: "
          f"{statistics.near_bound(10)}")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.selenge_model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--case")
    parser.add_argument("--branch-range", type=int, default=BRANCH_RANGE)
    options = parser.parse_args(arguments)

    if options.selftest:
        from model.selftest import run_all

        return run_all()
    if options.case:
        evaluate_case(options.case, options.branch_range)
        return 0
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
