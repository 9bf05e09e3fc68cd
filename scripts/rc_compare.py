"""Compare estimated against extracted net capacitance on the same nets.

rc_compare.py ESTIMATE_SPEF EXTRACTED_SPEF [--min-cap FF]
"""

import argparse
import statistics
import sys


def net_caps(path):
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(cap)
            elif line.startswith("*") and len(line.split()) == 2 and line[1:].split()[0].isdigit():
                key, name = line.split()
                names[key] = name
    if scale is None or not caps:
        sys.exit(f"rc_compare: {path} has no C_UNIT or no nets")
    return {name: cap * scale for name, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--min-cap", type=float, default=20.0)
    args = parser.parse_args()
    estimate = net_caps(args.estimate)
    extracted = net_caps(args.extracted)
    common = [name for name in extracted if name in estimate and extracted[name] >= args.min_cap]
    if len(common) < 50:
        sys.exit(f"rc_compare: only {len(common)} common nets of at least {args.min_cap} fF")
    ratios = sorted(estimate[name] / extracted[name] for name in common)
    total = sum(estimate[name] for name in common) / sum(extracted[name] for name in common)
    print(f"nets {len(common)} of at least {args.min_cap:.0f} fF extracted")
    print(f"FIGURE estimate_over_extracted_total {total:.3f}")
    print(f"FIGURE estimate_over_extracted_median {statistics.median(ratios):.3f}")
    print(f"FIGURE estimate_over_extracted_p10_p90 {ratios[len(ratios) // 10]:.3f} {ratios[9 * len(ratios) // 10]:.3f}")


if __name__ == "__main__":
    main()
