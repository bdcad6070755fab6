#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py
# Worst sign-off paths and gcell edges for a run record
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

# Path classes, first match wins: port (either end is a port), SRAM output
# (launched by a macro), broadcast (the start point's net reaches 16 loads or
# more, buffers included), multiplier (four adder cells or more, so the
# CORDIC's add stages count here too) and control (the rest)
BROADCAST_FANOUT = 16
ADDER_CELLS = re.compile(r"^(FA|HA|MAJ)")
ADDER_COUNT = 4
MACRO_MASTER = "fakeram7_256x256"

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
TIME_LINE = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+(?:[\^v]\s+)?(\S.*?)\s*$")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")
TOTAL_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

def split_paths(text, source):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = [block for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise ReportError(f"{source}: no path")
    return paths


def parse_path(block, source):
    header = re.match(
        r"Startpoint: (\S+)\s*(\([^)]*\))?\s*\nEndpoint: (\S+)\s*(\([^)]*\))?\s*\n"
        r"Path Group: (.+)\nPath Type: (max|min)\n", block)
    if not header:
        raise ReportError(f"{source}: unparsed path header:\n{block[:300]}")
    start, start_kind, end, end_kind, group, kind = header.groups()
    path = {
        "start": start, "start_kind": start_kind or "", "end": end, "end_kind": end_kind or "",
        "group": group.strip(), "kind": kind, "lines": [], "capture": [], "tail": [],
    }

    section = "launch"
    for line in block.splitlines():
        total = TOTAL_LINE.match(line)
        if total:
            value = float(total.group(1))
            if total.group(2) == "data arrival time" and section == "launch":
                path["arrival"] = value
                section = "capture"
            elif total.group(2) == "data required time" and section == "capture":
                path["required"] = value
                section = "summary"
            elif total.group(2).startswith("slack"):
                path["slack"] = value
            continue
        pin = PIN_LINE.match(line)
        if pin:
            fanout, cap, slew, delay, time, edge, name, cell = pin.groups()
            entry = {"fanout": int(fanout) if fanout else None, "delay": float(delay),
                     "time": float(time), "pin": name, "cell": cell or "", "text": line.rstrip()}
        else:
            timed = TIME_LINE.match(line)
            if not timed:
                continue
            entry = {"fanout": None, "delay": float(timed.group(1)), "time": float(timed.group(2)),
                     "pin": None, "note": timed.group(3), "cell": "", "text": line.rstrip()}
        if section == "launch":
            path["lines"].append(entry)
        elif section == "capture":
            path["capture"].append(entry)

    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ReportError(f"{source}: path {start} to {end} has no {key}")
    describe(path, source)
    return path


def is_port(kind):
    return "input port" in kind or "output port" in kind


def describe(path, source):
    # Launch: the first line that names the startpoint; the clock arrives on
    # the line before it (a register's clock pin, or the reference pin and
    # external delay of a port)
    lines = path["lines"]
    first = None
    for index, entry in enumerate(lines):
        pin = entry["pin"] or ""
        if pin == path["start"] or pin.startswith(path["start"] + "/"):
            if is_port(path["start_kind"]) or entry["fanout"] is not None:
                first = index
                break
    gap = None
    if first is None and is_port(path["start_kind"]):
        # Behind a reference pin the report can leave out the port's own
        # lines: the data then starts where the times jump
        for index in range(1, len(lines)):
            step = lines[index]["time"] - lines[index]["delay"] - lines[index - 1]["time"]
            if lines[index]["pin"] and step > 0.0001:
                first, gap = index, step
                break
    if first is None or first == 0:
        raise ReportError(f"{source}: no launch line for {path['start']}")
    external = [entry for entry in lines[:first] if entry.get("note") == "input external delay"]
    clock_lines = [entry for entry in lines[:first] if entry["pin"]]
    launch_edge = [entry for entry in lines[:first] if entry.get("note", "").startswith("clock ")]
    path["launch_pin"] = clock_lines[-1] if clock_lines else None
    path["launch_clock"] = (clock_lines[-1]["time"] if clock_lines else 0.0) - (
        launch_edge[0]["time"] if launch_edge else 0.0)
    path["external_line"] = external[-1] if external else None
    path["external"] = external[-1]["delay"] if external else gap
    data = lines[first:]
    path["launch_line"] = data[0]
    path["end_line"] = data[-1]
    stages = [entry for entry in data[1:] if entry["fanout"] is not None]
    path["stages"] = len(stages)
    path["data_lines"] = data
    fanouts = [entry["fanout"] for entry in data if entry["fanout"] is not None]
    # The start point's own net, through the buffers right behind it
    spread = data[0]["fanout"] or 0
    for entry in data[1:]:
        if entry["fanout"] is None or not BUFFER_CELLS.match(entry["cell"]):
            break
        spread = max(spread, entry["fanout"])
    path["start_fanout"] = spread
    path["max_fanout"] = max(fanouts) if fanouts else 0
    path["cells"] = [entry["cell"] for entry in data if entry["cell"]]
    path["worst_stage"] = max(data[1:], key=lambda entry: entry["delay"], default=data[0])

    # Capture: the edge, the clock pin of the endpoint, and the adjustments
    capture = path["capture"]
    edge = [entry for entry in capture if entry.get("note", "").startswith(("clock ", "max_delay", "min_delay"))]
    path["edge"] = edge[0]["time"] if edge else 0.0
    capture_pins = [entry for entry in capture if entry["pin"]]
    path["capture_clock"] = capture_pins[-1]["time"] - path["edge"] if capture_pins else None
    path["adjust"] = {entry["note"]: entry["delay"] for entry in capture if entry.get("note")}
    path["klass"] = classify(path)


def classify(path):
    if is_port(path["start_kind"]) or is_port(path["end_kind"]):
        return "port"
    if MACRO_MASTER in path["launch_line"]["cell"] or any(
            MACRO_MASTER in entry["cell"] for entry in path["lines"] if entry["pin"]
            and entry["pin"].startswith(path["start"] + "/")):
        return "SRAM output"
    if path["start_fanout"] >= BROADCAST_FANOUT:
        return "broadcast"
    if sum(1 for cell in path["cells"] if ADDER_CELLS.match(cell)) >= ADDER_COUNT:
        return "multiplier"
    return "control"


def read_report(folder, mode, corner, check):
    report = folder / "timing" / mode / corner / f"{check}.rpt"
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    paths = [parse_path(block, report) for block in split_paths(report.read_text(), report)]
    return report, sorted(paths, key=lambda path: path["slack"])


# ----------------------------------------------------------------------------
# Path tables
# ----------------------------------------------------------------------------

def ps(value):
    return "" if value is None else f"{value * 1000:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def path_rows(paths):
    rows = []
    for rank, path in enumerate(paths, 1):
        first = path["launch_line"]
        launch_delay = path["external"] if path["external"] is not None else first["delay"]
        worst = path["worst_stage"]
        rows.append([
            rank, path["start"], path["end"], ps(path["slack"]), path["klass"], path["group"],
            ps(path["launch_clock"]), ps(path["capture_clock"]), ps(launch_delay), path["stages"],
            path["max_fanout"], f"{ps(worst['delay'])} {worst['cell'] or worst.get('note', '')}",
        ])
    return rows


def excerpt(path):
    lines = [f"Startpoint: {path['start']} {path['start_kind']}".rstrip(),
             f"Endpoint: {path['end']} {path['end_kind']}".rstrip(),
             f"Path Group: {path['group']}"]
    data = path["data_lines"]
    keep = [data[0], path["worst_stage"], data[-1]]
    shown = set()
    for entry in (path["launch_pin"], path["external_line"]):
        if entry is not None:
            lines.append(entry["text"])
    for entry in data:
        if any(entry is wanted for wanted in keep) and id(entry) not in shown:
            lines.append(entry["text"])
            shown.add(id(entry))
    lines.append(f"{'':40}{path['arrival']:.4f}   data arrival time")
    for note, delay in path["adjust"].items():
        if note.startswith(("clock uncertainty", "clock reconvergence", "library")):
            lines.append(f"{'':30}{delay:10.4f}   {note}")
    lines.append(f"{'':40}{path['required']:.4f}   data required time")
    lines.append(f"{'':40}{path['slack']:.4f}   slack")
    return lines


def timing_section(folder, figures, mode, corner, check, count):
    report, paths = read_report(folder, mode, corner, check)
    if len(paths) < count:
        raise ReportError(f"{report}: {len(paths)} paths, {count} wanted")
    figure = f"{'setup' if check == 'setup' else 'hold'}_slack_{mode}_{corner}_ns"
    if figure not in figures:
        raise ReportError(f"report.json: no figure {figure}")
    # Each path group holds its own worst paths, so the first after sorting
    # must be the figure that sign-off recorded
    if abs(paths[0]["slack"] - figures[figure]) > 0.00006:
        raise ReportError(f"{report}: worst {paths[0]['slack']} ns against {figure} = {figures[figure]} ns")

    worst = paths[:count]
    title = f"{check.capitalize()}, mode {mode}, corner {corner}"
    out = [title, "-" * len(title), "",
           f"Worst {count} of {report.relative_to(folder)}, in ps. Launch and capture are the clock "
           "arrivals at the two ends, launch delay is clock-to-output or the port's external delay.", ""]
    header = ["#", "Start point", "End point", "Slack", "Class", "Group", "Launch", "Capture",
              "Launch delay", "Stages", "Fanout", "Largest stage"]
    out.append(rst_table(header, path_rows(worst)))
    out.append("")
    out.append("::")
    out.append("")
    for path in worst:
        out.extend("    " + line for line in excerpt(path))
        out.append("")
    return out


# ----------------------------------------------------------------------------
# Congestion of the last global route
# ----------------------------------------------------------------------------

def read_gcells(tsv):
    if not tsv.is_file():
        raise ReportError(f"{tsv}: missing")
    table = {}
    with tsv.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["layer", "x_um", "y_um", "capacity", "usage"]:
            raise ReportError(f"{tsv}: unexpected columns {reader.fieldnames}")
        for row in reader:
            table[(row["layer"], float(row["x_um"]), float(row["y_um"]))] = (
                float(row["capacity"]), float(row["usage"]))
    if not table:
        raise ReportError(f"{tsv}: no gcell edge")
    return table


def read_floorplan(def_file):
    if not def_file.is_file():
        raise ReportError(f"{def_file}: missing")
    dbu = None
    macros = {}
    rows = []
    gcell = None
    with def_file.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("ROW "):
                field = line.split()
                rows.append((int(field[3]), int(field[4]), int(field[7]), int(field[11])))
            elif line.startswith("GCELLGRID X"):
                gcell = int(line.split()[6])
            elif MACRO_MASTER in line:
                found = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
                if found:
                    name, x, y, orient = found.groups()
                    macros[name] = (int(x), int(y), orient)
            elif line.startswith("END COMPONENTS"):
                break
    if dbu is None or not rows or not macros or gcell is None:
        raise ReportError(f"{def_file}: no units, rows, gcell grid or macros")
    row_step = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows) / dbu, row_step[0] / dbu,
            max(row[0] + row[2] * row[3] for row in rows) / dbu,
            (row_step[-1] + (row_step[1] - row_step[0])) / dbu)
    return dbu, core, gcell / dbu, macros


