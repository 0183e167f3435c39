# ==============================================================================
# check_views.py : hand-off views read back and checked
# ==============================================================================
# Run as: $PYTHON_EXE scripts/check_views.py VIEW --level LEVEL --file FILE ...

import argparse
import os
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# What each level's views must hold
# ------------------------------------------------------------------------------
# Clock periods in ps and held ports of each mode, as the constraints set
# them. The top obstructs every routing layer below its M9 supply pins, the
# tile every layer up to its M6 supply pins.
LEVELS = {
    "selenge_top": {
        "supply_layer": "M9",
        "obstructed":   ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"],
        "pin_edges":    {"left", "right", "bottom"},
        "blocks":       {"selenge_tile": 8, "fakeregfile_128x64": 12},
        "abstract":     ["fakeregfile_128x64"],
        "clock_pins":   ["clk", "ring_clk"],
        "modes": {
            "func":  {"clocks": {"clk": 1111.0, "ring_clk": 5000.0},
                      "cases":  {"scan_en": "0", "test_mode": "0"}},
            "shift": {"clocks": {"clk": 10000.0, "ring_clk": 10000.0},
                      "cases":  {"scan_en": "1", "test_mode": "1", "rst_n": "1",
                                 "ring_rst_n": "1"}},
        },
    },
    "selenge_tile": {
        "supply_layer": "M6",
        "obstructed":   ["M1", "M2", "M3", "M4", "M5", "M6"],
        "pin_edges":    {"bottom"},
        "blocks":       {},
        "abstract":     [],
        "clock_pins":   ["clk"],
        "modes": {
            "func":  {"clocks": {"clk": 1111.0},  "cases": {"scan_en": "0"}},
            "shift": {"clocks": {"clk": 10000.0}, "cases": {"scan_en": "1"}},
        },
    },
}

# The obstructions on each obstructed layer must cover this share of the
# outline; the core of either level is more than 97% of it.
OBSTRUCTION_SHARE = 0.95

SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# A check that cannot read its view exits 2, never 0, and a negative test
# exits 0 only when the damaged copy fails.
EXIT_PASS       = 0
EXIT_FAIL       = 1
EXIT_UNREADABLE = 2


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
ROW_FORMAT = "%-6s %-58s %s"


class Report:
    def __init__(self):
        self.failures = 0

    def row(self, passed, item, measured):
        print(ROW_FORMAT % ("PASS" if passed else "FAIL", item, measured))
        if not passed:
            self.failures += 1
        return passed

    def note(self, item, measured):
        print(ROW_FORMAT % ("NOTE", item, measured))


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
# Every other view is held to the ports that the netlist declares, bit by bit.
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


def netlist_ports(path, module):
    if not os.path.isfile(path):
        raise Unreadable("no netlist %s" % path)
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if match is None:
                if ports and line.strip() and not line.lstrip().startswith("wire"):
                    break
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        raise Unreadable("module %s declares no ports in %s" % (module, path))
    return ports


