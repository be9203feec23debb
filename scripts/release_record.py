#!/usr/bin/env python3
"""Tables of a release record from sign-off reports.

Reads the report.json that 'signoff run' wrote for each named run and prints reStructuredText:
the verdict of each run, each check's status in every run, and the main figures of each revision.
A run is named LABEL=PATH, where PATH is a report.json or the folder that holds it. A missing or
unreadable report, or one without a verdict, checks or figures, stops the script with exit 1.

    scripts/release_record.py --run "base=build/signoff/colusa_bpd" \
        --run "change order=build/signoff/colusa_bpd_eco" > table.rst
"""
import argparse
import json
import os
import sys

# Figures shown for each revision, in this order, with their unit and format
FIGURES = [
    ("synth_cells", "synthesized cells", "{:,.0f}"),
    ("placed_cells", "placed instances", "{:,.0f}"),
    ("registers", "registers", "{:,.0f}"),
    ("die_area_um2", "die area (um2)", "{:,.0f}"),
    ("utilisation_pct", "utilization (%)", "{:.1f}"),
    ("wire_length_um", "wire length (um)", "{:,.0f}"),
    ("router_violations", "router violations", "{:.0f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
    ("setup_slack_func_SS_ns", "setup slack, func, SS (ns)", "{:+.4f}"),
    ("setup_slack_func_TT_ns", "setup slack, func, TT (ns)", "{:+.4f}"),
    ("setup_slack_func_FF_ns", "setup slack, func, FF (ns)", "{:+.4f}"),
    ("hold_slack_func_SS_ns", "hold slack, func, SS (ns)", "{:+.4f}"),
    ("hold_slack_func_TT_ns", "hold slack, func, TT (ns)", "{:+.4f}"),
    ("hold_slack_func_FF_ns", "hold slack, func, FF (ns)", "{:+.4f}"),
    ("setup_slack_shift_SS_ns", "setup slack, shift, SS (ns)", "{:+.4f}"),
    ("hold_slack_shift_FF_ns", "hold slack, shift, FF (ns)", "{:+.4f}"),
    ("power_mw", "power on the workload (mW)", "{:.1f}"),
    ("leakage_power_mw", "leakage (mW)", "{:.2f}"),
    ("ir_drop_pct", "static IR drop (%)", "{:.2f}"),
    ("lines_percent", "line coverage (%)", "{:.1f}"),
    ("mutants_percent", "mutants killed (%)", "{:.1f}"),
]


def load(spec):
    if "=" not in spec:
        sys.exit(f"release_record: '{spec}' is not LABEL=PATH")
    label, path = spec.split("=", 1)
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"release_record: cannot read {path}: {error}")
    for key in ("verdict", "checks", "figures", "release", "name"):
        if key not in report:
            sys.exit(f"release_record: {path} has no '{key}'")
    if not report["checks"]:
        sys.exit(f"release_record: {path} lists no checks")
    return label, path, report


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def not_passed(report):
    items = []
    for check, result in report["checks"].items():
        for item in result.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                items.append(f"{check}:{item.get('name')} ({item.get('status')})")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=PATH")
    args = parser.parse_args()
    runs = [load(spec) for spec in args.run]

    out = []
    rows = []
    for label, _, report in runs:
        statuses = [result["status"] for result in report["checks"].values()]
        counts = {status: statuses.count(status) for status in sorted(set(statuses))}
        rows.append([label, report["name"], "yes" if report["release"] else "no",
                     "SIGNOFF " + report["verdict"],
                     ", ".join(f"{count} {status}" for status, count in counts.items()),
                     "; ".join(not_passed(report)) or "-"])
    out.append(table(["run", "configuration", "--release", "verdict", "checks", "items not passed"], rows))
    out.append("")

    checks = []
    for _, _, report in runs:
        checks += [check for check in report["checks"] if check not in checks]
    rows = [[check] + [report["checks"].get(check, {}).get("status", "absent") for _, _, report in runs]
            for check in checks]
    out.append(table(["check"] + [label for label, _, _ in runs], rows))
    out.append("")

    rows = []
    for key, title, form in FIGURES:
        row = [title]
        for _, _, report in runs:
            value = report["figures"].get(key)
            row.append("absent" if value is None else form.format(value))
        rows.append(row)
    out.append(table(["figure"] + [label for label, _, _ in runs], rows))
    print("\n".join(out))
    missing = [title for (key, title, _), row in zip(FIGURES, rows) if "absent" in row]
    if missing:
        print(f"release_record: figures absent from a report: {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
