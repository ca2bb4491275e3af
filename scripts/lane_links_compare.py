#!/usr/bin/env python3
"""Link slacks of each lane placement, the lane's timing model against its routed netlist."""
import argparse
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}: unreadable line: {line.rstrip()}")
            lane, group, setup, hold = fields
            try:
                rows[(lane, group)] = (float(setup), float(hold))
            except ValueError:
                sys.exit(f"{path}: no timed path through {lane}/{group}")
    if not rows:
        sys.exit(f"{path}: no link slacks")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="ps between the two views")
    args = parser.parse_args()
    model = read(args.model)
    flat = read(args.flat)
    if model.keys() != flat.keys():
        sys.exit("the two views time different pin groups")
    print(f"{'corner':6} {'lane':8} {'pins':11} {'model setup':>11} {'flat setup':>10} {'model hold':>10} {'flat hold':>9}")
    worst = 0.0
    for lane, group in sorted(model):
        model_setup, model_hold = model[(lane, group)]
        flat_setup, flat_hold = flat[(lane, group)]
        worst = max(worst, abs(flat_setup - model_setup), abs(flat_hold - model_hold))
        print(f"{args.corner:6} {lane:8} {group:11} {model_setup:11.1f} {flat_setup:10.1f} {model_hold:10.1f} {flat_hold:9.1f}")
    print(f"largest difference {worst:.1f} ps")
    if worst > args.limit:
        sys.exit(f"the lane's model and its netlist differ by {worst:.1f} ps, over {args.limit:.0f} ps")


if __name__ == "__main__":
    main()
