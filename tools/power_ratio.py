#!/usr/bin/env python3
"""Core power of the power virus against the sustained workload, on a netlist."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
RATIO_LIMIT = 1.2
PAD_CELLS = "sg13g2_IOPad*"
BENCH_SCOPE = "camborne_demod_tb/dut"
ANNOTATED_SHARE = 0.95


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def run(command, log_path, cwd=ROOT):
    start = time.monotonic()
    with open(log_path, "w") as log_file:
        log_file.write("# " + " ".join(str(part) for part in command) + "\n")
        log_file.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd,
                                stdout=log_file, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed with exit code "
                         f"{result.returncode}, see {log_path}")
    return seconds


# netlist

def write_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", script], work / "write_netlist.log")
    return need_file(netlist)


# cell models

def liberty_models(liberty, output, work, log_name):
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {output}"],
        work / log_name)
    return need_file(output)


def hide_internal_nodes(path):
    # only the ports of a cell are pins in STA, so the Liberty functions'
    # internal nodes stay out of the dump
    lines = path.read_text().splitlines()
    ports = set()
    result = []
    for line in lines:
        header = re.match(r"\s*module\s+\w+\s*\((.*)\);", line)
        if header:
            ports = {name.strip() for name in header.group(1).split(",")}
        declaration = re.match(r"\s*(wire|reg)\b.*?(\w+)\s*;", line)
        if declaration and declaration.group(2) not in ports:
            line = f"/*verilator tracing_off*/{line}/*verilator tracing_on*/"
        result.append(line)
    path.write_text("\n".join(result) + "\n")


def build_models(work):
    stdcell_lib = need_file(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    pad_lib = need_file(KIT / "sg13g2_io/lib/sg13g2_io_dummy.lib")
    cells = liberty_models(stdcell_lib, work / "stdcell_models.v", work, "stdcell_models.log")
    hide_internal_nodes(cells)

    # pads are left out of core power, so none of their pins is dumped
    pads = liberty_models(pad_lib, work / "pad_models.v", work, "pad_models.log")
    pads.write_text("/*verilator tracing_off*/\n" + pads.read_text())
    return [cells, pads]


def netlist_macros(netlist):
    text = netlist.read_text()
    return sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.MULTILINE)))


# simulation

def build_bench(netlist, design, work, threads):
    bench = design["bench"]
    models = build_models(work)
    sram_dir = KIT / "sg13g2_sram/verilog"
    macros = netlist_macros(netlist)
    sram_models = [need_file(sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sram_models += [need_file(sram_dir / f"{macro}.v") for macro in macros]
    bench_files = [need_file(ROOT / name) for name in bench["files"]]
    helpers = [need_file(ROOT / "tb/power_cells.sv"), need_file(ROOT / "tb/power_window.sv")]

    objects = work / "bench_obj"
    # gate optimisation stays off because, with it on, dumping nets that
    # alias the bench's forked clock variables stops Verilator 5.046 with an
    # internal error in V3Localize
    command = ["verilator", "--cc", "--main", "--exe", "--timing",
               "--trace-vcd", "--trace-underscore", "--trace-depth", "4", "-fno-gate",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-Mdir", objects]
    command += models + helpers[:1] + sram_models + [netlist] + bench_files + helpers[1:]

    # a bench built from the same files and command is used again
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for path in models + helpers + sram_models + [netlist] + bench_files:
        digest.update(path.read_bytes())
    stamp = objects / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and (objects / "bench").is_file():
        log("bench on the netlist reused, its inputs are unchanged")
        return objects / "bench"
    if objects.exists():
        shutil.rmtree(objects)

    seconds = run(command, work / "verilate.log")
    seconds += run(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{threads}",
                    "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], work / "compile.log")
    binary = need_file(objects / "bench")
    stamp.write_text(digest.hexdigest())
    log(f"bench built on the netlist in {seconds:.0f} s ({len(macros)} SRAM types)")
    return binary


def read_figures(log_path):
    text = log_path.read_text()
    figures = {name: int(value) for name, value in
               re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.MULTILINE)}
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.MULTILINE)
    passed = verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts
    return figures, passed


def simulate(binary, plusargs, period_ns, log_path, extra=()):
    command = [binary] + plusargs.split() + list(extra) + [f"+period_ns={period_ns}"]
    seconds = run(command, log_path)
    figures, passed = read_figures(log_path)
    if not passed:
        raise CheckError(f"{plusargs} does not end with BENCH PASS on the netlist, see {log_path}")
    for name in ("power_from_ns", "power_to_ns"):
        if name not in figures:
            raise CheckError(f"{plusargs} printed no FIGURE {name}, see {log_path}")
    if figures["power_to_ns"] <= figures["power_from_ns"]:
        raise CheckError(f"{plusargs} printed an empty window")
    return figures, seconds


def vcd_timescale(handle):
    header = b""
    while b"$enddefinitions" not in header:
        chunk = handle.read(1 << 20)
        if not chunk:
            raise CheckError("dump has no $enddefinitions")
        header += chunk
    match = re.search(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise CheckError("dump has no readable $timescale")
    unit = {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}
    return int(match.group(1)) * unit[match.group(2)], header.index(b"$enddefinitions")


def next_timestamp(handle, offset):
    # a time step is a line of its own, so one is looked for only after a
    # line break, never in an identifier that happens to hold a #
    handle.seek(offset)
    base = offset
    data = b""
    while True:
        chunk = handle.read(1 << 20)
        if not chunk:
            return None
        data += chunk
        match = re.search(rb"\n#(\d+)\n", data)
        if match:
            return base + match.start() + 1, int(match.group(1))
        if len(data) > 32:
            base += len(data) - 32
            data = data[-32:]


def cut_dump(path, from_ns, to_ns):
    # the run goes on after its window, so the dump is cut where the first
    # time step beyond the window's end starts
    with open(path, "rb") as handle:
        unit_ns, header_end = vcd_timescale(handle)
        first = next_timestamp(handle, header_end)
        if first is None:
            raise CheckError(f"{path} holds no time step")
        start = first[1]
        if abs(start * unit_ns - from_ns) > unit_ns:
            raise CheckError(f"{path} starts at {start * unit_ns:.0f} ns, not at {from_ns} ns")
        end = round(to_ns / unit_ns)
        low, high = header_end, path.stat().st_size
        while low < high:
            middle = (low + high) // 2
            found = next_timestamp(handle, middle)
            if found is None or found[1] > end:
                high = middle
            else:
                low = middle + 1
        found = next_timestamp(handle, low)
    if found is None:
        raise CheckError(f"{path} ends before the window's end at {to_ns} ns")
    with open(path, "r+b") as handle:
        handle.truncate(found[0])
        handle.seek(found[0])
        handle.write(f"#{end}\n".encode())
    return (end - start) * unit_ns


# power

STA_SCRIPT = """\
set kit {kit}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
{sram_libs}
read_verilog {netlist}
link_design camborne_demod

