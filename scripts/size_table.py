#!/usr/bin/env python3
"""Write the cell-count tables of doc/specification.rst from the synthesized netlists."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPEC = ROOT / "doc" / "specification.rst"
BEGIN = ".. BEGIN size table, written by scripts/size_table.py"
END = ".. END size table"

LEVELS = ("fdt_lane", "fdt_top")

# Instances that get a row of their own below their unit's row
SPLIT = {
    "fdt_lane": ["u_builder.u_square_sum", "u_variance.g_root[0].u_sqrt", "u_variance.g_root[1].u_sqrt"],
    "fdt_top": [],
}

LEVEL_ROW = "(level)"
PORTS = "(ports)"
LANE_PINS = "(lane pins)"
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF)")
CONSTANT = re.compile(r"^\d+'[bhdo][0-9a-fA-FxXzZ_]+$")


class Instance:
    __slots__ = ("master", "name", "connections", "inputs", "outputs")

    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.inputs = []
        self.outputs = []


# READING

def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


def net_tokens(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    tokens = []
    for part in re.findall(r"\\\S+|[^\s,]+", expression):
        if not CONSTANT.match(part):
            tokens.append(part.lstrip("\\"))
    return tokens


def port_base(token):
    return re.sub(r"\[\d+\]$", "", token)


def read_netlist(path):
    if not Path(path).is_file():
        sys.exit(f"size_table: no netlist {path}")
    text = open(path).read()
    header = re.search(r"^module\s+(\w+)", text, re.M)
    if not header:
        sys.exit(f"size_table: no module in {path}")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"size_table: {path} has assign statements, which this script does not follow")
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        ports[name] = direction
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\n\s*\);", re.M | re.S)
    body_start = text.index(");", header.end()) + 2
    for master, name, body in pattern.findall(text, body_start):
        connections = [(pin, net_tokens(expression))
                       for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)]
        instances.append(Instance(master, name.lstrip("\\"), connections))
    return header.group(1), ports, instances


def read_summary(path):
    if not Path(path).is_file():
        sys.exit(f"size_table: no synthesis summary {path}")
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("cells", "registers"):
            figures[words[0]] = int(words[1])
    for key in ("cells", "registers"):
        if key not in figures:
            sys.exit(f"size_table: {path} gives no '{key}' line")
    return figures


# UNITS

def unit_of(name, splits):
    parts = name.split(".")
    if len(parts) == 1:
        return LEVEL_ROW
    for split in splits:
        if name.startswith(split + "."):
            return split
    unit = parts[0]
    if unit.startswith("g_") and len(parts) > 2:
        unit = f"{parts[0]}.{parts[1]}"
    return unit


def nearest(start, neighbours, named, memo):
    """Distance in cells to the nearest named cells, and their units with the pins counted."""
    stack = [(start, False)]
    while stack:
        instance, expanded = stack.pop()
        if id(instance) in memo:
            continue
        steps = neighbours(instance)
        if not expanded:
            stack.append((instance, True))
            stack.extend((other, False) for other, _ in steps
                         if other is not None and id(other) not in named and id(other) not in memo)
            continue
        depth = None
        votes = Counter()
        for other, label in steps:
            if label is not None:
                found = (1, Counter({label: 1}))
            elif id(other) in named:
                found = (1, Counter({named[id(other)]: 1}))
            else:
                below = memo.get(id(other))
                if below is None:
                    sys.exit(f"size_table: a loop of cells through {other.name} ({other.master})")
                if below[0] is None:
                    continue
                found = (below[0] + 1, below[1])
            if depth is None or found[0] < depth:
                depth, votes = found[0], Counter(found[1])
            elif found[0] == depth:
                votes.update(found[1])
        memo[id(instance)] = (depth, votes)
    return memo[id(start)]


def choose(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def count_units(level, netlist, directions):
    module, ports, instances = read_netlist(netlist)
    if module != level:
        sys.exit(f"size_table: {netlist} holds {module}, not {level}")
    splits = SPLIT[level]

    # Pins by direction, nets by driver and loads
    drivers = {}
    loads = defaultdict(list)
    for instance in instances:
        pins = directions.get(instance.master)
        if pins is None:
            sys.exit(f"size_table: no pin directions for {instance.master} ({instance.name})")
        for pin, tokens in instance.connections:
            direction = pins.get(pin)
            if direction is None:
                sys.exit(f"size_table: {instance.master} has no pin {pin}")
            for token in tokens:
                if direction == "output":
                    instance.outputs.append(token)
                    drivers[token] = instance
                else:
                    instance.inputs.append(token)
                    loads[token].append(instance)

    # Synthesis flattens the level and keeps hierarchical names only on
    # registers, memories, clock cells and lanes. Every other cell is
    # numbered, and is counted in the unit of the nearest named cell that its
    # output reaches, or of the nearest that drives it where that is a port.
    named = {}
    for instance in instances:
        if instance.name.startswith("_") and instance.name.endswith("_"):
            if REGISTER.match(instance.master) or MACRO.match(instance.master):
                sys.exit(f"size_table: register or memory without a name: {instance.master} {instance.name}")
            continue
        named[id(instance)] = LANE_PINS if instance.master == "fdt_lane" else unit_of(instance.name, splits)

    def fanout(instance):
        steps = []
        for net in instance.outputs:
            if ports.get(port_base(net)) == "output":
                steps.append((None, PORTS))
            steps.extend((load, None) for load in loads.get(net, []))
        return steps

    def fanin(instance):
        return [(drivers[net], None) for net in instance.inputs if net in drivers]

    forward = {}
    backward = {}
    rows = defaultdict(Counter)
    by_driver = 0
    for instance in instances:
        if instance.master == "fdt_lane":
            rows["lanes"]["lanes"] += 1
            continue
        if MACRO.match(instance.master):
            rows[named[id(instance)]]["memories"] += 1
            continue
        if id(instance) in named:
            unit = named[id(instance)]
        else:
            depth, votes = nearest(instance, fanout, named, forward)
            if depth is None:
                sys.exit(f"size_table: {instance.name} ({instance.master}) drives nothing")
            unit = choose(votes)
            if unit in (PORTS, LANE_PINS):
                # A tie at an unstitched scan output has no named driver
                depth, votes = nearest(instance, fanin, named, backward)
                unit = LEVEL_ROW if depth is None else choose(votes)
                by_driver += 1
        rows[unit]["cells"] += 1
        if REGISTER.match(instance.master):
            rows[unit]["registers"] += 1
    return rows, by_driver


# TABLES

def render_level(level, rows, summary):
    splits = [split for split in SPLIT[level] if split in rows]
    totals = {unit: Counter(counts) for unit, counts in rows.items() if unit != "lanes"}
    for split in splits:
        parent = split.split(".")[0]
        totals.setdefault(parent, Counter()).update(rows[split])
    level_total = Counter()
    for unit, counts in totals.items():
        if unit not in splits:
            level_total.update(counts)
    if level_total["cells"] != summary["cells"] or level_total["registers"] != summary["registers"]:
        sys.exit(f"size_table: {level} sums to {level_total['cells']} cells and {level_total['registers']} "
                 f"registers, its summary gives {summary['cells']} and {summary['registers']}")

    units = sorted((unit for unit in totals if unit not in splits),
                   key=lambda unit: (unit == LEVEL_ROW, -totals[unit]["cells"], unit))
    lines = [
        f".. list-table:: ``{level}``, synthesized netlist",
        "   :header-rows: 1",
        "   :widths: 46 18 18 18",
        "",
        "   * - unit",
        "     - cells",
        "     - registers",
        "     - memories",
    ]

    def row(label, counts):
        memories = f" {counts['memories']}" if counts["memories"] else ""
        return [
            f"   * - {label}",
            f"     - {counts['cells']:,}",
            f"     - {counts['registers']:,}",
            f"     -{memories}",
        ]

    for unit in units:
        lines += row(f"``{level}`` itself" if unit == LEVEL_ROW else f"``{unit}``", totals[unit])
        for split in splits:
            if split.split(".")[0] == unit:
                lines += row(f"of which ``{split}``", totals[split])
    lines += [
        "   * - total",
        f"     - {level_total['cells']:,}",
        f"     - {level_total['registers']:,}",
        f"     - {level_total['memories']}",
    ]
    return lines, level_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in LEVELS:
        parser.add_argument(f"--{level.replace('_', '-')}", default=str(ROOT / "build" / level / "1_synth"),
                            help=f"synthesis folder of {level}, holding {level}.v and summary.txt")
    parser.add_argument("--spec", default=str(SPEC))
    parser.add_argument("--check", action="store_true", help="fail where the file differs, and write nothing")
    args = parser.parse_args()

    # PIN DIRECTIONS
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fakeram*.lef"))
    if not lefs:
        sys.exit(f"size_table: no cell LEF in {lef_dir}")
    directions = read_lef_directions(lefs)
    folders = {level: Path(getattr(args, level)) for level in LEVELS}
    _, lane_ports, _ = read_netlist(folders["fdt_lane"] / "fdt_lane.v")
    directions["fdt_lane"] = dict(lane_ports)

    # COUNTS
    tables = []
    totals = {}
    moved = {}
    for level in LEVELS:
        rows, moved[level] = count_units(level, folders[level] / f"{level}.v", directions)
        lines, totals[level] = render_level(level, rows, read_summary(folders[level] / "summary.txt"))
        if level == "fdt_top" and rows["lanes"]["lanes"] != 4:
            sys.exit(f"size_table: fdt_top holds {rows['lanes']['lanes']} lanes, not 4")
        tables += lines + [""]

    lane = totals["fdt_lane"]
    top = totals["fdt_top"]
    text = [
        BEGIN,
        "",
        "The two tables below are written by ``scripts/size_table.py`` from each",
        "level's synthesized netlist (``build/LEVEL/1_synth/LEVEL.v``), and their",
        "totals are held to the synthesis summary beside it. Run it again after a",
        "new synthesis. Cells are standard cells, the memories aside. Synthesis",
        "flattens each level, and only registers, memories and clock cells keep",
        "their hierarchical names. Every other cell is counted in the unit of the",
        "nearest such cell that its output reaches or, where that is an output port",
        f"or a lane pin, of the nearest one that drives it ({moved['fdt_lane']:,} cells in the",
        f"lane, {moved['fdt_top']:,} in the top). A unit's row includes the rows marked",
        "\"of which\" below it.",
        "",
    ] + tables + [END]

    # SPECIFICATION
    spec = Path(args.spec)
    original = spec.read_text()
    if original.count(BEGIN) != 1 or original.count(END) != 1:
        sys.exit(f"size_table: {spec} must hold exactly one '{BEGIN}' and one '{END}' line")
    head, rest = original.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    updated = head + "\n".join(text) + tail
    if args.check:
        if updated != original:
            sys.exit(f"size_table: {spec} differs from the netlists' counts")
        print(f"size_table: {spec} matches")
        return
    spec.write_text(updated)
    print(f"size_table: wrote the cell counts into {spec}: lane {lane['cells']:,} cells, "
          f"top {top['cells']:,}, engine {top['cells'] + 4 * lane['cells']:,}")


if __name__ == "__main__":
    main()