def compare_ports(report, item, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    measured = "%d of %d ports" % (len(set(expected) & set(found)), len(expected))
    if missing:
        measured += ", missing %s" % " ".join(missing[:4])
    if extra:
        measured += ", extra %s" % " ".join(extra[:4])
    if turned:
        measured += ", direction differs on %s" % " ".join(turned[:4])
    return report.row(not missing and not extra and not turned, item, measured)


# ------------------------------------------------------------------------------
# OpenSTA sessions
# ------------------------------------------------------------------------------
FACTS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_facts.tcl")


def sta_facts(log_path, settings):
    environment = dict(os.environ)
    environment.update(settings)
    with open(log_path, "w") as log:
        try:
            subprocess.run(["sta", "-no_splash", "-exit", FACTS_SCRIPT], env=environment,
                           stdout=log, stderr=subprocess.STDOUT, timeout=3600, check=False)
        except (OSError, subprocess.TimeoutExpired) as fault:
            raise Unreadable("sta did not run: %s" % fault)
    facts = []
    warnings = {}
    step = ""
    with open(log_path) as log:
        for line in log:
            if line.startswith("FACT "):
                words = line.split()[1:]
                if words[0] == "step":
                    step = words[1]
                facts.append(words)
            elif re.match(r"^(Warning|Error)\b", line):
                warnings.setdefault(step, []).append(line.strip())
    if not facts or facts[-1] != ["end"]:
        errors = warnings.get(step, ["no error message"])
        raise Unreadable("sta stopped in its %s step: %s (%s)" % (step or "first", errors[-1], log_path))
    return facts, warnings


def facts_named(facts, name):
    return [words[1:] for words in facts if words[0] == name]


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# Distinct shapes of one cell, by layer, and how many shapes it holds in all.
def cell_shapes(layout, cell):
    distinct = set()
    total = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = "%d/%d" % (info.layer, info.datatype)
        for shape in cell.shapes(layer).each():
            distinct.add((key, shape.to_s()))
            total += 1
    return distinct, total


def called_cells(layout, cell):
    return [layout.cell(index) for index in cell.called_cells()] + [cell]


def read_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as fault:
        raise Unreadable("no klayout module in %s: %s" % (sys.executable, fault))
    if not os.path.isfile(path):
        raise Unreadable("no GDS %s" % path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        raise Unreadable("klayout cannot read %s: %s" % (path, fault))
    return layout


def check_gds(arguments, report):
    level = LEVELS[arguments.level]
    layout = read_gds(arguments.file[0])
    tops = [cell.name for cell in layout.top_cells()]
    report.row(tops == [arguments.level], "top cell", " ".join(tops) or "none")
    top = layout.cell(arguments.level)
    if top is None:
        return

    # Blocks placed in the top cell
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for master, count in sorted(level["blocks"].items()):
        report.row(placed.get(master, 0) == count, "%s instances in %s" % (master, arguments.level),
                   "%d, %d expected" % (placed.get(master, 0), count))

    # Merged tile layout: every cell of the tile's own GDS must come back
    # with the same shapes and instances.
    if arguments.reference_gds:
        reference = read_gds(arguments.reference_gds)
        reference_tops = reference.top_cells()
        if len(reference_tops) != 1:
            raise Unreadable("%s has %d top cells" % (arguments.reference_gds, len(reference_tops)))
        tile_name = reference_tops[0].name
        differing = []
        doubled = []
        shapes = 0
        for reference_cell in called_cells(reference, reference_tops[0]):
            expected, _ = cell_shapes(reference, reference_cell)
            merged = layout.cell(reference_cell.name)
            if merged is None:
                differing.append(reference_cell.name)
                continue
            found, total = cell_shapes(layout, merged)
            if found != expected or merged.child_instances() != reference_cell.child_instances():
                differing.append(reference_cell.name)
            if total > len(found):
                doubled.append(reference_cell.name)
            shapes += len(found)
        report.row(not differing and shapes > 0, "%s layout merged" % tile_name,
                   "%d distinct shapes in %d cells, %d cells differ from %s%s"
                   % (shapes, len(called_cells(reference, reference_tops[0])), len(differing),
                      os.path.basename(arguments.reference_gds),
                      (": " + " ".join(differing[:3])) if differing else ""))
        if doubled:
            report.note("cells holding each shape twice",
                        "%d, such as %s" % (len(doubled), " ".join(sorted(doubled)[:2])))

    # Abstract macros
    for master in level["abstract"]:
        cell = layout.cell(master)
        shapes = sum(len(cell_shapes(layout, called)[0]) for called in called_cells(layout, cell)) \
            if cell is not None else -1
        report.row(shapes == 0, "%s left abstract" % master,
                   "no cell" if shapes < 0 else "%d shapes" % shapes)


# A top whose tile cell is empty, as if the tile's GDS had not been merged.
def damage_gds(arguments, work):
    layout = read_gds(arguments.file[0])
    reference = read_gds(arguments.reference_gds)
    tile = layout.cell(reference.top_cells()[0].name)
    layout.prune_subcells(tile.cell_index())
    tile.clear_shapes()
    path = os.path.join(work, os.path.basename(arguments.file[0]))
    layout.write(path)
    return [path], "%s cell emptied" % tile.name


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, macro):
    if not os.path.isfile(path):
        raise Unreadable("no LEF %s" % path)
    found = {"macro": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                found["macro"] = words[1]
                section = "macro"
            elif section is None:
                continue
            elif keyword == "CLASS" and pin is None:
                found["class"] = words[1]
            elif keyword == "SIZE":
                found["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                found["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = (layer,) + tuple(float(value) for value in words[-4:])
                if section == "pin":
                    pin["shapes"].append(box)
                elif section == "obs":
                    found["obstructions"].setdefault(layer, []).append(box[1:])
            elif keyword == "END" and len(words) > 1:
                if section == "pin" and words[1] in found["pins"]:
                    section = "macro"
                    pin = None
                elif words[1] == macro:
                    section = None
            elif keyword == "END" and section == "obs":
                section = "macro"
    if found["macro"] != macro:
        raise Unreadable("%s holds no macro %s" % (path, macro))
    if found["size"] is None:
        raise Unreadable("macro %s has no size" % macro)
    return found


# Area of a union of rectangles, by slabs between their x edges.
def union_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def touches_edge(box, width, height, edges):
    _, x_low, y_low, x_high, y_high = box
    sides = {"left": x_low <= 0.0, "right": x_high >= width,
             "bottom": y_low <= 0.0, "top": y_high >= height}
    return any(sides[edge] for edge in edges)


def check_lef(arguments, report):
    level = LEVELS[arguments.level]
    lef = read_lef(arguments.file[0], arguments.level)
    width, height = lef["size"]
    report.row(lef["class"] == "BLOCK" and width > 0 and height > 0, "macro %s" % arguments.level,
               "CLASS %s, %.3f x %.3f um" % (lef["class"], width, height))

    # Signal pins
    expected = netlist_ports(arguments.netlist, arguments.level)
    signal_pins = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLY_USES}
    compare_ports(report, "signal pins against the netlist", expected, signal_pins)
    unplaced = sorted(name for name, pin in lef["pins"].items()
                      if name not in SUPPLY_USES
                      and not any(touches_edge(box, width, height, level["pin_edges"]) for box in pin["shapes"]))
    report.row(not unplaced, "signal pins on the %s edges" % "/".join(sorted(level["pin_edges"])),
               "%d off the edge%s" % (len(unplaced), (": " + " ".join(unplaced[:4])) if unplaced else ""))

    # Supply pins
    supply_layer = level["supply_layer"]
    for net, use in sorted(SUPPLY_USES.items()):
        pin = lef["pins"].get(net)
        shapes = [box for box in pin["shapes"] if box[0] == supply_layer] if pin else []
        report.row(pin is not None and pin["use"] == use and len(shapes) > 0,
                   "supply pin %s on %s" % (net, supply_layer),
                   "no pin" if pin is None else "USE %s, %d shapes on %s" % (pin["use"], len(shapes), supply_layer))

    # Obstructions
    outline = width * height
    for layer in level["obstructed"]:
        covered = union_area(lef["obstructions"].get(layer, []))
        report.row(covered >= OBSTRUCTION_SHARE * outline, "obstruction on %s" % layer,
                   "%.1f%% of the outline" % (100.0 * covered / outline))
    if supply_layer not in level["obstructed"]:
        boxes = lef["obstructions"].get(supply_layer, [])
        report.row(not boxes, "supply pins on %s left open" % supply_layer,
                   "%d obstructions on %s" % (len(boxes), supply_layer))


# A copy without its VDD pin.
def damage_lef(arguments, work):
    path = os.path.join(work, os.path.basename(arguments.file[0]))
    skipping = False
    with open(arguments.file[0]) as source, open(path, "w") as copy:
        for line in source:
            if line.strip() == "PIN VDD":
                skipping = True
            if not skipping:
                copy.write(line)
            if skipping and line.strip() == "END VDD":
                skipping = False
    return [path], "PIN VDD removed"


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# The worst clock-to-output delay and the pins marked as clocks, read from the
# text; OpenSTA does not report either for a library cell.
def liberty_text_facts(path):
    clock_pins = set()
    worst_output = None
    pin = None
    in_edge_arc = False
    in_delay_table = False
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"^\s*clock\s*:\s*true\s*;", line) and pin is not None:
                clock_pins.add(pin)
            elif re.match(r"^\s*timing\(\)", line):
                in_edge_arc = False
            elif re.match(r"^\s*timing_type\s*:\s*rising_edge\s*;", line):
                in_edge_arc = True
            elif in_edge_arc and re.match(r"^\s*cell_(rise|fall)\(", line):
                in_delay_table = True
            elif in_delay_table and "values(" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                                                                 line.split("values(", 1)[1])]
                if numbers:
                    worst_output = max(worst_output or numbers[0], max(numbers))
                in_delay_table = False
    return clock_pins, worst_output


