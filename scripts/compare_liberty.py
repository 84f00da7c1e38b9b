import csv
import re
import sys

handoff, results, report_path = sys.argv[1:4]
tolerance_ns = 0.010
modes = {"func": "edp_rx_{corner}.lib", "shift": "edp_rx_shift_{corner}.lib"}
corners = ["ss", "tt", "ff"]


# pin -> list of timing groups: related pin, type and the tables by name
def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        arcs = []
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{([^}]*)\}", group):
                name, _, content = table.groups()
                index_values = re.search(r'index_1\("([^"]+)"\)', content)
                values = re.search(r'values\("([^"]+)"\)', content)
                tables[name] = (
                    [float(value) for value in index_values.group(1).split(",")] if index_values else None,
                    [float(value) for value in values.group(1).split(",")] if values else None,
                )
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[match.group(1)] = arcs
    return pins


def liberty_value(pins, port, clock, arc, edge, load):
    kinds = {"setup": "setup_rising", "hold": "hold_rising",
             "clock_to_output": "rising_edge", "clock_to_output_min": "rising_edge"}
    table_name = {"setup": "{}_constraint", "hold": "{}_constraint"}.get(arc, "cell_{}").format(edge)
    for related, kind, tables in pins.get(port, []):
        if related != clock or kind != kinds[arc] or table_name not in tables:
            continue
        index_values, values = tables[table_name]
        if index_values is None:
            return values[0], ""
        for point, value in zip(index_values, values):
            if abs(point - load) < 1e-6:
                return value, ""
        return None, f"load {load} pF is no point of the index {index_values}"
    return None, f"no {kinds[arc]} {table_name} arc from {clock}"


failures = []
rows = []
gaps = {}
for mode, pattern in modes.items():
    for corner in corners:
        library = f"{handoff}/{pattern.format(corner=corner)}"
        figures = f"{results}/liberty_arcs_{mode}_{corner}.tsv"
        try:
            pins = read_liberty(library)
            with open(figures) as table:
                measured = list(csv.DictReader(table, delimiter="\t"))
        except OSError as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        if not measured:
            failures.append(f"{mode} {corner}: {figures} has no arcs")
        for row in measured:
            load = None if row["load_pf"] == "-" else float(row["load_pf"])
            value, problem = liberty_value(pins, row["port"], row["clock"], row["arc"], row["edge"], load)
            label = f"{mode} {corner} {row['port']} {row['arc']} {row['edge']} against {row['clock']}" + \
                ("" if load is None else f" at {load} pF")
            if row["model_ns"] == "none" or row["derated_ns"] == "none":
                failures.append(f"{label}: the timer finds no path")
                continue
            if value is None:
                failures.append(f"{label}: {problem}")
                continue
            model = float(row["model_ns"])
            derated = float(row["derated_ns"])
            if row["arc"] == "clock_to_output_min":
                key = (mode, corner, "clock_to_output_min")
                gaps.setdefault(key, []).append(value - derated)
                rows.append((mode, corner, row["port"], row["clock"], "min clock to output", row["edge"],
                             row["load_pf"], value, model, derated, "reported"))
                continue
            difference = value - model
            state = "pass" if abs(difference) <= tolerance_ns else "FAIL"
            if state == "FAIL":
                failures.append(f"{label}: Liberty {value:.5f} ns, timer {model:.5f} ns")
            gaps.setdefault((mode, corner, row["arc"]), []).append(derated - value)
            rows.append((mode, corner, row["port"], row["clock"], row["arc"].replace("_", " "), row["edge"],
                         row["load_pf"], value, model, derated, state))

with open(report_path, "w") as report:
    report.write(
        "Liberty views against the timer on the routed block, one corner a session, with the\n"
        "hand-off SPEF of that corner and the committed SDC less drivers, port delays and\n"
        "uncertainty. Setup and hold are the period less the setup slack and the negated hold\n"
        "slack with the data at the clock edge. Clock to output is the arrival at the port,\n"
        "loaded with a point of the views' load index less the view's output pin capacitance,\n"
        "which a timer reading the view adds back. The views are written without the SDC's\n"
        "derates, so the 'model' column, timed the same way, must agree within\n"
        f"{tolerance_ns * 1000:.0f} ps. The 'derated' column keeps the block's 5% derates and is reported.\n"
        "A view has one clock to output table, which the top reads for minimum paths too, so the\n"
        "minimum rows compare it with the block's earliest arrival.\n\n")
    header = ("mode", "corner", "port", "clock", "arc", "edge", "load_pf", "liberty_ns", "model_ns", "derated_ns", "state")
    widths = [max(len(str(value if not isinstance(value, float) else f"{value:.5f}")) for value in column)
              for column in zip(header, *rows)] if rows else [len(name) for name in header]
    for row in [header] + rows:
        cells = [f"{value:.5f}" if isinstance(value, float) else str(value) for value in row]
        report.write("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() + "\n")
    report.write("\nLiberty against the derated timer (derated less Liberty; for the minimum clock to output,\n"
                 "Liberty less derated), worst and least over the compared arcs\n")
    for (mode, corner, arc), values in sorted(gaps.items()):
        report.write(f"  {mode:5s} {corner}  {arc:20s} {min(values):+.3f} to {max(values):+.3f} ns over {len(values)} arcs\n")
    report.write("\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
    compared = sum(1 for row in rows if row[-1] != "reported")
    verdict = "FAIL" if failures else "PASS"
    report.write(f"check_liberty: {verdict}, {compared} arcs compared, {len(failures)} failures\n")

with open(report_path) as report:
    print(report.read(), end="")
sys.exit(1 if failures else 0)
