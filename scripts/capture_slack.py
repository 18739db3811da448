#!/usr/bin/env python3
# ============================================================================
# capture_slack.py : at-speed capture slack per clock from sign-off
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLOCKS = ("core_clk", "adc_clk")


def worst_by_group(path):
    if not os.path.isfile(path):
        sys.exit(f"capture_slack: no report {path}")
    worst = {}
    group = None
    endpoint = None
    for line in open(path):
        match = re.match(r"Path Group: (\S.*)$", line)
        if match:
            group = match.group(1).strip()
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            endpoint = match.group(1)
            continue
        match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None or endpoint is None:
                sys.exit(f"capture_slack: a slack without its group or endpoint in {path}")
            slack = float(match.group(1))
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, endpoint)
            group = None
            endpoint = None
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--mode", default="capture")
    args = parser.parse_args()

    print(f"{'clock':9s} {'corner':6s} {'check':6s} {'slack ns':>9s}  endpoint")
    for clock in CLOCKS:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                report = os.path.join(args.timing, args.mode, name, f"{check}.rpt")
                worst = worst_by_group(report)
                if clock not in worst:
                    sys.exit(f"capture_slack: no {clock} group in {report}")
                slack, endpoint = worst[clock]
                print(f"{clock:9s} {corner:6s} {check:6s} {slack:9.3f}  {endpoint}")


if __name__ == "__main__":
    main()
