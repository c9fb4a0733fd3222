#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?[\d.]+"
PROCESS = {"slow": "SS", "fast": "FF"}
INSERTION_LIMIT = {"clk": 595, "clk_axi": 714}
SKEW_LIMIT = 100
BEGIN = ".. clock report excerpt begin"
END = ".. clock report excerpt end"

PATTERNS = {
    "pairs": rf"clock report (\S+): (\d+) sink pairs, (\d+) gate pairs$",
    "sram": rf"clock report (\S+): SRAM (\S+) early ({NUMBER}) late ({NUMBER}) ps, "
            rf"path skew (\S+) ps \((\S+)\)$",
    "level": rf"clock report (\S+): sinks in (\S+) min {NUMBER} max {NUMBER} mean {NUMBER} ps over \d+, "
             rf"spread ({NUMBER}) ps, path skew into them (\S+) ps \((\S+)\)$",
    "all": rf"clock report (\S+): all sinks min {NUMBER} max {NUMBER} mean {NUMBER} ps over \d+$",
    "port": rf"clock report (\S+): port (\S+) early ({NUMBER}) late ({NUMBER}) ps over \d+ pins, "
            rf"transition ({NUMBER}) ps \(views: ({NUMBER}) ps\)$",
    "pair": rf"clock report (\S+): (judged|gate pair \(information\)) (setup|hold) skew ({NUMBER}) ps "
            rf"(\S+) -> (\S+) \(source {NUMBER} target {NUMBER} uncertainty {NUMBER} CRPR {NUMBER}\)$",
    "no_gate": r"clock report (\S+): gate pairs \(information\) (setup|hold) not found: .*$",
    "target": rf"clock report (\S+): insertion ({NUMBER}) ps \(limit \d+\), spread ({NUMBER}) ps "
              rf"\(limit \d+\), path skew (\S+) ps \(limit \d+\)$",
    "generator": rf"clock report (\S+): generator register (\S+) early ({NUMBER}) late ({NUMBER}) ps "
                 rf"\(source of (\S+), not judged\)$",
    "problem": r"clock report: (.*)$",
}


def parse(path):
    report = {"ports": {}, "srams": {}, "levels": {}, "targets": {}, "gates": {}, "generators": {},
              "problems": []}
    corner = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            check = re.match(r"CHECK clock_report_(slow|fast) (PASS|FAIL)", line)
            if check:
                corner, report["verdict"] = check.groups()
                continue
            if not line.startswith("clock report"):
                continue
            for kind, pattern in PATTERNS.items():
                match = re.match(pattern, line)
                if match:
                    break
            else:
                sys.exit(f"{path}: unparsed line: {line}")
            fields = match.groups()
            if kind == "sram":
                report["srams"][(fields[0], fields[1])] = fields[2:]
            elif kind == "level":
                report["levels"][(fields[0], fields[1])] = fields[2:]
            elif kind == "port":
                report["ports"][(fields[0], fields[1])] = fields[2:]
            elif kind == "target":
                report["targets"][fields[0]] = fields[1:]
            elif kind == "pair" and fields[1] != "judged":
                clock, _, check_name, skew = fields[:4]
                worst = report["gates"].get(clock)
                if worst is None or float(skew) > float(worst[0]):
                    report["gates"][clock] = (skew, check_name)
            elif kind == "generator":
                report["generators"][(fields[0], fields[1], fields[4])] = fields[2:4]
            elif kind == "problem":
                report["problems"].append(fields[0])
    if corner is None:
        sys.exit(f"{path}: no CHECK clock_report line")
    if not report["targets"]:
        sys.exit(f"{path}: no insertion and skew figures")
    return corner, report


def span(early, late):
    return f"{float(early):.1f} to {float(late):.1f}"


def path_cell(path_skew, check):
    if path_skew == "none":
        return "none"
    return f"{float(path_skew):.1f} ({check})" if check else f"{float(path_skew):.1f}"