def check_liberty(arguments, report):
    level = LEVELS[arguments.level]
    expected = netlist_ports(arguments.netlist, arguments.level)
    worst = []
    for path in arguments.file:
        if not os.path.isfile(path):
            raise Unreadable("no Liberty %s" % path)
        name = os.path.basename(path)
        corner = re.sub(r"^%s_|\.lib$" % re.escape(arguments.level), "", name)
        facts, warnings = sta_facts(os.path.join(arguments.work, name + ".sta.log"),
                                    {"FACTS_LIBERTY": path, "FACTS_CELL": arguments.level})
        library = facts_named(facts, "library")
        cell = facts_named(facts, "cell")
        library_name = library[0][0] if library else "none"
        report.row(not warnings.get("liberty") and library_name == "%s_%s" % (arguments.level, corner)
                   and len(cell) == 1,
                   "%s read by OpenSTA" % name,
                   "library %s, cell %s, %d warnings" % (library_name, cell[0][0] if cell else "none",
                                                         len(warnings.get("liberty", []))))
        # write_timing_model writes the supply nets as input pins without
        # arcs, so they are left out of the comparison and listed.
        found = {words[0]: words[1] for words in facts_named(facts, "libport")}
        supplies = sorted(pin for pin in found if pin in SUPPLY_USES)
        for pin in supplies:
            del found[pin]
        compare_ports(report, "%s ports against the netlist" % name, expected, found)
        if supplies:
            report.note("%s supply pins" % name, "%s written as signal pins" % " ".join(supplies))

        clock_pins, worst_output = liberty_text_facts(path)
        clocks = [pin for pin in level["clock_pins"] if pin in clock_pins]
        report.row(clocks == level["clock_pins"], "%s clock pins" % name,
                   " ".join(clocks) or "none marked")
        report.row(worst_output is not None, "%s clock-to-output arcs" % name,
                   "none" if worst_output is None else "worst %.1f ps" % worst_output)
        worst.append((name, worst_output))

    # A fast view with the slow clock-to-output would hide hold misses at the
    # parent, so the views given slow first must grow faster in that order.
    if len(worst) == 2 and None not in (worst[0][1], worst[1][1]):
        report.row(worst[1][1] < worst[0][1], "%s faster than %s" % (worst[1][0], worst[0][0]),
                   "worst clock-to-output %.1f ps against %.1f ps" % (worst[1][1], worst[0][1]))


