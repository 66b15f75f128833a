#!/usr/bin/env python3
"""Write the worst paths and port budgets of a sign-off run, read from its own timing reports, as reStructuredText."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

# the port entries of the limits file, by their first name
PORT_GROUPS = {
    "smp_valid": "sample port",
    "llr_valid": "LLR port",
    "tms": "TAP inputs",
    "tdo": "TAP output",
}


def fail(message):
    sys.exit(f"timing_excerpts: {message}")


def read_table(path):
    """Rows of sign-off's timer table (sta.tsv) by kind."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.setdefault(fields[0], []).append(fields[1:])
    if "end" not in rows:
        fail(f"{path} has no end row, so it was cut short")
    for kind in ("slack", "worst", "sink", "sdc"):
        if kind not in rows:
            fail(f"{path} has no {kind} rows")
    return rows


def read_paths(path):
    """Paths of a report_checks report: start, end, group and slack of each."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    paths = []
    current = {}
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1]}
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            else:
                match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    if "end" not in current:
                        fail(f"{path}: a slack line without its path")
                    current["slack"] = float(match.group(1))
                    paths.append(current)
                    current = {}
    if not paths:
        fail(f"{path} holds no path")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def worst_path(rows, side, report_path):
    """The worst endpoint of one side from the table, as the report shows it."""
    ends = [row for row in rows["slack"] if row[0] == side]
    if not ends:
        fail(f"no {side} slack rows for {report_path}")
    worst_rows = [row for row in rows["worst"] if row[0] == side]
    if len(worst_rows) != 1:
        fail(f"no single worst {side} row for {report_path}")
    worst = min(ends, key=lambda row: float(row[3]))
    if abs(float(worst[3]) - float(worst_rows[0][1])) > 1e-6:
        fail(f"worst {side} slack {worst_rows[0][1]} matches no endpoint for {report_path}")
    for path in read_paths(report_path):
        if path["end"] == instance(worst[4]) and abs(path["slack"] - float(worst[3])) < 0.0006:
            return {"check": worst[1], "start": path["start"], "end": path["end"], "group": path["group"],
                    "slack": float(worst[3])}
    fail(f"{report_path} does not show the worst {side} path, {worst[5]} to {worst[4]} at {worst[3]} ns")


def port_clocks(rows, command):
    """Clocks and delays of each port's set_input_delay or set_output_delay."""
    found = {}
    for row in rows["sdc"]:
        if row[0] != command:
            continue
        port = next((word[6:] for word in row if word.startswith("ports:")), None)
        clock = next((row[i + 1][7:] for i, word in enumerate(row) if word == "-clock"), None)
        if port is None or clock is None:
            fail(f"cannot read the constraint {' '.join(row)}")
        sides = [side for side in ("max", "min") if f"-{side}" in row] or ["max", "min"]
        entry = found.setdefault(port, {"clocks": set(), "max": set(), "min": set()})
        entry["clocks"].add(clock)
        for side in sides:
            entry[side].add(float(row[1]))
    return found