def macro_boxes(lef_file, dbu, macros):
    if not lef_file.is_file():
        raise ReportError(f"{lef_file}: missing")
    text = lef_file.read_text()
    size = re.search(rf"MACRO {MACRO_MASTER}.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        raise ReportError(f"{lef_file}: no size of {MACRO_MASTER}")
    width, height = float(size.group(1)), float(size.group(2))
    boxes = {}
    for name, (x, y, orient) in macros.items():
        # Pins lie on the west edge unmirrored (N, FS) and on the east edge
        # mirrored (S, FN)
        side = "east" if orient in ("S", "FN") else "west"
        short = name.removesuffix(".u_macro")
        boxes[short] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, side)
    return boxes


def place(x, y, core, boxes):
    inside = [name for name, (x0, y0, x1, y1, _) in boxes.items() if x0 <= x < x1 and y0 <= y < y1]
    if inside:
        name = inside[0]
        x0, y0, x1, y1, side = boxes[name]
        pin_x = x0 if side == "west" else x1
        return f"over {name}, {abs(x - pin_x):.1f} um from its pin edge"
    if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
        return "outside the core"
    rows = {"south": [b for b in boxes.values() if b[1] <= core[1] + 1],
            "north": [b for b in boxes.values() if b[3] >= core[3] - 1]}
    south_top = max(b[3] for b in rows["south"])
    north_bottom = min(b[1] for b in rows["north"])
    if south_top <= y < north_bottom:
        below = min(y - south_top, north_bottom - y)
        nearest = min(boxes, key=lambda name: abs(x - (boxes[name][0] + boxes[name][2]) / 2)
                      + min(abs(y - boxes[name][1]), abs(y - boxes[name][3])))
        return f"middle band, {below:.1f} um from the macro rows, by {nearest}"
    row = "south" if y < south_top else "north"
    west = [name for name, b in boxes.items() if b in rows[row] and b[2] <= x]
    east = [name for name, b in boxes.items() if b in rows[row] and b[0] > x]
    west_name = max(west, key=lambda name: boxes[name][2]) if west else None
    east_name = min(east, key=lambda name: boxes[name][0]) if east else None
    if west_name and east_name:
        gap = boxes[east_name][0] - boxes[west_name][2]
        kind = "channel" if gap < 20 else "gap"
        return f"{row} row, {kind} between {west_name} and {east_name} ({gap:.0f} um)"
    return f"{row} row, beside {west_name or east_name}"