# A copy of the first view without the pin group of its first output.
def damage_liberty(arguments, work):
    source_path = arguments.file[0]
    with open(source_path) as source:
        lines = source.readlines()
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r'^\s*pin\("[^"]+"\)', line):
            if any("direction : output" in later for later in lines[index + 1:index + 3]):
                start = index
                break
    if start is None:
        raise Unreadable("no output pin in %s" % source_path)
    depth = 0
    end = start
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    removed = re.match(r'^\s*pin\("([^"]+)"\)', lines[start]).group(1)
    path = os.path.join(work, os.path.basename(source_path))
    with open(path, "w") as copy:
        copy.writelines(lines[:start] + lines[end + 1:])
    return [path] + arguments.file[1:], "pin %s removed from %s" % (removed, os.path.basename(source_path))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def check_netlist(arguments, report):
    level = LEVELS[arguments.level]
    path = arguments.file[0]
    expected = netlist_ports(path, arguments.level)
    facts, warnings = sta_facts(os.path.join(arguments.work, os.path.basename(path) + ".sta.log"),
                                {"FACTS_LIBERTY": " ".join(arguments.liberty),
                                 "FACTS_NETLIST": path,
                                 "FACTS_MODULE": arguments.level,
                                 "FACTS_BLOCKS": " ".join(level["blocks"])})
    linked = facts_named(facts, "linked")
    report.row(linked == [[arguments.level]] and not warnings.get("netlist"),
               "%s linked by OpenSTA" % arguments.level,
               "%d warnings%s" % (len(warnings.get("netlist", [])),
                                  (": " + warnings["netlist"][0]) if warnings.get("netlist") else ""))
    found = {words[0]: words[1] for words in facts_named(facts, "port")}
    compare_ports(report, "ports linked against those declared", expected, found)

    counts = {words[0]: int(words[1]) for words in facts_named(facts, "block")}
    for master, count in sorted(level["blocks"].items()):
        report.row(counts.get(master) == count, "%s instances" % master,
                   "%d, %d expected" % (counts.get(master, 0), count))

    # Scan chains
    scan_in = [name for name in expected if name.startswith("scan_in[")]
    scan_out = [name for name in expected if name.startswith("scan_out[")]
    report.row(len(scan_in) > 0 and len(scan_in) == len(scan_out) and "scan_en" in expected,
               "scan ports", "scan_en, %d scan_in, %d scan_out" % (len(scan_in), len(scan_out)))
    flops = facts_named(facts, "scan_flops")
    total, open_pins = (int(flops[0][0]), int(flops[0][1])) if flops else (0, 0)
    report.row(total > 0 and open_pins == 0, "scan flops with SI and SE connected",
               "%d scan flops, %d open scan pins" % (total, open_pins))


