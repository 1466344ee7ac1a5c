#!/usr/bin/env python3
"""Attribute the M1 shapes of the A0/B0 layout XOR to the nets whose via landings made them.

An analysis aid beside scripts/layout_xor.py, which is the check: this script passes or fails
nothing. It takes the M1 (19/0) XOR of the two GDS files over the whole die, and for each shape
finds the nearest VIA12 landing in the DEF of the file in which the shape lies (A0 for shapes only
in A0, B0 for shapes only in B0). It prints one line per shape and a count by kind: a tie net of a
spare cluster, a net that B0 created, a net that B0 routed again (named in the ECO report's list of
touched nets), or any other net, which the incremental router moved.
"""
import argparse
import collections
import re
import sys

import klayout.db as kdb


def m1_region(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    layer = layout.find_layer(19, 0)
    if layer is None:
        sys.exit(f"ERROR: {path} has no M1 (19/0)")
    region = kdb.Region(top.begin_shapes_rec(layer))
    region.merge()
    return region, layout.dbu


def landings(path):
    # VIA12 landings of regular nets, binned by 200 nm
    bins = collections.defaultdict(list)
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
            for match in re.finditer(r"M1 (?:TAPER )?\( (\d+) (\d+) \) VIA12", text):
                x, y = int(match.group(1)), int(match.group(2))
                bins[(x // 200, y // 200)].append((x, y, net))
    if not bins:
        sys.exit(f"ERROR: no VIA12 landing read from {path}")
    return bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("--eco-report", required=True, help="b0_eco.txt with the touched nets")
    args = parser.parse_args()

    report = open(args.eco_report).read()
    found = re.search(r"^touched nets \d+: (.*)$", report, re.M)
    if not found:
        sys.exit(f"ERROR: no list of touched nets in {args.eco_report}")
    touched = set(found.group(1).split())

    region_a, dbu = m1_region(args.gds_a)
    region_b, _ = m1_region(args.gds_b)
    per_side = {"A": (region_a - region_b, landings(args.def_a)), "B": (region_b - region_a, landings(args.def_b))}
    nm = dbu * 1000.0
    counts = collections.Counter()
    for side, (region, bins) in per_side.items():
        for polygon in region.each():
            box = polygon.bbox()
            cx = (box.left + box.right) / 2 * nm
            cy = (box.bottom + box.top) / 2 * nm
            best = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for x, y, net in bins.get((int(cx) // 200 + dx, int(cy) // 200 + dy), []):
                        distance = abs(x - cx) + abs(y - cy)
                        if best is None or distance < best[0]:
                            best = (distance, net)
            if best is None or best[0] > 80:
                kind, net = "no landing within 80 nm", "-"
            else:
                net = best[1]
                if net.startswith("spare_"):
                    kind = "tie net"
                elif net.startswith("b0_"):
                    kind = "new net"
                elif net in touched:
                    kind = "routed again"
                else:
                    kind = "other net"
            counts[(side, kind)] += 1
            print(f"{side} {cx / 1000:.3f} {cy / 1000:.3f} {(box.right - box.left) * nm:.0f}x{(box.top - box.bottom) * nm:.0f} nm {kind} {net}")
    for (side, kind), count in sorted(counts.items()):
        print(f"only in {side}: {count} {kind}")
    print(f"{sum(counts.values())} shapes")


if __name__ == "__main__":
    main()
