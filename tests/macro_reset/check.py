#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELLS = HERE / "cells.v"
CLOCK_GATE = "sg13g2_slgcp_1"
HELD_INPUTS = ["test_mode", "scan_en"]
CORE_CLOCK = "clk"
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TIME_LIMIT_S = 600

# CELL TYPES
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
ARITHMETIC = {"$add", "$sub", "$neg", "$mul"}
WHOLE_WORD = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div", "$mod", "$divfloor",
              "$modfloor", "$pow", "$demux"}
SINGLE_BIT = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_not", "$logic_and",
              "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool"}
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_",
         "$_MUX8_", "$_MUX16_"}
BUFFERS = {"$pos", "$buf", "$_BUF_"}

# Asynchronous control ports by cell type. The synchronous reset R of $_SDFF* is a data input.
WORD_REGISTERS = {
    "$dff": set(), "$dffe": set(), "$sdff": set(), "$sdffe": set(), "$sdffce": set(),
    "$adff": {"ARST"}, "$adffe": {"ARST"}, "$aldff": {"ALOAD", "AD"}, "$aldffe": {"ALOAD", "AD"},
    "$dffsr": {"SET", "CLR"}, "$dffsre": {"SET", "CLR"},
}
WORD_LATCHES = {"$dlatch": set(), "$adlatch": {"ARST"}, "$dlatchsr": {"SET", "CLR"}, "$sr": {"SET", "CLR"}}
SYNC_PORTS = {"D", "EN", "E", "SRST", "R"}


def fine_register(kind):
    if re.fullmatch(r"\$_(DFF|DFFE)_[NP]+_", kind) or re.fullmatch(r"\$_(SDFF|SDFFE|SDFFCE)_[NP01]+_", kind):
        return set()
    if re.fullmatch(r"\$_(DFF|DFFE)_[NP]+[01][NP]?_", kind):
        return {"R"}
    if re.fullmatch(r"\$_DFFSRE?_[NP]+_", kind):
        return {"S", "R"}
    if re.fullmatch(r"\$_ALDFFE?_[NP]+_", kind):
        return {"L", "AD"}
    return None


def fine_latch(kind):
    if re.fullmatch(r"\$_DLATCH_[NP]_", kind):
        return set()
    if re.fullmatch(r"\$_DLATCH_[NP]{2}[01]_", kind):
        return {"R"}
    if re.fullmatch(r"\$_(DLATCHSR|SR)_[NP]+_", kind):
        return {"S", "R"}
    return None


def fail(message, log_path=None):
    if log_path and log_path.exists():
        print(log_path.read_text()[-3000:])
    print(f"FAIL {message}")
    sys.exit(1)


def kit_path(relative):
    base = os.environ.get("PDK_ROOT")
    if not base:
        fail("PDK_ROOT is not set")
    path = Path(base) / relative
    if not path.exists():
        fail(f"missing {path}")
    return path


def run_yosys(script, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=TIME_LIMIT_S).returncode
        except (subprocess.TimeoutExpired, OSError) as error:
            log.write(f"\n{error}\n")
            code = -1
    if code != 0:
        fail(f"yosys stopped with code {code}, see {log_path}", log_path)
    return time.time() - started


def rtl_sources(design, replacements):
    files = [ROOT / name for name in design["files"]]
    for replacement in replacements:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if not matches or not replacement.exists():
            fail(f"--replace {replacement}: no such file, or no RTL file of that name")
        print(f"rtl: {design['files'][matches[0]]} replaced by {replacement}")
        files[matches[0]] = replacement
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        fail(f"missing RTL files: {' '.join(missing)}")
    return files


# The kit's macro models instantiate a behavioral core, so only their port
# declarations are taken, as black boxes.
def macro_stubs(macros, build):
    stubs = []
    for name in macros:
        text = (kit_path(SRAM_VERILOG) / f"{name}.v").read_text()
        header = re.search(rf"(?ms)^module {name}\b.*?(?=^\s*`ifdef|^\s*endmodule)", text)
        if not header:
            fail(f"no port list of {name} in the kit's Verilog")
        path = build / f"{name}_stub.v"
        path.write_text(f"(* blackbox *)\n{header.group(0)}\nendmodule\n")
        stubs.append(path)
    return stubs