# A copy in which one scan flop's scan input is left open.
def damage_netlist(arguments, work):
    path = os.path.join(work, os.path.basename(arguments.file[0]))
    opened = None
    with open(arguments.file[0]) as source, open(path, "w") as copy:
        inside_flop = False
        for line in source:
            if opened is None and re.match(r"^\s*SDF\w+\s", line):
                inside_flop = True
            if inside_flop and opened is None and ".SI(" in line:
                opened = re.search(r"\.SI\([^)]*\)", line).group(0)
                line = line.replace(opened, ".SI()")
            copy.write(line)
    if opened is None:
        raise Unreadable("no scan flop in %s" % arguments.file[0])
    return [path], "%s of one scan flop left open" % opened


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
PORT_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def check_spef(arguments, report):
    path = arguments.file[0]
    if not os.path.isfile(path):
        raise Unreadable("no SPEF %s" % path)
    expected = netlist_ports(arguments.netlist, arguments.level)
    header = None
    design = None
    ports = {}
    names = {}
    nets = 0
    ends = 0
    last = ""
    section = None
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if not stripped:
                continue
            last = stripped
            if header is None:
                header = stripped
            if stripped.startswith("*"):
                keyword = stripped.split()[0]
                if keyword == "*DESIGN":
                    design = stripped.split(None, 1)[1].strip('"')
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                    continue
                elif keyword == "*D_NET":
                    nets += 1
                    section = None
                elif keyword == "*END":
                    ends += 1
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = None
                if section == "*NAME_MAP":
                    index, name = stripped.split(None, 1)
                    names[index] = name.replace("\\", "")
                    continue
            if section == "*PORTS":
                words = stripped.split()
                ports[names.get(words[0], words[0])] = PORT_DIRECTIONS.get(words[1], words[1])

    report.row(header is not None and header.startswith("*SPEF"), "SPEF header", header or "empty file")
    report.row(design == arguments.level, "design name", design or "none")
    compare_ports(report, "ports against the netlist", expected, ports)
    report.row(nets > 0 and nets == ends and last == "*END", "nets, each closed",
               "%d nets, %d closed, last line %s" % (nets, ends, last[:24]))


