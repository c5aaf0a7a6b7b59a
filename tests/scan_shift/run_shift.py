#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.abspath(os.path.join(HERE, "..", ".."))
LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
CELL_LIBERTY = ["sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
MACRO_LIBERTY = ["RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
                 "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"]
CHAINS = 8
MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", re.M | re.S)
MODULE_NAME = re.compile(r"^module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DIRECTION = re.compile(r"\b(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)")

# Tester timing in fractions of the period, as in scan_shift_tb.sv
DRIVE = 0.25
STROBE = 0.85


def read_chains(path):
    """Flops and lockups of the chain map by chain, in shift order."""
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
    columns = lines[0].split("\t")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        row = dict(zip(columns, line.split("\t")))
        if set(row) != set(columns) or row["kind"] not in ("scan_in", "flop", "lockup", "scan_out") \
                or row["edge"] not in ("rising", "falling", "-"):
            raise ValueError(f"{path} line {number}: {line!r}")
        if row["kind"] in ("flop", "lockup"):
            chains.setdefault(int(row["chain"]), []).append(row)
    for chain in range(CHAINS):
        if chain not in chains:
            raise ValueError(f"{path}: no chain {chain}")
        chains[chain].sort(key=lambda row: int(row["position"]))
    return chains


def latency(rows):
    """Shift cycles from cam_d[k] to valve_data[k] along one chain."""
    # A flop captures at its edge, a lockup opens half a period after its
    # launching flop. A step to an element of the same phase takes a whole
    # period, since it sees the value from before the edge.
    phase = DRIVE
    total = 0.0
    for row in rows:
        edge = 0.0 if row["edge"] == "rising" else 0.5
        step_phase = edge if row["kind"] == "flop" else (edge + 0.5) % 1.0
        step = (step_phase - phase) % 1.0
        total += step if step else 1.0
        phase = step_phase
    total += (STROBE - phase) % 1.0
    return round(total - (STROBE - DRIVE))


def cell_models(work):
    """Functional models from the Liberty views, minus the cells written by hand."""
    with open(os.path.join(HERE, "cells.v")) as handle:
        own = set(MODULE_NAME.findall(handle.read()))
    script = [f"read_liberty -ignore_miss_func {os.path.join(LIB, lib)}" for lib in CELL_LIBERTY]
    script += [f"read_liberty -lib {os.path.join(LIB, lib)}" for lib in MACRO_LIBERTY]
    cells = os.path.join(work, "liberty_cells.v")
    macros = os.path.join(work, "liberty_macros.v")
    script.append(f"write_verilog -noattr {cells}")
    script.append(f"write_verilog -noattr -blackboxes {macros}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True)
    text = ""
    for path in (cells, macros):
        with open(path) as handle:
            text += handle.read()
    kept = [m.group(0) for m in MODULE.finditer(text) if m.group(1) not in own]
    models = os.path.join(work, "models.v")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n" + "\n\n".join(kept) + "\n")
    with open(os.path.join(HERE, "cells.v")) as handle:
        text += handle.read()
    outputs = {m.group(1): {name for kind, name in DIRECTION.findall(m.group(0)) if kind == "output"}
               for m in MODULE.finditer(text)}
    return models, outputs



def parse(netlist):
    """Statements of a flat netlist, with cell, name and pin connections of each instance."""
    with open(netlist) as handle:
        text = handle.read()
    header = text.index(";") + 1
    statements = []
    for statement in text[header:].split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("wire", "input", "output", "inout", "assign"):
            pins = {pin: [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
                    for pin, nets in CONNECTION.findall(match.group(3))}
            statements.append((statement, match.group(1), match.group(2), pins))
        else:
            statements.append((statement, None, None, None))
    return text[:header], statements


def prune(statements, outputs):
    """Instances in the fan-in of the scan paths.

    Inputs that shift mode selects away are not followed: D of a scan flop
    (SCE = 1), GATE of a clock gate (SCE = 1) and A0 of a scan output mux
    (S = test_mode = 1). If one of those selects is not 1, the open input
    shows as X at the chain output, so a pass here is a pass of the whole
    netlist.
    """
    driver = {}
    for index, (_, cell, _, pins) in enumerate(statements):
        if cell:
            for pin in outputs.get(cell, ()):
                for net in pins.get(pin, []):
                    driver[net] = index
    skipped = {}
    work = []
    for index, (_, cell, _, pins) in enumerate(statements):
        if not cell:
            continue
        if {"SCE", "SCD", "D"} <= set(pins):
            skipped[index] = {"D"}
            work.append(index)
        elif {"SCE", "GATE"} <= set(pins):
            skipped[index] = {"GATE"}
        elif any(net.startswith("valve_data[") for net in pins.get("pad", [])):
            work.append(index)
            for net in pins.get("c2p", []):
                if net in driver:
                    skipped[driver[net]] = {"A0"}
    kept = set(work)
    while work:
        index = work.pop()
        _, cell, _, pins = statements[index]
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()) or pin in skipped.get(index, ()):
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in kept:
                    kept.add(source)
                    work.append(source)
    return kept


def stubs(statements, outputs, work):
    """Empty modules for physical cells without a Liberty view, such as corners and bond pads."""
    missing = {}
    for _, cell, _, pins in statements:
        if cell and cell not in outputs:
            missing.setdefault(cell, set()).update(pins)
    path = os.path.join(work, "stubs.v")
    with open(path, "w") as handle:
        for cell, pins in sorted(missing.items()):
            ports = sorted(pins)
            handle.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  inout {port};\n")
            handle.write("endmodule\n\n")
    return path, sorted(missing)


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="flat netlist from write_verilog")
    design.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--map", required=True, help="chain map, as tests/check_scan.py --write writes it")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "scan", "shift"))
    parser.add_argument("--pattern", type=int, default=256, help="bits compared on each chain")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan paths")
    parser.add_argument("--break", dest="break_chain", type=int,
                        help="tie SCD of the middle flop of this chain to its own Q, to see the bench fail")
    args = parser.parse_args()

    for path in (args.netlist, args.odb, args.map):
        if path and not os.path.exists(path):
            print(f"FAIL input: {path} does not exist")
            return 1
    os.makedirs(args.work, exist_ok=True)
    try:
        chains = read_chains(args.map)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL chain map: {error}")
        return 1
    cycles = {chain: latency(rows) for chain, rows in chains.items()}

    start = time.time()
    source = args.netlist
    if args.odb:
        source = os.path.join(args.work, "netlist.v")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], check=True,
                       input=f"read_db {args.odb}\nwrite_verilog {source}\n", text=True,
                       stdout=subprocess.DEVNULL)
    models, outputs = cell_models(args.work)
    header, statements = parse(source)
    stub_file, stubbed = stubs(statements, outputs, args.work)
    print(f"models: {len(outputs)} cells, stubs for {' '.join(stubbed) or 'none'}")

    if args.break_chain is not None:
        rows = [row for row in chains[args.break_chain] if row["kind"] == "flop"]
        target = rows[len(rows) // 2]["instance"].replace("\\", "")
        found = False
        for index, (text, cell, name, pins) in enumerate(statements):
            if cell and name.lstrip("\\") == target and "SCD" in pins and "Q" in pins:
                pins["SCD"] = list(pins["Q"])
                text = re.sub(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({pins['Q'][0]} )", text)
                statements[index] = (text, cell, name, pins)
                found = True
        print(f"broken: SCD of {target} tied to its own Q" if found else f"FAIL break: no {target}")
        if not found:
            return 1

    kept = range(len(statements)) if args.full else prune(statements, outputs)
    kept = set(kept)
    instances = sum(1 for item in statements if item[1])
    netlist = os.path.join(args.work, "scan_paths.v")
    with open(netlist, "w") as handle:
        handle.write(header)
        handle.write(";".join(text for index, (text, cell, _, _) in enumerate(statements)
                              if not cell or index in kept))
    print(f"simulated: {sum(1 for i in kept if statements[i][1])} of {instances} instances")
    binary = os.path.join(args.work, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                    os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "cells.v"),
                    models, stub_file, netlist], check=True)
    compiled = time.time()
    command = ["vvp", "-n", binary, f"+pattern={args.pattern}"]
    command += [f"+latency_{k}={cycles[k]}" for k in range(CHAINS)]
    result = subprocess.run(command, capture_output=True, text=True)
    done = time.time()
    output = result.stdout + result.stderr
    log = os.path.join(args.work, "scan_shift.log")
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if re.match(r"^(PASS|FAIL)", line)]
    print("\n".join(lines))
    print(f"compile {compiled - start:.0f} s, shift {done - compiled:.0f} s, log {log}")
    passed = (result.returncode == 0 and lines and lines[-1].startswith("PASSED")
              and sum(1 for line in lines if line.startswith("PASS chain")) == CHAINS)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
