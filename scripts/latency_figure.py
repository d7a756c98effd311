#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict

STAGES = ["IN", "DC", "IS", "RD", "CK", "CM", "WB", "OUT"]
SINGLE_SLOT_LATENCY = 7
CAUSES = [
    ("single", "one slot, nothing ahead"),
    ("multi", "two or more slots"),
    ("held", "held by vd_ready low"),
    ("cancel", "behind a mass cancel"),
    ("verdict", "behind an older verdict"),
]

# The bench drives its inputs a quarter period after the clk edge.
INPUT_OFFSET = 0.25


class LogError(Exception):
    pass


# LOG
def read_log(path):
    accepts = []
    outputs = []
    ports = {}
    passed = False
    failures = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "BENCH":
            if line == "BENCH PASS":
                passed = True
            else:
                failures.append(line)
        elif fields[0] == "PORTS":
            match = re.fullmatch(r"PORTS edge (\d+) gw ([01]) ([01]) ([0-9a-fx]{8}) vd ([01]) ([01]) ([0-9a-fx]{8}) "
                                 r"cx ([01]) ([01])", line)
            if not match:
                raise LogError(f"{where}: unparsed port line: {line}")
            edge = int(match.group(1))
            ports[edge] = {
                "gw_valid": int(match.group(2)),
                "gw_ready": int(match.group(3)),
                "gw_order": match.group(4),
                "vd_valid": int(match.group(5)),
                "vd_ready": int(match.group(6)),
                "vd_order": match.group(7),
                "cx_valid": int(match.group(8)),
                "cx_ready": int(match.group(9)),
            }
        elif fields[0] == "TRACE":
            accept = re.match(r"TRACE edge (\d+) accept (\d+) cycle -?\d+ slots (\d+) order_id=0x([0-9a-f]{8}) ", line)
            verdict = re.match(r"TRACE edge (\d+) verdict presented at (\d+) order_id=0x([0-9a-f]{8}) accept=([01]) "
                               r"reason=(\d+) ", line)
            cancel = re.match(r"TRACE edge (\d+) cancel presented at (\d+) cause=", line)
            if accept:
                if int(accept.group(2)) != len(accepts):
                    raise LogError(f"{where}: accept {accept.group(2)} out of order")
                accepts.append({"edge": int(accept.group(1)), "slots": int(accept.group(3)),
                                "order": accept.group(4)})
            elif verdict:
                outputs.append({"kind": "verdict", "transfer": int(verdict.group(1)), "present": int(verdict.group(2)),
                                "order": verdict.group(3), "accept": int(verdict.group(4)),
                                "reason": int(verdict.group(5))})
            elif cancel:
                outputs.append({"kind": "cancel", "transfer": int(cancel.group(1)), "present": int(cancel.group(2))})
            elif not re.match(r"TRACE edge \d+ (access \d+ |rst_n sampled low)", line):
                raise LogError(f"{where}: unparsed trace line: {line}")
    if failures:
        raise LogError(f"{path}: the run failed: {failures[0]}")
    if not passed:
        raise LogError(f"{path}: no BENCH PASS line, the run did not finish")
    if not accepts or not ports:
        raise LogError(f"{path}: no accept or port lines, the run needs +trace and +ports")
    return {"path": path, "accepts": accepts, "outputs": outputs, "ports": ports}


# LATENCIES
# A verdict is nominal when vd_valid rises at the edge the pipeline gives its slot count. A later
# one waited for the output item that transferred just before it.
def latencies(run):
    by_order = {}
    for index, accept in enumerate(run["accepts"]):
        if accept["order"] in by_order:
            raise LogError(f"{run['path']}: order_id 0x{accept['order']} accepted twice")
        by_order[accept["order"]] = index
    rows = []
    ahead = None
    for item in sorted(run["outputs"], key=lambda item: item["transfer"]):
        if item["kind"] == "verdict":
            if item["order"] not in by_order:
                raise LogError(f"{run['path']}: verdict for order_id 0x{item['order']} without an accept")
            index = by_order[item["order"]]
            accept = run["accepts"][index]
            nominal = SINGLE_SLOT_LATENCY + 2 * (accept["slots"] - 1)
            valid_after = item["present"] - 1 - accept["edge"]
            if valid_after < nominal:
                raise LogError(f"{run['path']}: verdict of accept {index} at {valid_after} cycles, below {nominal}")
            if valid_after > nominal:
                if ahead is None or ahead["transfer"] < item["present"] - 1:
                    raise LogError(f"{run['path']}: verdict of accept {index} late with nothing ahead of it")
                cause = ahead["kind"]
            elif item["transfer"] > item["present"]:
                cause = "held"
            else:
                cause = "single" if accept["slots"] == 1 else "multi"
            rows.append({"index": index, "slots": accept["slots"], "valid_after": valid_after,
                         "transfer_after": item["transfer"] - accept["edge"], "cause": cause})
        ahead = item
    if len(rows) != len(run["accepts"]):
        raise LogError(f"{run['path']}: {len(run['accepts'])} accepts but {len(rows)} verdicts")
    return rows


