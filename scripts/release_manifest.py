#!/usr/bin/env python3
"""Write the release record of a build: commit, verdicts, checks and views."""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

LEVELS = ("fdt_lane", "fdt_top")
# The routed top from which a later metal-only change starts, and the lane
# views that it was placed with
START_FILES = ("build/fdt_top/6_final/final.def", "build/fdt_top/6_final/final.v",
               "build/fdt_lane/abstract/fdt_lane.lef",
               *(f"build/fdt_lane/abstract/fdt_lane_{corner}.{kind}" for corner in ("SS", "TT", "FF")
                 for kind in ("lib", "latency")))


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.strip()


def level_lines(signoff_dir, name, failures):
    report_path = signoff_dir / name / "report.json"
    if not report_path.is_file():
        failures.append(f"{name}: no sign-off report at {report_path}")
        return [f"{name}: no report"]
    report = json.loads(report_path.read_text())
    verdict = report.get("verdict")
    release = report.get("release")
    checks = report.get("checks")
    if verdict is None or release is None or checks is None:
        failures.append(f"{name}: report.json lacks verdict, release or checks")
        return [f"{name}: unreadable report"]
    if not isinstance(checks, dict):
        checks = {check.get("name", str(index)): check for index, check in enumerate(checks)}
    states = {}
    for check_name, check in checks.items():
        state = check.get("status", check.get("verdict", "?")) if isinstance(check, dict) else str(check)
        states.setdefault(str(state), []).append(check_name)
    if verdict != "PASS":
        failures.append(f"{name}: verdict {verdict}")
    if not release:
        failures.append(f"{name}: not a release run")
    lines = [f"{name}: SIGNOFF {verdict}, release bars {'yes' if release else 'no'}, sign-off {report.get('version')}"]
    for state in sorted(states):
        lines.append(f"  {state}: {', '.join(sorted(states[state]))}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--run", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--flow-status", required=True)
    parser.add_argument("--check-views", required=True)
    parser.add_argument("--start", nargs="+", default=list(START_FILES))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), help="sign-off names of the levels")
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    views.mkdir(parents=True, exist_ok=True)
    failures = []
    lines = [f"release record of run {args.run}"]

    commit = git("rev-parse", "HEAD")
    if commit is None:
        failures.append("no git commit")
        commit = "unknown"
    changes = git("status", "--porcelain", "--untracked-files=no")
    lines.append(f"commit {commit}{' with uncommitted changes' if changes else ''}")
    if changes:
        failures.append("the checkout has uncommitted changes")
    lines.append(f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC, THREADS={args.threads}")
    lines.append("")

    lines.append("sign-off, release bars")
    for name in args.levels:
        lines.extend(level_lines(pathlib.Path(args.signoff), name, failures))
    lines.append("")

    flow_status = pathlib.Path(args.flow_status).read_text().strip() if pathlib.Path(args.flow_status).is_file() else ""
    if flow_status == "":
        failures.append("no status of the sign-off flow")
        flow_status = "unknown"
    elif flow_status != "0":
        failures.append(f"the sign-off flow exited {flow_status}")
    lines.append(f"sign-off flow with the project's scripts: exit {flow_status}")
    lines.append("")

    check_path = pathlib.Path(args.check_views)
    if not check_path.is_file() or check_path.stat().st_size == 0:
        failures.append("no output of check-views")
    else:
        text = check_path.read_text()
        if "checks passed" not in text or "CHECK FAILED" in text:
            failures.append("check-views did not pass")
        lines.append("views timed at the top's ports (check-views)")
        lines.extend("  " + line for line in text.splitlines() if line.strip() and not line.startswith("make"))
    lines.append("")

    manifest = views / "MANIFEST.txt"
    if not manifest.is_file() or manifest.stat().st_size == 0:
        failures.append("no MANIFEST.txt of the views")
    else:
        lines.append("views (bytes, SHA-256, file)")
        lines.extend("  " + line for line in manifest.read_text().splitlines())
    lines.append("")

    # In sha256sum's format, so that a later build can be checked against it
    start_lines = []
    for path in map(pathlib.Path, args.start):
        if not path.is_file():
            failures.append(f"no start file {path}")
            continue
        start_lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    (views / "START.sha256").write_text("".join(line + "\n" for line in start_lines))
    lines.append("start database of a later change (SHA-256, file; also START.sha256)")
    lines.extend("  " + line for line in start_lines)
    lines.append("")

    lines.append("result: " + ("release passes" if not failures else "release fails"))
    lines.extend(f"  {failure}" for failure in failures)
    (views / "RELEASE.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
