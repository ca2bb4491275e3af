#!/usr/bin/env python3
import argparse
import itertools
import math
import re
import sys
import time

import netlist_sim


# PLACES
def read_def_places(path):
    places = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# TRUTH TABLES
# A function of k chosen nets is a word of 2^k bits, one bit a row of their
# values; rows that no pattern reaches are free.
def variable_table(index, k):
    word = 0
    for row in range(1 << k):
        if row >> index & 1:
            word |= 1 << row
    return word


def decompose(target, values, mask):
    """Rows and values of the target over the chosen nets, or None."""
    care = 0
    table = 0
    for row in range(1 << len(values)):
        rows = mask
        for index, value in enumerate(values):
            rows &= value if row >> index & 1 else (mask ^ value)
        if rows == 0:
            continue
        hit = target & rows
        if hit == 0:
            care |= 1 << row
        elif hit == rows:
            care |= 1 << row
            table |= 1 << row
        else:
            return None
    return care, table


class Gate:
    def __init__(self, master, function, inputs):
        self.master = master
        self.function = function       # compiled liberty function
        self.inputs = inputs           # pin names in order


def synthesize(signals, target, care, gates, max_gates, size, per_kind=3):
    """Circuits of spare gates for the target on its care rows, of the fewest
    gates and of one gate more, a few for each sequence of gate types.
    signals: list of (label, word). A circuit is a list of (gate, [labels]),
    the last giving the target, and "@N" names the output of its N-th gate."""
    mask = (1 << (1 << size)) - 1
    found = {}

    def keep(circuit):
        kind = tuple(gate.master for gate, _ in circuit)
        if len(found.setdefault(kind, [])) < per_kind:
            found[kind].append(circuit)

    def matches(word):
        return (word ^ target) & care == 0

    def level(pool, required):
        results = {}
        for gate in gates:
            for choice in itertools.product(range(len(pool)), repeat=len(gate.inputs)):
                if required and not set(required) <= set(choice):
                    continue
                word = gate.function(mask, *[pool[i][1] for i in choice]) & mask
                key = (word, gate.master)
                if key not in results:
                    results[key] = (word, gate, [pool[i][0] for i in choice])
        return list(results.values())

    first = level(signals, None)
    fewest = None
    for word, gate, labels in first:
        if matches(word):
            keep([(gate, labels)])
            fewest = 1
    known = {word for _, word in signals}
    middle = [(word, gate, labels) for word, gate, labels in first if word not in known and not matches(word)]
    if max_gates >= 2:
        for word, gate_a, labels_a in middle:
            pool = signals + [("@0", word)]
            for result, gate, labels in level(pool, [len(pool) - 1]):
                if matches(result):
                    keep([(gate_a, labels_a), (gate, labels)])
                    fewest = fewest or 2
    if max_gates >= 3 and fewest != 1:
        small = [item for item in middle if len(item[1].inputs) <= 2]
        for (word_a, gate_a, labels_a), (word_b, gate_b, labels_b) in itertools.combinations(small, 2):
            if word_a == word_b:
                continue
            pool = signals + [("@0", word_a), ("@1", word_b)]
            for result, gate, labels in level(pool, [len(pool) - 2, len(pool) - 1]):
                if matches(result):
                    keep([(gate_a, labels_a), (gate_b, labels_b), (gate, labels)])
    return [circuit for circuits in found.values() for circuit in circuits]


# NETLIST VIEWS
def cone(simulation, cells, net, depth):
    found = []
    seen = set()
    front = [(net, 0)]
    while front:
        current, level = front.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append(current)
        source = simulation.driver.get(current)
        if source is None or isinstance(source[0], str) or level >= depth:
            continue
        instance = source[0]
        cell = cells[instance.cell]
        if cell.sequential:
            continue
        for pin in cell.inputs:
            if instance.pins.get(pin):
                front.append((instance.pins[pin][0], level + 1))
    return found


