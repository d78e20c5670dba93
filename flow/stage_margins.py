# Setup loss from each flow stage to sign-off

import argparse
import csv
import json
import os
import re

# Stages and their summary reports
STAGES = [
    ("placement", "3_6_place_summary.txt"),
    ("clock tree", "4_cts_summary.txt"),
    ("global route", "5_1_grt_summary.txt"),
    ("detailed route", "6_finish.rpt"),
]


# Read a stage's worst and total setup slack
def stage_figures(path):
    with open(path) as report:
        text = report.read()
    summary = re.search(r"setup_wns (\S+) setup_tns (\S+)", text)
    if summary:
        return float(summary.group(1)), float(summary.group(2))
    slack = re.search(r"worst slack max (\S+)", text)
    total = re.search(r"tns max (\S+)", text)
    return float(slack.group(1)), float(total.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--margins", required=True, help="each stage's setup margin")
    args = parser.parse_args()

    # Read the margin of each stage
    with open(args.margins) as table:
        margins = {row["stage"]: float(row["margin_ns"]) for row in csv.DictReader(table)}

    # Take sign-off's setup slack at the slow corner of the main mode
    with open(args.signoff) as report:
        figures = json.load(report)["figures"]
    signoff_slack = figures.get("setup_slack_func_ss_100C_1v60_ns", figures.get("setup_slack_ns"))
    if signoff_slack is None:
        raise SystemExit("stage_margins: the sign-off report gives no setup slack")
    # Sign-off gives no total, which is 0 while the worst slack is positive
    signoff_total = "0.000" if signoff_slack >= 0 else "n/a"
    print("stage_margins: sign-off setup slack %.3f ns" % signoff_slack)

    # Add one row a stage, and keep the rows of other runs
    rows = []
    if os.path.exists(args.table):
        with open(args.table) as table:
            rows = [row for row in csv.DictReader(table) if row["run"] != args.run]
    failed = 0
    for stage, name in STAGES:
        slack, total = stage_figures(os.path.join(args.reports, name))
        loss = slack - signoff_slack
        rows.append({"run": args.run, "stage": stage, "setup_wns_ns": "%.3f" % slack, "setup_tns_ns": "%.3f" % total,
                     "signoff_wns_ns": "%.3f" % signoff_slack, "signoff_tns_ns": signoff_total,
                     "loss_ns": "%.3f" % loss})
        verdict = "no margin set"
        if stage in margins:
            verdict = "within its margin of %.2f ns" % margins[stage] if loss <= margins[stage] else \
                "FAIL: over its margin of %.2f ns" % margins[stage]
            failed += loss > margins[stage]
        print("stage_margins: %-14s setup %+.3f ns, loss to sign-off %+.3f ns, %s" % (stage, slack, loss, verdict))
    with open(args.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print("stage_margins: wrote", args.table)
    if failed:
        raise SystemExit("stage_margins: FAIL, %d stages lose more than their margin" % failed)
    print("stage_margins: PASS, every stage within its margin")


if __name__ == "__main__":
    main()