def congestion_section(build, count, macro_lef):
    reports = build / "reports"
    used = read_gcells(reports / "8_congestion.tsv")
    blocked = read_gcells(reports / "8_congestion_base.tsv")
    dbu, core, step, macros = read_floorplan(build / "8_route.def")
    boxes = macro_boxes(macro_lef, dbu, macros)

    # Wires are what the route adds to the tracks that blockages and
    # adjustments take, and they are set against the tracks left
    edges = []
    for key, (capacity, usage) in used.items():
        base = blocked.get(key, (capacity, 0.0))[1]
        wires = usage - base
        free = capacity - base
        if wires <= 0:
            continue
        edges.append({"layer": key[0], "x": key[1], "y": key[2], "capacity": capacity, "usage": usage,
                      "base": base, "wires": wires, "fill": wires / free if free > 0 else math.inf})
    if not edges:
        raise ReportError(f"{reports}: no gcell edge carries a wire")
    edges.sort(key=lambda edge: (-(edge["usage"] - edge["capacity"]), -edge["fill"], -edge["wires"]))

    # Full edges in one spot make one entry: edges on a layer within two
    # gcells of each other
    full = [edge for edge in edges if edge["usage"] >= edge["capacity"]]
    spots = []
    claimed = set()
    index = {(edge["layer"], round(edge["x"] / step), round(edge["y"] / step)): edge for edge in full}
    for edge in full:
        key = (edge["layer"], round(edge["x"] / step), round(edge["y"] / step))
        if key in claimed:
            continue
        members, queue = [], [key]
        claimed.add(key)
        while queue:
            current = queue.pop()
            members.append(index[current])
            layer, column, row = current
            for dx in range(-2, 3):
                for dy in range(-2, 3):
                    near = (layer, column + dx, row + dy)
                    if near in index and near not in claimed:
                        claimed.add(near)
                        queue.append(near)
        spots.append((edge, members))
    spots.sort(key=lambda spot: (-(spot[0]["usage"] - spot[0]["capacity"]), -len(spot[1]),
                                 -sum(member["wires"] for member in spot[1])))

    counts = collections.defaultdict(lambda: [0, 0, 0])
    for edge in edges:
        counts[edge["layer"]][0] += 1
        counts[edge["layer"]][1] += edge["usage"] >= edge["capacity"]
        counts[edge["layer"]][2] += edge["usage"] > edge["capacity"]

    out = ["Congestion of the last global route", "-" * 35, "",
           f"From {reports.name}/8_congestion.tsv (the last global route) less "
           f"{reports.name}/8_congestion_base.tsv (blockages and adjustments alone), "
           f"on gcells of {step:.2f} um. Tracks are those of one gcell edge.", ""]
    header = ["Layer", "Edges with wires", "Full", "Over"]
    out.append(rst_table(header, [[layer, *counts[layer]] for layer in sorted(counts)]))
    out.append("")
    out.append(f"The worst {count} spots, each with its worst edge, ranked by tracks over capacity, "
               "then by full edges:")
    out.append("")
    header = ["#", "Layer", "Gcell (um)", "Tracks", "Blocked", "Wires", "Use", "Full edges", "Spot (um)", "Where"]
    rows = []
    for rank, (edge, members) in enumerate(spots[:count], 1):
        x0 = min(member["x"] for member in members)
        y0 = min(member["y"] for member in members)
        x1 = max(member["x"] for member in members) + step
        y1 = max(member["y"] for member in members) + step
        rows.append([rank, edge["layer"], f"{edge['x']:.2f}, {edge['y']:.2f}", f"{edge['capacity']:g}",
                     f"{edge['base']:g}", f"{edge['wires']:g}", f"{100 * edge['usage'] / edge['capacity']:.0f}%",
                     len(members), f"{x0:.1f}-{x1:.1f} x {y0:.1f}-{y1:.1f}",
                     place(edge["x"] + step / 2, edge["y"] + step / 2, core, boxes)])
    out.append(rst_table(header, rows))
    out.append("")

    # The router's own words on the same route
    log = build / "logs" / "8_route.log"
    rpt = reports / "8_congestion.rpt"
    if not log.is_file():
        raise ReportError(f"{log}: missing")
    log_lines = log.read_text().splitlines()
    tight = [line for line in log_lines if "GRT-9011" in line or "GRT-9010" in line]
    if not tight:
        raise ReportError(f"{log}: no GRT-9010 or GRT-9011 line")
    out.append("The router's own report of the same route::")
    out.append("")
    out.extend("    " + line for line in tight[-2:])

    # The router writes its overflow report only when an edge is over
    # capacity, so without one the last congestion table must show none
    if rpt.is_file():
        overflow = [line.strip() for line in rpt.read_text().splitlines()
                    if line.startswith("violation type") or "comment:" in line or "bbox" in line]
        out.extend("    " + line for line in overflow[:12])
    else:
        tables = [index for index, line in enumerate(log_lines) if "GRT-0096" in line]
        totals = [line for line in log_lines[tables[-1]:] if line.startswith("Total ")][:1] if tables else []
        if not totals:
            raise ReportError(f"{rpt}: missing, and {log} has no congestion table")
        fields = totals[-1].split()
        if fields[-5:] != ["0", "/", "0", "/", "0"]:
            raise ReportError(f"{rpt}: missing, while {log} gives overflow: {totals[-1].strip()}")
        out.append("    " + totals[-1].strip())
        out.append("    (no overflow report: no gcell edge over capacity)")
    out.append("")
    return out


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off folder, "
                                     "and the worst gcell edges of a build folder's last global route")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--build", type=pathlib.Path, help="build folder with reports/8_congestion*.tsv")
    parser.add_argument("--macro-lef", type=pathlib.Path, help="the SRAM's LEF, for its size")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()

    try:
        report = args.signoff / "report.json"
        if not report.is_file():
            raise ReportError(f"{report}: missing")
        figures = json.loads(report.read_text()).get("figures", {})
        modes = sorted(path.name for path in (args.signoff / "timing").iterdir() if path.is_dir()) \
            if (args.signoff / "timing").is_dir() else []
        if not modes:
            raise ReportError(f"{args.signoff / 'timing'}: no mode")
        out = []
        for mode in modes:
            out += timing_section(args.signoff, figures, mode, args.slow, "setup", args.count)
            out += timing_section(args.signoff, figures, mode, args.fast, "hold", args.count)
        if args.build:
            if args.macro_lef is None:
                raise ReportError("--build needs --macro-lef")
            out += congestion_section(args.build, args.count, args.macro_lef)
    except (ReportError, OSError, ValueError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    text = "\n".join(out).rstrip() + "\n"
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
