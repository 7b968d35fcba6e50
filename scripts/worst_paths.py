import argparse
import re
import sys
from pathlib import Path

PORT_UNITS = [
    ("la_", "lookahead stream input"),
    ("dp_", "display stream input"),
    ("front_", "front output"),
    ("rear_", "rear output"),
    ("ring_", "register ring port"),
    ("scan_in", "scan input"),
    ("scan_out", "scan output"),
    ("scan_en", "scan control"),
    ("test_mode", "scan control"),
    ("rst_", "reset input"),
    ("clk_", "clock input"),
]

INSTANCE_UNITS = [
    ("u_display_path.u_upsampler", "upsampler"),
    ("u_display_path", "display path"),
    ("u_stream_timing.u_record_queue", "record queue"),
    ("u_stream_timing", "stream timing"),
    ("u_la_input", "lookahead input register"),
    ("u_dp_input", "display input register"),
    ("u_block_max", "block maximum"),
    ("u_dilation", "dilation"),
    ("u_step_scheduler", "step scheduler"),
    ("u_snapshot", "register snapshot"),
    ("u_ring_node", "register ring"),
    ("u_reset_pix", "pixel reset synchronizer"),
    ("u_reset_ring", "ring reset synchronizer"),
]

# Cells within this distance of the die's west or east edge count as
# edge cells, and the units' band reaches this far below the SRAM row
EDGE_UM = 12.0
BAND_UM = 30.0
NEAR_UM = 5.0

CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"worst paths: {message}")


def unit(name, kind):
    plain = name.replace("\\", "")
    if kind == "port":
        for prefix, label in PORT_UNITS:
            if plain.startswith(prefix):
                return label
        return "port"
    match = re.match(r"g_iteration\[(\d+)\]", plain)
    if match:
        return f"iteration stage {int(match.group(1)) + 1}"
    match = re.match(r"u_display_path\.g_lane\[(\d+)\]\.u_(division_lane|interpolator)", plain)
    if match:
        label = "division lane" if match.group(2) == "division_lane" else "rear interpolation, lane"
        return f"{label} {match.group(1)}"
    for prefix, label in INSTANCE_UNITS:
        if plain.startswith(prefix + ".") or plain.startswith(prefix + "_") or plain == prefix:
            return label
    return "top level"


