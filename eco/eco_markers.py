"""Held nets beside routed ones in a report of the router's checker.

Usage: eco_markers.py REPORT ROUTED_NETS > HELD_NETS

A marker counts when its sources hold at least one routed net. Its other signal nets are held
nets, which the next attempt routes. Markers between routed nets alone, or between a routed net
and a cell or a supply, are listed on stderr, since no held net can clear them; sign-off judges
them (the checker also reports false markers at the edges of its tiles).
"""
import re
import sys


def markers(path):
    marker = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("violation type:"):
                if marker:
                    yield marker
                marker = {"type": line.split(":", 1)[1].strip(), "sources": [], "box": ""}
            elif marker is not None and line.startswith("srcs:"):
                marker["sources"] = line.split(":", 1)[1].split()
            elif marker is not None and line.startswith("bbox"):
                marker["box"] = line
    if marker:
        yield marker


def main():
    report, routed_path = sys.argv[1:3]
    routed = {line.strip() for line in open(routed_path) if line.strip()}
    held = set()
    counted = 0
    other = 0
    for marker in markers(report):
        nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        if not any(net in routed for net in nets):
            continue
        counted += 1
        beside = [net for net in nets if net not in routed and net not in ("VDD", "VSS")]
        if beside:
            held.update(beside)
        else:
            other += 1
            print(f"eco markers: {marker['type']} {' '.join(marker['sources'])} {marker['box']}", file=sys.stderr)
    for net in sorted(held):
        print(net)
    print(f"eco markers: {counted} markers at routed nets, {len(held)} held nets beside them, "
          f"{other} with no held net", file=sys.stderr)


if __name__ == "__main__":
    main()
