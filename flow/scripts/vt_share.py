#!/usr/bin/env python3
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s")
LIMIT_PCT = 35.0


def main():
    counts = collections.Counter()
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                counts[match.group(2)] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"cells_{flavour} {counts[flavour]}")
    print(f"cells_total {total}")
    print(f"slvt_share_pct {share:.1f}")
    print(f"slvt_limit_pct {LIMIT_PCT:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
