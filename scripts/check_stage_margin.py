#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--margin", type=float, help="the level's setup slack margin in ps, else SETUP_SLACK_MARGIN of the environment")
parser.add_argument("--report", required=True, help="report.json of the level's whole sign-off run")
parser.add_argument("--layout", required=True, help="the final database that sign-off read")
parser.add_argument("--window", type=float, default=50.0, help="ps that a stage may read below sign-off")
parser.add_argument("logs", nargs="+", help="flow_report logs of the stages, named STAGE.report.log")
args = parser.parse_args()
label = f"check_stage_margin {args.level}"


def stop(message):
    print(f"{label}: {message}")
    print(f"{label}: fail")
    sys.exit(1)


# MARGIN
if args.margin is None:
    try:
        args.margin = float(os.environ["SETUP_SLACK_MARGIN"])
    except (KeyError, ValueError):
        stop("no --margin and no numeric SETUP_SLACK_MARGIN in the environment")

# SIGN-OFF
# The stage reports time the func mode at the slow corner, so sign-off's figure for that pair is the one compared.
figure = "setup_slack_func_SS_ns"
if not os.path.exists(args.report):
    stop(f"no sign-off report {args.report}")
if not os.path.exists(args.layout):
    stop(f"no final database {args.layout}")
if os.path.getmtime(args.report) < os.path.getmtime(args.layout):
    stop(f"{args.report} is older than {args.layout}")
with open(args.report) as handle:
    report = json.load(handle)
if report.get("early"):
    stop(f"{args.report} is of an early run, which times no extracted layout")
figures = report.get("figures") or {}
if not isinstance(figures.get(figure), (int, float)):
    stop(f"{args.report} has no figure {figure}")
signed = 1000.0 * figures[figure]
print(f"{label}: sign-off {figure} {signed:.1f} ps, setup_slack_ns {1000.0 * figures.get('setup_slack_ns', float('nan')):.1f} ps")

# STAGES
# A stage reads its worst setup slack less the margin it repairs to. That reading must lie at or
# below sign-off's slack, and at most the window below it.
misses = []
for log in args.logs:
    stage = os.path.basename(log).split(".")[0]
    if not os.path.exists(log):
        stop(f"no stage report {log}")
    with open(log) as handle:
        found = re.findall(r"^SLACK setup_ps (\S+) hold_ps", handle.read(), re.M)
    if len(found) != 1:
        stop(f"{log} has {len(found)} SLACK lines, not one")
    try:
        slack = float(found[0])
    except ValueError:
        stop(f"{log}: can't read the setup slack {found[0]!r}")
    reading = slack - args.margin
    print(f"{label}: {stage} setup slack {slack:.1f} ps, less the {args.margin:g} ps margin {reading:.1f} ps, "
          f"{reading - signed:+.1f} ps from sign-off")
    if reading > signed:
        misses.append(f"{stage} reads {reading - signed:.1f} ps above sign-off")
    elif reading < signed - args.window:
        misses.append(f"{stage} reads {signed - reading:.1f} ps below sign-off, more than {args.window:g} ps")

# VERDICT
for miss in misses:
    print(f"{label}: MISS {miss}")
print(f"{label}: {'fail' if misses else 'pass'}")
sys.exit(1 if misses else 0)
