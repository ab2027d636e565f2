#!/usr/bin/env python3
"""Copy a flat gate netlist with some ports of its top module turned into plain wires.

usage: remove_ports.py NETLIST OUT TOP PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # each removed port is declared once, as input, output or inout, and becomes a wire
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+wire)?(\s*\[[^\]]*\])?\s+"
                                 + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(4) or ''} {port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} declarations of {port} in {top}")

    # a removed output that had its own wire declaration is now declared twice
    for port in ports:
        wire = re.compile(r"^\s*wire(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;\n", re.M)
        matches = list(wire.finditer(body))
        for match in reversed(matches[1:]):
            body = body[:match.start()] + body[match.end():]

    out = (text[:header.start()] + f"module {top}({', '.join(kept)});" + body + text[body_end:])
    with open(target, "w") as handle:
        handle.write(out)


if __name__ == "__main__":
    main()
