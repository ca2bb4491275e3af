#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORT = "clk"
CONTROL_CLOCK_MUX = "u_clock_reset.u_clock_mux.u_clock_ao"
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_PREFIX = "fakeram"
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}

# Accesses each memory needs, from the RTL
MEMORY_NEEDS = [
    (r"u_integral_mem\.", "one access in each cycle that writes a built row, reads a window's "
     "normalization corners or issues a rectangle; idle only while the walker waits"),
    (r"u_cascade_mem\.u_low\.", "one read per feature word fetched at addresses 0 to 255, "
     "writes only while the cascade is loaded over the control port"),
    (r"u_cascade_mem\.u_high\.", "one read per feature word fetched at addresses 256 to 511, "
     "so never for a cascade of 256 words or fewer"),
    (r"u_tracker\.u_state_", "one access per live track in a prediction, association or box scan, "
     "and one per update or control-port read"),
    (r"u_staging\.u_bank", "one access per NoC beat written into the bank and per word "
     "that a lane port reads from it"),
]

# Widest buses by pin pattern
BUSES = {
    "lane": [
        ("integral words to the evaluators", r"^u_integral_mem\.row_(top|bottom)\[\d+\]\$\S*\.QN$"),
        ("band link data (in)", r"^band_data\[\d+\]$"),
        ("cascade word registers", r"^u_cascade_mem\.word_(low|high)\[\d+\]\$\S*\.QN$"),
        ("hit link data (out)", r"^hit_data\[\d+\]$"),
    ],
    "top": [
        ("link data to the lanes", r"^u_lane\d\.band_data\[\d+\]$"),
        ("staging read data", r"^u_staging\.u_bank\d_(low|high)\.u_macro\.rd_out\[\d+\]$"),
        ("staging write data", r"^u_staging\.u_bank\d_(low|high)\.u_macro\.wd_in\[\d+\]$"),
        ("MAC operands", r"^u_mac\.s0_[abc]\[\d+\]\$\S*\.QN$"),
        ("NoC read data", r"^noc_rdata\[\d+\]$"),
    ],
}


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            pins[pin] = net
            if pin not in OUTPUT_PINS and not pin.startswith("rd_out"):
                loads[net].append((name, pin))
        cells[name] = (cell, pins)
    return cells, loads


def trace_clock(cells, loads, root, stop=()):
    # Sinks are kept with the clock gate above them
    network = set()
    sinks = []
    gate_of = {}
    queue = [(root, None)]
    seen = set()
    while queue:
        net, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if name in stop:
                continue
            if cell.startswith("ICG") and pin == "CLK":
                network.add(name)
                gate_of[name] = gate
                queue.append((pins["GCLK"], name))
            elif PASSING.match(cell) and pin == "A":
                network.add(name)
                queue.append((pins["Y"], gate))
            elif cell.startswith("AO22") and name == CONTROL_CLOCK_MUX:
                network.add(name)
                queue.append((pins["Y"], gate))
            elif SEQUENTIAL.match(cell) and pin == "CLK":
                sinks.append((name, "register", gate))
            elif cell.startswith(MACRO_PREFIX) and pin == "clk":
                sinks.append((name, "macro", gate))
            elif cell == "fdt_lane" and pin == "clk":
                sinks.append((name, "lane", gate))
    return network, sinks


def clock_structure(netlist, level):
    cells, loads = read_netlist(netlist)
    domains = {}
    if level == "top":
        control_root = cells[CONTROL_CLOCK_MUX][1]["Y"]
        domains["clk"] = trace_clock(cells, loads, CLOCK_PORT, stop={CONTROL_CLOCK_MUX})
        domains["clk_ctl"] = trace_clock(cells, loads, control_root)
        domains["clk_ctl"][0].add(CONTROL_CLOCK_MUX)
    else:
        domains["clk"] = trace_clock(cells, loads, CLOCK_PORT)
    return cells, loads, domains


