"""Masks that the cancel fix changes, from the wiring of the changed nets.

Arguments: the edited DEF (start wiring), the spliced DEF, the list of nets
routed on purpose, the list of start nets that the router changed, and the
output list. A wiring line counts on its metal and, for a via, on the via's
cut and both metals. A net changes a layer where its lines on that layer
differ between the two DEFs. The fix must change nothing from V4 up.
"""
import re
import sys

HELD = {"V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD", "TAPER", "TAPERRULE", "STYLE",
            "MASK", "VIRTUAL", "RECT", "+", ";"}


def section(lines, name, path):
    start = next((n for n, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((n for n, line in enumerate(lines) if line.strip() == "END " + name), None)
    if start is None or end is None or end < start:
        sys.exit(f"layers: no {name} section in {path}")
    return lines[start + 1:end]


def read_def(path):
    """Vias of the VIAS section with their layers, and each net's wiring lines."""
    with open(path) as handle:
        lines = handle.readlines()
    vias = {}
    text = " ".join(line.strip() for line in section(lines, "VIAS", path))
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"layers: unread via in {path}: {entry[:60]}")
        name = entry.split()[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if match:
            vias[name] = set(match.groups())
        else:
            vias[name] = set(re.findall(r"\+ RECT (\S+)", entry))
        if not vias[name]:
            sys.exit(f"layers: via {name} of {path} has no layers")
    nets = {}
    current = None
    for line in section(lines, "NETS", path):
        if current is None:
            if not line.lstrip().startswith("- "):
                sys.exit(f"layers: unexpected line in NETS of {path}: {line.rstrip()}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            wiring = []
            for part in current:
                part = part.replace(" TAPER", "").strip()
                if re.match(r"^(\+ ROUTED|\+ FIXED|NEW) ", part):
                    wiring.append(re.sub(r"^\+ (ROUTED|FIXED) ", "NEW ", part).rstrip(" ;"))
            nets[current[0].split()[1]] = wiring
            current = None
    if current is not None:
        sys.exit(f"layers: NETS of {path} has no end")
    return vias, nets


def line_layers(line, vias):
    """The layers that one wiring line draws on."""
    words = line.split()
    layers = {words[1]}
    outside = re.sub(r"\([^)]*\)", " ", " ".join(words[2:])).split()
    for word in outside:
        if word in KEYWORDS or re.fullmatch(r"-?\d+", word):
            continue
        tech = re.fullmatch(r"VIA(\d)(\d)", word)
        if word in vias:
            layers |= vias[word]
        elif tech:
            layers |= {f"M{tech.group(1)}", f"V{tech.group(1)}", f"M{tech.group(2)}"}
        else:
            sys.exit(f"layers: unknown via or word {word} in wiring line: {line}")
    return layers


def names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


def by_layer(wiring, vias):
    found = {}
    for line in wiring:
        for layer in line_layers(line, vias):
            found.setdefault(layer, []).append(line)
    return {layer: sorted(lines) for layer, lines in found.items()}


def main():
    start_path, final_path, routed_list, released_list, output_path = sys.argv[1:6]
    start_vias, start_nets = read_def(start_path)
    final_vias, final_nets = read_def(final_path)
    listed = names(routed_list) + names(released_list)
    changed_masks = set()
    held_changes = []
    rows = []
    for name in listed:
        if name not in start_nets or name not in final_nets:
            sys.exit(f"layers: {name} is missing from {start_path} or {final_path}")
        before = by_layer(start_nets[name], start_vias)
        after = by_layer(final_nets[name], final_vias)
        if not after:
            sys.exit(f"layers: {name} has no wiring in {final_path}")
        layers = sorted((layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer)),
                        key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer))
        changed_masks |= set(layers)
        held = [layer for layer in layers if layer in HELD]
        if held:
            held_changes.append(f"{name} on {' '.join(held)}")
        rows.append(f"{name} {' '.join(layers) if layers else 'none'}")
        print(f"cancel: {name} changes {' '.join(layers) if layers else 'no layer'}"
              f", final wiring on {' '.join(sorted(after))}")
    order = sorted(changed_masks, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer))
    with open(output_path, "w") as output:
        output.write("# net and the layers whose shapes it changes\n")
        output.writelines(row + "\n" for row in rows)
        output.write(f"# masks changed: {' '.join(order)}\n")
    print(f"cancel: {len(listed)} nets changed, masks changed {' '.join(order)}")
    if held_changes:
        sys.exit(f"layers: {len(held_changes)} nets change a layer from V4 up: {'; '.join(held_changes)}")
    print("cancel: no net changes a layer from V4 up")


main()
