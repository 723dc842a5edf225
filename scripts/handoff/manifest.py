#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

KINDS = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".v": "Verilog", ".spef": "SPEF", ".sdc": "SDC"}
QUALIFIERS = {"ss": "SS", "tt": "TT", "ff": "FF", "func": "func", "shift": "shift", "physical": "with physical cells"}


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off manifest.")
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN", required=True)
    parser.add_argument("--commit", action="append", default=[], metavar="LEVEL=COMMIT", required=True)
    parser.add_argument("--root", type=Path, required=True, help="the hand-off folder; paths are listed from it")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    runs = dict(entry.split("=", 1) for entry in arguments.run)
    commits = dict(entry.split("=", 1) for entry in arguments.commit)
    if set(commits) != set(runs):
        print(f"manifest: runs given for {sorted(runs)} but commits for {sorted(commits)}", file=sys.stderr)
        return 1
    for level, commit in commits.items():
        if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
            print(f"manifest: commit '{commit}' of {level} is not a commit id", file=sys.stderr)
            return 1

    rows = []
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: {path} is missing or empty", file=sys.stderr)
            return 1
        match = re.fullmatch(r"(ccu_\w+?)(?:_(ss|tt|ff|func|shift|physical))?(\.\w+)", path.name)
        if not match or match.group(3) not in KINDS or match.group(1) not in runs:
            print(f"manifest: {path.name} does not name a level, view and corner or mode", file=sys.stderr)
            return 1
        level, qualifier, suffix = match.groups()
        rows.append([str(path.relative_to(arguments.root)), KINDS[suffix], level,
                     QUALIFIERS.get(qualifier, "-"), f"make handoff-{level}", runs[level], commits[level], checksum(path)])

    header = ["file", "view", "level", "corner or mode", "target", "run", "commit", "sha256"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = ["# Written by scripts/handoff/manifest.py from the files below; do not edit."]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