def elaborate(args, design, build):
    top = design["top"]
    stubs = macro_stubs(design["macros"], build)
    held = "; ".join(f"connect -set {name} 1'b0" for name in HELD_INPUTS)
    ports = " ".join(HELD_INPUTS)
    netlist_json = build / "netlist.json"

    if args.netlist:
        netlist = args.netlist.resolve()
        if not netlist.exists():
            fail(f"missing netlist {netlist}")
        library = kit_path(STDCELL_LIB)
        front = (f"read_liberty -ignore_miss_func {library}; "
                 f"read_verilog -sv -DLIBERTY_CELLS {CELLS} {' '.join(map(str, stubs))}; "
                 f"read_verilog {netlist}")
    else:
        sources = rtl_sources(design, [path.resolve() for path in args.replace])
        blackboxes = " ".join(f"--blackboxed-module {name}" for name in design["macros"] + [CLOCK_GATE])
        front = (f"read_slang --ignore-assertions --top {top} {blackboxes} "
                 f"{' '.join(map(str, sources + [CELLS] + stubs))}")

    # The small register arrays become flops, so every state bit is a plain register.
    # opt_clean runs before opt_expr because the test_mode muxes fold only once the
    # pad wires are merged into the held constant.
    script = (f"{front}; hierarchy -top {top}; proc; memory_collect; memory_map; "
              f"setattr -mod -unset keep_hierarchy; flatten; "
              f"cd {top}; delete -port {ports}; {held}; cd ..; "
              f"opt_clean; opt_expr; opt_clean; write_json {netlist_json}")
    seconds = run_yosys(script, build / "yosys.log")
    print(f"{'netlist' if args.netlist else 'rtl'}: elaborated in {seconds:.1f} s")
    return json.loads(netlist_json.read_text())["modules"], top


