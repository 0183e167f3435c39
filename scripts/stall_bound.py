# ==============================================================================
# stall_bound.py : tiles frozen within three cycles of stall_q
# ==============================================================================
# Run as: python3 scripts/stall_bound.py [--negative]

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "targets"))

import cell_models  # noqa: E402

# ------------------------------------------------------------------------------
# Limit and inputs
# ------------------------------------------------------------------------------
BOUND_CYCLES = 3
TILES        = 8
FLOW_HOME    = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM     = os.path.join(FLOW_HOME, "platforms", "asap7")
GATE_LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")

# Tile registers that the specification lets run while stalled (section 8.1:
# every tile register except the run_en_q copies and the reset register
# changes only at enabled edges, through clock gates enabled by run_en_q).
FREE_RUNNING = [
    (re.compile(r"^run_en_q$"), "enable copies that hold and release the gates"),
    (re.compile(r"^reset_q$"),  "reset register, so that a reset acts during a stall"),
]

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

# A check that cannot measure exits 2, never 0.
EXIT_PASS       = 0
EXIT_MISS       = 1
EXIT_UNMEASURED = 2


class Unmeasured(Exception):
    pass


# The causes read do not account for every judged stall.
class CauseMiss(Unmeasured):
    pass


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise Unmeasured("%s failed (exit %d), see %s" % (command[0], result.returncode, log_path))


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise Unmeasured("no file matches %s" % pattern)
        files.extend(path for path in found if path not in files)
    return files


# ------------------------------------------------------------------------------
# Registers of the tile by clock
# ------------------------------------------------------------------------------
# Every register of the tile is traced to its clock: a clock gate's output or
# the clk port. The gated ones are then covered by watching the gates.
def tile_registers(folder):
    with open(os.path.join(ROOT, "designs", "selenge_tile.json")) as handle:
        tile = json.load(handle)
    sources = [path for path in expand(tile["files"]) if path.endswith(".sv")]
    netlist = os.path.join(folder, "tile_registers.json")
    script = os.path.join(folder, "tile_registers.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -lib %s\n" % GATE_LIBERTY)
        handle.write("read_slang %s --top %s\n" % (" ".join(sources), tile["top"]))
        handle.write("hierarchy -top %s\nproc\nflatten\nopt_clean\nwrite_json %s\n" % (tile["top"], netlist))
    run(["yosys", "-q", "-s", script], os.path.join(folder, "tile_registers.log"))

    with open(netlist) as handle:
        module = json.load(handle)["modules"][tile["top"]]
    # A register's output has one name in each module that it passes, so the
    # name of fewest hierarchy levels is taken, which is where it is declared.
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name
    clock_bits = set(module["ports"]["clk"]["bits"])
    gate_outputs = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("ICG"):
            gate_outputs[cell["connections"]["GCLK"][0]] = name

    gated = 0
    free_running = {}
    unknown = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("ICG") or "CLK" not in cell["connections"]:
            continue
        if kind.startswith("$mem") and int(cell["parameters"].get("CLK_ENABLE", "1"), 2) == 0:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock in gate_outputs:
            gated += 1
            continue
        if kind.startswith("$mem"):
            label = cell["parameters"]["MEMID"].lstrip("\\")
        else:
            label = names.get(cell["connections"]["Q"][0], name).lstrip("\\")
        if clock in clock_bits:
            reason = [text for pattern, text in FREE_RUNNING if pattern.match(label)]
            if reason:
                free_running.setdefault(label, [0, reason[0]])[0] += 1
                continue
        unknown.append("%s (%s)" % (label, kind))
    return gated, len(gate_outputs), free_running, unknown


