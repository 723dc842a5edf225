#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Hand-off session and the flat session that it is compared with, figure by
# figure. The early latency and the skew of report_clock_latency are not the
# flat run's spread of late arrivals, so only the latest arrival is compared.
COMPARED = [
    ("ccu_top_func_ss", "func_ss", "setup_slack_ps", "setup_slack_ps", ""),
    ("ccu_top_func_ss", "func_ss", "clk_latency_max_ps", "clk_insertion_max_ps", ""),
    ("ccu_top_func_ff", "func_ff", "hold_slack_ps", "hold_slack_ps", ""),
    ("ccu_top_shift_ss", "shift_ss", "setup_slack_ps", "setup_slack_ps",
     "hand-off leaves registers behind clock gates untimed in shift"),
]

def read_result(path):
    """Checks and figures of one session; the file must end with its end line."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so its session stopped early")
    checks, figures = [], {}
    for line in lines[1:-1]:
        fields = line.split(" ", 3)
        if len(fields) < 3 or fields[0] not in ("check", "figure"):
            raise ValueError(f"{path}: unparsed line: {line}")
        if fields[0] == "check":
            checks.append((fields[1], fields[2], fields[3] if len(fields) > 3 else ""))
        else:
            figures[fields[1]] = fields[3] if len(fields) > 3 else ""
    return checks, figures


def main():
    parser = argparse.ArgumentParser(description="Gathers the hand-off read-back into one report.")
    parser.add_argument("sessions", nargs="+", type=Path, help="folders of the read-back sessions")
    parser.add_argument("--gds", type=Path, required=True, help="result of the GDS read-back")
    parser.add_argument("--flat", type=Path, help="folder of the flat run, for the comparison")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    lines, failed, figures = [], [], {}
    lines.append(f"{'session':<18} {'check':<14} {'status':<6} result")
    for folder in arguments.sessions:
        try:
            checks, figures[folder.name] = read_result(folder / "result.txt")
        except (OSError, ValueError) as error:
            checks = [("result", "FAIL", str(error))]
        for name, status, text in checks:
            lines.append(f"{folder.name:<18} {name:<14} {status:<6} {text}")
            if status != "PASS":
                failed.append(f"{folder.name} {name}")

    try:
        gds_lines = arguments.gds.read_text().splitlines()
        if not gds_lines:
            raise ValueError(f"{arguments.gds} is empty")
    except (OSError, ValueError) as error:
        gds_lines = [f"check gds FAIL {error}"]
    for line in gds_lines:
        _, name, status, text = (line.split(" ", 3) + [""])[:4]
        lines.append(f"{'gds':<18} {name:<14} {status:<6} {text}")
        if status != "PASS":
            failed.append(f"gds {name}")

    lines.append("")
    lines.append(f"{'session':<18} {'figure':<20} {'value':>10}")
    for session, values in figures.items():
        for name, value in values.items():
            lines.append(f"{session:<18} {name:<20} {value:>10}")

    # COMPARISON WITH THE FLAT RUN
    if arguments.flat:
        lines.append("")
        lines.append("Top on the bank's hand-off Liberty against the flat run (both levels as netlists), ps")
        lines.append(f"{'figure':<34} {'hand-off':>10} {'flat':>10} {'difference':>11}")
        for session, flat_session, name, flat_name, note in COMPARED:
            try:
                _, flat_figures = read_result(arguments.flat / flat_session / "result.txt")
                ours = float(figures[session][name])
                theirs = float(flat_figures[flat_name])
            except (OSError, ValueError, KeyError) as error:
                lines.append(f"{session + ' ' + name:<34} not compared: {error}")
                failed.append(f"compare {session} {name}")
                continue
            lines.append(f"{session[8:] + ' ' + name:<34} {ours:>10.1f} {theirs:>10.1f} {ours - theirs:>+11.1f}  {note}".rstrip())

    lines.append("")
    lines.append("HANDOFF CHECK " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
