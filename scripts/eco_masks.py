#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA_LAYERS = re.compile(r"^(?:VIA|via)(\d)_?(\d)")


def wiring(path, section):
    """Every wire, via and patch of a DEF section, by net and mask layer."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^%s\s+\d+\s*;" % section, text, flags=re.M)
    if not start:
        raise SystemExit("eco masks: no %s section in %s" % (section, path))
    body = text[start.end():text.index("END %s" % section, start.end())]
    shapes = collections.defaultdict(set)
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        net = statement.split()[1]
        for path_text in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\sNEW\s", statement)[1:]:
            words = path_text.split()
            layer = words[0]
            rest = path_text[len(layer):]
            rest = re.split(r"\s\+\s", rest)[0]
            previous = None
            tokens = re.findall(r"\([^)]*\)|\S+", rest)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                index += 1
                if token.startswith("("):
                    match = POINT.match(token)
                    x, y = match.group(1), match.group(2)
                    if previous is not None:
                        x = previous[0] if x == "*" else x
                        y = previous[1] if y == "*" else y
                        shapes[layer].add((net, "wire", previous, (x, y)))
                    previous = (x, y)
                elif token == "RECT":
                    shapes[layer].add((net, "rect", previous, tokens[index]))
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 1
                elif token in ("TAPER", "VIRTUAL"):
                    continue
                elif re.match(r"^-?\d+$", token):
                    continue
                else:
                    # a via draws its cut and both metals
                    match = VIA_LAYERS.match(token)
                    if not match:
                        raise SystemExit("eco masks: cannot tell the layers of via %s" % token)
                    lower, upper = match.group(1), match.group(2)
                    for mask in ("M" + lower, "V" + lower, "M" + upper):
                        shapes[mask].add((net, "via", previous, token))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="mask layers whose shapes differ between two routed DEFs")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    changed = {}
    for section in ("NETS", "SPECIALNETS"):
        before = wiring(args.start, section)
        after = wiring(args.final, section)
        for layer in sorted(set(before) | set(after)):
            removed = before.get(layer, set()) - after.get(layer, set())
            added = after.get(layer, set()) - before.get(layer, set())
            if removed or added:
                entry = changed.setdefault(layer, [0, 0, set()])
                entry[0] += len(removed)
                entry[1] += len(added)
                entry[2].update(item[0] for item in removed | added)

    def order(layer):
        match = re.match(r"([MV])(\d+)", layer)
        return (int(match.group(2)), match.group(1) == "V") if match else (99, layer)
    print("mask layers changed: %s" % (" ".join(sorted(changed, key=order)) or "none"))
    print("%-6s %8s %8s %6s  nets" % ("layer", "removed", "added", "nets"))
    for layer in sorted(changed, key=order):
        removed, added, nets = changed[layer]
        names = sorted(nets)
        print("%-6s %8d %8d %6d  %s%s" % (layer, removed, added, len(nets), " ".join(names[:8]),
                                           " ..." if len(names) > 8 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
