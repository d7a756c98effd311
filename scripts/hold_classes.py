"""Hold endpoints and hold buffers by class, from scripts/hold_paths.tcl.

Each endpoint's worst hold path is put in one class: scan links inside one
clock group (launch and capture behind the same clock gate or clock port),
scan links between groups, scan inputs from a scan port, data paths from
input ports, data paths between registers, macro inputs and output ports.
Hold buffers are counted on each endpoint's worst path, so a buffer shared by
two paths counts twice. With --before, the slack that each endpoint lost
from that report to this one is given for the endpoints that had less than
--below ps of slack in the earlier report.
"""
import argparse
import json
import statistics
import sys


def read_paths(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"hold classes: {path} holds no JSON report")
    return json.loads(text[start:])["checks"]


def clock_group(clock_path):
    """The last clock gate on the clock path, or the clock port."""
    if not clock_path:
        return None
    group = clock_path[0]["pin"]
    for step in clock_path:
        if step.get("cell", "").startswith("ICG"):
            group = step["instance"]
    return group


def classify(check):
    end = check["endpoint"]
    source = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    from_port = not source
    if target and target[-1].get("cell", "").startswith("fakeram"):
        return "macro input"
    if "/" not in end:
        return "output port"
    if end.endswith("/SI"):
        if from_port:
            return "scan port"
        return "scan inside group" if clock_group(source) == clock_group(target) else "scan between groups"
    return "data from port" if from_port else "data from register"


CLASSES = ["scan inside group", "scan between groups", "scan port", "data from port",
           "data from register", "macro input", "output port"]


def summarise(checks):
    rows = {}
    for check in checks:
        if check.get("path_type") != "min" or "slack" not in check:
            continue
        holds = {step["instance"] for step in check.get("source_path", [])
                 if step.get("instance", "").startswith("hold")}
        rows[check["endpoint"]] = dict(cls=classify(check), slack=check["slack"] * 1e12,
                                       holds=len(holds), start=check["startpoint"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--before")
    parser.add_argument("--below", type=float, default=20.0)
    args = parser.parse_args()
    rows = summarise(read_paths(args.report))
    if not rows:
        sys.exit("hold classes: no hold path in the report")
    before = summarise(read_paths(args.before)) if args.before else None
    print(f"{'class':20s} {'endpoints':>9s} {'on buffers':>10s} {'buffers':>7s} {'worst ps':>8s}"
          + (f"  below {args.below:g}: n  lost most  median" if before else ""))
    for cls in CLASSES:
        members = [(end, row) for end, row in rows.items() if row["cls"] == cls]
        if not members:
            continue
        worst_end, worst = min(members, key=lambda item: item[1]["slack"])
        line = (f"{cls:20s} {len(members):9d} {sum(1 for _, r in members if r['holds']):10d}"
                f" {sum(r['holds'] for _, r in members):7d} {worst['slack']:8.1f}")
        if before:
            lost = [row["slack"] - before[end]["slack"] for end, row in members
                    if end in before and before[end]["slack"] < args.below]
            line += (f"  {len(lost):13d} {min(lost):9.1f} {statistics.median(lost):7.1f}" if lost else
                     f"  {0:13d} {'-':>9s} {'-':>7s}")
        print(line + f"  {worst['start']} -> {worst_end}")
    worst_end, worst = min(rows.items(), key=lambda item: item[1]["slack"])
    print(f"worst {worst['slack']:.1f} ps: {worst['start']} -> {worst_end} ({worst['cls']})")


if __name__ == "__main__":
    main()
