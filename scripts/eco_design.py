#!/usr/bin/env python3
import argparse
import filecmp
import json
import os


def relocate(path, copy):
    """The copy's path where the patch changed the file, else the original."""
    moved = os.path.join(copy, path)
    if os.path.isdir(path):
        return moved
    if os.path.exists(moved) and not filecmp.cmp(path, moved, shallow=False):
        return moved
    if os.path.exists(moved) and not os.path.exists(path):
        return moved
    return path


def main():
    parser = argparse.ArgumentParser(description="design description of a patched copy of the sources")
    parser.add_argument("--design", required=True, help="the frozen design description")
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, args.design)) as handle:
        design = json.load(handle)
    design["files"] = [relocate(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.copy) for path in bench["files"]]
    bench["data"] = [relocate(path, args.copy) for path in bench["data"]]
    # The bench reads its cases from tests/cases unless told otherwise
    cases = relocate("tests/cases", args.copy)
    if cases != "tests/cases":
        bench["plusargs"] = ["%s +case_root=%s" % (run, cases) for run in bench["plusargs"]]
    design["model"] = relocate(design["model"], args.copy)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    changed = [path for path in design["files"] + bench["files"] if path.startswith(args.copy)]
    print("eco sources: %s" % (", ".join(changed) or "no file changed"))


if __name__ == "__main__":
    main()