def span(values):
    if not values:
        return ""
    low = min(values)
    high = max(values)
    return str(low) if low == high else f"{low} to {high}"


def table(rows, title):
    groups = OrderedDict((key, []) for key, _ in CAUSES)
    for row in rows:
        groups[row["cause"]].append(row)
    header = ("verdict", "messages", "to vd_valid", "to transfer")
    body = []
    for key, text in CAUSES:
        group = groups[key]
        body.append((text, str(len(group)), span([row["valid_after"] for row in group]),
                     span([row["transfer_after"] for row in group])))
    body.append(("all", str(len(rows)), span([row["valid_after"] for row in rows]),
                 span([row["transfer_after"] for row in rows])))
    widths = [max(len(line[column]) for line in [header] + body) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# FIGURE
def pick_message(rows, wanted):
    for row in rows:
        if wanted is not None and row["index"] != wanted:
            continue
        if row["slots"] == 1 and row["cause"] == "single" and row["valid_after"] == SINGLE_SLOT_LATENCY:
            return row["index"]
        if wanted is not None:
            raise LogError(f"accept {wanted} is not a single-slot message with a nominal verdict")
    raise LogError("no single-slot message with a nominal verdict in the run")


def window(run, index, before, after):
    accept = run["accepts"][index]["edge"]
    samples = []
    for edge in range(accept - before, accept + after + 1):
        if edge not in run["ports"]:
            raise LogError(f"{run['path']}: no port line for edge {edge}")
        samples.append(run["ports"][edge])
    return samples


def message_numbers(run):
    return {accept["order"]: index for index, accept in enumerate(run["accepts"])}


class Figure:
    def __init__(self, cycles):
        self.cycles = cycles
        self.left = 150
        self.cycle_width = 56
        self.row_height = 28
        self.items = []
        self.y = 64

    def x(self, cycle):
        return self.left + cycle * self.cycle_width

    def text(self, x, y, content, size=12, anchor="start", weight="normal", fill="#000"):
        content = content.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")
        self.items.append(f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}" text-anchor="{anchor}" '
                          f'font-weight="{weight}" fill="{fill}">{content}</text>')

    def line(self, x1, y1, x2, y2, stroke="#000", width=1.2, dash=None):
        extra = f' stroke-dasharray="{dash}"' if dash else ""
        self.items.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" stroke="{stroke}" '
                          f'stroke-width="{width}"{extra}/>')

    def rect(self, x, y, width, height, fill, stroke="none"):
        self.items.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{width:.1f}" height="{height:.1f}" fill="{fill}" '
                          f'stroke="{stroke}"/>')

    def label(self, name):
        self.text(self.left - 10, self.y + self.row_height * 0.62, name, anchor="end")

    def clock(self):
        self.label("clk")
        high = self.y + 6
        low = self.y + self.row_height - 6
        points = []
        for cycle in range(self.cycles):
            points += [(self.x(cycle), low), (self.x(cycle), high), (self.x(cycle + 0.5), high),
                       (self.x(cycle + 0.5), low), (self.x(cycle + 1), low)]
        self.polyline(points, "#555")
        self.y += self.row_height

    def polyline(self, points, stroke="#000"):
        path = " ".join(f"{x:.1f},{y:.1f}" for x, y in points)
        self.items.append(f'<polyline points="{path}" fill="none" stroke="{stroke}" stroke-width="1.5"/>')

    # Sample k is the level held just before edge k of the window, so it is drawn over the
    # cycle that ends at that edge, from the edge before it, or a quarter period later for an input.
    def bit(self, name, samples, key, offset=0.0, stroke="#000"):
        self.label(name)
        high = self.y + 6
        low = self.y + self.row_height - 6
        level = low if samples[0][key] == 0 else high
        points = [(self.x(0), level)]
        for cycle, sample in enumerate(samples[1:]):
            new = low if sample[key] == 0 else high
            if new != level:
                points += [(self.x(cycle + offset), level), (self.x(cycle + offset), new)]
                level = new
        points.append((self.x(self.cycles), level))
        self.polyline(points, stroke)
        self.y += self.row_height

    def bus(self, name, samples, valid_key, order_key, numbers, offset=0.0, mark=None):
        self.label(name)
        top = self.y + 6
        bottom = self.y + self.row_height - 6
        values = []
        for sample in samples[1:]:
            number = numbers.get(sample[order_key]) if sample[valid_key] else None
            values.append(number)
        start = 0
        for cycle in range(1, len(values) + 1):
            if cycle < len(values) and values[cycle] == values[start]:
                continue
            x1 = self.x(start + offset) if start > 0 else self.x(0)
            x2 = self.x(cycle + offset) if cycle < len(values) else self.x(self.cycles)
            if values[start] is None:
                middle = (top + bottom) / 2
                self.line(x1, middle, x2, middle, "#888")
            else:
                fill = "#f6d28b" if values[start] == mark else "#ffffff"
                points = f"{x1:.1f},{(top + bottom) / 2:.1f} {x1 + 3:.1f},{top:.1f} {x2 - 3:.1f},{top:.1f} " \
                         f"{x2:.1f},{(top + bottom) / 2:.1f} {x2 - 3:.1f},{bottom:.1f} {x1 + 3:.1f},{bottom:.1f}"
                self.items.append(f'<polygon points="{points}" fill="{fill}" stroke="#000" stroke-width="1"/>')
                self.text((x1 + x2) / 2, bottom - 4, f"#{values[start]}", size=10, anchor="middle")
            start = cycle
        self.y += self.row_height

    def stages(self, first):
        self.label("stage of the message")
        for number, stage in enumerate(STAGES):
            x = self.x(first + number)
            self.rect(x + 1, self.y + 4, self.cycle_width - 2, self.row_height - 8, "#d9e6f5", "#5b7fa6")
            self.text(x + self.cycle_width / 2, self.y + self.row_height * 0.66, stage, size=11, anchor="middle",
                      weight="bold")
        self.y += self.row_height

    def heading(self, content):
        self.y += 6
        self.text(12, self.y + 14, content, size=12, weight="bold")
        self.y += 22

    def svg(self, generated):
        width = self.x(self.cycles) + 40
        height = self.y + 16
        return "\n".join([f"<!-- {generated} -->",
                          f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height:.0f}" '
                          f'viewBox="0 0 {width} {height:.0f}" font-family="Helvetica, Arial, sans-serif">',
                          f'<rect width="{width}" height="{height:.0f}" fill="#fff"/>'] + self.items + ["</svg>", ""])


