#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--setup-ps", type=float, required=True)
parser.add_argument("--power-mw", type=float, required=True)
args = parser.parse_args()

try:
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL: no figures in {args.report}: {error}")
    sys.exit(1)

failed = False
for name in ("setup_slack_func_SS_ns", "power_mw"):
    if not isinstance(figures.get(name), (int, float)):
        print(f"FAIL: {args.report} gives no {name}")
        failed = True
if failed:
    sys.exit(1)

setup_ps = figures["setup_slack_func_SS_ns"] * 1000
power_mw = figures["power_mw"]
print(f"setup at SS in func {setup_ps:+.1f} ps, bar {args.setup_ps:+.1f} ps")
print(f"power on the power-virus workload {power_mw:.2f} mW, bar {args.power_mw:.2f} mW")
if setup_ps < args.setup_ps:
    print(f"FAIL: setup at SS in func is {setup_ps:+.1f} ps, under {args.setup_ps:+.1f} ps")
    failed = True
if power_mw > args.power_mw:
    print(f"FAIL: power is {power_mw:.2f} mW, over {args.power_mw:.2f} mW")
    failed = True
if failed:
    sys.exit(1)
print("release_bars: pass")
