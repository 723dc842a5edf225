#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Checks that each session must give, by its corner. The session named by
# --clock-session also measures the clock.
CORNER_CHECKS = {"ss": ["setup_slack"], "ff": ["hold_slack"]}
COMMON_CHECKS = ["inputs", "clock_gate_arcs", "link", "annotation", "clock_coverage"]
CLOCK_CHECKS = ["clk_insertion", "clk_skew"]


def read_session(folder):
    path = folder / "result.txt"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("session "):
        raise ValueError(f"{path} does not start with its session line")
    if lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so the session stopped")
    checks = {}
    figures = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split(" ", 3)
        if len(fields) < 3 or fields[0] not in ("check", "figure"):
            raise ValueError(f"{path} line {number} is not understood: {line}")
        kind, name, status = fields[:3]
        text = fields[3] if len(fields) > 3 else ""
        if kind == "check":
            if status not in ("PASS", "FAIL"):
                raise ValueError(f"{path} line {number} has status {status}")
            checks[name] = (status, text)
        else:
            figures[name] = (status, text)
    return lines[0].split()[1:], checks, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--clock-session", required=True)
    parser.add_argument("--inputs", default="")
    parser.add_argument("sessions", nargs="+", type=Path)
    args = parser.parse_args()

    rows = []
    figure_rows = []
    failures = []
    attachments = []
    for folder in args.sessions:
        name = folder.name
        mode, _, corner = name.partition("_")
        try:
            header, checks, figures = read_session(folder)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            rows.append((name, "session", "FAIL", str(error)))
            continue
        if header != [mode, corner]:
            failures.append(f"{name}: result.txt is of session {' '.join(header)}")
        expected = COMMON_CHECKS + CORNER_CHECKS.get(corner, [])
        if name == args.clock_session:
            expected += CLOCK_CHECKS
        stopped = any(status == "FAIL" for status, _ in checks.values())
        for check in expected:
            if check not in checks and not stopped:
                failures.append(f"{name}: no result for {check}")
                rows.append((name, check, "FAIL", "no result"))
        for check, (status, text) in checks.items():
            rows.append((name, check, status, text))
            if status == "FAIL":
                failures.append(f"{name}: {check} {text}")
        for figure, (note, value) in figures.items():
            figure_rows.append((name, figure, value, "" if note == "-" else note))
        for part in ("clock.rpt", "paths.rpt"):
            if (folder / part).is_file():
                attachments.append((f"{name}/{part}", (folder / part).read_text()))

    out = []
    out.append("Flat timing of ccu_top with u_bank0 to u_bank3 read from the bank netlist")
    if args.inputs:
        out.append(f"Inputs: {args.inputs}")
    out.append("")
    width = max(len(row[1]) for row in rows) if rows else 10
    out.append(f"{'session':<10} {'check':<{width}} {'status':<6} result")
    for session, check, status, text in rows:
        out.append(f"{session:<10} {check:<{width}} {status:<6} {text}")
    if figure_rows:
        out.append("")
        width = max(len(row[1]) for row in figure_rows)
        out.append(f"{'session':<10} {'figure':<{width}} {'value':>10}  budget")
        for session, figure, value, note in figure_rows:
            out.append(f"{session:<10} {figure:<{width}} {value:>10}  {note}")
    out.append("")
    out.append("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    for title, text in attachments:
        out.append("")
        out.append("=" * 78)
        out.append(title)
        out.append("=" * 78)
        out.append(text.rstrip())
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(out) + "\n")

    summary = out[: out.index("FLAT TIMING " + ("FAIL" if failures else "PASS")) + 1]
    print("\n".join(summary))
    for failure in failures:
        print(f"flat-timing: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
