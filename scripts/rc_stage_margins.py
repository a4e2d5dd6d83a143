#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="output folder of rc_stage_reading.tcl")
parser.add_argument("--reference", default="5_route_flow_extracted", help="reading of the extracted routed database")
parser.add_argument("--share", type=float, default=0.5, help="share of the worst extracted value that a pin or net needs to count")
parser.add_argument("--percentile", type=float, default=0.95, choices=(0.9, 0.95, 0.99),
                    help="share of those pins and nets that the margin covers")
parser.add_argument("stages", nargs="+", help="readings of the stage databases, such as 4_cts 5_1_grt")
args = parser.parse_args()


def stop(message):
    print(f"rc_stage_margins: {message}")
    sys.exit(1)


def reading(name):
    path = f"{args.folder}/{name}.log"
    try:
        text = open(path).read()
    except OSError:
        stop(f"no reading {path}")
    found = re.findall(r"^READING \S+ setup_ps (\S+) hold_ps (\S+)", text, re.M)
    if len(found) != 1:
        stop(f"{path} has {len(found)} READING lines, not one")
    return tuple(float(value) for value in found[0])


def values(name, kind):
    path = f"{args.folder}/{name}.{kind}"
    table = {}
    try:
        with open(path) as handle:
            for line in handle:
                key, value = line.split()
                if value not in ("INF", "-INF", "nan"):
                    table[key] = float(value)
    except (OSError, ValueError) as error:
        stop(f"can't read {path}: {error}")
    if not table:
        stop(f"{path} is empty")
    return table


def percentile(sorted_values, share):
    return sorted_values[min(len(sorted_values) - 1, int(math.ceil(share * len(sorted_values))) - 1)]


# MARGINS
# A stage that reads a value too low by the ratio r must hold it at 1 - 1/r of its limit, so the
# margin is taken from a percentile of the ratios on the pins and nets near the top.
reference_setup, reference_hold = reading(args.reference)
print(f"{args.reference}: setup {reference_setup:+.1f} ps, hold {reference_hold:+.1f} ps")
for kind, unit in (("slews", "ps"), ("caps", "fF")):
    reference = values(args.reference, kind)
    top = max(reference.values())
    for stage in args.stages:
        stage_values = values(stage, kind)
        ratios = sorted(reference[key] / stage_values[key] for key in reference
                        if reference[key] >= args.share * top and stage_values.get(key, 0) > 0)
        if not ratios:
            stop(f"no {kind} above {args.share:g} of {top:.1f} {unit} in both {stage} and {args.reference}")
        shares = {share: percentile(ratios, share) for share in (0.5, 0.9, 0.95, 0.99)}
        print(f"{stage} {kind}: {len(ratios)} over {args.share * top:.1f} {unit}, extracted over stage "
              + ", ".join(f"{100 * share:.0f}th percentile {ratio:.3f}" for share, ratio in shares.items())
              + f", margin {100 * max(0.0, 1 - 1 / shares[args.percentile]):.1f}%")

for stage in args.stages:
    setup, hold = reading(stage)
    print(f"{stage}: setup {setup:+.1f} ps, {setup - reference_setup:+.1f} from extraction; "
          f"hold {hold:+.1f} ps, {hold - reference_hold:+.1f} from extraction")
