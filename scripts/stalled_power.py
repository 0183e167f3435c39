# ==============================================================================
# stalled_power.py : standard-cell power while stalled against full load
# ==============================================================================
# Run as: python3 scripts/stalled_power.py [--stage final|cts|placed] [--negative]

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
LIMIT_PCT         = 18.0
FLOW_HOME         = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM          = os.path.join(FLOW_HOME, "platforms", "asap7")
RESULTS           = {
    "selenge_tile": "build/selenge_tile/results/asap7/selenge_tile",
    "selenge_top":  "build/selenge_top/results/asap7/selenge_top",
}
DATABASES         = {"final": "6_final.odb", "cts": "4_cts.odb", "placed": "3_3_place_gp.odb"}
PARASITICS        = {"final": "6_final.spef", "cts": None, "placed": None}

# The signed final databases are each level's ECO variant; earlier stages are
# in each level's base variant.
VARIANTS          = {"final": "eco", "cts": "base", "placed": "base"}
SRAM_LIBERTY      = os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_128x64.lib")
PHYSICAL_CELL     = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)

# Windows of each kind, and the share of pins that the simulation must
# annotate, as sign-off asks of its own power figure
WINDOWS_PER_KIND  = 4
ANNOTATED_MINIMUM = 0.95

# Typical corner, every threshold
LIBERTY_PATTERNS = ["asap7sc7p5t_AO_%sVT_TT_nldm_211120.lib.gz",
                    "asap7sc7p5t_INVBUF_%sVT_TT_nldm_220122.lib.gz",
                    "asap7sc7p5t_OA_%sVT_TT_nldm_211120.lib.gz",
                    "asap7sc7p5t_SEQ_%sVT_TT_nldm_220123.lib",
                    "asap7sc7p5t_SIMPLE_%sVT_TT_nldm_211120.lib.gz"]

VERILATOR_FLAGS = ["--cc", "--exe", "--build", "--timing", "--trace", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   # Verilator 5.046 stops with an internal error in its
                   # localize step on the bench's forked clock task once
                   # tracing is on; without its gate step it builds.
                   "-fno-gate",
                   # The netlists give some 500 MB of C++, which compiles in
                   # reasonable time only as separate files at low optimization.
                   "--output-groups", "0",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]

# A check that cannot measure exits 2, never 0.
EXIT_PASS       = 0
EXIT_MISS       = 1
EXIT_UNMEASURED = 2


class Unmeasured(Exception):
    pass


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
def run(command, log_path, environment=None, cwd=ROOT):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                env=environment)
    if result.returncode != 0:
        raise Unmeasured("%s failed (exit %d), see %s" % (command[0], result.returncode, log_path))


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(path.encode())
            hasher.update(handle.read())
    return hasher.hexdigest()


