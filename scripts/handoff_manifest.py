#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each file's size, SHA-256, source and generator.

Every listed file must be present, non-empty and equal to the build file it was copied from, and the folder
may hold no other file. The manifest is written only when all of that holds.
"""

import argparse
import hashlib
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"
CHECKSUMS = "SHA256SUMS"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--commit", required=True, help="commit of the checkout that built the set")
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "GENERATOR"),
                        help="a file of the set, the build file it is a copy of, and what wrote that file")
    arguments = parser.parse_args()

    errors = []
    if not arguments.commit.strip():
        errors.append("no commit given")
    if not arguments.file:
        errors.append("no files listed")
    if not arguments.folder.is_dir():
        raise SystemExit(f"FAIL: no folder {arguments.folder}")

    names = [name for name, _, _ in arguments.file]
    for name in sorted({name for name in names if names.count(name) > 1}):
        errors.append(f"{name}: listed more than once")

    rows = []
    for name, source, generator in arguments.file:
        path = arguments.folder / name
        if not path.is_file():
            errors.append(f"{name}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            errors.append(f"{name}: empty")
            continue
        if not Path(source).is_file():
            errors.append(f"{name}: source {source} missing")
            continue
        sha = digest(path)
        if Path(source).stat().st_size != size or digest(source) != sha:
            errors.append(f"{name}: differs from its source {source}")
            continue
        rows.append((name, size, sha, source, generator))

    extra = sorted(path.name for path in arguments.folder.iterdir()
                   if path.name not in names and path.name not in (MANIFEST, CHECKSUMS))
    errors.extend(f"{name}: not in the list" for name in extra)

    if errors:
        # a manifest left from an earlier set would vouch for files it never saw
        for stale in (MANIFEST, CHECKSUMS):
            (arguments.folder / stale).unlink(missing_ok=True)
        for error in errors:
            print(f"FAIL: {error}")
        print(f"FAIL: {len(errors)} problems, no manifest written")
        return 1

    with open(arguments.folder / MANIFEST, "w") as manifest:
        manifest.write(f"# written by scripts/handoff_manifest.py, commit {arguments.commit}\n")
        manifest.write("file\tbytes\tsha256\tsource\tgenerator\n")
        for row in rows:
            manifest.write("\t".join(str(field) for field in row) + "\n")
    with open(arguments.folder / CHECKSUMS, "w") as checksums:
        for name, _, sha, _, _ in rows:
            checksums.write(f"{sha}  {name}\n")
    print(f"PASS: {len(rows)} files in {arguments.folder / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
