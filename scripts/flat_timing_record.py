#!/usr/bin/env python3
"""Writes the record of a flat timing run (runs/flat-timing.rst) from its folder (make flat-record)."""
import argparse
import os
import re
import sys
import textwrap

SESSIONS = [("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")]
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_fit"]
LANES = PARTITIONS[:4]
LEVELS = {"TOP": "lsp_top", "LANE": "lsp_lane", "FIT": "lsp_fit"}
CHECKS = {"setup": "max", "hold": "min"}

# Every lane has its read port at its east end, so lane 3 at the east end of
# the strip has the longest run to the fit engine's lb3 ports.
FARTHEST = "u_lane3"
HOLD_MARGIN_PS = 10.0


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as channel:
        return channel.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_table(path, header):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the header is not {' '.join(header)}")
    rows = []
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{count}: {len(fields)} fields where {len(header)} belong")
        rows.append(dict(zip(header, fields)))
    return rows


def parse_report(block, where):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    kind = re.search(r"^Path Type: (min|max)\s*$", block, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", block, re.M)
    if not (start and end and kind and slack):
        fail(f"{where}: a path report without its startpoint, endpoint, type or slack: {block.strip()[:120]!r}")
    return {
        "start": start.group(1),
        "end": end.group(1),
        "input": "(input port" in block[start.start():].split("\n")[0],
        "output": "(output port" in block[end.start():].split("\n")[0],
        "type": kind.group(1),
        "slack": number(slack.group(1), where),
        "text": block[:slack.end()].rstrip("\n"),
    }


def parse_reports(text, where):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    return [parse_report(block, where) for block in blocks]


def same_point(name, reported):
    # The tables name the pin, the reports the instance
    return name == reported or name.startswith(reported + "/")


def read_session(folder, mode, corner):
    session = f"{mode}_{corner}"
    path = os.path.join(folder, session)
    status = read_text(os.path.join(path, "status")).strip()
    if status not in ("0", "1"):
        fail(f"{path}: sta ended with status {status!r}, so the session has no result")
    log = read_text(os.path.join(path, "session.log"))
    verdicts = re.findall(rf"^flat timing {session}: (PASS|FAIL \((.*)\)|CANNOT RUN)$", log, re.M)
    if not verdicts or verdicts[-1][0] == "CANNOT RUN":
        fail(f"{path}/session.log: no verdict, or the session could not run")
    verdict = verdicts[-1][0]

    figures = {}
    for name, value in re.findall(r"^FIGURE flat_(\S+) (\S+)$", log, re.M):
        figures[name] = number(value, f"{path}/session.log: {name}")

    def figure(name):
        if name not in figures:
            fail(f"{path}/session.log: no figure flat_{name}")
        return figures[name]

    result = {
        "mode": mode, "corner": corner, "verdict": verdict,
        "setup": figure(f"setup_wns_{session}_ps"), "setup_tns": figure(f"setup_tns_{session}_ps"),
        "hold": figure(f"hold_wns_{session}_ps"), "hold_tns": figure(f"hold_tns_{session}_ps"),
        "unannotated": figure(f"unannotated_{session}"), "unclocked": figure(f"unclocked_{session}"),
    }

    # Port budget references
    references = {}
    for clock, pin, top, every in re.findall(
            r"^port budgets for (\S+) from (\S+) \((\d+) top registers of (\d+)\)$", log, re.M):
        key = f"{session}_{clock}"
        references[clock] = {
            "pin": pin, "top_count": int(top), "all_count": int(every),
            "latency": figure(f"reference_latency_{key}_ps"), "top_mean": figure(f"mean_top_{key}_ps"),
            "all_mean": figure(f"mean_all_{key}_ps"), "offset": figure(f"mean_offset_{key}_ps"),
        }
    for clock in ("clk", "ring_clk"):
        if clock not in references:
            fail(f"{path}/session.log: no port budget reference for {clock}")
    result["references"] = references

    # Latency table
    latency = {}
    lines = read_text(os.path.join(path, "latency.rpt")).splitlines()
    if not lines or lines[0].split() != "clock group registers min mean max skew offset".split():
        fail(f"{path}/latency.rpt: unexpected header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            fail(f"{path}/latency.rpt: unreadable line {line!r}")
        latency[(fields[0], fields[1])] = {
            "registers": int(number(fields[2], f"{path}/latency.rpt")),
            "mean": number(fields[4], f"{path}/latency.rpt"),
            "offset": number(fields[7], f"{path}/latency.rpt"),
        }
    for group in ["top", "all"] + PARTITIONS:
        if ("clk", group) not in latency:
            fail(f"{path}/latency.rpt: no clk row for {group}")
    result["latency"] = latency

    # Worst paths between groups, each with its report
    rows = read_table(os.path.join(path, "groups.tsv"),
                      ["check", "kind", "from", "to", "slack_ps", "startpoint", "endpoint"])
    text = read_text(os.path.join(path, "groups.rpt"))
    chunks = re.split(r"(?m)^Group: ", text)
    if chunks[0].strip():
        fail(f"{path}/groups.rpt: text ahead of the first group")
    chunks = chunks[1:]
    if len(chunks) != len(rows):
        fail(f"{path}/groups.rpt: {len(chunks)} reports for {len(rows)} rows of groups.tsv")
    groups = []
    for row, chunk in zip(rows, chunks):
        title, _, body = chunk.partition("\n")
        expected = f"{row['check']} {row['kind']} {row['from']} {row['to']}"
        if title.strip() != expected:
            fail(f"{path}/groups.rpt: report '{title.strip()}' where '{expected}' belongs")
        reports = parse_reports(body, f"{path}/groups.rpt, {expected}")
        if len(reports) != 1:
            fail(f"{path}/groups.rpt, {expected}: {len(reports)} path reports")
        report = reports[0]
        slack = number(row["slack_ps"], f"{path}/groups.tsv")
        if row["check"] not in CHECKS or report["type"] != CHECKS[row["check"]]:
            fail(f"{path}/groups.rpt, {expected}: a {report['type']} path for {row['check']}")
        if abs(report["slack"] - slack) > 0.051:
            fail(f"{path}/groups.rpt, {expected}: slack {report['slack']} against {slack} in groups.tsv")
        if not same_point(row["startpoint"], report["start"]) or not same_point(row["endpoint"], report["end"]):
            fail(f"{path}/groups.rpt, {expected}: the report's path is not the one in groups.tsv")
        groups.append(dict(row, slack=slack, report=report["text"], session=session))
    result["groups"] = groups

    for check in CHECKS:
        def have(kind, start, finish):
            return any(g["check"] == check and g["kind"] == kind and start(g["from"]) and finish(g["to"])
                       for g in groups)
        for group in PARTITIONS + ["top"]:
            if not have("group", lambda s: s == group, lambda f: f == group):
                fail(f"{path}/groups.tsv: no {check} path inside {group}")
        for lane in LANES:
            if not have("read", lambda s: s == lane, lambda f: f == "u_fit"):
                fail(f"{path}/groups.tsv: no {check} path on the read bus of {lane}")
        if not have("group", lambda s: s == "inputs", lambda f: True):
            fail(f"{path}/groups.tsv: no {check} path from the input ports")
        if not have("group", lambda s: True, lambda f: f == "outputs"):
            fail(f"{path}/groups.tsv: no {check} path to the output ports")
        if not have("group", lambda s: s != "u_fit", lambda f: f == "u_fit"):
            fail(f"{path}/groups.tsv: no {check} path into u_fit")
        if not have("group", lambda s: s == "u_fit", lambda f: f != "u_fit"):
            fail(f"{path}/groups.tsv: no {check} path out of u_fit")
        least = min(g["slack"] for g in groups if g["check"] == check and g["kind"] == "group")
        if abs(least - result[check]) > 0.051:
            fail(f"{path}: the groups' worst {check} {least} ps is not the session's {result[check]} ps")

    ports = read_table(os.path.join(path, "ports.tsv"), ["check", "direction", "slack_ps", "startpoint", "endpoint"])
    for port in ports:
        port["slack"] = number(port["slack_ps"], f"{path}/ports.tsv")
    result["ports"] = ports
    return result


def read_inputs(folder):
    rows = {}
    for count, line in enumerate(read_text(os.path.join(folder, "inputs.tsv")).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in (2, 3):
            fail(f"{folder}/inputs.tsv:{count}: unreadable line {line!r}")
        rows[fields[0]] = fields[1:]
    needed = ["commit", "started"] + [f"FLAT_{level}_NETLIST" for level in LEVELS]
    needed += [f"FLAT_{level}_SPEF_{corner}" for level in LEVELS for corner in ("SS", "FF")]
    for key in needed:
        if key not in rows:
            fail(f"{folder}/inputs.tsv: no {key}")
    for key in needed[2:]:
        if len(rows[key]) != 2 or not re.fullmatch(r"[0-9a-f]{64}", rows[key][1]):
            fail(f"{folder}/inputs.tsv: {key} has no checksum")
    return rows


def read_before(folder):
    sessions = {}
    for mode, corner in SESSIONS:
        session = f"{mode}_{corner}"
        path = os.path.join(folder, session)
        log = read_text(os.path.join(path, "session.log"))
        figures = {}
        for check in CHECKS:
            found = re.search(rf"^FIGURE flat_{check}_wns_{session}_ps (\S+)$", log, re.M)
            if not found:
                fail(f"{path}/session.log: no {check} figure")
            figures[check] = number(found.group(1), f"{path}/session.log")
        reports = parse_reports(read_text(os.path.join(path, "paths.rpt")), f"{path}/paths.rpt")
        if not reports:
            fail(f"{path}/paths.rpt: no path report")
        figures["ports"] = [r for r in reports if r["input"] or r["output"]]
        sessions[session] = figures
    return sessions


# reStructuredText
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    return lines + [""]


def literal(text):
    return ["::", ""] + ["   " + line if line.strip() else "" for line in text.splitlines()] + [""]


def ps(value):
    return f"{value:+.1f}"


def code(name):
    return f"``{name}``"


def name_of(session):
    mode, corner = session.split("_")
    return f"{mode} at {corner}"


def worst(groups, check, keep):
    chosen = [g for g in groups if g["check"] == check and keep(g)]
    return min(chosen, key=lambda g: g["slack"]) if chosen else None


def paragraph(text):
    return textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False) + [""]


def trimmed(report):
    # Long data paths keep their first and last cells
    lines = report.splitlines()
    rule = next(i for i, line in enumerate(lines) if line.startswith("---"))
    arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    cells = lines[rule + 1:arrival]
    if len(cells) <= 14:
        return report
    kept = cells[:8] + [f"   ... ({len(cells) - 12} lines left out)"] + cells[-4:]
    return "\n".join(lines[:rule + 1] + kept + lines[arrival:])


def excerpt(title, group):
    lines = [f"{title}, {group['check']} in {name_of(group['session'])} ({ps(group['slack'])} ps):", ""]
    return lines + literal(trimmed(group["report"]))




def relative(name, group):
    return name[len(group) + 1:] if name.startswith(group + "/") else name


def write_record(folder, sessions, inputs, before, before_label, remarks):
    everything = [g for s in sessions for g in s["groups"]]
    names = [f"{s['mode']}_{s['corner']}" for s in sessions]
    heads = [f"{s['mode']} {s['corner']}" for s in sessions]
    out = [f".. Generated by scripts/flat_timing_record.py from {folder}; run it again rather than editing this file.",
           "", "Flat timing", "===========", ""]
    out += paragraph(
        "The assembly is timed flat in OpenSTA: the top's netlist with the four lane netlists and the fit "
        "engine's, each with its own extracted parasitics, in the func and shift modes at SS and FF. The port "
        "budgets count from the mean clock arrival at the top's own registers, which is the reference of the "
        "top's sign-off, where the partitions are Liberty macros.")

    # Run
    out += ["Run", "---", ""]
    out += paragraph(
        f"The figures below come from the run in ``{folder}`` (``make flat-timing``), started "
        f"{inputs['started'][0]} from commit {inputs['commit'][0]}. This record is written from that folder "
        "by ``scripts/flat_timing_record.py``.")
    rows = []
    for level, design in LEVELS.items():
        rows.append([design, "netlist", code(inputs[f"FLAT_{level}_NETLIST"][0]), inputs[f"FLAT_{level}_NETLIST"][1][:16]])
        for corner in ("SS", "FF"):
            key = f"FLAT_{level}_SPEF_{corner}"
            rows.append([design, f"parasitics {corner}", code(inputs[key][0]), inputs[key][1][:16]])
    out += list_table(["level", "input", "file", "SHA-256 (first 16)"], rows)
    if all(inputs[f"FLAT_{level}_SPEF_SS"][1] == inputs[f"FLAT_{level}_SPEF_FF"][1] for level in LEVELS):
        out += paragraph("Each level's SS and FF parasitics are the same extraction (equal checksums), because "
                         "ASAP7 has one set of extraction rules.")
    for remark in remarks:
        out += paragraph(remark)

    # Results
    out += ["Results", "-------", ""]
    rows = [[s["mode"], s["corner"], ps(s["setup"]), f"{s['setup_tns']:.1f}", ps(s["hold"]), f"{s['hold_tns']:.1f}",
             s["verdict"]] for s in sessions]
    out += list_table(["mode", "corner", "worst setup (ps)", "setup TNS (ps)", "worst hold (ps)", "hold TNS (ps)",
                       "verdict"], rows)
    incomplete = [(s, n) for s, n in zip(sessions, names) if s["unannotated"] or s["unclocked"]]
    for s, session in incomplete:
        out += paragraph(f"In {name_of(session)}, {int(s['unannotated'])} loaded nets have no parasitics and "
                         f"{int(s['unclocked'])} registers no clock.")
    if not incomplete:
        out += paragraph("Every loaded net has parasitics and every register a clock in each session.")

    # Port budget reference
    out += ["Port budget reference", "---------------------", ""]
    out += paragraph(
        "In sign-off the top's SDC places every port budget with ``at_mean_arrival``. It takes each register's "
        "clock latency midway between the early and late arrival at its active edge, averages it over the "
        "registers that the top-level timing sees, and makes the register nearest that mean by its rising edge "
        "the reference pin of the budgets. Clock gates, dividers and macros are left out, so in the top's "
        "sign-off only the top's own registers count. On the flat netlist the same helper would count every "
        "partition register and SRAM as well. The flat session therefore reads a copy of the SDC whose budgets "
        "come from the top's own registers, with the helper's latencies and its choice of pin.")
    rows = []
    for s in sessions:
        for clock, r in sorted(s["references"].items()):
            rows.append([s["mode"], s["corner"], clock, r["top_count"], f"{r['top_mean']:.1f}", r["all_count"],
                         f"{r['all_mean']:.1f}", ps(r["offset"]), f"{r['latency']:.1f}", code(r["pin"])])
    out += list_table(["mode", "corner", "clock", "top registers", "mean (ps)", "all registers", "mean (ps)",
                       "all less top (ps)", "reference latency (ps)", "reference pin"], rows)
    first = sessions[0]
    offsets = [first["latency"][("clk", p)]["offset"] for p in LANES]
    partition_count = sum(first["latency"][("clk", p)]["registers"] for p in PARTITIONS)
    offset = first["references"]["clk"]["offset"]
    fit_offset = first["latency"][("clk", "u_fit")]["offset"]
    # The sentence follows the partitions' registers as clocked: earlier or
    # later than the top's own on the whole, or mixed
    partition_offsets = offsets + [fit_offset]
    if max(partition_offsets) < 0:
        cause = "the partitions' registers are clocked earlier than the top's"
    elif min(partition_offsets) > 0:
        cause = "the partitions' registers are clocked later than the top's"
    else:
        cause = "some partitions' registers are clocked earlier than the top's and some later"
    if offset < 0:
        effect = ("An early reference makes every input arrive early and every output leave early, which takes the "
                  "difference from the input ports' hold and the output ports' setup and gives it to the input ports' "
                  "setup and the output ports' hold.")
    else:
        effect = ("A late reference makes every input arrive late and every output leave late, which takes the "
                  "difference from the input ports' setup and the output ports' hold and gives it to the input ports' "
                  "hold and the output ports' setup.")
    out += paragraph(
        f"The two means differ because {cause}. In "
        f"{name_of(names[0])} the lanes' mean latencies lie {min(offsets):+.1f} to {max(offsets):+.1f} ps and the "
        f"fit engine's {fit_offset:+.1f} ps from the top's, and the partitions hold "
        f"{partition_count:,} of the {first['latency'][('clk', 'all')]['registers']:,} registers on ``clk``, so the mean "
        f"over all of them lies {offset:+.1f} ps from the top's. {effect}")

    # Ports
    out += ["Ports", "-----", ""]
    rows = []
    for s in sessions:
        row = [s["mode"], s["corner"]]
        for check in CHECKS:
            inward = worst(s["groups"], check, lambda g: g["kind"] == "group" and g["from"] == "inputs")
            outward = worst(s["groups"], check, lambda g: g["kind"] == "group" and g["to"] == "outputs")
            row += [f"{ps(inward['slack'])} {code(inward['startpoint'])}", f"{ps(outward['slack'])} {code(outward['endpoint'])}"]
        rows.append(row)
    out += list_table(["mode", "corner", "input setup (ps)", "output setup (ps)", "input hold (ps)",
                       "output hold (ps)"], rows)
    if before:
        out += paragraph(
            f"The table below sets the budgets counted from the mean over all registers ({before_label}) beside "
            "those counted from the mean over the top's own registers (this run). The hold paths are the port paths in the earlier "
            "run's path reports, and this run's figure for each is its slack among the 20 worst port paths of the "
            "session.")
        rows = []
        for s, session in zip(sessions, names):
            for check in CHECKS:
                rows.append([s["mode"], s["corner"], check, "worst of the session", ps(before[session][check]), ps(s[check])])
            for report in before[session]["ports"]:
                if report["type"] != "min":
                    continue
                check = "hold"
                direction = "input" if report["input"] else "output"
                matches = [p["slack"] for p in s["ports"] if p["check"] == check and p["direction"] == direction
                           and same_point(p["startpoint"], report["start"]) and same_point(p["endpoint"], report["end"])]
                after = ps(min(matches)) if matches else "not among the 20 worst"
                rows.append([s["mode"], s["corner"], check, f"{code(report['start'])} to {code(report['end'])}",
                             ps(report["slack"]), after])
        out += list_table(["mode", "corner", "check", "path", "all registers (ps)", "top registers (ps)"], rows)
    for check in CHECKS:
        port = worst(everything, check, lambda g: g["kind"] == "group" and (g["from"] == "inputs" or g["to"] == "outputs"))
        out += excerpt("Worst port path", port)

    # Inside and between the levels
    between = lambda g: g["from"] in PARTITIONS and g["to"] in PARTITIONS and g["from"] != g["to"]
    classes = [(f"inside {code(p)}", lambda g, p=p: g["from"] == p and g["to"] == p) for p in PARTITIONS]
    classes += [
        (f"inside {code('top')}", lambda g: g["from"] == "top" and g["to"] == "top"),
        ("between partitions", between),
        ("top to partitions", lambda g: g["from"] == "top" and g["to"] in PARTITIONS),
        ("partitions to top", lambda g: g["from"] in PARTITIONS and g["to"] == "top"),
        ("input ports", lambda g: g["from"] == "inputs"),
        ("output ports", lambda g: g["to"] == "outputs"),
    ]
    out += ["Paths inside and between the levels", "-----------------------------------", ""]
    out += paragraph(
        "Each session keeps the worst path from every group of registers (the top's own, each partition's) and "
        "from the input ports to every endpoint, and the tables give the worst of each class.")
    for check in CHECKS:
        rows = []
        for label, keep in classes:
            row = [label]
            for s in sessions:
                found = worst(s["groups"], check, lambda g: g["kind"] == "group" and keep(g))
                row.append(ps(found["slack"]) if found else "no path")
            rows.append(row)
        out += [f"Worst {check} slack (ps):", ""] + list_table(["paths"] + heads, rows)
    alike = all(len({(relative(g["startpoint"], g["from"]), relative(g["endpoint"], g["to"]), g["slack"])
                     for g in s["groups"] if g["kind"] == "group" and g["from"] in LANES and g["from"] == g["to"]
                     and g["check"] == check}) == 1 for s in sessions for check in CHECKS)
    if alike:
        out += paragraph("In every session the four lanes' worst internal paths are the same path with the same "
                         "slack, so the report lines below show it in one lane.")
    for check in CHECKS:
        lane = worst(everything, check, lambda g: g["kind"] == "group" and g["from"] in LANES and g["from"] == g["to"])
        out += excerpt(f"Worst path inside a lane ({code(lane['from'])})", lane)
        for group in ("u_fit", "top"):
            found = worst(everything, check, lambda g: g["kind"] == "group" and g["from"] == group and g["to"] == group)
            out += excerpt(f"Worst path inside {code(group)}", found)
        found = worst(everything, check, lambda g: g["kind"] == "group" and between(g))
        out += excerpt(f"Worst path between partitions ({code(found['from'])} to {code(found['to'])})", found)

    # Read bus of the farthest lane
    out += ["Read bus of the farthest lane", "-----------------------------", ""]
    out += paragraph(
        "Every lane has its read port at its east end, and the fit engine's ports ``lb0_`` to ``lb3_`` run west "
        "to east along its north edge, so lane 3 at the east end of the strip has the longest run. Each session "
        "keeps the worst path through each lane's ``rd_data`` and ``rd_valid`` pins at the fit engine.")
    rows = []
    for check in CHECKS:
        for lane in LANES:
            row = [code(lane), check]
            for s in sessions:
                row.append(ps(worst(s["groups"], check, lambda g: g["kind"] == "read" and g["from"] == lane)["slack"]))
            rows.append(row)
    out += list_table(["lane", "check"] + heads, rows)
    for check in CHECKS:
        found = worst(everything, check, lambda g: g["kind"] == "read" and g["from"] == FARTHEST)
        out += excerpt(f"Read bus of {code(FARTHEST)}", found)

    # Fit engine hold
    inside = lambda g: g["kind"] == "group" and g["from"] == "u_fit" and g["to"] == "u_fit"
    inward = lambda g: g["kind"] == "group" and g["from"] != "u_fit" and g["to"] == "u_fit"
    outward = lambda g: g["kind"] == "group" and g["from"] == "u_fit" and g["to"] != "u_fit"
    out += ["Fit engine hold", "---------------", ""]
    out += paragraph(
        f"The plan keeps {HOLD_MARGIN_PS:.0f} ps of extra hold margin in each partition for flat timing (Clock "
        "tree and budgets). The table gives the worst hold inside the fit engine and on the paths that enter or "
        "leave it, with the group at the other end.")
    rows = []
    for label, keep in [("inside", inside), ("into", inward), ("out of", outward)]:
        row = [f"{label} {code('u_fit')}"]
        for s in sessions:
            found = worst(s["groups"], "hold", keep)
            row.append(f"{ps(found['slack'])} ({found['from'] if keep is inward else found['to']})")
        rows.append(row)
    out += list_table(["paths"] + heads, rows)
    least_inside = worst(everything, "hold", inside)
    least_edge = worst(everything, "hold", lambda g: inward(g) or outward(g))
    text = (f"Inside the fit engine the worst hold is {ps(least_inside['slack'])} ps in "
            f"{name_of(least_inside['session'])}. Those paths are launched and captured below the fit engine's "
            "own clock pin, where the assembly adds no skew, so they do not draw on the flat margin. On its "
            f"boundary the worst hold is {ps(least_edge['slack'])} ps in {name_of(least_edge['session'])}, from "
            f"{code(least_edge['startpoint'])} to {code(least_edge['endpoint'])}")
    if least_edge["slack"] < 0:
        text += ", which misses, so the margin was not enough there."
    elif least_edge["slack"] < HOLD_MARGIN_PS:
        text += (f", which meets with less than {HOLD_MARGIN_PS:.0f} ps to spare. Flat timing is met there, so the "
                 "plan's margin was not needed, and the boundary is where it would be drawn on first.")
    else:
        text += f", more than the {HOLD_MARGIN_PS:.0f} ps margin."
    out += paragraph(text)
    out += excerpt("Worst hold on the fit engine's boundary", least_edge)

    # Misses and gaps
    out += ["What failed or went unchecked", "-----------------------------", ""]
    for s, session in zip(sessions, names):
        for g in s["groups"]:
            if g["slack"] < 0 and g["kind"] == "group":
                out += [f"* {name_of(session)}: {g['check']} {ps(g['slack'])} ps from {code(g['startpoint'])} "
                        f"to {code(g['endpoint'])}."]
    out += ["* The flat run times SS and FF, not TT, which sign-off also times.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the flat timing run (FLAT_OUT)")
    parser.add_argument("--output", default="runs/flat-timing.rst")
    parser.add_argument("--before", help="folder of an earlier run whose port budgets counted from every register")
    parser.add_argument("--before-label", help="how the record names that run")
    parser.add_argument("--remark", action="append", default=[], help="a paragraph for the record's run section")
    arguments = parser.parse_args()
    if bool(arguments.before) != bool(arguments.before_label):
        parser.error("--before and --before-label go together")
    try:
        inputs = read_inputs(arguments.run)
        sessions = [read_session(arguments.run, mode, corner) for mode, corner in SESSIONS]
        before = read_before(arguments.before) if arguments.before else None
        text = write_record(arguments.run.rstrip("/"), sessions, inputs, before, arguments.before_label, arguments.remark)
    except Unreadable as error:
        print(f"flat_timing_record: {error}", file=sys.stderr)
        return 2
    with open(arguments.output, "w") as channel:
        channel.write(text)
    print(f"flat_timing_record: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
