"""Splice the nets routed or changed in the routing session into the placed DEF."""
import sys


def sections(lines, name):
    """Start and end line of a DEF section."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = number
        elif start is not None and line.strip() == "END " + name:
            end = number
            break
    if start is None or end is None:
        sys.exit(f"splice: no {name} section")
    return start, end


def net_entries(lines, start, end):
    """Each net of a NETS section as its name and its lines."""
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.lstrip().startswith("- "):
                sys.exit(f"splice: unexpected line in NETS: {line.rstrip()}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = current
            order.append(name)
            current = None
    if current is not None:
        sys.exit("splice: the last net of NETS has no end")
    return entries, order


def main():
    placed_path, routed_path, output_path = sys.argv[1:4]
    names = []
    for names_path in sys.argv[4:]:
        with open(names_path) as listing:
            for line in listing:
                line = line.strip()
                if line and not line.startswith("#"):
                    names.append(line.split()[0])
    with open(placed_path) as placed_file:
        placed = placed_file.readlines()
    with open(routed_path) as routed_file:
        routed = routed_file.readlines()

    placed_start, placed_end = sections(placed, "NETS")
    routed_start, routed_end = sections(routed, "NETS")
    placed_nets, placed_order = net_entries(placed, placed_start, placed_end)
    routed_nets, _ = net_entries(routed, routed_start, routed_end)

    # Every net routed on purpose or changed by the router must have wires
    # in the routed DEF; every other net keeps the placed DEF's entry, taper
    # marks included
    for name in names:
        if name not in placed_nets:
            sys.exit(f"splice: {name} is not in {placed_path}")
        if name not in routed_nets:
            sys.exit(f"splice: {name} is not among the routed nets of {routed_path}")
        if not any("+ ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"splice: {name} has no wires in {routed_path}")
        placed_nets[name] = routed_nets[name]

    # The router may add vias, so the routed session's VIAS section, which
    # holds every via of the placed DEF, replaces the placed one
    placed_vias = sections(placed, "VIAS")
    routed_vias = sections(routed, "VIAS")
    routed_via_names = {line.split()[1] for line in routed[routed_vias[0] + 1:routed_vias[1]]
                        if line.lstrip().startswith("- ")}
    for line in placed[placed_vias[0] + 1:placed_vias[1]]:
        if line.lstrip().startswith("- ") and line.split()[1] not in routed_via_names:
            sys.exit(f"splice: via {line.split()[1]} is missing from {routed_path}")

    output = placed[:placed_vias[0]] + routed[routed_vias[0]:routed_vias[1] + 1]
    output += placed[placed_vias[1] + 1:placed_start + 1]
    for name in placed_order:
        output += placed_nets[name]
    output += placed[placed_end:]
    with open(output_path, "w") as result:
        result.writelines(output)
    print(f"splice: {len(names)} nets spliced into {output_path}")


main()
