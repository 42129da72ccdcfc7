#!/usr/bin/env python3
"""Summarize a detailed-route marker report: counts by rule and layer, and the densest bins."""

import argparse
import collections
import re
import sys

MARKER = re.compile(
    r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=100.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    text = open(args.report).read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"{args.report}: {text.count('violation type:')} markers, {len(markers)} parsed")

    rules = collections.Counter((rule, layer) for rule, _, _, _, _, _, layer in markers)
    bins = collections.Counter()
    for _, _, x0, y0, x1, y1, _ in markers:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        bins[(int(x // args.bin), int(y // args.bin))] += 1

    print(f"{len(markers)} markers")
    for (rule, layer), count in rules.most_common():
        print(f"  {count:7d}  {rule} on {layer}")
    print(f"densest {args.bin:.0f} um bins (lower left corner in um):")
    for (x, y), count in bins.most_common(args.top):
        print(f"  {count:7d}  ({x * args.bin:.0f}, {y * args.bin:.0f})")


if __name__ == "__main__":
    main()
