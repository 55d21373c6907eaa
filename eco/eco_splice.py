"""Replace the routed nets of a DEF with their routing from another DEF.

    python3 eco/eco_splice.py EDIT_DEF ROUTE_DEF NETS_FILE OUT_DEF
"""
import re
import sys


def net_entries(lines):
    """The NETS section's entries by name, each as its lines, and the section's line span."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        if name is None:
            sys.exit(f"eco splice: unparsed line in NETS: {line.rstrip()}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"eco splice: net {name} has no end")
    return start, end, entries, order


def main():
    edit_path, route_path, nets_path, out_path = sys.argv[1:5]
    edit = open(edit_path).readlines()
    route = open(route_path).readlines()
    wanted = [line.split()[0] for line in open(nets_path) if line.strip()]
    start, end, entries, order = net_entries(edit)
    _, _, routed, _ = net_entries(route)
    for name in wanted:
        key = name if name in routed else None
        if key is None:
            # DEF escapes the brackets and slashes of names
            escaped = re.sub(r"([\[\]/])", r"\\\1", name)
            key = escaped if escaped in routed else None
        if key is None or key not in entries:
            sys.exit(f"eco splice: net {name} is missing from one of the DEFs")
        # the routing rule of eco/eco_route.tcl exists only in the routing session
        entries[key] = [line.replace(" TAPERRULE eco_spacing", "") for line in routed[key]]
    out = edit[:start + 1] + [line for name in order for line in entries[name]] + edit[end:]
    open(out_path, "w").writelines(out)
    print(f"eco splice: {len(wanted)} nets taken from {route_path}")


if __name__ == "__main__":
    main()
