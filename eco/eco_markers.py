"""Markers of the router's checker at the ECO's routed nets.

Usage: eco_markers.py REPORT ROUTED_NETS NETS_OUT BLOCKS_OUT

A marker counts when its sources hold at least one routed net. NETS_OUT gets the routed nets that
the counted markers name, which a repair round routes again (eco/eco_repair.tcl), and BLOCKS_OUT
gets one line for each counted marker, its layer and box in microns, appended to the lines already
there, where that round puts a routing obstruction. Markers that name no routed net lie between
held wires (the checker also reports false markers at the edges of its tiles) and are left out.
A line of the report that is not understood stops the script.
"""
import re
import sys

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def markers(path):
    marker = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                if marker:
                    yield marker
                marker = {"type": line.split(":", 1)[1].strip(), "sources": None, "box": None}
            elif marker is not None and line.startswith("srcs:"):
                marker["sources"] = line.split(":", 1)[1].split()
            elif marker is not None and BOX.match(line):
                marker["box"] = BOX.match(line).groups()
            else:
                sys.exit(f"eco markers: {path}:{number}: unparsed line: {line}")
    if marker:
        yield marker


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_markers.py REPORT ROUTED_NETS NETS_OUT BLOCKS_OUT")
    report, routed_path, nets_path, blocks_path = sys.argv[1:5]
    routed = {line.strip() for line in open(routed_path) if line.strip()}
    nets = set()
    blocks = []
    held_beside = 0
    for marker in markers(report):
        if marker["sources"] is None or marker["box"] is None:
            sys.exit(f"eco markers: a marker of type {marker['type']} has no sources or no box")
        # the report gives the database's names, brackets escaped; an ECO net's name in the
        # routed nets' file may lack the escapes
        names = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        mine = [name if name in routed else name.replace("\\", "") for name in names
                if name in routed or name.replace("\\", "") in routed]
        if not mine:
            continue
        nets.update(mine)
        if any(name not in routed and name.replace("\\", "") not in routed and name not in ("VDD", "VSS")
               for name in names):
            held_beside += 1
        x1, y1, x2, y2, layer = marker["box"]
        blocks.append(f"{layer} {x1} {y1} {x2} {y2}")
        print(f"eco markers: {marker['type']} {' '.join(marker['sources'])} {layer} {x1} {y1} {x2} {y2}",
              file=sys.stderr)
    with open(nets_path, "w") as stream:
        stream.writelines(f"{name}\n" for name in sorted(nets))
    with open(blocks_path, "a") as stream:
        stream.writelines(f"{block}\n" for block in blocks)
    print(f"eco markers: {len(blocks)} markers at routed nets ({held_beside} beside a held net), "
          f"{len(nets)} routed nets named")


if __name__ == "__main__":
    main()
