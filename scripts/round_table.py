#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NAME = "callington_cov"
HEADINGS = ["round", "verdict", "setup, slow (ns)", "hold (ns)", "power (mW)", "cells added / resized / moved / removed"]
CHANGES = ["cells_added", "cells_resized", "cells_moved", "cells_removed"]


class Missing(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"{path}: no report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: unreadable, {error}")
    for key in ("verdict", "figures", "checks", "not_run"):
        if key not in report:
            raise Missing(f"{path}: no {key}")
    return path, report


# A figure may be absent only where its check was left out of the run and the
# round is one whose run need not be whole (the extraction of a repair round).
def figure(path, report, pattern, check, partial):
    names = [name for name in report["figures"] if re.fullmatch(pattern, name)]
    if len(names) == 1:
        value = report["figures"][names[0]]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Missing(f"{path}: {names[0]} is {value!r}, not a number")
        return value
    if not names and partial and check in report["not_run"]:
        return None
    raise Missing(f"{path}: {len(names)} figures match {pattern}, where one must")


def changes(path, report):
    frozen = report["checks"].get("frozen")
    if frozen is None or frozen.get("status") == "n/a":
        return "-"
    counts = []
    for name in CHANGES:
        if name not in report["figures"]:
            raise Missing(f"{path}: the frozen check ran but gave no {name}")
        counts.append(str(int(report["figures"][name])))
    return " / ".join(counts)


def row(label, folder, partial):
    path, report = read_report(folder)
    verdict = report["verdict"] + (" (release)" if report.get("release") else "")
    setup = figure(path, report, r"setup_slack_func_slow\w*_ns", "slack", partial)
    hold = figure(path, report, r"hold_slack_ns", "slack", partial)
    power = figure(path, report, r"power_mw", "power", partial)
    return [
        label,
        verdict,
        "not run" if setup is None else f"{setup:+.3f}",
        "not run" if hold is None else f"{hold:+.3f}",
        "not run" if power is None else f"{power:.2f}",
        changes(path, report),
    ]


def simple_table(rows):
    widths = [max(len(line[column]) for line in [HEADINGS] + rows) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="round-by-round sign-off figures as a reStructuredText table")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="folder of the sign-off runs")
    parser.add_argument("--repair-rounds", type=int, default=3)
    parser.add_argument("--eco-rounds", type=int, default=2)
    arguments = parser.parse_args()
    signoff = arguments.signoff

    # repair rounds before the last keep only the extraction that the next
    # round reads, unless a whole run of one was made in its place
    rounds = []
    for number in range(1, arguments.repair_rounds):
        folder = signoff / f"{NAME}_repair{number}"
        if (folder / "report.json").exists():
            rounds.append((f"repair{number}", folder, True))
    base = f"base (repair{arguments.repair_rounds})" if arguments.repair_rounds > 0 else "base"
    rounds.append((base, signoff / NAME, False))
    for number in range(1, arguments.eco_rounds):
        rounds.append((f"eco{number}", signoff / f"{NAME}_eco{number}", False))
    rounds.append((f"eco{arguments.eco_rounds} (eco)", signoff / f"{NAME}_eco", False))

    rows = []
    errors = []
    for label, folder, partial in rounds:
        try:
            rows.append(row(label, folder, partial))
        except Missing as error:
            errors.append(f"{label}: {error}")
    if errors:
        for error in errors:
            print(f"round_table: {error}", file=sys.stderr)
        return 1
    print(simple_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
