#!/usr/bin/env python3
"""Port slacks of the top's hand-off views against flat timing, per corner."""

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(?:port +)?([a-z_]+) +(input|output) +(\d+) +(\S+) +(\S+)\s*$")


def read_rows(path, prefix):
    rows = {}
    for line in path.read_text().splitlines():
        if prefix and not line.startswith("port "):
            continue
        if not prefix and (line.startswith("port ") or line.startswith("group ")):
            continue
        match = ROW.match(line.replace("no arc", "no_arc"))
        if match:
            group, direction, count, setup, hold = match.groups()
            rows[(group, direction)] = (int(count), setup, hold)
    return rows


def difference(model, flat):
    try:
        return f"{float(model) - float(flat):+.1f}"
    except ValueError:
        return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views-work", default="build/views_work")
    parser.add_argument("--flat", default="build/fdt_top/flat/func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance-ps", type=float, default=None,
                        help="largest amount by which a view may be more optimistic than flat timing")
    parser.add_argument("--near-ps", type=float, default=None,
                        help="apply the tolerance only where flat slack is under this")
    args = parser.parse_args()

    failures = []
    for corner in args.corners:
        views_log = pathlib.Path(args.views_work) / f"check_{corner}.log"
        flat_report = pathlib.Path(args.flat) / corner / "flat.rpt"
        missing = [str(path) for path in (views_log, flat_report) if not path.is_file()]
        if missing:
            failures.extend(f"{corner}: {path} is missing" for path in missing)
            continue
        views = read_rows(views_log, prefix=False)
        flat = read_rows(flat_report, prefix=True)
        if not views or not flat:
            failures.append(f"{corner}: no port rows in {views_log if not views else flat_report}")
            continue
        optimism = 0.0
        print(f"func {corner}: worst slack at the top's ports (ps), views then flat")
        print(f"{'group':16} {'direction':9} {'ports':>5} {'setup':>8} {'flat':>8} {'diff':>7} {'hold':>8} {'flat':>8} {'diff':>7}")
        for key in sorted(set(views) | set(flat)):
            if key in views and views[key][1:] == ("no_arc", "no_arc") and key in flat:
                print(f"{key[0]:16} {key[1]:9} {views[key][0]:5d} {'no arc':>8} {flat[key][1]:>8} {'-':>7} {'no arc':>8} {flat[key][2]:>8} {'-':>7}")
                continue
            if key not in views or key not in flat:
                failures.append(f"{corner}: {key[0]} {key[1]} is only in the {'flat report' if key not in views else 'views check'}")
                continue
            count, view_setup, view_hold = views[key]
            flat_count, flat_setup, flat_hold = flat[key]
            if count != flat_count:
                failures.append(f"{corner}: {key[0]} {key[1]} has {count} ports in the views and {flat_count} flat")
            cells = []
            for model, measured, side in ((view_setup, flat_setup, "setup"), (view_hold, flat_hold, "hold")):
                cells.extend([model, measured, difference(model, measured)])
                both_numbers = difference(model, measured) != "-"
                if both_numbers and float(model) >= 0 > float(measured):
                    failures.append(f"{corner}: {key[0]} {key[1]} {side} meets in the views and misses flat by {measured} ps")
                elif (both_numbers and args.tolerance_ps is not None
                      and float(model) - float(measured) > args.tolerance_ps
                      and (args.near_ps is None or float(measured) < args.near_ps)):
                    failures.append(f"{corner}: {key[0]} {key[1]} {side} is {float(model) - float(measured):.1f} ps "
                                    f"more optimistic in the views, where {measured} ps are left flat")
                if both_numbers:
                    optimism = max(optimism, float(model) - float(measured))
                elif not both_numbers and model != measured and "n/a" not in (model, measured) and "no arc" not in (model,):
                    failures.append(f"{corner}: {key[0]} {key[1]} {side} is {model} in the views and {measured} flat")
            print(f"{key[0]:16} {key[1]:9} {count:5d} " + " ".join(f"{cell:>8}" if index % 3 != 2 else f"{cell:>7}" for index, cell in enumerate(cells)))
        print(f"largest optimism of the views at {corner}: {optimism:.1f} ps")
        print()
    if failures:
        print("CHECK FAILED")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("views against flat timing: checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
