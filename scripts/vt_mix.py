#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

FLAVOURS = [("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"), ("_ASAP7_75t_SL", "SLVT")]
COLUMNS = ["LVT", "RVT", "SLVT", "other"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return "other"


def verilog_cells(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;].*?;(.*?)\bendmodule\b", text, flags=re.S):
        counts = Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
        modules[name] = counts
    if not modules:
        raise ValueError("no module found")
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")

    # Flatten the hierarchy, so a module counts once for every instance.
    def expand(name, depth=0):
        if depth > 64:
            raise ValueError(f"recursive hierarchy at {name}")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in expand(cell, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return expand(tops[0])


def def_cells(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M))
    if sum(cells.values()) != int(section.group(1)):
        raise ValueError(f"read {sum(cells.values())} components of {section.group(1)}")
    return cells


def odb_cells(path):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        listing = Path(folder) / "masters.txt"
        script.write_text(
            f"read_db {{{path}}}\n"
            f"set out [open {{{listing}}} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] { puts $out [[$inst getMaster] getName] }\n"
            "close $out\n"
        )
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not listing.exists():
            raise ValueError(f"openroad could not read the database: {result.stderr.strip()[-300:]}")
        return Counter(listing.read_text().split())


def read_cells(path):
    if not path.is_file():
        raise ValueError("no such file")
    if path.suffix == ".odb":
        return odb_cells(path)
    if path.suffix == ".def":
        return def_cells(path)
    return verilog_cells(path)


def main():
    parser = argparse.ArgumentParser(description="Vt mix of each level; exits 1 on any SLVT instance.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE",
                        help="a level's name and its netlist (.v), DEF (.def) or database (.odb)")
    parser.add_argument("--report", type=Path, help="also write the table to this file")
    arguments = parser.parse_args()

    lines = [f"{'level':<12}" + "".join(f"{column:>9}" for column in COLUMNS) + f"{'total':>9}{'LVT %':>8}{'RVT %':>8}"]
    slvt = []
    for entry in arguments.levels:
        level, separator, name = entry.partition("=")
        if not separator:
            parser.error(f"{entry}: expected LEVEL=FILE")
        try:
            cells = read_cells(Path(name))
        except (OSError, ValueError, subprocess.SubprocessError) as error:
            print(f"vt_mix: {level}: cannot read {name}: {error}", file=sys.stderr)
            return 2
        mix = Counter()
        for cell, count in cells.items():
            mix[flavour(cell)] += count
        total = sum(mix.values())
        if total == 0:
            print(f"vt_mix: {level}: {name} has no instances", file=sys.stderr)
            return 2
        standard = mix["LVT"] + mix["RVT"] + mix["SLVT"]
        share = [100.0 * mix[column] / standard if standard else 0.0 for column in ("LVT", "RVT")]
        lines.append(f"{level:<12}" + "".join(f"{mix[column]:>9}" for column in COLUMNS)
                     + f"{total:>9}{share[0]:>8.1f}{share[1]:>8.1f}")
        slvt += [f"{level}: {count} x {cell}" for cell, count in sorted(cells.items()) if flavour(cell) == "SLVT"]

    table = "\n".join(lines) + "\n"
    print(table, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(table)
    if slvt:
        print("vt_mix: FAIL, SLVT instances found:", file=sys.stderr)
        for line in slvt:
            print(f"  {line}", file=sys.stderr)
        return 1
    print("vt_mix: no SLVT instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
