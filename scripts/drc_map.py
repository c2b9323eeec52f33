#!/usr/bin/env python3
"""Summarize a detailed-routing violation report by type, layer and place.

Usage: drc_map.py REPORT [BIN_UM]

Reads the report that OpenROAD's detailed_route writes with -output_drc and
prints the count by type and layer, then the bins of BIN_UM (default 10 um)
with the most violations, and the nets that appear most often. Fails on a
missing or unreadable report, on text outside the entries and on any violation entry that it cannot parse.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: drc_map.py REPORT [BIN_UM]")
    path = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    with open(path) as report:
        text = report.read()
    entries = re.split(r"(?m)^\s*violation type:", text)
    if entries[0].strip():
        sys.exit(f"drc_map: text before the first violation entry in {path}: {entries[0][:200]!r}")
    entries = entries[1:]
    if not entries:
        print("violations: 0")
        return
    by_kind = collections.Counter()
    by_bin = collections.Counter()
    by_bin_kind = collections.defaultdict(collections.Counter)
    by_net = collections.Counter()
    for entry in entries:
        kind = entry.splitlines()[0].strip()
        box = re.search(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)", entry)
        if not box:
            sys.exit(f"drc_map: cannot parse entry: {entry[:200]!r}")
        x0, y0, x1, y1 = (float(v) for v in box.groups()[:4])
        layer = box.group(5)
        by_kind[(kind, layer)] += 1
        key = (int((x0 + x1) / 2 // size), int((y0 + y1) / 2 // size))
        by_bin[key] += 1
        by_bin_kind[key][kind] += 1
        sources = re.search(r"srcs:(.*)", entry)
        if sources:
            for source in sources.group(1).split():
                if source.startswith("net:"):
                    by_net[source[4:]] += 1
    total = sum(by_kind.values())
    print(f"violations: {total}")
    print("by type and layer:")
    for (kind, layer), count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"  {kind:24s} {layer:6s} {count:7d}")
    print(f"bins of {size:g} um with the most violations (x, y of the lower left corner in um):")
    for (bx, by), count in by_bin.most_common(25):
        kinds = ", ".join(f"{k} {n}" for k, n in by_bin_kind[(bx, by)].most_common(3))
        print(f"  {bx * size:7.1f} {by * size:7.1f} {count:6d}  {kinds}")
    shares = sorted(by_bin.values(), reverse=True)
    for top in (10, 25, 50):
        print(f"share of the {top} worst bins: {100.0 * sum(shares[:top]) / total:.1f}% of {len(shares)} bins with violations")
    print("nets named most often:")
    for net, count in by_net.most_common(15):
        print(f"  {net} {count}")


if __name__ == "__main__":
    main()
