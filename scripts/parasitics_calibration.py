#!/usr/bin/env python3
"""Ratio of routed to global-route wire capacitance per corner and net size.

Usage: parasitics_calibration.py GLOBAL_ROUTE_CAPS ROUTED_CAPS

Both files are scripts/wire_caps.tcl's (global_route and extract modes) on
the same run. Nets with under 1 fF of wire on either side are left out.
Prints, per corner, the ratio of the summed routed capacitance to the summed
global-route estimate for the nets in each class of estimate
(runs/global_route_timing.rst), then the slow corner's
ratio for the nets of 20 to 100 fF by unit (hierarchy down to a lane's
multiplier), for units with at least 20 such nets.
"""
import re
import sys

CORNERS = ("slow", "typical", "fast")
CLASSES = ((0.0, 20e-15, "under 20 fF"), (20e-15, 100e-15, "20 to 100 fF"),
           (100e-15, float("inf"), "100 fF and more"), (0.0, float("inf"), "all"))


def load(path):
    caps = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected a net and three capacitances")
            caps[fields[0]] = [float(value) for value in fields[1:]]
    if not caps:
        sys.exit(f"{path}: no nets")
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, routed = load(sys.argv[1]), load(sys.argv[2])
    common = [net for net in estimate if net in routed
              and min(estimate[net]) >= 1e-15 and min(routed[net]) >= 1e-15]
    if not common:
        sys.exit("no net in both files")
    print(f"nets: {len(estimate)} estimated, {len(routed)} routed, {len(common)} compared")
    print(f"{'corner':8} {'class of estimate':18} {'nets':>6} {'ratio':>6}")
    for index, corner in enumerate(CORNERS):
        for low, high, name in CLASSES:
            nets = [net for net in common if low <= estimate[net][index] < high]
            if not nets:
                continue
            ratio = sum(routed[net][index] for net in nets) / sum(estimate[net][index] for net in nets)
            print(f"{corner:8} {name:18} {len(nets):6} {ratio:6.3f}")
    units = {}
    for net in common:
        if 20e-15 <= estimate[net][0] < 100e-15:
            match = re.match(r"(u_hbi/g_lane\[\d+\]\.u_lane/g_multiplier\[\d+\]|u_hbi/g_lane\[\d+\]|u_\w+)", net)
            units.setdefault(match.group(1) if match else "top level", []).append(net)
    print(f"\n{'unit, nets of 20 to 100 fF at slow':45} {'nets':>6} {'ratio':>6}")
    for unit in sorted(units):
        nets = units[unit]
        if len(nets) >= 20:
            ratio = sum(routed[net][0] for net in nets) / sum(estimate[net][0] for net in nets)
            print(f"{unit:45} {len(nets):6} {ratio:6.3f}")


if __name__ == "__main__":
    main()
