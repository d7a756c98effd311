"""List the start nets whose wires the spare stage's router changed, each
with the violation that named it.

Arguments: the placed DEF, the routed DEF, the list of nets routed on
purpose (new nets and clk leaves), the list of start nets that cross a
spare flop's M2 shapes, the router's report stem, and the output list.
A start net whose NETS entry differs between the two DEFs, taper marks
aside, was ripped up by the router. Its reason is the first violation of a
pass that names it; a net that the router moved inside a window while
clearing another violation is named by the nearest violation of the pass
reports, with its distance.
"""
import glob
import re
import sys


def net_entries(path):
    """Each net of the NETS section as its name and its text."""
    entries = {}
    with open(path) as handle:
        lines = handle.readlines()
    start = next((n for n, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit(f"changed: no NETS section in {path}")
    current = None
    for line in lines[start + 1:]:
        if line.strip() == "END NETS":
            break
        if current is None:
            if not line.lstrip().startswith("- "):
                sys.exit(f"changed: unexpected line in NETS of {path}: {line.rstrip()}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            entries[current[0].split()[1]] = "".join(current)
            current = None
    else:
        sys.exit(f"changed: NETS of {path} has no end")
    return entries


def names(path):
    """First word of each line that is not a comment, with the rest."""
    listed = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, rest = line.partition(" ")
                listed[name] = rest
    return listed


def violations(path):
    """Each violation of a router report: type, layer, box, sources."""
    found = []
    kind = None
    sources = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                sources = []
            elif text.startswith("srcs:"):
                sources = text.split(":", 1)[1].split()
            elif text.startswith("bbox ="):
                match = re.match(r"bbox = (.*) on Layer (\S+)$", text)
                if not match or kind is None:
                    sys.exit(f"changed: unread line in {path}: {text}")
                found.append((kind, match.group(2), match.group(1), sources))
            else:
                sys.exit(f"changed: unread line in {path}: {text}")
    return found


def normal(text):
    """A NETS entry without the taper marks, which the router drops."""
    return text.replace(" TAPER", "")


def points(lines):
    """The points of DEF wire lines, a star repeating the last value."""
    found = []
    for line in lines:
        last = [None, None]
        for group in re.findall(r"\( ([^)]*) \)", line.split(" RECT ")[0]):
            values = group.split()
            for axis in (0, 1):
                if values[axis] != "*":
                    last[axis] = int(values[axis])
            if None not in last:
                found.append(tuple(last))
    return found


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"changed: no UNITS in {path}")


def main():
    placed_path, routed_path, routed_list, crossed_list, report_stem, output_path = sys.argv[1:7]
    placed = net_entries(placed_path)
    routed = net_entries(routed_path)
    on_purpose = names(routed_list)
    crossed = names(crossed_list)
    for name in on_purpose:
        if name not in routed or "+ ROUTED" not in routed[name]:
            sys.exit(f"changed: {name} has no wires in {routed_path}")

    # Reports name nets without the escapes of the DEF
    reasons = {}
    for name, rest in crossed.items():
        reasons.setdefault(name.replace("\\", ""), f"placement: {rest}")
    reports = sorted(glob.glob(report_stem + ".rpt-*.rpt"),
                     key=lambda path: int(re.search(r"rpt-(\d+)\.rpt$", path).group(1)))
    if not reports:
        sys.exit(f"changed: no report of a pass under {report_stem}.rpt-*")
    for path in reports:
        number = re.search(r"rpt-(\d+)\.rpt$", path).group(1)
        for kind, layer, box, sources in violations(path):
            nets = [source[4:] for source in sources if source.startswith("net:")]
            for net in nets:
                reasons.setdefault(net, f"report {number}: {kind} on {layer} at {box} with {' and '.join(sources)}")

    # Every violation with its report and box in DEF units, for the nets
    # that no violation names
    scale = units(placed_path)
    boxes = []
    for path in reports:
        number = re.search(r"rpt-(\d+)\.rpt$", path).group(1)
        for kind, layer, box, sources in violations(path):
            corners = [float(value) * scale for value in re.findall(r"-?\d+\.?\d*", box)]
            if len(corners) != 4:
                sys.exit(f"changed: unread box {box} in {path}")
            boxes.append((corners, f"report {number}: {kind} on {layer} at {box} with {' and '.join(sources)}"))

    changed = []
    missing = [name for name in placed if name not in routed]
    if missing:
        sys.exit(f"changed: {len(missing)} nets of {placed_path} are missing from {routed_path}, {missing[0]} first")
    for name, text in placed.items():
        if name in on_purpose or normal(routed[name]) == normal(text):
            continue
        reason = reasons.get(name.replace("\\", ""))
        if reason is None:
            before = set(normal(text).splitlines())
            after = set(normal(routed[name]).splitlines())
            moved = points(before ^ after)
            best = None
            for (left, bottom, right, top), text_of in boxes:
                for x, y in moved:
                    distance = max(left - x, 0, x - right) + max(bottom - y, 0, y - top)
                    if best is None or distance < best[0]:
                        best = (distance, text_of)
            if best is None:
                reason = "no violation of a pass names it"
            else:
                reason = f"moved {best[0] / scale:.2f} um from {best[1]}"
        changed.append((name, reason))
    with open(output_path, "w") as output:
        output.write("# start nets changed by the router besides the nets routed on purpose,\n")
        output.write("# each with the first violation or placement reason that names it\n")
        for name, reason in changed:
            output.write(f"{name} {reason}\n")
    unnamed = sum(1 for _, reason in changed if reason.startswith("no violation"))
    moved = sum(1 for _, reason in changed if reason.startswith("moved"))
    print(f"spares: {len(on_purpose)} nets routed on purpose, {len(changed)} more start nets changed,"
          f" {moved} of them named by the nearest violation, {unnamed} by none")


main()
