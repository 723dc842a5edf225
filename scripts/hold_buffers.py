#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = {
    "scan_between": "scan hop between branches",
    "scan_within": "scan hop within a branch",
    "functional": "functional",
    "bank": "bank pins",
    "sram": "SRAM pins",
    "port": "output ports",
    "unloaded": "no load",
}
MODES = ["shift", "func", "both", "none"]
BUFFER_LINE = re.compile(r"^buffer (hold\d+) (shift|func|both|none) (\S+) (\d+) (\S+) (\S+) (\S+)$")
LOGGED = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$")
PAIRS_SHOWN = 8


def read_list(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("database "):
        raise ValueError(f"{path} does not start with its database line")
    if not re.fullmatch(r"end \d+", lines[-1]):
        raise ValueError(f"{path} has no end line, so the session stopped")
    buffers = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = BUFFER_LINE.match(line)
        if not match or any(part not in KINDS for part in match[3].split("+")):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        buffers[match[1]] = (match[2], match[3], match[6], match[7])
    if int(lines[-1].split()[1]) != len(buffers):
        raise ValueError(f"{path} lists {len(buffers)} buffers, but its end line says {lines[-1].split()[1]}")
    return buffers


def read_log(path):
    lines = path.read_text().splitlines()
    if not any(line.startswith("Design area ") for line in lines):
        raise ValueError(f"{path} has no design area line, so the stage did not finish")
    return sum(int(match[1]) for match in map(LOGGED.match, lines) if match)


def kind_order(kind):
    return [list(KINDS).index(part) for part in kind.split("+")]


def branch_group(branch):
    kind, colon, name = branch.partition(":")
    name = re.sub(r"\[\d+\]", "[*]", name)
    if not colon:
        # A clock gate, grouped by the RTL instance of its wrapper
        return re.sub(r"\.[^.]*$", "", re.sub(r"\[\d+\]", "[*]", branch))
    return {"free": f"free tree ({name})", "port": f"port {name}", "block": f"inside {name}"}.get(kind, f"{kind} {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("stages", nargs="+", help="STAGE=LIST,LOG")
    args = parser.parse_args()

    stages = []
    failures = []
    for entry in args.stages:
        stage, _, files = entry.partition("=")
        listing, _, log = files.partition(",")
        try:
            stages.append((stage, read_list(Path(listing)), read_log(Path(log))))
        except (OSError, ValueError) as error:
            failures.append(f"{stage}: {error}")

    out = ["Hold buffers of ccu_top by stage (hold<N> instances of repair_timing -hold)", ""]
    out.append(f"{'stage':10} {'present':>8} {'new':>6} {'taken back':>11} {'after last':>11} {'logged':>7}")
    previous = set()
    for stage, buffers, logged in stages:
        new = set(buffers) - previous
        # A buffer that cost setup is taken back, which leaves a gap in the
        # numbers, and the resizer then starts its count again, so the log
        # gives only the buffers numbered after the last gap.
        numbers = sorted(int(name[4:]) for name in new)
        gaps = [index for index in range(1, len(numbers)) if numbers[index] != numbers[index - 1] + 1]
        taken_back = numbers[-1] - numbers[0] + 1 - len(numbers) if numbers else 0
        after_last = len(numbers) - (gaps[-1] if gaps else 0)
        out.append(f"{stage:10} {len(buffers):8d} {len(new):6d} {taken_back:11d} {after_last:11d} {logged:7d}")
        if len(new) < logged:
            failures.append(f"{stage}: {len(new)} new hold buffers, but the log says {logged} were inserted")
        previous = set(buffers)

    for stage, buffers, _ in stages:
        counts = Counter((mode, kind) for mode, kind, _, _ in buffers.values())
        modes = [mode for mode in MODES if mode != "none" or counts[("none", "unloaded")]]
        out += ["", f"{stage}: {len(buffers)} hold buffers by mode and by the endpoints that they feed", ""]
        out.append(f"{'kind':52}" + "".join(f"{mode:>7}" for mode in modes) + f"{'total':>7}")
        for kind in sorted({kind for _, kind in counts}, key=kind_order):
            row = [counts[(mode, kind)] for mode in modes]
            name = " + ".join(KINDS[part] for part in kind.split("+"))
            out.append(f"{name:52}" + "".join(f"{count:7d}" for count in row) + f"{sum(row):7d}")
        totals = [sum(count for (mode, _), count in counts.items() if mode == column) for column in modes]
        out.append(f"{'all':52}" + "".join(f"{count:7d}" for count in totals) + f"{sum(totals):7d}")

        pairs = Counter((branch_group(launch), branch_group(capture))
                        for _, kind, launch, capture in buffers.values() if kind.startswith("scan_between"))
        if pairs:
            out += ["", f"{stage}: scan hops between branches, launching and capturing branch", ""]
            for (launch, capture), count in pairs.most_common(PAIRS_SHOWN):
                out.append(f"{count:7d}  {launch} > {capture}")
            if len(pairs) > PAIRS_SHOWN:
                out.append(f"{sum(pairs.values()) - sum(count for _, count in pairs.most_common(PAIRS_SHOWN)):7d}  other pairs")

    out.append("")
    out += [f"hold-buffers: {failure}" for failure in failures]
    out.append("HOLD BUFFERS FAIL" if failures else "HOLD BUFFERS DONE")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
