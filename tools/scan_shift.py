#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the chip netlist.

The netlist runs in Verilator with cell and pad models that Yosys makes from
the kit's Liberty, the kit's SRAM models, and the testbench's own models of
the clock gate and the bond pad.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_LIBERTY = KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
)]
BENCH = ROOT / "tb" / "scan_shift_tb.sv"

HEADER = re.compile(r"chain (\d+) (clk|smp_clk) (smp_[iq])\[(\d)\] llr_data\[(\d+)\] (\d+)")


class ScanError(Exception):
    pass


def parse_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain"):
            match = HEADER.fullmatch(line.strip())
            if not match:
                raise ScanError(f"{path}:{number}: chain line does not parse: {line.strip()}")
            index, clock, bus, bit, output, length = match.groups()
            scan_input = int(bit) + (10 if bus == "smp_q" else 0)
            chains.append({"index": int(index), "clock": clock, "input": scan_input, "output": int(output),
                           "length": int(length), "flops": [], "line": number})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            raise ScanError(f"{path}:{number}: line does not parse: {line.strip()}")
    if not chains:
        raise ScanError(f"{path}: no chains")
    for key in ("index", "input", "output"):
        values = [chain[key] for chain in chains]
        if len(set(values)) != len(values):
            raise ScanError(f"{path}: a chain {key} appears twice")
    flops = [name for chain in chains for name in chain["flops"]]
    if len(set(flops)) != len(flops):
        raise ScanError(f"{path}: a flop appears in two chains or twice in one")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{path}:{chain['line']}: chain {chain['index']} gives length {chain['length']} "
                            f"and lists {len(chain['flops'])} flops")
        if chain["output"] > 19:
            raise ScanError(f"{path}:{chain['line']}: chain {chain['index']} ends on llr_data[{chain['output']}]")
    return chains


def check_flops(chains, netlist_text):
    # every flop of the list must be a scan flop of the netlist
    instances = set(re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(", netlist_text, re.MULTILINE))
    missing = [name for chain in chains for name in chain["flops"] if name not in instances]
    if missing:
        raise ScanError(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} stopped with code {result.returncode}, see {log}")


def build(netlist, work, jobs):
    for path in [LIBERTY, PAD_LIBERTY, BENCH, *SRAM_MODELS]:
        if not path.is_file():
            raise ScanError(f"missing {path}")

    # The kit's pad models declare the pad inout, which Verilator refuses on a top input, so the pads
    # come from Liberty as well.
    cells = work / "cells.v"
    script = work / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {LIBERTY}\n"
                      f"read_liberty -ignore_miss_func -ignore_miss_dir {PAD_LIBERTY}\n"
                      f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", str(script)], work / "cells.log", 300)

    # corner and filler pads have no pins and no model
    text = netlist.read_text()
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text() + BENCH.read_text(), re.MULTILINE))
    empty = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.MULTILINE)) - defined
    stubs = work / "stubs.v"
    stubs.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(empty)))

    # the model is rebuilt only for another netlist or bench
    digest = hashlib.sha256()
    for path in [netlist, BENCH, cells, stubs]:
        digest.update(path.read_bytes())
    objects = work / f"obj_{digest.hexdigest()[:12]}"
    binary = objects / "Vscan_shift_tb"
    if binary.is_file():
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-DFUNCTIONAL", "--Mdir", str(objects), "-o", "Vscan_shift_tb",
               # the run takes about a second, so the compiler is kept from optimising
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(BENCH), str(cells), str(stubs), *map(str, SRAM_MODELS), str(netlist)]
    run(command, work / "verilator.log", 3600)
    return binary


def netlist_of(path, work):
    if path.suffix != ".odb":
        return path.resolve()
    netlist = work / "netlist.v"
    script = work / "netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog -remove_cells {{}} {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], work / "openroad.log", 600)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Verilog netlist written by OpenROAD, or its database")
    parser.add_argument("chains", type=Path, help="chain list written by the scan stitch")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan" / "run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.chains):
            if not path.is_file():
                raise ScanError(f"missing {path}")
        chains = parse_chains(args.chains)
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = netlist_of(args.netlist, args.work)
        check_flops(chains, netlist.read_text())

        table = args.work / "chains.tab"
        table.write_text("".join(f"{chain['index']} {0 if chain['clock'] == 'clk' else 1} {chain['input']} "
                                 f"{chain['output']} {chain['length']}\n" for chain in chains))
        binary = build(netlist, args.work, args.jobs)

        log = args.work / "sim.log"
        run([str(binary), f"+chains={table}", f"+seed={args.seed}", f"+margin={args.margin}",
             "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log, args.timeout)
    except ScanError as error:
        print(f"scan: {error}")
        print("SCAN FAIL")
        return 1

    lines = log.read_text().splitlines()
    reported = [line for line in lines if line.startswith("chain ")]
    for line in lines:
        if line.startswith(("chain ", "ERROR", "SCAN")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN")]
    if verdicts != ["SCAN PASS"] or len(reported) != len(chains):
        if verdicts == ["SCAN PASS"]:
            print(f"scan: {len(reported)} chains reported, {len(chains)} listed")
            print("SCAN FAIL")
        elif not verdicts:
            print("scan: the simulation gave no verdict")
            print("SCAN FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
