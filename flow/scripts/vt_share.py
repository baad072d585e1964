#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level")
    args = parser.parse_args()
    level = args.level or args.netlist

    counts = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL_ONLY):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"cells_{flavour} {counts[flavour]}")
    print(f"cells_total {total}")

    # An empty count means the netlist was not read as intended.
    if total == 0:
        print(f"FAIL slvt share {level}: no standard cells found in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"slvt_share_pct {share:.1f}")
    print(f"slvt_limit_pct {LIMIT_PCT:.1f}")
    verdict = "PASS" if 100 * counts["SL"] <= LIMIT_PCT * total else "FAIL"
    print(f"{verdict} slvt share {level}: {share:.2f}% of {total} cells, limit {LIMIT_PCT:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
