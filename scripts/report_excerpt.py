#!/usr/bin/env python3
"""Short excerpt of a sign-off report.json, for runs/."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("out")
parser.add_argument("--title", required=True)
args = parser.parse_args()

FIGURES = ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "synth_cells", "logic_cells", "clock_latency_ns",
           "clock_skew_ns", "die_area_um2", "power_mw", "drc_violations", "router_violations", "mutants_percent",
           "control_mutants_percent", "all_levels_cells")

report = json.load(open(args.report))
lines = [f"{args.title}, verdict {report['verdict']}",
         "excerpt of the run's report.json, written by scripts/report_excerpt.py", ""]
for name, check in report["checks"].items():
    items = check.get("items", [])
    lines.append(f"{name:<12} {check['status'].upper()}")

    # failed items first, else the last two, which carry the figures
    failed = [item for item in items if item.get("status") != "pass"]
    for item in failed[:3] if failed else items[-2:]:
        text = re.sub(r"; see \S+", "", item["text"])
        text = re.sub(r"\S*/[\w.-]*build/", "build/", text)
        lines.append(f"    {item.get('status', '').upper()} {item['name']}: {text[:160]}")

figures = report.get("figures", {})
shown = []
for name in FIGURES:
    if name in figures:
        value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
        shown.append(f"{name}={value:.6g}" if isinstance(value, float) else f"{name}={value}")
lines += ["", "figures: " + " ".join(shown)]
open(args.out, "w").write("\n".join(lines) + "\n")