def draw(rtl, netlist, index, netlist_index, run_name, commit, test, period):
    before = 2
    after = 10
    cycles = before + after
    figure = Figure(cycles)
    accept_cycle = before - 1
    order = rtl["accepts"][index]["order"]
    figure.text(12, 22, f"Verdict latency of accept #{index} (order_id 0x{order}), one slot, +test={test}",
                size=14, weight="bold")
    figure.text(12, 42, f"run {run_name}, commit {commit}, clk {period} ns, edges counted from the accept edge t, "
                "bus values are accept numbers", size=12)

    top = figure.y + 14
    figure.y = top
    traces = [("RTL", rtl, index)]
    if netlist is not None:
        traces.append(("Final netlist, zero delay", netlist, netlist_index))
    for title, run, chosen in traces:
        samples = window(run, chosen, before, after)
        numbers = message_numbers(run)
        accept_edge = run["accepts"][chosen]["edge"]
        verdict = [item for item in run["outputs"]
                   if item["kind"] == "verdict" and item["order"] == run["accepts"][chosen]["order"]][0]
        figure.heading(f"{title}: accept at edge {accept_edge}, vd_valid from edge {verdict['present'] - 1}, "
                       f"verdict transfer at edge {verdict['transfer']}")
        figure.clock()
        figure.bit("gw_valid", samples, "gw_valid", INPUT_OFFSET)
        figure.bit("gw_ready", samples, "gw_ready")
        figure.bus("gw_data[63:32]", samples, "gw_valid", "gw_order", numbers, INPUT_OFFSET, chosen)
        figure.stages(accept_cycle + 1)
        figure.bit("vd_valid", samples, "vd_valid")
        figure.bit("vd_ready", samples, "vd_ready", INPUT_OFFSET)
        figure.bus("vd_data[31:0]", samples, "vd_valid", "vd_order", numbers, 0.0, chosen)
    bottom = figure.y + 34

    # edge grid, behind the traces
    grid = Figure(cycles)
    for cycle in range(cycles + 1):
        edge = cycle - accept_cycle - 1
        name = "t" if edge == 0 else f"t{edge:+d}"
        grid.line(grid.x(cycle), top - 4, grid.x(cycle), bottom - 26, "#ccc", 0.8)
        grid.text(grid.x(cycle), top - 8, name, size=10, anchor="middle", fill="#444")
    figure.items = grid.items + figure.items

    # transfer markers
    accept_x = figure.x(accept_cycle + 1)
    valid_x = figure.x(accept_cycle + 1 + SINGLE_SLOT_LATENCY)
    transfer_x = figure.x(accept_cycle + 2 + SINGLE_SLOT_LATENCY)
    for x, colour in ((accept_x, "#c0392b"), (valid_x, "#1e6fb8"), (transfer_x, "#c0392b")):
        figure.line(x, top, x, bottom - 26, colour, 1.4, "5,3")
    figure.line(accept_x, bottom - 18, valid_x, bottom - 18, "#1e6fb8", 1.4)
    figure.text((accept_x + valid_x) / 2, bottom - 4, "7 cycles, accept edge t to vd_valid high after edge t+7",
                size=11, anchor="middle", fill="#1e6fb8")
    figure.text(transfer_x + 4, bottom - 4, "verdict transfer at t+8", size=11, fill="#c0392b")
    figure.text(accept_x - 4, bottom - 4, "gateway transfer at t", size=11, anchor="end", fill="#c0392b")
    figure.y = bottom
    return figure


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name printed on the figure")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--period", required=True, help="clk period in ns, as the runs used it")
    parser.add_argument("--rtl", required=True, help="log of the RTL run with +trace +ports")
    parser.add_argument("--netlist", help="log of the same run on the final netlist")
    parser.add_argument("--extra", action="append", default=[], help="another RTL log for a latency table")
    parser.add_argument("--message", type=int, help="accept number to draw")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    try:
        rtl = read_log(options.rtl)
        rtl_rows = latencies(rtl)
        index = pick_message(rtl_rows, options.message)
        netlist = None
        netlist_index = None
        tables = [table(rtl_rows, f"{options.rtl} (run {options.run}, commit {options.commit})")]
        if options.netlist:
            netlist = read_log(options.netlist)
            netlist_rows = latencies(netlist)
            order = rtl["accepts"][index]["order"]
            matches = [number for number, accept in enumerate(netlist["accepts"]) if accept["order"] == order]
            if not matches:
                raise LogError(f"{options.netlist}: order_id 0x{order} never accepted")
            netlist_index = matches[0]
            tables.append(table(netlist_rows, f"{options.netlist} (run {options.run}, commit {options.commit})"))
            same = window(rtl, index, 2, 10) == window(netlist, netlist_index, 2, 10)
            print(f"netlist window of accept #{netlist_index}: "
                  f"{'same levels as the RTL' if same else 'differs from the RTL'} at every edge from t-2 to t+10")
            print(f"netlist verdicts: {'same' if rtl_rows == netlist_rows else 'not the same'} latencies and causes "
                  f"as the RTL for all {len(netlist_rows)} messages")
        for path in options.extra:
            tables.append(table(latencies(read_log(path)), f"{path} (run {options.run}, commit {options.commit})"))
        test = re.sub(r"\.log$", "", options.rtl.split("/")[-1])
        figure = draw(rtl, netlist, index, netlist_index, options.run, options.commit, test, options.period)
    except LogError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    generated = f"Generated by scripts/latency_figure.py from run {options.run} at commit {options.commit}. Do not edit."
    with open(options.svg, "w") as handle:
        handle.write(figure.svg(generated))
    with open(options.table, "w") as handle:
        handle.write(f".. Generated by scripts/latency_figure.py from run {options.run} "
                     f"at commit {options.commit}.\n\n" + "\n".join(tables))
    print("\n".join(tables))
    print(f"figure of accept #{index} in {options.svg}, tables in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