class Netlist:
    def __init__(self, modules, top, macros):
        self.module = modules[top]
        self.macros = set(macros)
        self.fanin = {}         # bit -> (cell, type, input bits)
        self.registers = {}     # cell -> register record
        self.latches = {}
        self.macro_cells = {}
        self.clock_gates = {}
        self.drivers = {}       # bit -> (cell, kind, source line)
        self.inputs = {}        # bit -> port
        self.names = {}
        self.unparsed = set()
        self.read_ports()
        self.read_names()
        self.read_cells()

    def read_ports(self):
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.inputs[bit] = name

    # Each bit takes the public name declared in the file of the cell that
    # drives it, since a net has a name in every module that it passes.
    def read_names(self):
        self.candidates = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            source = net.get("attributes", {}).get("src", "").split(":")[0]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                    self.candidates.setdefault(bit, []).append((label, name, source))

    def name(self, bit):
        if bit in self.names:
            return self.names[bit]
        cell, kind, source = self.drivers.get(bit, ("", "", ""))
        register = cell[len("$driver$"):] if cell.startswith("$driver$") else None
        candidates = self.candidates.get(bit)
        if candidates:
            def closeness(candidate):
                label, name, file = candidate
                return (name != register, "$" in label, not file, file != source.split(":")[0],
                        label.count("."), len(label), label)

            label = min(candidates, key=closeness)[0]
        elif source:
            label = f"<{kind} at {re.sub(r'[.][0-9]+(-[0-9.]+)?$', '', source)}>"
        else:
            # A library cell flattened into the netlist names its logic after the instance.
            instance = re.match(r"[$]flatten(.*?)[.][$]", cell)
            label = f"<{kind} in {instance.group(1).replace(chr(92), '') if instance else cell}>"
        self.names[bit] = label
        return label

    def read_cells(self):
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            ports = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind == "$scopeinfo" or not ports:
                continue
            if kind in self.macros:
                self.macro_cells[name] = cell
                for port, bits in ports.items():
                    if directions.get(port) == "output":
                        for bit in bits:
                            self.drivers[bit] = (name, "macro", "")
                continue
            if kind == CLOCK_GATE:
                self.clock_gates[name] = cell
                for bit in ports["GCLK"]:
                    self.drivers[bit] = (name, "clock gate", "")
                continue
            asynchronous = WORD_REGISTERS.get(kind)
            if asynchronous is None:
                asynchronous = fine_register(kind)
            if asynchronous is not None:
                self.add_state(self.registers, name, cell, asynchronous, "register")
                continue
            asynchronous = WORD_LATCHES.get(kind)
            if asynchronous is None:
                asynchronous = fine_latch(kind)
            if asynchronous is not None:
                self.add_state(self.latches, name, cell, asynchronous, "latch")
                continue
            if not self.add_logic(name, cell):
                self.unparsed.add(kind)

    def add_state(self, table, name, cell, asynchronous, kind):
        ports = cell["connections"]
        strange = set(ports) - asynchronous - SYNC_PORTS - {"CLK", "C", "Q"}
        if strange:
            self.unparsed.add(f"{cell['type']} ({' '.join(sorted(strange))})")
        clock = ports.get("CLK", ports.get("C", ports.get("EN", ports.get("E", []))))
        output = ports.get("Q", [])
        record = {
            "name": name,
            "type": cell["type"],
            "src": cell.get("attributes", {}).get("src", ""),
            "clock": clock[0] if clock else None,
            "q": output,
            "async": [bit for port in asynchronous for bit in ports.get(port, []) if isinstance(bit, int)],
            "sync": [bit for port, bits in ports.items()
                     if port not in asynchronous and port not in ("CLK", "C", "Q")
                     for bit in bits if isinstance(bit, int)],
            "data": {bit: output[index] for index, bit in enumerate(ports.get("D", []))
                     if isinstance(bit, int)},
        }
        # A latch has no synchronous side: its enable and data act at once.
        if kind == "latch":
            record["async"] += record["sync"]
            record["sync"] = []
        table[name] = record
        for bit in output:
            self.drivers[bit] = (name, kind, record["src"])

    def add_logic(self, name, cell):
        kind = cell["type"]
        ports = cell["connections"]
        parameters = cell.get("parameters", {})
        output = ports.get("Y", ports.get("Q"))
        if output is None:
            return False

        def extend(bits, index, signed):
            if index < len(bits):
                return [bits[index]]
            return [bits[-1]] if signed and bits else []

        signed_a = int(str(parameters.get("A_SIGNED", "0")), 2)
        signed_b = int(str(parameters.get("B_SIGNED", "0")), 2)
        a_bits = ports.get("A", [])
        b_bits = ports.get("B", [])
        s_bits = ports.get("S", [])
        every = [bit for port, bits in ports.items()
                 if cell.get("port_directions", {}).get(port, "input") == "input" and port not in ("Y", "Q")
                 for bit in bits]
        width = len(output)
        for index, bit in enumerate(output):
            if kind in BITWISE:
                sources = extend(a_bits, index, signed_a) + extend(b_bits, index, signed_b)
            elif kind == "$mux":
                sources = [a_bits[index], b_bits[index]] + s_bits
            elif kind == "$bwmux":
                sources = [a_bits[index], b_bits[index], s_bits[index]]
            elif kind == "$pmux":
                sources = [a_bits[index]] + b_bits[index::width] + s_bits
            elif kind == "$bmux":
                sources = a_bits[index::width] + s_bits
            elif kind in ARITHMETIC:
                sources = (a_bits[:index + 1] + b_bits[:index + 1]
                           + (a_bits if signed_a else []) + (b_bits if signed_b else []))
            elif kind in SINGLE_BIT:
                sources = every if index == 0 else []
            elif kind in WHOLE_WORD or kind in GATES:
                sources = every
            else:
                return False
            self.fanin[bit] = (name, kind, [source for source in sources if isinstance(source, int)])
            self.drivers[bit] = (name, kind, cell.get("attributes", {}).get("src", ""))
        return True