# A copy cut off inside a net, as an interrupted write leaves it.
def damage_spef(arguments, work):
    path = os.path.join(work, os.path.basename(arguments.file[0]))
    size = os.path.getsize(arguments.file[0])
    with open(arguments.file[0]) as source, open(path, "w") as copy:
        written = 0
        for line in source:
            copy.write(line)
            written += len(line)
            if written > size * 0.6 and line.startswith("*RES"):
                break
    return [path], "cut after %.0f%% of the file, inside a net" % (100.0 * written / size)


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------
CASE_LINE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]")


def check_sdc(arguments, report):
    level = LEVELS[arguments.level]
    mode = level["modes"][arguments.mode]
    path = arguments.file[0]
    if not os.path.isfile(path):
        raise Unreadable("no SDC %s" % path)
    facts, warnings = sta_facts(os.path.join(arguments.work, os.path.basename(path) + ".sta.log"),
                                {"FACTS_LIBERTY": " ".join(arguments.liberty),
                                 "FACTS_NETLIST": arguments.netlist,
                                 "FACTS_MODULE": arguments.level,
                                 "FACTS_SDC": path})
    report.row(not warnings.get("sdc"), "read by OpenSTA on the netlist",
               "%d warnings%s" % (len(warnings.get("sdc", [])),
                                  (": " + warnings["sdc"][0]) if warnings.get("sdc") else ""))

    clocks = {words[0]: float(words[1]) for words in facts_named(facts, "clock")}
    report.row(clocks == mode["clocks"], "clocks of the %s mode" % arguments.mode,
               ", ".join("%s %.0f ps" % item for item in sorted(clocks.items())) or "none")

    cases = {}
    with open(path) as sdc:
        for line in sdc:
            match = CASE_LINE.match(line)
            if match:
                cases[match.group(2)] = match.group(1)
    held = {port: cases.get(port) for port in mode["cases"]}
    report.row(held == mode["cases"], "ports held in the %s mode" % arguments.mode,
               ", ".join("%s=%s" % item for item in sorted(held.items())))


# A copy whose clock names a port that the netlist does not have.
def damage_sdc(arguments, work):
    path = os.path.join(work, os.path.basename(arguments.file[0]))
    with open(arguments.file[0]) as source, open(path, "w") as copy:
        for line in source:
            copy.write(line.replace("[get_ports {clk}]", "[get_ports {clk_renamed}]"))
    return [path], "clock port clk renamed"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
CHECKS = {
    "gds":     (check_gds, damage_gds),
    "lef":     (check_lef, damage_lef),
    "liberty": (check_liberty, damage_liberty),
    "netlist": (check_netlist, damage_netlist),
    "spef":    (check_spef, damage_spef),
    "sdc":     (check_sdc, damage_sdc),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=sorted(CHECKS))
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--file", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--mode", choices=["func", "shift"])
    parser.add_argument("--reference-gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--negative", action="store_true")
    arguments = parser.parse_args()
    check, damage = CHECKS[arguments.view]
    os.makedirs(arguments.work, exist_ok=True)

    try:
        if arguments.negative:
            work = os.path.join(arguments.work, "negative")
            os.makedirs(work, exist_ok=True)
            arguments.file, change = damage(arguments, work)
            print("negative test on a damaged copy: %s" % change)
        report = Report()
        check(arguments, report)
    except Unreadable as fault:
        print(ROW_FORMAT % ("FAIL", arguments.view, "not read: %s" % fault))
        if arguments.negative:
            print("negative test: the damaged copy could not be read, which is no proof of the check")
        return EXIT_UNREADABLE

    # The damaged copy must fail, and is removed once it has.
    if arguments.negative:
        if report.failures == 0:
            print("negative test: the damaged copy passed, so the check is broken")
            return EXIT_FAIL
        print("negative test: the damaged copy fails as it must")
        for path in arguments.file:
            if os.path.dirname(path) == os.path.join(arguments.work, "negative"):
                os.remove(path)
        return EXIT_PASS
    return EXIT_PASS if report.failures == 0 else EXIT_FAIL


if __name__ == "__main__":
    sys.exit(main())