# ------------------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------------------
def build_harness(folder, threads):
    with open(os.path.join(ROOT, "designs", "selenge_top.json")) as handle:
        design = json.load(handle)
    cells = os.path.join(folder, "cells.v")
    cell_models.write_library(os.path.join(PLATFORM, "verilog", "stdcell"), cells)
    bench = expand(design["bench"]["files"])
    bench.sort(key=lambda path: (not path.endswith("_pkg.sv"), path))
    harness = [os.path.join(ROOT, "tests", "targets", name)
               for name in ("stall_probe_pkg.sv", "gate_probe.sv", "stall_harness.sv")]
    sources = ([cells] + expand(["rtl/macros/*.v"]) + expand(design["files"]) + bench + harness)
    flags = VERILATOR_FLAGS + ["-j", str(threads)]

    hasher = hashlib.sha256(" ".join(flags).encode())
    for path in sources:
        with open(path, "rb") as handle:
            hasher.update(path.encode())
            hasher.update(handle.read())
    stamp = os.path.join(folder, "build.sha256")
    binary = os.path.join(folder, "obj", "stall_harness")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == hasher.hexdigest():
        return binary, design
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    run(["verilator"] + flags + ["--Mdir", os.path.join(folder, "obj"), "--top-module", "stall_harness",
                                 "-o", "stall_harness"] + sources,
        os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(hasher.hexdigest())
    return binary, design


SUMMARY_LINE = re.compile(r"^STALL_BOUND stalls (\d+) excluded (\d+) open (\d+) worst (\d+) tile (-?\d+) "
                          r"edge (-?\d+) bound (\d+)$")
TILE_LINE    = re.compile(r"^STALL_TILE (\d+) gates (\d+) worst (\d+) stalls_at_worst (\d+)$")
CAUSE_LINE   = re.compile(r"^STALL_CAUSE feeder (\d+) reorder (\d+) both (\d+) pause (\d+) none (\d+) "
                          r"cycles (\d+) edges (\d+)$")
RESULT_LINE  = re.compile(r"^STALL_RESULT (PASS|FAIL)$")
CAUSES       = ["feeder", "reorder", "both", "pause", "none"]


def run_harness(binary, folder, name, plusargs, period, extra):
    log_path = os.path.join(folder, name + ".log")
    command = [binary] + plusargs.split() + ["+period_ns=%g" % period] + extra
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
    if result.returncode != 0:
        raise Unmeasured("harness exit %d, see %s" % (result.returncode, log_path))
    summary = None
    tiles = {}
    causes = None
    verdict = None
    bench_failed = False
    bench_passed = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            bench_failed = bench_failed or line.startswith("BENCH FAIL")
            bench_passed = bench_passed or line == "BENCH PASS"
            if not line.startswith("STALL_") or line.startswith("STALL_SETTINGS"):
                continue
            for pattern in (SUMMARY_LINE, TILE_LINE, CAUSE_LINE, RESULT_LINE):
                match = pattern.match(line)
                if match:
                    break
            else:
                raise Unmeasured("unparsed line in %s: %s" % (log_path, line))
            if pattern is SUMMARY_LINE:
                summary = [int(value) for value in match.groups()]
            elif pattern is TILE_LINE:
                tiles[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif pattern is CAUSE_LINE:
                causes = [int(value) for value in match.groups()]
            else:
                verdict = match.group(1)
    if summary is None or causes is None or verdict is None or sorted(tiles) != list(range(TILES)):
        raise Unmeasured("incomplete monitor report in %s" % log_path)

    # Causes against stalls judged
    by_cause = dict(zip(CAUSES, causes[:len(CAUSES)]))
    if sum(by_cause.values()) != summary[0]:
        raise CauseMiss("causes read for %d stalls, %d judged, in %s"
                        % (sum(by_cause.values()), summary[0], log_path))

    # stall_q rises only from a hold, so a stall with none set had its cause misread.
    if by_cause["none"] > 0:
        raise CauseMiss("%d stalls with no hold set before stall_q rose, cause not read, in %s"
                        % (by_cause["none"], log_path))

    return {"log": log_path, "stalls": summary[0], "excluded": summary[1], "open": summary[2],
            "worst": summary[3], "tile": summary[4], "edge": summary[5], "tiles": tiles,
            "causes": by_cause, "stalled_cycles": causes[5], "edges": causes[6],
            "verdict": verdict, "bench": bench_passed and not bench_failed}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
ROW_FORMAT   = "%-36s %-22s %-52s %s"
RUN_FORMAT   = "%-22s %3d stalls judged, %d excluded by a reset, %d open at the end, worst %d cycles"
CAUSE_FORMAT = ("  %-20s %3d feeder_hold only, %d reorder_hold only, %d both, %d pause, %d none, "
                "%d of %d cycles with stall_q set")


def print_row(measured, passed):
    print(ROW_FORMAT % ("stall bound", "within %d cycles" % BOUND_CYCLES, measured,
                        "PASS" if passed else "FAIL"))


def print_causes(results):
    counts = [sum(result["causes"][cause] for result in results) for cause in CAUSES]
    cycles = sum(result["stalled_cycles"] for result in results)
    edges = sum(result["edges"] for result in results)
    print(CAUSE_FORMAT % tuple(["by cause"] + counts + [cycles, edges]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "targets", "stall_bound"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--negative", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    print(ROW_FORMAT % ("target", "specification", "measured", "result"))
    print(ROW_FORMAT % ("-" * 36, "-" * 22, "-" * 52, "------"))
    try:
        gated, gates, free_running, unknown = tile_registers(arguments.out)
        binary, design = build_harness(arguments.out, arguments.threads)
        period = design["clocks"][0]["period_ns"]
        stalls_runs = [entry for entry in design["bench"]["plusargs"] if entry.startswith("+test=stalls")]
        if not stalls_runs:
            raise Unmeasured("the design lists no test=stalls run")

        if arguments.negative:
            return negative(binary, arguments.out, stalls_runs[0], period)

        results = []
        for plusargs in stalls_runs:
            name = plusargs.lstrip("+").replace(" +", ",")
            result = run_harness(binary, arguments.out, name, plusargs, period,
                                 ["+stall_bound=%d" % BOUND_CYCLES])
            if not result["bench"]:
                raise Unmeasured("the bench failed in %s" % result["log"])
            if any(tile[0] != gates for tile in result["tiles"].values()):
                raise Unmeasured("the monitor found %s gates, the tile has %d"
                                 % ([tile[0] for tile in result["tiles"].values()], gates))
            results.append((name, result))
    except Unmeasured as fault:
        print_row("not measured: %s" % fault, False)
        return EXIT_UNMEASURED

    stalls = sum(result["stalls"] for _, result in results)
    worst = max(result["worst"] for _, result in results)
    tight = sum(tile[2] for _, result in results for tile in result["tiles"].values()
                if tile[1] == worst)
    passed = stalls > 0 and worst <= BOUND_CYCLES and not unknown
    for name, result in results:
        print(RUN_FORMAT % (name, result["stalls"], result["excluded"], result["open"], result["worst"]))
        print_causes([result])

    # All runs together
    print(RUN_FORMAT % ("all %d runs" % len(results), stalls,
                        sum(result["excluded"] for _, result in results),
                        sum(result["open"] for _, result in results), worst))
    print_causes([result for _, result in results])

    print("tile register cells: %d behind %d clock gates, watched at the gates; running while stalled,"
          " as the specification, section 8.1, allows:"
          % (gated, gates))
    for label, (count, reason) in sorted(free_running.items()):
        print("  %-12s %2d registers  %s" % (label, count, reason))
    for label in unknown:
        print("  %s runs on clk outside the clock gates and is not allowed to" % label)
    print_row("%d cycles worst, %d stalls x %d tiles, %d at worst" % (worst, stalls, TILES, tight), passed)
    return EXIT_PASS if passed else EXIT_MISS


# A tighter monitor and a late enable must each fail the bound, and a cause
# reading that misses feeder_hold must fail the cause count.
def negative(binary, folder, plusargs, period):
    cases = [("threshold_2", ["+stall_bound=2"], "monitor threshold of 2 cycles"),
             ("delayed_enable", ["+stall_bound=%d" % BOUND_CYCLES, "+delay_enable"],
              "tile enable delayed by one register")]
    failed_as_expected = True
    for name, extra, label in cases:
        result = run_harness(binary, folder, "negative_" + name, plusargs, period, extra)
        print("negative test, %s: worst %d cycles over %d stalls, monitor %s"
              % (label, result["worst"], result["stalls"], result["verdict"]))
        failed_as_expected = failed_as_expected and result["verdict"] == "FAIL" and result["stalls"] > 0

    # Cause count
    label = "feeder_hold read as 0 by the cause count"
    try:
        result = run_harness(binary, folder, "negative_hidden_feeder_hold", plusargs, period,
                             ["+stall_bound=%d" % BOUND_CYCLES, "+hide_feeder_hold"])
        print("negative test, %s: causes read for all %d stalls" % (label, result["stalls"]))
        failed_as_expected = False
    except CauseMiss as fault:
        print("negative test, %s: cause count failed, %s" % (label, fault))

    if not failed_as_expected:
        print_row("a negative test passed, so the check is broken", False)
        return EXIT_MISS
    print("negative test: all three fail as they must")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
