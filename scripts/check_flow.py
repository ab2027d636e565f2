#!/usr/bin/env python3
"""Hold a level's last flow stage to non-negative slack and a clean router run, unless signoff/pending lists the miss.

The last stage is the first of these whose slack report exists: the top's hold ECO (eco_after.txt, with
eco_drc.rpt), routing (route_slack.txt, route_drc.rpt), the clock tree and placement."""

import pathlib
import re
import sys

# stage: slack report and router report
STAGES = {
    "eco": ("eco_after.txt", "eco_drc.rpt"),
    "route": ("route_slack.txt", "route_drc.rpt"),
    "cts": ("cts_slack.txt", None),
    "place": ("place_slack.txt", None),
}


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def read_slack(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(worst slack max|worst slack min|wns max|tns max)\s+(-?[0-9.]+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    if len(sys.argv) != 3:
        print("usage: check_flow.py LEVEL RESULTS")
        return 2
    level, results = sys.argv[1], pathlib.Path(sys.argv[2])
    pending = pending_keys(pathlib.Path("signoff/pending"))
    stage = next((name for name, (slack, _) in STAGES.items() if (results / slack).exists()), None)
    if stage is None:
        print(f"FAIL {level}: no slack report of any stage in {results}")
        return 1
    slack_report, drc_report = STAGES[stage]
    figures = read_slack(results / slack_report)
    misses = []

    setup = figures.get("worst slack max")
    if setup is None:
        misses.append(("setup", "no setup figure"))
    elif setup < 0:
        misses.append(("setup", f"worst setup slack {setup} ps after {stage}"))

    # hold means something only once the clock tree is built
    if stage in ("cts", "route", "eco"):
        hold = figures.get("worst slack min")
        if hold is None:
            misses.append(("hold", "no hold figure"))
        elif hold < 0:
            misses.append(("hold", f"worst hold slack {hold} ps after {stage}"))

    if drc_report is not None:
        drc = results / drc_report
        if not drc.exists():
            misses.append(("drc", "no router violation report"))
        else:
            markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
            if markers:
                misses.append(("drc", f"{markers} router violations"))

    status = 0
    for item, text in misses:
        key = f"flow/{level}/{item}"
        if key in pending:
            print(f"open {key}: {text} (listed in signoff/pending)")
        else:
            print(f"FAIL {key}: {text}")
            status = 1
    print(f"{level}: last stage {stage}, setup {setup} ps" + ("" if status else ", nothing unlisted"))
    return status


if __name__ == "__main__":
    sys.exit(main())
