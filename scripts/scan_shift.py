#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
CHAIN_LINE = re.compile(r"^scan: chain (\d+) holds (\d+) registers$", re.M)
MODULE_NAME = re.compile(r"^module\s+(\w+)", re.M)


def read(path):
    if not os.path.isfile(path):
        sys.exit("scan shift: no file %s" % path)
    return open(path).read()


def flavour_models(model_dir, out_dir):
    """The kit models name the R flavour only. The L and SL cells behave alike,
    so their modules are copies under the other names, primitives left out."""
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(model_dir, "empty.v"))
    copies = []
    for flavour in ("L", "SL"):
        path = os.path.join(out_dir, "cells_%s.v" % flavour)
        with open(path, "w") as out:
            for model in files:
                text = open(model).read()
                for match in MODULE.finditer(text):
                    body = match.group(0)
                    out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, body, count=1))
                    out.write("\n\n")
        copies.append(path)
    return files, copies


def chain_lengths(place_log, chains):
    found = {int(chain): int(length) for chain, length in CHAIN_LINE.findall(read(place_log))}
    if sorted(found) != list(range(chains)):
        sys.exit("scan shift: %s names chains %s, expected 0 to %d" % (place_log, sorted(found), chains - 1))
    return [found[chain] for chain in range(chains)]


def chained_cells(text, spare_prefix):
    """Scan registers of the chains. Spare registers are scan cells too, but
    lie on no chain."""
    cells = SCAN_CELL.finditer(text)
    if not spare_prefix:
        return list(cells)
    return [cell for cell in cells if not cell.group(2).lstrip("\\").startswith(spare_prefix)]


def swap_scan_inputs(netlist, out_path, spare_prefix):
    """A copy of the netlist with the scan inputs of two registers exchanged,
    to see the test fail on a broken chain."""
    text = read(netlist)
    cells = chained_cells(text, spare_prefix)
    if len(cells) < 4:
        sys.exit("scan shift: too few scan registers to break a chain")
    first = cells[len(cells) // 3]
    second = cells[2 * len(cells) // 3]
    spans = []
    for cell in (first, second):
        connection = SCAN_INPUT.search(text, cell.end())
        spans.append((connection.start(1), connection.end(1), connection.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = spans
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(out_path, "w") as out:
        out.write(text)
    print("scan shift: SI of %s and %s exchanged in %s" % (first.group(2), second.group(2), out_path))
    return out_path


def checked_lengths(netlist, place_log, chains, spare_prefix=None):
    lengths = chain_lengths(place_log, chains)
    registers = len(chained_cells(read(netlist), spare_prefix))
    if registers != sum(lengths):
        sys.exit("scan shift: %d scan registers in %s, chains hold %d" % (registers, netlist, sum(lengths)))
    return lengths


# A chain of the top runs through the chain of the same number in every placed
# block, so the block's length counts once per instance.
def block_instances(netlist, block_netlist):
    names = MODULE_NAME.findall(read(block_netlist))
    if len(names) != 1:
        sys.exit("scan shift: %s holds %d modules, expected one" % (block_netlist, len(names)))
    instance = re.compile(r"^\s*%s\s+(\S+)\s*\(" % re.escape(names[0]), re.M)
    instances = instance.findall(read(netlist))
    if not instances:
        sys.exit("scan shift: %s places no %s" % (netlist, names[0]))
    print("scan shift: %s placed as %s" % (names[0], " ".join(instances)))
    return len(instances)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--place-log", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-place-log")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--swap", action="store_true")
    parser.add_argument("--spare-prefix", help="names of spare registers, which are on no chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.block_netlist) != bool(args.block_place_log):
        sys.exit("scan shift: --block-netlist needs --block-place-log and the reverse")

    os.makedirs(args.out, exist_ok=True)
    netlist = args.netlist
    if args.swap:
        netlist = swap_scan_inputs(netlist, os.path.join(args.out, "broken_netlist.v"), args.spare_prefix)

    lengths = checked_lengths(netlist, args.place_log, args.chains, args.spare_prefix)
    if args.spare_prefix:
        spares = len(SCAN_CELL.findall(read(netlist))) - sum(lengths)
        print("scan shift: %d spare registers off the chains" % spares)
    netlists = [netlist]

    if args.block_netlist:
        block_lengths = checked_lengths(args.block_netlist, args.block_place_log, args.chains)
        instances = block_instances(netlist, args.block_netlist)
        print("scan shift: own chains %s, block chains %s" % (" ".join(map(str, lengths)),
                                                            " ".join(map(str, block_lengths))))
        lengths = [own + instances * block for own, block in zip(lengths, block_lengths)]
        netlists.insert(0, args.block_netlist)

    kit_files, copies = flavour_models(args.models, args.out)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in kit_files + copies + args.macros + netlists + [args.bench]:
            out.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "plusargs"), "w") as out:
        out.write(" ".join("+length%d=%d" % (chain, length) for chain, length in enumerate(lengths)) + "\n")
    print("scan shift: chains %s, %d registers" % (" ".join(map(str, lengths)), sum(lengths)))


if __name__ == "__main__":
    main()
