#!/usr/bin/env python3
"""Writes or checks the ECO configuration's list of removed 1.0 cells against the ECO's own record."""
import argparse
import pathlib
import re
import sys

BEGIN = "# removed cells, written by scripts/eco_except.py from the ECO's eco_changes.txt"
END = "# end of removed cells"


def removed_cells(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"removed: (\S+)$", line)
        if match:
            names.append(match.group(1))
    count = re.search(r"^cells removed: (\d+)$", pathlib.Path(path).read_text(), re.M)
    if count is None or int(count.group(1)) != len(names):
        sys.exit("%s: the removed count and the list of removed cells disagree" % path)
    return sorted(names)


def block(names):
    lines = ["  " + BEGIN]
    lines += ['  "%s",' % name.replace("\\", "\\\\") for name in names]
    lines += ["  " + END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()

    names = removed_cells(args.changes)
    text = args.config.read_text()
    pattern = re.compile(r"  " + re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit("%s holds no list of removed cells" % args.config)
    wanted = pattern.sub(lambda match: block(names), text)
    if args.check:
        if wanted != text:
            sys.exit("FAIL: %s does not list the %d cells that the ECO removed; run scripts/eco_except.py"
                     % (args.config, len(names)))
        print("PASS: %s lists the %d cells that the ECO removed" % (args.config, len(names)))
        return
    args.config.write_text(wanted)
    print("wrote %d removed cells into %s" % (len(names), args.config))


if __name__ == "__main__":
    main()
