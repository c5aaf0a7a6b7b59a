#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELLS = HERE / "cells.v"
BENCH = HERE / "reset_x_tb.sv"
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist"
STDCELL_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
Q_DELAY_NS = 0.1
TIME_LIMIT_S = 120


def run(command, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntime-out after {TIME_LIMIT_S} s\n")
            code = -1
    return code, time.time() - started


def fail(message, log_path=None):
    if log_path and log_path.exists():
        print(log_path.read_text()[-3000:])
    print(f"FAIL {message}")
    sys.exit(1)


def kit_path(variable, relative):
    base = os.environ.get(variable)
    if not base:
        fail(f"{variable} is not set")
    path = Path(base) / relative
    if not path.exists():
        fail(f"missing {path}")
    return path


def rtl_sources(design, replacements):
    files = [ROOT / name for name in design["files"]]
    for replacement in replacements:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if not matches or not replacement.exists():
            fail(f"--replace {replacement}: no such file, or no RTL file of that name")
        print(f"rtl: {design['files'][matches[0]]} replaced by {replacement}")
        files[matches[0]] = replacement
    return files


# Icarus 13 rejects a few constructs of the RTL (unpacked array parameters, '{default: }
# in always_comb, enum casts), so the synthesis front end elaborates the RTL and Icarus
# simulates what it writes. Only proc runs, so every register and mux stays, and an X
# select reaches the mux output instead of taking the else branch of an if.
def elaborate(files, blackboxes, build):
    arguments = ["--keep-hierarchy", "--ignore-assertions", "--top", "sorter_chip"]
    for name in blackboxes:
        arguments += ["--blackboxed-module", name]
    arguments += [str(path) for path in files]
    elaborated = build / "rtl_elaborated.v"
    log_path = build / "rtl_elaborate.log"
    code, seconds = run(["yosys", "-m", "slang", "-q", "-p",
                         f"read_slang {' '.join(arguments)}; proc; bwmuxmap; "
                         f"write_verilog -noattr {elaborated}"], log_path)
    print(f"rtl: elaborated in {seconds:.1f} s")
    if code != 0:
        fail("the RTL did not elaborate", log_path)
    return elaborated


# Liberty functions give the cell models. read_liberty skips the clock gates, whose
# statetable it cannot read, so cells.v supplies those. Registers get a small delay on Q
# so that a flop behind a clock gate never samples data launched by the same edge.
def liberty_models(build):
    library = kit_path("FLOW_HOME", STDCELL_LIB)
    raw = build / "liberty_raw.v"
    log_path = build / "liberty.log"
    code, _ = run(["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {raw}"],
                  log_path)
    if code != 0:
        fail(f"yosys could not read {library}", log_path)

    text = ["`timescale 1ns/1ps\n"]
    for module in re.split(r"(?m)^(?=module )", raw.read_text()):
        if "reg IQ;" in module:
            module = re.sub(r"(?m)^  assign (Q|Q_N) = ", rf"  assign #{Q_DELAY_NS} \1 = ", module)
        text.append(module)
    models = build / "liberty_cells.v"
    models.write_text("".join(text))
    return models


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of sorter_chip.")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist in place of the RTL")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="file that stands in for the RTL file of the same name")
    parser.add_argument("--tap-reset", choices=["trst", "tms", "both"], default="both")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_x")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    if design["top"] != "sorter_chip":
        fail(f"the bench is written for sorter_chip, design.json names {design['top']}")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    sram_dir = kit_path("PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    srams = [sram_dir / f"{name}.v" for name in design["macros"] + [SRAM_CORE]]

    # SOURCES
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb"]
    if args.netlist:
        if args.replace:
            fail("--replace applies to the RTL only")
        netlist = args.netlist.resolve()
        if not netlist.exists():
            fail(f"missing netlist {netlist}")
        mode = "netlist"
        command += ["-DLIBERTY_CELLS", str(CELLS), str(liberty_models(build))]
        design_files = [netlist]
    else:
        mode = "rtl"
        command += [str(CELLS)]
        sources = rtl_sources(design, [path.resolve() for path in args.replace])
        cells = re.findall(r"(?m)^module (\w+)", CELLS.read_text())
        design_files = [elaborate(sources + [CELLS] + srams, cells + design["macros"], build)]
    image = build / f"{mode}.vvp"
    command += ["-o", str(image)] + [str(path) for path in srams + design_files + [BENCH]]

    # BUILD
    log_path = build / f"{mode}_compile.log"
    code, seconds = run(command, log_path)
    print(f"{mode}: compiled in {seconds:.1f} s")
    if code != 0:
        fail(f"{mode} did not compile, see {log_path}", log_path)

    # SIMULATIONS
    cases = ["trst", "tms"] if args.tap_reset == "both" else [args.tap_reset]
    failed = []
    for case in cases:
        log_path = build / f"{mode}_{case}.log"
        code, seconds = run(["vvp", "-n", str(image), f"+tap_reset={case}"], log_path)
        log = log_path.read_text()
        print(f"{mode}, TAP reset by {case}: simulated in {seconds:.1f} s")
        for line in log.splitlines():
            if re.match(r"^(reset_x|output|RESULT|FAIL|ERROR|valve_|spi_|jtag_)", line):
                print(f"  {line}")
        if code != 0 or "RESULT PASS" not in log:
            failed.append(case)

    if failed:
        print(f"FAILED {mode}: {', '.join(failed)}")
        return 1
    print(f"PASSED {mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