def net_pins(simulation, net):
    pins = []
    source = simulation.driver.get(net)
    if source is not None and not isinstance(source[0], str):
        pins.append(source[0].name)
    for instance, _ in simulation.loads.get(net, []):
        pins.append(instance.name)
    return pins


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist from spare cells")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in the functional mode")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--max-support", type=int, default=4)
    parser.add_argument("--max-gates", type=int, default=3)
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--pin-weight", type=float, default=2.0,
                        help="um charged for each pin of a net that the patch joins, since the whole net is rerouted")
    parser.add_argument("--gate-weight", type=float, default=20.0,
                        help="um charged for each gate, so that a nearer circuit may use one gate more")
    parser.add_argument("--ops", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()
    report = []

    def say(line=""):
        report.append(line)
        print(line)

    cells = {}
    for path in args.liberty:
        netlist_sim.read_liberty(path, cells)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = int(level)
    new = netlist_sim.Simulation(netlist_sim.Netlist(args.new), cells, args.patterns, held)
    base = netlist_sim.Simulation(netlist_sim.Netlist(args.base), cells, args.patterns, held)
    places = read_def_places(args.def_file)
    mask = (1 << args.patterns) - 1

    # CHANGED REGISTERS
    missing = sorted(name for name in new.registers if name not in base.registers)
    if missing:
        say("eco: registers of the new netlist that the start has not: %s" % " ".join(missing[:20]))
        say("eco: a new register needs a spare register, which this patch does not place")
        write_report(args.report, report)
        sys.exit(1)
    changed = [name for name in sorted(new.registers) if new.register_data(name) != base.register_data(name)]
    say("eco: %d registers, %d with changed next state, %d random patterns, %.0f s"
        % (len(new.registers), len(changed), args.patterns, time.time() - started))
    for name in changed:
        say("  changed %s" % name)
    if not changed:
        say("eco: nothing to patch")
        write_report(args.report, report)
        sys.exit(1)

    # SPARES
    spares = {}
    for instance in base.netlist.instances.values():
        if not instance.name.startswith(args.spare_prefix) or instance.cell not in cells:
            continue
        cell = cells[instance.cell]
        if cell.sequential or not cell.outputs or not cell.inputs:
            continue
        if any(instance.pins.get(pin) for pin in cell.outputs):
            continue
        spares.setdefault(instance.cell, []).append(instance.name)
    gates = []
    for master in sorted(spares):
        cell = cells[master]
        output = next(iter(cell.outputs))
        function, names = netlist_sim.compile_function(cell.outputs[output], cell.inputs)
        gate = Gate(master, function, names)
        gate.output = output
        gates.append(gate)
    say("eco: spare gates %s" % ", ".join("%s %d" % (m, len(spares[m])) for m in sorted(spares)))

    # EQUAL NETS
    # Nets of one function are interchangeable as patch inputs. Tie nets of
    # the spares are left out.
    classes = {}
    for net in base.driver:
        if net.startswith(args.spare_prefix):
            continue
        try:
            word = base.net_value(net)
        except KeyError:
            continue
        if word in (0, mask):
            continue
        classes.setdefault(word, []).append(net)
    for port in base.netlist.inputs:
        if port not in held:
            classes.setdefault(base.net_value(port), []).append(port)

    cache = {}
    patch_places = {}                  # patch net -> place of its driver

    def member(label, place):
        if label in patch_places:
            return label, distance(place, patch_places[label])
        return nearest_member(base, places, classes, label, place, args.pin_weight)

    def nearness(label, place):
        key = (label, place)
        if key not in cache:
            cache[key] = member(label, place)[1]
        return cache[key]

    used = set()
    patch_words = {}                   # patch net -> word
    operations = []
    gate_count = 0
    for name in changed:
        target = new.register_data(name)
        old_data = base.registers[name]
        register_place = places[name][:2]
        say("")
        say("register %s, data pin net %s at (%.1f, %.1f)" % (name, old_data, *register_place))

        # candidate inputs: the old cone, nets equal to the new cone's, and
        # their complements, one net a function
        pool_nets = cone(base, cells, old_data, 6)
        for net in cone(new, cells, new.registers[name], 8):
            word = new.net_value(net)
            for candidate in classes.get(word, []) + classes.get(mask ^ word, []):
                pool_nets.append(candidate)
        words = {}
        for net in pool_nets:
            word = base.net_value(net)
            if word in (0, mask):
                continue
            words.setdefault(word, net)
        for word in list(words):
            if mask ^ word in classes and mask ^ word not in words:
                words[mask ^ word] = classes[mask ^ word][0]
        for net, word in patch_words.items():
            words.setdefault(word, net)
        pool = [(net, word) for word, net in words.items()]
        old_word = base.net_value(old_data)

        # smallest support, then the circuit whose spares lie nearest
        best = None
        for size in range(1, args.max_support + 1):
            candidates = []
            if size < 4:
                combos = itertools.combinations(pool, size)
            else:
                rest = [item for item in pool if item[0] != old_data]
                combos = (((old_data, old_word),) + other for other in itertools.combinations(rest, size - 1))
            for support in combos:
                found = decompose(target, [word for _, word in support], mask)
                if found is not None:
                    candidates.append((support, found))
            for support, (care, table) in candidates[:40]:
                k = len(support)
                signals = [(net, variable_table(index, k)) for index, (net, _) in enumerate(support)]
                for circuit in synthesize(signals, table, care, gates, args.max_gates, k):
                    placed = place_circuit(circuit, spares, used, places, register_place, nearness)
                    if placed is None:
                        continue
                    cost = placed[0] + sum(args.gate_weight + len(gate.inputs) for gate, _ in circuit)
                    if best is None or cost < best[0]:
                        best = (cost, support, care, table, circuit, placed[1], placed[2])
            if best is not None:
                break
        if best is None:
            say("eco: no patch of at most %d spare gates on at most %d nets for %s"
                % (args.max_gates, args.max_support, name))
            write_report(args.report, report)
            sys.exit(1)
        _, support, care, table, circuit, chosen, loads = best
        used.update(chosen.values())
        outputs = {}
        say("  inputs: %s" % ", ".join(net for net, _ in support))
        say("  table %s on rows %s" % (format(table, "0%db" % (1 << len(support))),
                                       format(care, "0%db" % (1 << len(support)))))

        # nets and pins
        for index in range(len(circuit)):
            gate, inputs = circuit[index]
            spare = chosen[index]
            if index == len(circuit) - 1:
                net = "%s%s" % (args.net_prefix, re.sub(r"[^A-Za-z0-9]+", "_", name.split("$")[0]).strip("_"))
            else:
                net = "%snode_%d" % (args.net_prefix, gate_count + index)
            outputs[index] = net
        gate_count += len(circuit)
        for index in range(len(circuit)):
            gate, inputs = circuit[index]
            spare = chosen[index]
            place = places[spare][:2]
            operations.append(("net", outputs[index]))
            operations.append(("connect", spare, gate.output, outputs[index]))
            joined = []
            for pin, label in zip(gate.inputs, inputs):
                if label.startswith("@"):
                    net = outputs[int(label[1:])]
                else:
                    net = member(label, place)[0]
                operations.append(("connect", spare, pin, net))
                joined.append("%s=%s" % (pin, net))
            reach = max([distance(place, point) for point in loads.get(index, [])] + [0.0])
            say("  %-22s %-22s at (%6.1f, %6.1f)  output %s, load %.1f um, inputs %s"
                % (gate.master, spare, place[0], place[1], outputs[index], reach, " ".join(joined)))
            word_inputs = []
            for label in inputs:
                if label.startswith("@"):
                    word_inputs.append(patch_words[outputs[int(label[1:])]])
                elif label in patch_words:
                    word_inputs.append(patch_words[label])
                else:
                    word_inputs.append(base.net_value(label))
            patch_words[outputs[index]] = gate.function(mask, *word_inputs) & mask
            patch_places[outputs[index]] = place
        operations.append(("connect", name, "D", outputs[len(circuit) - 1]))
        if patch_words[outputs[len(circuit) - 1]] != target:
            say("eco: the patch for %s differs from the new netlist on the random patterns" % name)
            write_report(args.report, report)
            sys.exit(1)

    # DEAD GATES
    # A start gate that loses its last load stays in place with its inputs
    # tied and becomes a spare.
    still_loaded = set()
    for operation in operations:
        if operation[0] == "connect":
            still_loaded.add(operation[3])
    freed = []
    for name in changed:
        old_data = base.registers[name]
        others = [load for load in base.loads.get(old_data, []) if load[0].name != name]
        if not others and old_data not in still_loaded:
            source = base.driver.get(old_data)
            if source is not None and not isinstance(source[0], str):
                freed.append(source[0].name)
    for instance in freed:
        operations.append(("free", instance))

    say("")
    say("spares used: %d" % len(used))
    for master in sorted(spares):
        left = [spare for spare in spares[master] if spare not in used]
        say("  %-22s used %d, left %d" % (master, len(spares[master]) - len(left), len(left)))
    say("start gates freed: %s" % (", ".join(freed) or "none"))
    say("eco: %.0f s" % (time.time() - started))

    with open(args.ops, "w") as handle:
        handle.write("# written by flow/lib/eco_patch.py: net NAME | connect INSTANCE PIN NET | free INSTANCE\n")
        for operation in operations:
            handle.write(" ".join("{%s}" % item for item in operation) + "\n")
    write_report(args.report, report)


def place_circuit(circuit, spares, used, places, register_place, nearness):
    """Spares for a circuit, from the register back, each the free one of its
    type nearest the pins that it joins. Returns (um, spares, loads) or None."""
    taken = set(used)
    loads = {len(circuit) - 1: [register_place]}
    chosen = {}
    total = 0.0
    for index in range(len(circuit) - 1, -1, -1):
        gate, inputs = circuit[index]
        free = [spare for spare in spares[gate.master] if spare not in taken]
        if not free:
            return None

        def cost(spare):
            place = places[spare][:2]
            value = sum(distance(place, point) for point in loads.get(index, []))
            for label in inputs:
                if not label.startswith("@"):
                    value += nearness(label, place)
            return value
        spare = min(free, key=cost)
        total += cost(spare)
        taken.add(spare)
        chosen[index] = spare
        for label in inputs:
            if label.startswith("@"):
                loads.setdefault(int(label[1:]), []).append(places[spare][:2])
    return total, chosen, loads


def nearest_member(simulation, places, classes, net, place, pin_weight):
    """The net of the same function whose pins lie nearest the place."""
    word = simulation.net_value(net)
    best = (net, math.inf)
    for member in classes.get(word, [net]):
        pins = [places[pin][:2] for pin in net_pins(simulation, member) if pin in places]
        if not pins:
            continue
        cost = min(distance(place, point) for point in pins) + pin_weight * len(pins)
        if cost < best[1]:
            best = (member, cost)
    return best


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
