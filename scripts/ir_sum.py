#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ["VDD", "VSS"]
ITEM_TEXT = re.compile(r"^(?P<pct>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\), (?P<mv>\d+(?:\.\d+)?) mV at (?P<where>.*)$")


def level_drops(level, path):
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise ValueError(f"{path} cannot be read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON ({error})")
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {level}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: item {name} is not understood: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = {
            "pct": float(match["pct"]),
            "mv": float(match["mv"]),
            "limit": float(match["limit"]),
            "where": match["where"],
            "status": item.get("status", "?"),
        }
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop figure for {', '.join(missing)}")
    return report.get("verdict", "?"), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("levels", nargs="+", help="LEVEL=report.json")
    args = parser.parse_args()

    levels = {}
    failures = []
    for entry in args.levels:
        level, _, path = entry.partition("=")
        try:
            levels[level] = level_drops(level, Path(path))
        except ValueError as error:
            failures.append(str(error))
    if len(levels) != len(args.levels):
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("".join(f"{failure}\n" for failure in failures) + "IR SUM FAIL\n")
        for failure in failures:
            print(f"ir-sum: {failure}", file=sys.stderr)
        print("IR SUM FAIL")
        return 1

    lines = ["Static IR drop summed over the levels, as a share of the supply", ""]
    lines.append(f"{'rail':<6}" + "".join(f"{level:>22}" for level in levels) + f"{'sum':>10}{'limit':>8}  status")
    for rail in RAILS:
        total = sum(drops[rail]["pct"] for _, drops in levels.values())
        cells = "".join(f"{drops[rail]['pct']:>10.3f} % {drops[rail]['mv']:>6.1f} mV" for _, drops in levels.values())
        status = "PASS" if total <= args.limit_pct else "FAIL"
        if status == "FAIL":
            failures.append(f"{rail} drops {total:.3f} % over both levels, above {args.limit_pct} %")
        lines.append(f"{rail:<6}{cells}{total:>8.3f} %{args.limit_pct:>6.1f} %  {status}")
    lines.append("")
    lines.append("Worst point and own limit of each level")
    for level, (verdict, drops) in levels.items():
        for rail in RAILS:
            drop = drops[rail]
            lines.append(f"  {level} {rail}: {drop['pct']:.3f} % against its own {drop['limit']} % ({drop['status']}), at {drop['where']}")
        lines.append(f"  {level} sign-off verdict: {verdict}")
    lines.append("")
    lines.append("IR SUM " + ("FAIL" if failures else "PASS"))
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"ir-sum: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