# a SPEF exists only after routing, so the tree is built and clocks propagate
set clock_tree_built {routed}
read_sdc constraints/func.sdc
{spef}
read_vcd -scope {scope} {vcd}
report_activity_annotation

set scene [sta::cmd_scene]
set core_mw 0.0
set pad_mw 0.0
set pad_count 0
foreach cell [get_cells *] {{
  set milliwatts [expr {{[lindex [sta::instance_power $cell $scene] 3] * 1e3}}]
  if {{[string match {pads} [get_property $cell ref_name]]}} {{
    set pad_mw [expr {{$pad_mw + $milliwatts}}]
    incr pad_count
  }} else {{
    set core_mw [expr {{$core_mw + $milliwatts}}]
  }}
}}
set total_mw [expr {{[lindex [sta::design_power $scene] 3] * 1e3}}]
puts [format "RESULT core_mw %.4f" $core_mw]
puts [format "RESULT pad_mw %.4f" $pad_mw]
puts [format "RESULT pad_count %d" $pad_count]
puts [format "RESULT total_mw %.4f" $total_mw]
report_power
"""


def core_power(name, netlist, spef, vcd, work):
    libraries = "\n".join(
        f"read_liberty {need_file(KIT / 'sg13g2_sram/lib' / (macro + '_typ_1p20V_25C.lib'))}"
        for macro in netlist_macros(netlist))
    script = work / f"{name}_power.tcl"
    script.write_text(STA_SCRIPT.format(
        kit=KIT, sram_libs=libraries, netlist=netlist, routed=1 if spef else 0,
        spef=f"read_spef {spef}" if spef else "", scope=BENCH_SCOPE, vcd=vcd,
        pads=PAD_CELLS))
    report = work / f"{name}_power.log"
    seconds = run(["sta", "-no_init", "-exit", script], report)
    text = report.read_text()
    results = dict(re.findall(r"^RESULT (\w+) (\S+)$", text, re.MULTILINE))
    annotation = re.search(r"^vcd\s+(\d+)\s*\nunannotated\s+(\d+)", text, re.MULTILINE)
    if not {"core_mw", "pad_mw", "pad_count", "total_mw"} <= results.keys() or not annotation:
        raise CheckError(f"no power figures read from {report}")
    annotated, unannotated = int(annotation.group(1)), int(annotation.group(2))

    # names that the dump and the netlist spell differently would leave pins
    # at STA's default activity without an error
    if annotated < ANNOTATED_SHARE * (annotated + unannotated):
        raise CheckError(f"{name}: the dump gives activity to only {annotated} of "
                         f"{annotated + unannotated} pins, see {report}")
    return {
        "core_mw": float(results["core_mw"]),
        "pad_mw": float(results["pad_mw"]),
        "pad_count": int(results["pad_count"]),
        "total_mw": float(results["total_mw"]),
        "annotated": annotated,
        "pins": annotated + unannotated,
        "seconds": seconds,
    }


def measure(name, plusargs, binary, netlist, spef, period_ns, work):
    first, first_seconds = simulate(binary, plusargs, period_ns, work / f"{name}_run.log")
    log(f"{name}: {plusargs} passed in {first_seconds:.0f} s, window "
        f"{first['power_from_ns']} to {first['power_to_ns']} ns")

    # the window's start is only known from a first run, so a second,
    # identical run dumps from there
    vcd = work / f"{name}.vcd"
    if vcd.exists():
        vcd.unlink()
    second, second_seconds = simulate(
        binary, plusargs, period_ns, work / f"{name}_dump.log",
        [f"+power_from_ns={first['power_from_ns']}", f"+power_vcd={vcd}"])
    for figure in ("power_from_ns", "power_to_ns"):
        if second[figure] != first[figure]:
            raise CheckError(f"{name}: {figure} moved from {first[figure]} to "
                             f"{second[figure]} between identical runs")
    window_ns = cut_dump(need_file(vcd), first["power_from_ns"], first["power_to_ns"])
    log(f"{name}: dump of {window_ns / 1e3:.1f} us ({vcd.stat().st_size / 1e6:.0f} MB) "
        f"in {second_seconds:.0f} s")

    power = core_power(name, netlist, spef, vcd, work)
    power["window_ns"] = window_ns
    log(f"{name}: core {power['core_mw']:.3f} mW, pads {power['pad_mw']:.3f} mW "
        f"({power['pad_count']} pads), {power['annotated']} of {power['pins']} pins "
        f"annotated, {power['seconds']:.0f} s in STA")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="Verilog netlist written by OpenROAD")
    parser.add_argument("--spef", help="parasitics of the netlist")
    parser.add_argument("--design", default="design.json", help="design file that names the bench")
    parser.add_argument("--work", default="build/power/run", help="folder for every file made")
    parser.add_argument("--virus", default="+test=virus", help="plusargs of the power virus")
    parser.add_argument("--workload", default="+test=workload",
                        help="plusargs of the sustained workload")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--keep-dumps", action="store_true")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.odb:
            netlist = write_netlist(need_file(ROOT / arguments.odb), work)
        else:
            netlist = need_file(ROOT / arguments.netlist)
        spef = need_file(ROOT / arguments.spef) if arguments.spef else None
        design = json.loads(need_file(ROOT / arguments.design).read_text())
        period_ns = design["clocks"][0]["period_ns"]

        binary = build_bench(netlist, design, work, arguments.threads)
        runs = {"virus": arguments.virus, "workload": arguments.workload}
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.threads)) as pool:
            futures = {name: pool.submit(measure, name, plusargs, binary, netlist, spef,
                                         period_ns, work)
                       for name, plusargs in runs.items()}
            power = {name: future.result() for name, future in futures.items()}
        if not arguments.keep_dumps:
            for name in runs:
                (work / f"{name}.vcd").unlink()
    except CheckError as error:
        log(f"error: {error}")
        log("FAIL")
        return 1

    virus_mw = power["virus"]["core_mw"]
    workload_mw = power["workload"]["core_mw"]
    if workload_mw <= 0.0:
        log("error: the workload's core power is not positive")
        log("FAIL")
        return 1
    ratio = virus_mw / workload_mw
    log(f"netlist {netlist}" + (f", parasitics {spef}" if spef else ", no parasitics"))
    log(f"virus_mw {virus_mw:.3f}")
    log(f"workload_mw {workload_mw:.3f}")
    log(f"ratio {ratio:.3f} (limit {RATIO_LIMIT})")
    log(f"run time {time.monotonic() - started:.0f} s")
    passed = ratio >= RATIO_LIMIT
    log("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