def read_session(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    session = {"macros": [], "blockages": [], "paths": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) >= 7:
            session["mode"], session["corner"], session["delay"], session["odb"], session["spef"] = fields[1:6]
            session["sdc"] = fields[6:]
        elif kind == "clocks":
            session["clocks"] = {name: float(period) for name, period in (field.split() for field in fields[1:])}
        elif kind == "die" and len(fields) == 5:
            session["die"] = [float(value) for value in fields[1:]]
        elif kind == "macro" and len(fields) == 7:
            session["macros"].append((fields[1].replace("\\", ""), fields[2], [float(value) for value in fields[3:]]))
        elif kind == "blockage" and len(fields) == 5:
            session["blockages"].append([float(value) for value in fields[1:]])
        elif kind == "flops" and len(fields) == 3:
            session["flops"], session["unclocked"] = int(fields[1]), int(fields[2])
        elif kind == "path" and len(fields) == 16:
            names = ("slack", "start", "end", "cells", "buffers", "launch", "capture",
                     "start_x", "start_y", "end_x", "end_y", "start_kind", "check", "launch_clock", "capture_clock")
            row = dict(zip(names, fields[1:16]))
            row["end_kind"] = "port" if row["check"] == "output" else "register"
            session["paths"].append(row)
        else:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    for key in ("mode", "clocks", "die", "flops"):
        if key not in session:
            fail(f"{path} has no {key} line")
    if not session["paths"]:
        fail(f"{path} holds no path")
    return session


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def region(session, x, y):
    die = session["die"]
    row = [box for name, master, box in session["macros"] if master != "fakeram_256x128"]
    upsampler = [box for name, master, box in session["macros"] if master == "fakeram_256x128"]
    row_bottom = min(box[1] for box in row)
    if y >= row_bottom:
        nearest = min(session["macros"], key=lambda macro: abs((macro[2][0] + macro[2][2]) / 2 - x))
        return f"SRAM row, by the {unit(nearest[0], 'register')} SRAM"
    if any(inside(box, x, y, NEAR_UM) for box in session["blockages"]):
        return "beside the monitor keep-out"
    if upsampler and inside(upsampler[0], x, y, NEAR_UM + EDGE_UM):
        return "beside the upsampler SRAM"
    if x < die[0] + EDGE_UM:
        return "west edge"
    if x > die[2] - EDGE_UM:
        return "east edge"
    third = ("west", "middle", "east")[min(2, int(3 * (x - die[0]) / (die[2] - die[0])))]
    band = "below the SRAM row" if y >= row_bottom - BAND_UM else "display area"
    return f"{band}, {third}"


def edge(session, x, y):
    die = session["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return f"{min(distances, key=distances.get)} edge pin"


def place(session, row, side):
    x, y = float(row[f"{side}_x"]), float(row[f"{side}_y"])
    where = edge(session, x, y) if row[f"{side}_kind"] == "port" else region(session, x, y)
    return f"{where} ({x:.0f}, {y:.0f})"


def literal(text):
    return f"``{text}``" if text else ""


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def path_table(session):
    header = ["#", "slack (ps)", "startpoint", "endpoint", "cells (buf)", "launch (ps)", "capture (ps)", "unit", "region, start to end (x, y in um)"]
    rows = []
    for rank, row in enumerate(session["paths"], 1):
        start_unit = unit(row["start"], row["start_kind"])
        end_unit = unit(row["end"], row["end_kind"])
        units = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
        launch = f"{float(row['launch']):.1f}" if row["launch"] else "none"
        rows.append([rank, f"{float(row['slack']):+.1f}", literal(row["start"]), literal(row["end"]),
                     f"{row['cells']} ({row['buffers']})", launch, f"{float(row['capture']):.1f}", units,
                     f"{place(session, row, 'start')} to {place(session, row, 'end')}"])
    return table(header, rows)


def signoff_worst(folder, mode, corner, delay):
    report = folder / "timing" / mode / corner / ("setup.rpt" if delay == "max" else "hold.rpt")
    if not report.is_file():
        fail(f"{report} is missing")
    worst = None
    endpoint = None
    for line in report.read_text().splitlines():
        if line.startswith("Endpoint:"):
            endpoint = line.split()[1]
        match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            slack = float(match.group(1)) * 1000.0
            if worst is None or slack < worst[0]:
                worst = (slack, endpoint)
    if worst is None:
        fail(f"{report} has no slack line")
    return report, worst


def session_name(mode, corner, delay, grade):
    return f"{mode}_{corner}_{delay}" + (f"_{grade}" if grade else "")


def period_of(session, grade, periods):
    period = session["clocks"].get("clk_pix")
    if grade and (period is None or abs(period - float(periods[grade])) > 0.05):
        fail(f"the {session['mode']} {session['corner']} {session['delay']} session of grade {grade} "
             f"times clk_pix at {period} ps, not at {periods[grade]} ps")
    return period


def same_paths(sessions):
    first = sessions[0]["paths"]
    return all(session["paths"] == first for session in sessions[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--grade", action="append", required=True, metavar="NAME=PERIOD_PS",
                        help="a speed grade and its clk_pix period")
    parser.add_argument("--signoff", action="append", default=[], metavar="GRADE=FOLDER",
                        help="sign-off's output folder of a grade")
    arguments = parser.parse_args()

    periods = dict(text.split("=", 1) for text in arguments.grade)
    grades = list(periods)
    signoff = {grade: Path(folder) for grade, folder in (text.split("=", 1) for text in arguments.signoff)}
    for grade in signoff:
        if grade not in periods:
            fail(f"--signoff names grade {grade}, which no --grade gives")

    # Tables: a title, the sessions it stands for, and the grade of each
    def load(mode, corner, delay, grade):
        session = read_session(arguments.folder / f"{session_name(mode, corner, delay, grade)}.tsv")
        period_of(session, grade, periods)
        session["grade"] = grade
        return session

    sections = []
    for grade in grades:
        sections.append((f"Setup at SS, functional mode, {periods[grade]} ps ({grade})", [load("func", "SS", "max", grade)]))
    for corner in CORNERS:
        sessions = [load("func", corner, "min", grade) for grade in grades]
        if same_paths(sessions):
            sections.append((f"Hold at {corner}, functional mode, every grade", sessions))
        else:
            for session in sessions:
                grade = session["grade"]
                sections.append((f"Hold at {corner}, functional mode, {periods[grade]} ps ({grade})", [session]))
    for corner in CORNERS:
        sections.append((f"Hold at {corner}, scan shift mode", [load("shift", corner, "min", None)]))

    first = sections[0][1][0]
    title = f"Worst paths of {arguments.run}"
    lines = [title, "=" * len(title), ""]
    lines += [
        "Generated by scripts/worst_paths.tcl and scripts/worst_paths.py (make worst-paths), not edited by hand.",
        "",
        f"The database ``{first['odb']}`` and its SPEF ``{first['spef']}`` were timed in OpenROAD,",
        "one session per corner, mode and grade, with the flow's Liberty files of that corner, the mode's",
        "constraint files in sign-off's order with the variables of the grade's configuration, and",
        "propagated clocks. Each table holds the worst path to each of the ten worst endpoints over all",
        "path groups.",
        "",
        "* The grades are " + ", ".join(f"{grade} (clk_pix {periods[grade]} ps)" for grade in grades) + ".",
        "  Hold in the functional mode is timed at every grade, and one table stands for all of them",
        "  where their paths and slacks are the same. The shift mode has its own period.",
        "* Cells counts the cells between the launching element and the capturing one, both excluded,",
        "  with buffers and inverters included and their number given in parentheses.",
        "* Launch is the clock arrival at the startpoint register's clock pin (late for setup, early for",
        "  hold). For an input port it is the mean arrival at the registers, from which the port's budget",
        "  counts. Capture is the arrival at the endpoint's clock pin, or for an output port at the",
        "  register that its budget names. Both are latencies from the clock edge, without uncertainty.",
        f"* The region comes from the cells' placement. Edge cells lie within {EDGE_UM:.0f} um of the die edge,",
        f"  and the units' band is the {BAND_UM:.0f} um below the SRAM row, with the display area below it.",
        "",
    ]
    for heading, sessions in sections:
        session = sessions[0]
        lines += [heading, "-" * len(heading), ""]
        lines.append(f"Constraints: {', '.join(session['sdc'])}. "
                     f"{session['unclocked']} of {session['flops']} flops see no rising clock edge.")
        lines.append("")
        lines += path_table(session)
        lines.append("")

    if signoff:
        lines += ["Against sign-off", "----------------", ""]
        header = ["mode", "grade", "corner", "check", "this run (ps)", "sign-off (ps)", "difference (ps)", "same endpoint"]
        rows = []
        differences = []
        for heading, sessions in sections:
            for session in sessions:
                grade = session["grade"] or next(iter(signoff))
                if grade not in signoff:
                    continue
                mode, corner, delay = session["mode"], session["corner"], session["delay"]
                report, (slack, endpoint) = signoff_worst(signoff[grade], mode, corner, delay)
                ours = float(session["paths"][0]["slack"])
                same = "yes" if endpoint == session["paths"][0]["end"] else f"no, ``{endpoint}``"
                difference = round(ours - slack, 1)
                differences.append(abs(difference))
                rows.append([mode, session["grade"] or "--", corner, "setup" if delay == "max" else "hold", f"{ours:+.1f}",
                             f"{slack:+.1f}", f"{difference:+.1f}" if difference else "0.0", same])
        folders = ", ".join(f"``{folder}`` ({grade})" for grade, folder in signoff.items())
        lines.append(f"Sign-off's worst slack is read from its setup and hold reports under {folders},")
        lines.append("which give 0.1 ps. Sign-off extracts its own SPEF per corner and reads its own copy of the")
        lines.append("sequential Liberty files, whose clock-gate arcs carry no ``when`` condition.")
        lines.append("")
        lines += table(header, rows)
        lines.append("")
        if max(differences) < 0.05:
            lines.append("The worst slack of every table agrees with sign-off's to the reports' 0.1 ps.")
        else:
            lines.append(f"The worst slack differs from sign-off's by up to {max(differences):.1f} ps, which the own SPEF and")
            lines.append("Liberty copy of sign-off can explain.")
        lines.append("")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    count = sum(len(session["paths"]) for heading, sessions in sections for session in sessions)
    print(f"worst paths: {arguments.out}, {len(sections)} tables from {sum(len(sessions) for heading, sessions in sections)} sessions, {count} paths")


if __name__ == "__main__":
    main()