# SIGN-OFF OUTPUTS
def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            # The file ends with the loop that applies the table in the power tool
            if line.startswith("foreach"):
                break
            match = line_pattern.match(line.strip())
            if not match:
                sys.exit(f"unparsed activity line: {line.strip()}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for key in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
        if rows and key not in rows[0]:
            sys.exit(f"{path}: no column {key}")
    return rows


def clock_pin_energy_pj(power_dir):
    energy = {}
    for lib in sorted(Path(power_dir).glob("macro*.lib")):
        text = lib.read_text()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        clock_pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
        if not cell or not clock_pin:
            continue
        values = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([\d.]+)", clock_pin.group(1))
        if len(values) != 2:
            sys.exit(f"{lib}: no rise and fall power on the clk pin")
        energy[cell.group(1)] = sum(float(value) for _, value in values) / 2
    return energy


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def write_table(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def hierarchy_unit(instance):
    return instance.split(".")[0] if "." in instance else None


def assign_units(cells, loads, clock_cells):
    unit = {}
    for name, (cell, _) in cells.items():
        if name in clock_cells:
            unit[name] = "(clock network)"
        elif hierarchy_unit(name):
            unit[name] = hierarchy_unit(name)
    # Synthesis names most logic cells without their hierarchy, so they take the
    # unit of the registers or named cells downstream, found breadth first.
    for name, (cell, pins) in cells.items():
        if name in unit:
            continue
        frontier = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        seen = set(frontier)
        found = None
        for _ in range(40):
            following = []
            for net in frontier:
                for load, _ in loads.get(net, []):
                    if load in unit and unit[load] != "(clock network)":
                        found = unit[load]
                        break
                    for pin, next_net in cells[load][1].items():
                        if pin in OUTPUT_PINS and next_net not in seen:
                            seen.add(next_net)
                            following.append(next_net)
                if found:
                    break
            if found or not following:
                break
            frontier = following
        unit[name] = found or "(to ports and lane pins)"
    return unit


# TABLES OF ONE LEVEL
def level_tables(level, signoff, netlist, out, lane_power=None):
    report = json.loads((signoff / "report.json").read_text())["figures"]
    activity = read_activity(signoff / "activity" / "activity.tcl")
    instances = read_instances(signoff / "power" / "instances.tsv")
    energy = clock_pin_energy_pj(signoff / "power")
    cells, loads, domains = clock_structure(netlist, level)
    clock_rate = activity[CLOCK_PORT][0] / 2
    tables = {}

    clock_cells = {}
    for domain, (network, _) in domains.items():
        for name in network:
            clock_cells[name] = domain
    domain_of_register = {}
    for domain, (_, sinks) in domains.items():
        for name, kind, _ in sinks:
            domain_of_register[name] = domain

    unit_of = assign_units(cells, loads, clock_cells)

    # Macro clock pins
    macro_clock_w = {}
    for row in instances:
        if row["cell"].startswith(MACRO_PREFIX):
            toggles = activity.get(row["instance"] + ".clk")
            if toggles is None or row["cell"] not in energy:
                sys.exit(f"{level}: no clock activity or energy for {row['instance']}")
            macro_clock_w[row["instance"]] = energy[row["cell"]] * 1e-12 * toggles[0]

    # Groups
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    domain_power = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for row in instances:
        name, cell = row["instance"], row["cell"]
        parts = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
        if PHYSICAL.match(cell):
            continue
        if cell.startswith(MACRO_PREFIX):
            group = "macro (analysed)"
        elif cell == "fdt_lane":
            continue
        elif name in clock_cells:
            group = "clock"
            domain_power[clock_cells[name]][2] += 1
            domain_power[clock_cells[name]][3] += sum(parts)
        elif SEQUENTIAL.match(cell):
            group = "sequential"
            domain = domain_of_register.get(name, "(unclocked)")
            domain_power[domain][0] += 1
            domain_power[domain][1] += sum(parts)
        else:
            group = "combinational"
        for index in range(3):
            groups[group][index] += parts[index]
        unit = units[unit_of.get(name, "(not in the netlist)")]
        unit[0] += 1
        for index in range(3):
            unit[index + 1] += parts[index]
        unit[4] += macro_clock_w.get(name, 0.0)

    fixed_mw = report["power_mw"] - (report["internal_power_mw"] + report["switching_power_mw"]
                                     + report["leakage_power_mw"])
    rows = []
    for group in ("clock", "sequential", "combinational", "macro (analysed)"):
        internal, switching, leakage = groups[group]
        rows.append([group, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(internal + switching + leakage)])
    if lane_power is not None:
        lanes = sum(1 for row in instances if row["cell"] == "fdt_lane")
        rows.append([f"lanes ({lanes} x power_mw of the lane's run)", "", "", "", f"{lanes * lane_power:.3f}"])
        fixed_mw -= lanes * lane_power
    rows.append(["fixed macro figures of the limits", "", "", "", f"{fixed_mw:.3f}"])
    rows.append(["power_mw", milliwatts(sum(g[0] for g in groups.values())),
                 milliwatts(sum(g[1] for g in groups.values())),
                 milliwatts(sum(g[2] for g in groups.values())), f"{report['power_mw']:.3f}"])
    tables["groups"] = (["group", "internal mW", "switching mW", "leakage mW", "total mW"], rows)

    check = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
             ("combinational", "combinational_power_mw")]
    report_rows = [[key, f"{report[key]:.3f}"] for _, key in check]
    report_rows += [[key, f"{report[key]:.3f}"] for key in
                    ("macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                     "power_mw", "workload_ns", "workload_energy_nj")]
    tables["report"] = (["figure", "value"], report_rows)

    # Units
    rows = []
    for unit, (count, internal, switching, leakage, clock_pins) in sorted(
            units.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3])):
        total = internal + switching + leakage
        if total < 1e-5:
            continue
        rows.append([unit, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), milliwatts(clock_pins) if clock_pins else ""])
    tables["units"] = (["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                        "of which macro clock pins mW"], rows)

    # Clock domains
    rows = []
    for domain in domains:
        registers, register_w, tree_cells, tree_w = domain_power[domain]
        sinks = domains[domain][1]
        macros = sum(1 for _, kind, _ in sinks if kind == "macro")
        lanes = sum(1 for _, kind, _ in sinks if kind == "lane")
        macro_w = sum(macro_clock_w.get(name, 0.0) for name, kind, _ in sinks if kind == "macro")
        rows.append([domain, registers, milliwatts(register_w), tree_cells, milliwatts(tree_w),
                     macros, lanes, milliwatts(macro_w)])
    if domain_power.get("(unclocked)"):
        rows.append(["(no clock found)", domain_power["(unclocked)"][0],
                     milliwatts(domain_power["(unclocked)"][1]), "", "", "", "", ""])
    tables["domains"] = (["clock", "registers", "register power mW", "clock network cells",
                          "clock network power mW", "macros", "lanes", "macro clock pins mW"], rows)

    # Clock gates
    rows = []
    power_of = {row["instance"]: float(row["total_w"]) for row in instances}
    for domain, (network, sinks) in domains.items():
        behind = defaultdict(lambda: [0, 0])
        for name, kind, gate in sinks:
            if gate is not None:
                behind[gate][0 if kind == "register" else 1] += 1
        for gate in sorted((name for name in network if cells[name][0].startswith("ICG")), key=natural):
            enable = activity.get(gate + ".ENA")
            if enable is None:
                sys.exit(f"{level}: no activity for {gate}.ENA")
            rows.append([gate.removesuffix(".u_cell"), domain, behind[gate][0], behind[gate][1],
                         f"{enable[1]:.5f}", f"{power_of.get(gate, 0.0) * 1e6:.2f}"])
    tables["gates"] = (["clock gate", "clock", "registers", "macros", "enable duty", "gate power uW"], rows)

    # Memories
    rows = []
    for name in sorted(macro_clock_w, key=natural):
        enable = activity.get(name + ".ce_in")
        if enable is None:
            sys.exit(f"{level}: no activity for {name}.ce_in")
        need = next((text for pattern, text in MEMORY_NEEDS if re.match(pattern, name)), None)
        if need is None:
            sys.exit(f"{level}: no stated need for {name}")
        rows.append([name.removesuffix(".u_macro"), cells[name][0], f"{enable[1]:.4f}",
                     milliwatts(macro_clock_w[name]), need])
    tables["memories"] = (["memory", "macro", "enable duty", "clock pin mW", "accesses the function needs"], rows)

    # Savings of the memory clock gates
    rows = []
    saving_sum = 0.0
    for name in sorted(macro_clock_w, key=natural):
        duty = activity[name + ".ce_in"][1]
        saving = macro_clock_w[name] * (1 - duty)
        saving_sum += saving
        rows.append([name.removesuffix(".u_macro"), f"{duty:.4f}", milliwatts(macro_clock_w[name]),
                     milliwatts(saving)])
    rows.append([f"{level} total", "", milliwatts(sum(macro_clock_w.values())), milliwatts(saving_sum)])
    tables["savings"] = (["memory", "enable duty", "clock pin mW now", "expected saving mW"], rows)

    # Buses
    rows = []
    for label, pattern in BUSES[level]:
        matcher = re.compile(pattern)
        bits = [toggles for pin, (toggles, _) in activity.items() if matcher.match(pin)]
        if not bits:
            sys.exit(f"{level}: no pins for bus '{label}'")
        rows.append([label, len(bits), f"{sum(bits) / len(bits) / clock_rate:.4f}",
                     f"{max(bits) / clock_rate:.4f}"])
    tables["buses"] = (["bus", "bits", "toggles per cycle per bit", "busiest bit"], rows)

    for key, (header, rows) in tables.items():
        write_table(out / f"{level}_{key}.csv", header, rows)
    return saving_sum * 1e3, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder holding fdt_lane and fdt_top (or fdt_top-eco)")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--run", required=True, help="run name written into the tables")
    parser.add_argument("--out", default="doc/power")
    args = parser.parse_args()

    root = Path(args.signoff)
    top = root / "fdt_top"
    if not (top / "report.json").exists():
        top = root / "fdt_top-eco"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lane_saving, lane_report = level_tables("lane", root / "fdt_lane", args.lane_netlist, out)
    top_saving, top_report = level_tables("top", top, args.top_netlist, out, lane_report["power_mw"])

    lanes = 4
    engine = lanes * lane_saving + top_saving
    rows = [
        ["one lane", f"{lane_saving:.2f}", f"{lane_report['power_mw']:.2f}"],
        ["top's own power", f"{top_saving:.2f}", f"{top_report['power_mw'] - lanes * lane_report['power_mw']:.2f}"],
        ["engine (4 lanes and top)", f"{engine:.2f}", f"{top_report['power_mw']:.2f}"],
        ["engine after the gates", "", f"{top_report['power_mw'] - engine:.2f}"],
        ["cut", f"{100 * engine / top_report['power_mw']:.1f}%", ""],
    ]
    write_table(out / "savings_summary.csv", ["level", "expected saving mW", f"power_mw in {args.run}"], rows)


if __name__ == "__main__":
    main()
