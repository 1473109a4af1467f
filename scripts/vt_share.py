#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py: standard cells of a DEF by threshold voltage
# ----------------------------------------------------------------------------
# Taps, fillers and decaps are left out; they carry no logic.
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_CEILING = 25.0

counts = Counter()
in_components = False
with open(sys.argv[1]) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            master = line.split()[2]
            match = FLAVOUR.search(master)
            if match and not PHYSICAL.match(master):
                counts[NAMES[match.group(1)]] += 1

total = sum(counts.values())
print(f"{'Vt':<6} {'cells':>8} {'share':>8}")
for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
    print(f"{flavour:<6} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.1f}%")
print(f"{'all':<6} {total:>8}")

slvt = 100.0 * counts["SLVT"] / total
if slvt > SLVT_CEILING:
    print(f"FAIL  SLVT share {slvt:.1f}% is over {SLVT_CEILING:.0f}%")
    sys.exit(1)
print(f"PASS  SLVT share {slvt:.1f}% is at most {SLVT_CEILING:.0f}%")