def design_files():
    with open(os.path.join(ROOT, "designs", "selenge_top.json")) as handle:
        design = json.load(handle)
    bench = sorted(set(path for pattern in design["bench"]["files"]
                       for path in glob.glob(os.path.join(ROOT, pattern))))
    bench.sort(key=lambda path: (not path.endswith("_pkg.sv"), path))
    stalls = [entry for entry in design["bench"]["plusargs"] if entry.startswith("+test=stalls")]
    period = design["clocks"][0]["period_ns"]
    return bench, stalls, period


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Physical cells have no Liberty view and no function, so both the timing and
# the simulation copies leave them out.
def write_netlist(database, output, folder):
    script = os.path.join(folder, os.path.basename(output) + ".tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (database, output + ".raw"))
    run(["openroad", "-no_splash", "-exit", "-threads", "1", script], output + ".log")
    with open(output + ".raw") as handle:
        text = handle.read()
    text = PHYSICAL_CELL.sub("", text)
    with open(output, "w") as handle:
        handle.write(text)
    os.remove(output + ".raw")


# Verilator cannot compile an instance named like a net, which the scan
# tie cells are, so the simulation copy renames those instances.
def simulation_copy(netlist, output):
    with open(netlist) as handle:
        text = handle.read()
    wires = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))

    def rename(match):
        if match.group(2) in wires:
            return match.group(1) + match.group(2) + "_cell" + match.group(3)
        return match.group(0)

    text = re.sub(r"^(\s+\S+_ASAP7_75t_\w+\s+)(\S+)(\s+\()", rename, text, flags=re.M)
    with open(output, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def build_simulation(folder, netlists, bench, threads):
    simulation = os.path.join(folder, "simulation")
    os.makedirs(os.path.join(simulation, "netlist"), exist_ok=True)
    cells = os.path.join(simulation, "cells.v")
    cell_models.write_library(os.path.join(PLATFORM, "verilog", "stdcell"), cells)
    copies = []
    for level, netlist in netlists.items():
        copy = os.path.join(simulation, "netlist", level + ".v")
        simulation_copy(netlist, copy)
        copies.append(copy)

    # The VCD holds each cell's ports, because the power analysis reads the
    # activity of cell pins. The bench is left out of it, since Verilator
    # 5.046 stops with an internal error in its localize step on the bench's
    # forked tasks once they are traced. The lines that instantiate the
    # design stay traced, because the design below an untraced instance is
    # not traced either.
    config = os.path.join(simulation, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in bench:
            with open(path) as source:
                lines = source.read().splitlines()
            pattern = "*/" + os.path.relpath(path, ROOT)
            start = next((number for number, line in enumerate(lines, 1)
                          if re.match(r"\s*selenge_top\s+dut\s*\(", line)), None)
            if start is None:
                handle.write("tracing_off -file \"%s\"\n" % pattern)
                continue
            end = next(number for number, line in enumerate(lines, 1)
                       if number > start and line.strip() == ");")
            handle.write("tracing_off -file \"%s\" -lines 1-%d\n" % (pattern, start - 1))
            handle.write("tracing_off -file \"%s\" -lines %d-%d\n" % (pattern, end + 1, len(lines)))

    harness = [os.path.join(ROOT, "tests", "targets", "power_harness.sv"),
               os.path.join(ROOT, "tests", "targets", "power_main.cpp")]
    model = os.path.join(ROOT, "rtl", "macros", "fakeregfile_128x64.v")
    sources = [config, cells, model] + copies + bench + harness
    flags = VERILATOR_FLAGS + ["-j", str(threads)]
    stamp = os.path.join(simulation, "build.sha256")
    binary = os.path.join(simulation, "obj", "power_harness")
    current = digest(sources, " ".join(flags))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == current:
        return binary
    shutil.rmtree(os.path.join(simulation, "obj"), ignore_errors=True)
    command = ["verilator"] + flags + ["--Mdir", os.path.join(simulation, "obj"),
                                       "--top-module", "power_harness", "-o", "power_harness"] + sources
    run(command, os.path.join(simulation, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(current)
    return binary


WINDOW_LINE = re.compile(r"^POWER_WINDOW kind +(stalled|full) index (\d+) edges (\d+) first_edge (\d+) "
                         r"start_ns ([0-9.]+) end_ns ([0-9.]+) keep ([01])$")


def simulate(binary, folder, plusargs, period, extra):
    windows = os.path.join(folder, "windows")
    shutil.rmtree(windows, ignore_errors=True)
    os.makedirs(windows)
    log_path = os.path.join(folder, "simulation.log")
    command = ([binary] + plusargs.split() + ["+period_ns=%g" % period, "+window_folder=" + windows,
                                               "+windows=%d" % WINDOWS_PER_KIND] + extra)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise Unmeasured("simulation exit %d, see %s" % (result.returncode, log_path))
    kept = {}
    for line in lines:
        match = WINDOW_LINE.match(line)
        if line.startswith("POWER_WINDOW ") and match is None:
            raise Unmeasured("unparsed line in %s: %s" % (log_path, line))
        if match and match.group(7) == "1":
            name = "%s_%s" % (match.group(1), match.group(2))
            kept[name] = {"kind": match.group(1), "edges": int(match.group(3)),
                          "first_edge": int(match.group(4)),
                          "duration_ns": float(match.group(6)) - float(match.group(5)),
                          "vcd": os.path.join(windows, name + ".vcd")}
    bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    return kept, bench_passed, log_path


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
POWER_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.e+]+)\s+([-0-9.e+]+)"
                        r"\s+([-0-9.e+]+)\s+([-0-9.e+]+)")


def liberty_files():
    files = [os.path.join(PLATFORM, "lib", "NLDM", pattern % threshold)
             for threshold in ("R", "L", "SL") for pattern in LIBERTY_PATTERNS]
    files.append(SRAM_LIBERTY)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Unmeasured("no Liberty file %s" % missing[0])
    return files


def report_power(folder, netlists, parasitics, windows, period):
    reports = os.path.join(folder, "reports")
    shutil.rmtree(reports, ignore_errors=True)
    os.makedirs(reports)
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY":      " ".join(liberty_files()),
        "POWER_TILE_NETLIST": netlists["selenge_tile"],
        "POWER_TOP_NETLIST":  netlists["selenge_top"],
        "POWER_TILE_SPEF":    parasitics["selenge_tile"] or "",
        "POWER_TOP_SPEF":     parasitics["selenge_top"] or "",
        "POWER_PERIOD_NS":    "%g" % period,
        "POWER_WINDOWS":      " ".join(window["vcd"] for window in windows.values()),
        "POWER_REPORTS":      reports,
    })
    script = os.path.join(ROOT, "scripts", "stalled_power.tcl")
    run(["sta", "-no_splash", "-threads", "3", "-exit", script], os.path.join(folder, "sta.log"),
        environment)

    for name, window in windows.items():
        path = os.path.join(reports, name + ".rpt")
        if not os.path.isfile(path):
            raise Unmeasured("no power report %s" % path)
        groups = {}
        with open(path) as handle:
            for line in handle:
                match = POWER_LINE.match(line.strip())
                if match:
                    groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
        if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            raise Unmeasured("power report %s lacks groups: %s" % (path, sorted(groups)))
        # Pins whose activity the simulation gave
        annotation = {}
        with open(os.path.join(reports, name + ".annotation")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    annotation[fields[0]] = int(fields[1])
        if "vcd" not in annotation:
            raise Unmeasured("no annotation count for %s" % name)
        window["annotated"] = annotation["vcd"] / float(sum(annotation.values()))
        if window["annotated"] < ANNOTATED_MINIMUM:
            raise Unmeasured("only %.1f%% of pins annotated in %s" % (100.0 * window["annotated"], name))

        # Standard cells: every group but macros and pads, in watts
        window["cell_w"] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        window["parts_w"] = [groups["Total"][i] - groups["Macro"][i] - groups["Pad"][i] for i in range(3)]
        if window["cell_w"] <= 0:
            raise Unmeasured("no standard-cell power in %s" % path)


def average(windows, kind):
    chosen = [window for window in windows.values() if window["kind"] == kind]
    if not chosen:
        raise Unmeasured("no %s window" % kind)
    duration = sum(window["duration_ns"] for window in chosen)
    power = sum(window["cell_w"] * window["duration_ns"] for window in chosen) / duration
    parts = [sum(window["parts_w"][i] * window["duration_ns"] for window in chosen) / duration
             for i in range(3)]
    return power, parts, len(chosen), sum(window["edges"] for window in chosen)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
ROW_FORMAT = "%-36s %-22s %-52s %s"


def measure(arguments, folder, extra):
    os.makedirs(folder, exist_ok=True)
    bench, stalls, period = design_files()
    if not stalls:
        raise Unmeasured("the design lists no test=stalls run")
    plusargs = arguments.run or stalls[0]

    netlists = {}
    parasitics = {}
    netlist_folder = os.path.join(arguments.out, "netlist")
    os.makedirs(netlist_folder, exist_ok=True)
    stages = {"selenge_tile": arguments.tile_stage or arguments.stage,
              "selenge_top":  arguments.top_stage or arguments.stage}
    for level, results in RESULTS.items():
        folder_of_stage = os.path.join(ROOT, results, VARIANTS[stages[level]])
        database = os.path.join(folder_of_stage, DATABASES[stages[level]])
        if not os.path.isfile(database):
            raise Unmeasured("no database %s" % database)
        netlists[level] = os.path.join(netlist_folder, level + ".v")
        write_netlist(database, netlists[level], netlist_folder)
        parasitics[level] = None
        if PARASITICS[stages[level]]:
            parasitics[level] = os.path.join(folder_of_stage, PARASITICS[stages[level]])
            if not os.path.isfile(parasitics[level]):
                raise Unmeasured("no parasitics %s" % parasitics[level])

    binary = build_simulation(arguments.out, netlists, bench, arguments.threads)
    windows, bench_passed, log_path = simulate(binary, folder, plusargs, period, extra)
    report_power(folder, netlists, parasitics, windows, period)
    stalled, stalled_parts, stalled_count, stalled_edges = average(windows, "stalled")
    full, full_parts, full_count, full_edges = average(windows, "full")

    for level in RESULTS:
        print("%-13s %-7s database, %s" % (level, stages[level],
              "parasitics %s" % parasitics[level] if parasitics[level] else "no parasitics"))
    print("run %s at the typical corner, bench %s on the netlists (%s)"
          % (plusargs, "PASS" if bench_passed else "FAIL", log_path))
    for label, value, parts, count, edges in (("stalled", stalled, stalled_parts, stalled_count, stalled_edges),
                                              ("full load", full, full_parts, full_count, full_edges)):
        print("%-9s %8.3f mW (internal %.3f, switching %.3f, leakage %.3f) over %d windows, %d cycles"
              % (label, value * 1e3, parts[0] * 1e3, parts[1] * 1e3, parts[2] * 1e3, count, edges))
    ratio = 100.0 * stalled / full
    return ratio, stalled, full, bench_passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=sorted(DATABASES), default="final")
    parser.add_argument("--tile-stage", choices=sorted(DATABASES))
    parser.add_argument("--top-stage", choices=sorted(DATABASES))
    parser.add_argument("--run", help="bench plusargs; default: the first test=stalls run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "targets", "stalled_power"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--negative", action="store_true")
    arguments = parser.parse_args()

    print(ROW_FORMAT % ("target", "specification", "measured", "result"))
    print(ROW_FORMAT % ("-" * 36, "-" * 22, "-" * 52, "------"))
    try:
        if arguments.negative:
            # Every clock gate of the tiles held open: a stall then stops no
            # tile register, and the tiles' data is lost, so the bench fails.
            folder = os.path.join(arguments.out, "negative")
            ratio, stalled, full, _ = measure(arguments, folder, ["+tile_clock_gates_open"])
            passed = ratio <= LIMIT_PCT
        else:
            folder = os.path.join(arguments.out, "run")
            ratio, stalled, full, bench_passed = measure(arguments, folder, [])
            if not bench_passed:
                raise Unmeasured("the bench failed on the netlists")
            passed = ratio <= LIMIT_PCT
    except Unmeasured as fault:
        print(ROW_FORMAT % ("standard-cell power while stalled", "", "not measured: %s" % fault, "FAIL"))
        return EXIT_UNMEASURED

    print(ROW_FORMAT % ("standard-cell power while stalled", "at most %.0f%% of full" % LIMIT_PCT,
                        "%.1f%% (%.3f mW stalled, %.3f mW full)" % (ratio, stalled * 1e3, full * 1e3),
                        "PASS" if passed else "FAIL"))
    if arguments.negative:
        if passed:
            print("negative test: tile clock gates held open and the check still passes, so it is broken")
            return EXIT_MISS
        print("negative test: tile clock gates held open fail as they must")
        return EXIT_PASS
    return EXIT_PASS if passed else EXIT_MISS


if __name__ == "__main__":
    sys.exit(main())