def port_budget(rows, names, direction):
    """Worst setup and hold slack of a port group, with the pin, and the group's delays."""
    def member(port):
        return any(fnmatch.fnmatchcase(port, name) for name in names)

    delays = port_clocks(rows, "set_input_delay" if direction == "input" else "set_output_delay")
    ports = [port for port in delays if member(port)]
    if not ports:
        fail(f"no {direction} delay on {' '.join(names)}")

    worst = {}
    if direction == "input":
        # only paths into registers on the clock of the port's own input delay count, so the boundary register's bounded captures stay out
        clocks = {}
        for row in rows["sink"]:
            clocks.setdefault(instance(row[1]), set()).add(row[0])
        for side, check in (("max", "setup"), ("min", "hold")):
            for row in rows["slack"]:
                if row[0] == side and row[1] == check and member(row[5]) and row[5] in delays:
                    if clocks.get(instance(row[4]), set()) & delays[row[5]]["clocks"]:
                        if side not in worst or float(row[3]) < worst[side][0]:
                            worst[side] = (float(row[3]), row[5])
    else:
        for side, check in (("max", "output setup"), ("min", "output hold")):
            for row in rows["slack"]:
                if row[0] == side and row[1] == check and row[2] == "1" and member(row[4]):
                    if side not in worst or float(row[3]) < worst[side][0]:
                        worst[side] = (float(row[3]), row[4])
    for side in ("max", "min"):
        if side not in worst:
            fail(f"no {side} path found for {' '.join(names)}")

    budget = []
    for side in ("max", "min"):
        values = sorted({value for port in ports for value in delays[port][side]})
        budget.append("/".join(f"{value:g}" for value in values))
    clocks = sorted({clock for port in ports for clock in delays[port]["clocks"]})
    return worst, f"{budget[0]} / {budget[1]} ns", ", ".join(clocks)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def load_config(path, seen=()):
    """The configuration with the files that its include list names, read first: their tables of
    arrays (corners, modes) are joined, and the file's own keys are read last."""
    if path in seen:
        fail(f"{path} includes itself")
    with open(path, "rb") as stream:
        own = tomllib.load(stream)
    merged = {}
    for included in own.get("include", []):
        if not os.path.isfile(included):
            fail(f"{path} includes {included}, which does not exist")
        for key, value in load_config(included, seen + (path,)).items():
            if isinstance(value, list) and isinstance(merged.get(key), list):
                merged[key] = merged[key] + value
            else:
                merged[key] = value
    for key, value in own.items():
        if key == "include":
            continue
        if isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the run's sign-off output folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--config", default="signoff/camborne_demod.toml")
    parser.add_argument("--limits", default="signoff/camborne_demod.limits.toml")
    args = parser.parse_args()

    config = load_config(args.config)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    modes = [mode["name"] for mode in config.get("mode", [])]
    corners = {}
    for role in ("slow", "fast"):
        named = [corner["name"] for corner in config.get("corner", []) if corner["name"].startswith(role)]
        if len(named) != 1:
            fail(f"{args.config} has no single {role} corner")
        corners[role] = named[0]
    if not modes:
        fail(f"{args.config} names no mode")

    groups = []
    for entry in limits.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if names[0] not in PORT_GROUPS:
            fail(f"no name for the port entry {names} of {args.limits}")
        direction = "input" if "input_ns" in entry else "output"
        limit = entry.get("input_ns", entry.get("output_ns"))
        groups.append((PORT_GROUPS[names[0]], names, direction, entry.get("modes", modes), limit))
    if not groups:
        fail(f"{args.limits} has no port entries")

    paths = []
    budgets = []
    for mode in modes:
        for role in ("slow", "fast"):
            folder = os.path.join(args.signoff_out, "timing", mode, corners[role])
            rows = read_table(os.path.join(folder, "sta.tsv"))
            for side, word, report in (("max", "setup", "setup.rpt"), ("min", "hold", "hold.rpt")):
                path = worst_path(rows, side, os.path.join(folder, report))
                paths.append([mode, role, path["check"], f"``{path['start']}``", f"``{path['end']}``",
                              f"{path['slack']:.3f}"])
            for label, names, direction, group_modes, limit in groups:
                if mode not in group_modes:
                    continue
                worst, delays, clocks = port_budget(rows, names, direction)
                budgets.append([label, mode, role, clocks, delays, f"{limit[1]:g} / {limit[0]:g} ns",
                                f"{worst['max'][0]:.3f} (``{worst['max'][1]}``)",
                                f"{worst['min'][0]:.3f} (``{worst['min'][1]}``)"])

    corner_names = " and ".join(f"``{corners[role]}``" for role in ("slow", "fast"))
    title = f"Timing of run {args.run}"
    text = f"""{title}
{'=' * len(title)}

These excerpts are read from sign-off's own timing reports of run {args.run}
(its setup and hold reports and the timer's table of endpoint slacks, in
every mode at the {corner_names} corners) by
``tools/timing_excerpts.py`` (``make timing-excerpts``). Slacks are in ns,
with extracted parasitics and 5% on-chip variation. A negative slack is a
miss.

Worst paths
-----------

The worst setup-side and hold-side check of each mode and corner, over
every endpoint (recovery and removal included).

{table(["Mode", "Corner", "Check", "Startpoint", "Endpoint", "Slack"], paths)}

Port budgets
------------

The worst slack of each port group in the modes where the specification's
budget applies. Inputs count only paths into registers on the clock of the
port's own input delay. The delays are those of the SDC as sign-off read it
(maximum / minimum), and the budget is the specification's.

{table(["Ports", "Mode", "Corner", "Clock", "SDC delay", "Budget", "Setup slack", "Hold slack"], budgets)}
"""
    with open(args.output, "w") as out:
        out.write(text)
    worst_setup = min(float(row[5]) for row in paths[0::2])
    worst_hold = min(float(row[5]) for row in paths[1::2])
    print(f"timing_excerpts: {len(modes)} modes, {len(paths)} worst paths (setup {worst_setup:.3f} ns, "
          f"hold {worst_hold:.3f} ns), {len(budgets)} port budgets, {args.output}")


if __name__ == "__main__":
    main()