def clock_root(netlist, bit, clocks):
    seen = set()
    while isinstance(bit, int) and bit not in seen:
        seen.add(bit)
        if bit in netlist.inputs:
            port = netlist.inputs[bit]
            return port if port in clocks else None
        driver = netlist.drivers.get(bit)
        if driver and driver[1] == "clock gate":
            bit = netlist.clock_gates[driver[0]]["connections"]["CLK"][0]
            continue
        entry = netlist.fanin.get(bit)
        if entry and entry[1] in BUFFERS | {"$not", "$_NOT_"} and len(entry[2]) == 1:
            bit = entry[2][0]
            continue
        return None
    return None


# REQUEST REGISTERS
def request_points(netlist):
    points = {}
    unregistered = []
    for name, cell in netlist.macro_cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or port.endswith("CLK"):
                continue
            for index, bit in enumerate(bits):
                pin = f"{name} {port}[{index}]" if len(bits) > 1 else f"{name} {port}"
                while isinstance(bit, int) and bit in netlist.fanin and netlist.fanin[bit][1] in BUFFERS:
                    bit = netlist.fanin[bit][2][0]
                if not isinstance(bit, int):
                    continue
                driver = netlist.drivers.get(bit)
                if driver and driver[1] == "register":
                    points.setdefault(driver[0], []).append(pin)
                else:
                    unregistered.append((pin, bit))
    return points, unregistered


# ASYNCHRONOUS SOURCES
def asynchronous_sources(netlist, clocks):
    reasons = {}        # bit -> (text, trigger bit or None)
    for bit, port in netlist.inputs.items():
        if port not in clocks:
            reasons[bit] = ("input", None)

    domains = {}
    for name, register in netlist.registers.items():
        root = clock_root(netlist, register["clock"], clocks)
        domains[name] = root
        if root is None:
            fail(f"the clock of {register_label(netlist, register)} ({register['type']}) "
                 f"does not trace to a clock input")
        if root != CORE_CLOCK:
            for bit in register["q"]:
                reasons.setdefault(bit, (f"register on {root}", None))

    # The clock gate cells are black boxes, so their latches never appear here.
    for latch in netlist.latches.values():
        for bit in latch["q"]:
            reasons.setdefault(bit, ("latch", None))

    fanout = {}
    for bit, (_, _, sources) in netlist.fanin.items():
        for source in sources:
            fanout.setdefault(source, []).append(bit)
    controls = {}
    for table in (netlist.registers, netlist.latches):
        for name, record in table.items():
            for bit in record["async"]:
                controls.setdefault(bit, []).append(record)

    # Flops whose reset or set follows an asynchronous source join the sources
    # until nothing changes.
    reached = set()
    queue = deque(reasons)
    while queue:
        bit = queue.popleft()
        if bit in reached:
            continue
        reached.add(bit)
        for record in controls.get(bit, []):
            for output in record["q"]:
                if output not in reasons:
                    reasons[output] = ("register, asynchronous reset", bit)
                    queue.append(output)
        for target in fanout.get(bit, []):
            if target not in reached:
                queue.append(target)
    return reasons, reached, domains


def cone(netlist, starts):
    seen = set()
    stack = list(starts)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        entry = netlist.fanin.get(bit)
        if entry:
            stack.extend(entry[2])
    return seen


def trace(netlist, starts, reasons):
    parents = {bit: None for bit in starts}
    queue = deque(starts)
    while queue:
        bit = queue.popleft()
        if bit in reasons:
            chain = []
            while bit is not None:
                chain.append(bit)
                bit = parents[bit]
            return chain[::-1]
        entry = netlist.fanin.get(bit)
        for source in entry[2] if entry else []:
            if source not in parents:
                parents[source] = bit
                queue.append(source)
    return []


def register_label(netlist, register):
    names = sorted({re.sub(r"\[\d+\]$", "", netlist.name(bit)) for bit in register["q"] if isinstance(bit, int)})
    return ", ".join(names) if names else register["name"]


def explain(netlist, chain, reasons):
    lines = []
    while chain:
        for bit in chain:
            kind = netlist.drivers.get(bit, ("", "", ""))[1]
            note = f" ({kind})" if lines and kind not in ("", "register", "latch") else ""
            lines.append(f"    {'<- ' if lines else ''}{netlist.name(bit)}{note}")
        text, trigger = reasons[chain[-1]]
        lines[-1] = re.sub(r" \(.*\)$", "", lines[-1]) + f" ({text})"
        chain = trace(netlist, [trigger], reasons) if trigger is not None and len(lines) < 200 else []
    return lines