def skew_cell(spread, path_skew, check):
    return f"{float(spread):.1f} / {path_cell(path_skew, check)}"


def rows(reports):
    corners = [corner for corner in ("slow", "fast") if corner in reports]
    first = reports[corners[0]]
    table = []

    for clock, port in sorted(first["ports"]):
        level = port.split("/")[0]
        cells = [f"port ``{port}``", clock]
        for corner in corners:
            report = reports[corner]
            early, late, transition, view = report["ports"][(clock, port)]
            spread, path_skew, check = report["levels"][(clock, level)]
            cells += [f"{span(early, late)}; edge {float(transition):.1f} (views {float(view):.0f})",
                      skew_cell(spread, path_skew, check)]
        table.append(cells + [f"{INSERTION_LIMIT[clock]} / {SKEW_LIMIT}"])

    for clock, sram in sorted(first["srams"]):
        cells = [f"SRAM ``{sram}``", clock]
        for corner in corners:
            early, late, path_skew, check = reports[corner]["srams"][(clock, sram)]
            cells += [span(early, late), path_cell(path_skew, check)]
        table.append(cells + [f"{INSERTION_LIMIT[clock]} / {SKEW_LIMIT}"])

    for clock in sorted(first["targets"]):
        cells = ["all sinks (judged)", clock]
        for corner in corners:
            insertion, spread, path_skew = reports[corner]["targets"][clock]
            cells += [f"{float(insertion):.1f}", skew_cell(spread, path_skew, "")]
        table.append(cells + [f"{INSERTION_LIMIT[clock]} / {SKEW_LIMIT}"])

    for clock, register, generated in sorted(first["generators"]):
        cells = [f"divider's toggle register ``{register}``, source of {generated} (not judged)", clock]
        for corner in corners:
            early, late = reports[corner]["generators"][(clock, register, generated)]
            cells += [span(early, late), ""]
        table.append(cells + ["not judged"])

    for clock in sorted(first["targets"]):
        cells = ["clock gate pins (information)", clock]
        for corner in corners:
            gate = reports[corner]["gates"].get(clock)
            cells += ["", f"{float(gate[0]):.1f} ({gate[1]})" if gate else "none"]
        table.append(cells + ["not judged"])
    return corners, table


def excerpt(reports, run):
    corners, table = rows(reports)
    header = ["point", "clock"]
    for corner in corners:
        header += [f"insertion {PROCESS[corner]}", f"skew {PROCESS[corner]}"]
    header.append("limits")
    verdicts = " and ".join(f"{reports[corner]['verdict']} at {PROCESS[corner]}" for corner in corners)
    lines = [
        BEGIN,
        "",
        f"Generated by checks/clocking_excerpt.py from the clock report of {run}.",
        f"The check gave {verdicts}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for cells in [header] + table:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    for corner in corners:
        for problem in reports[corner]["problems"]:
            lines += ["", f"{PROCESS[corner]}: {problem}."]
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="excerpt table of the flat clock report")
    parser.add_argument("logs", nargs="+", help="flat session logs with the clock report")
    parser.add_argument("--run", required=True, help="the run or build the logs come from")
    parser.add_argument("--write", help="replace the excerpt in this document")
    arguments = parser.parse_args()

    reports = {}
    for path in arguments.logs:
        corner, report = parse(path)
        if corner in reports:
            sys.exit(f"{path}: second report for {corner}")
        reports[corner] = report
    text = excerpt(reports, arguments.run)

    if not arguments.write:
        sys.stdout.write(text)
        return
    with open(arguments.write) as document:
        content = document.read()
    start = content.find(BEGIN)
    stop = content.find(END)
    if start < 0 or stop < start:
        sys.exit(f"{arguments.write}: no excerpt markers")
    with open(arguments.write, "w") as document:
        document.write(content[:start] + text + content[stop + len(END) + 1:])


if __name__ == "__main__":
    main()
