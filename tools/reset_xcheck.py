#!/usr/bin/env python3
"""Check in four-state simulation that no control output is unknown after reset.

The RTL of design.json runs in Icarus Verilog with the kit's cell, pad and
SRAM models, and so does a netlist when one is given.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
PAD_MODELS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
)]
BENCH = ROOT / "tb" / "reset_xcheck_tb.sv"


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} stopped with code {result.returncode}, see {log}")


def patched(files, patches, work):
    files = list(files)
    for target, script in patches:
        if target not in files:
            raise CheckError(f"{target} is not among the simulated files")
        if not Path(script).is_file():
            raise CheckError(f"missing {script}")
        copy = work / "patched" / Path(target).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        with open(copy, "w") as output:
            subprocess.run(["sed", "-f", script, target], stdout=output, check=True)
        if copy.read_bytes() == Path(target).read_bytes():
            raise CheckError(f"{script} changes nothing in {target}")
        files[files.index(target)] = str(copy)
    return files


def simulate(name, sources, work, timeout):
    for path in [BENCH, PAD_MODELS, *CELL_MODELS, *SRAM_MODELS, *map(Path, sources)]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    binary = work / f"{name}.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(binary),
         str(BENCH), *map(str, CELL_MODELS), str(PAD_MODELS), *map(str, SRAM_MODELS), *sources],
        work / f"{name}_iverilog.log", 1800)
    log = work / f"{name}_sim.log"
    run(["vvp", "-n", str(binary)], log, timeout)
    lines = log.read_text().splitlines()

    # the design's assertions fail on unknown operands until reset has acted
    assertion_times = [int(match) for match in re.findall(r"^ERROR: .*\n\s+Time: (\d+)", log.read_text(), re.MULTILINE)]
    if assertion_times:
        print(f"{name}: {len(assertion_times)} assertion messages, the last at {max(assertion_times) / 1000:.3f} ns")
    for line in lines:
        if line.startswith(("ERROR ", "after", "XCHECK")):
            print(f"{name}: {line}")
    verdicts = [line for line in lines if line.startswith("XCHECK")]
    if not verdicts:
        print(f"{name}: the simulation gave no verdict")
    return verdicts == ["XCHECK PASS"]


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
    parser.add_argument("--netlist", type=Path, help="Verilog netlist written by OpenROAD, or its database")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--patch", action="append", default=[], metavar="FILE=SED",
                        help="simulate a copy of an RTL file edited by a sed script")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan" / "xcheck")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.design = args.design.resolve()
    if args.netlist:
        args.netlist = args.netlist.resolve()
    os.chdir(ROOT)
    try:
        if shutil.which("iverilog") is None:
            raise CheckError("iverilog is not installed")
        args.work.mkdir(parents=True, exist_ok=True)
        if not args.design.is_file():
            raise CheckError(f"missing {args.design}")
        patches = []
        for entry in args.patch:
            if "=" not in entry:
                raise CheckError(f"--patch {entry} is not FILE=SED")
            patches.append(tuple(entry.split("=", 1)))

        passed = simulate("rtl", patched(json.loads(args.design.read_text())["files"], patches, args.work),
                          args.work, args.timeout)
        if args.netlist:
            if not args.netlist.is_file():
                raise CheckError(f"missing {args.netlist}")
            netlist = netlist_of(args.netlist, args.work)
            passed = simulate("netlist", [str(netlist)], args.work, args.timeout) and passed
    except CheckError as error:
        print(f"xcheck: {error}")
        passed = False

    print("XCHECK PASS" if passed else "XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