def main():
    parser = argparse.ArgumentParser(description="Macro request registers against asynchronous sources.")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist in place of the RTL")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="file that stands in for the RTL file of the same name")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "macro_reset" / "rtl")
    args = parser.parse_args()
    started = time.time()

    design = json.loads((ROOT / "design.json").read_text())
    if args.netlist and args.replace:
        fail("--replace applies to the RTL only")
    clocks = {clock["port"] for clock in design["clocks"]}
    if CORE_CLOCK not in clocks:
        fail(f"design.json has no clock {CORE_CLOCK}")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    modules, top = elaborate(args, design, build)
    netlist = Netlist(modules, top, design["macros"])
    if netlist.unparsed:
        fail(f"cell types the check does not know: {' '.join(sorted(netlist.unparsed))}")
    missing = [name for name in HELD_INPUTS if name in netlist.module["ports"]]
    if missing:
        fail(f"held inputs still ports: {' '.join(missing)}")
    if not netlist.macro_cells:
        fail("no SRAM macro in the netlist")

    points, unregistered = request_points(netlist)
    if not points:
        fail("no macro request register found")
    reasons, reached, domains = asynchronous_sources(netlist, clocks)

    # CHECK EACH REQUEST REGISTER
    offenders = []
    sizes = []
    groups = {}
    for name in points:
        groups.setdefault(register_label(netlist, netlist.registers[name]), []).append(name)
    for label in sorted(groups):
        records = [netlist.registers[name] for name in groups[label]]
        pins = sorted(pin for name in groups[label] for pin in points[name])
        sync = [bit for record in records for bit in record["sync"]]
        sizes.append(len(cone(netlist, sync)))
        problems = []
        for record in records:
            if domains[record["name"]] != CORE_CLOCK:
                problems.append(f"clocked by {domains[record['name']]}")
            late = [bit for bit in record["async"] if bit in reached]
            if late:
                problems.append("asynchronous reset or set")
                chain = [record["q"][0]] + trace(netlist, late[:1], reasons)
                offenders.append((label, pins, problems, chain))
                break
            hit = [bit for bit in record["sync"] if bit in reached]
            if hit:
                start = record["data"].get(hit[0], record["q"][0])
                offenders.append((label, pins, problems, [start] + trace(netlist, hit[:1], reasons)))
                break
        else:
            if problems:
                offenders.append((label, pins, problems, [records[0]["q"][0]]))
    for pin, bit in unregistered:
        sizes.append(len(cone(netlist, [bit])))
        if bit in reached:
            offenders.append((f"unregistered pin {pin}", [pin], [], trace(netlist, [bit], reasons)))

    # REPORT
    for label, pins, problems, chain in offenders:
        macros = sorted({pin.split(" ")[0] for pin in pins})
        ports = sorted({re.sub(r"\[\d+\]$", "", pin.split(" ")[1]) for pin in pins})
        extra = f", {', '.join(problems)}" if problems else ""
        print(f"FAIL {label}: drives {'/'.join(ports)} of {', '.join(macros)}{extra}")
        for line in explain(netlist, chain, reasons):
            print(line)

    bits = sum(len(netlist.registers[name]["q"]) for name in points)
    sources = len([bit for bit, reason in reasons.items() if reason[1] is not None])
    print(f"macros {len(netlist.macro_cells)}, request registers {len(groups)} ({bits} bits), "
          f"unregistered pins {len(unregistered)}, cone sizes {min(sizes)} to {max(sizes)} bits, "
          f"asynchronous source bits {len(reasons)} ({sources} by reset), offenders {len(offenders)}, "
          f"{time.time() - started:.0f} s")
    if offenders:
        print(f"FAIL macro requests: {len(offenders)} of {len(groups)} request registers "
              f"see an asynchronous source")
        return 1
    print(f"PASS macro requests: {len(groups)} request registers change only on {CORE_CLOCK} edges")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, IndexError, ValueError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL the check stopped: {type(error).__name__} {error}")
        sys.exit(1)
