#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"]
LIBERTY = ["sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"]

CHAINS = 8
SPREAD = 0.02
LOCKUP = "sg13g2_dllrq_1"
SCAN_FLOP = re.compile(r"^sg13g2_sdf(rbp|bbp)")
SYNC_MODULE = re.compile(r"^(sync_bit|reset_sync)")
SYNC_STAGE = re.compile(r"^(.*)/stage\\?\[\d+\\?\]")
MAP_COLUMNS = ["chain", "position", "instance", "kind", "domain", "edge", "x", "y"]
MAP_TOLERANCE = 100.0  # um, room for legalization and later placement steps
# Placement order. A tour through N points spread over an area A is about
# 0.9 * sqrt(N * A) long in Manhattan distance, and W + H pays for the legs to
# the pads and one return across the chain's box. A chain in random order is
# about N * (W + H) / 3 long, so twice that bound passes any placement-ordered
# chain and fails a shuffled one by far.
ORDER_FACTOR = 2.0

ARC_TCL = r"""
proc scan_check_arc { master pin } {
  set port [lindex [get_lib_pins -quiet $master/$pin] 0]
  if { $port == "" } { return "none" }
  set function [$port function]
  if { [regexp {^(!?)\(?([A-Za-z_]\w*)\)?$} $function -> invert input] } {
    set source [lindex [get_lib_pins -quiet $master/$input] 0]
    if { $source != "" && [get_property $source direction] == "input" } {
      return "$input [expr { $invert == "!" }]"
    }
  } elseif { $function == "" } {
    foreach input [get_lib_pins -quiet $master/*] {
      if { [get_property $input direction] == "input" && [get_property $input is_clock]
           && ![get_property $input is_register_clock] } {
        return "[get_name $input] 0 gate"
      }
    }
  }
  if { $function == "" } { return "none" }
  return "function $function"
}
"""


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def sample(items, count=3):
    items = list(items)
    return f", e.g. {', '.join(items[:count])}" if items else ""


class Netlist:
    def __init__(self, design, block):
        self.design = design
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.arcs = {}
        self.sources = {}
        self.roots = {}
        design.evalTclString(ARC_TCL)

    def arc(self, master, pin):
        key = (master, pin)
        if key not in self.arcs:
            words = self.design.evalTclString(f"scan_check_arc {{{master}}} {{{pin}}}").split()
            if words[0] in ("none", "function"):
                self.arcs[key] = (None, " ".join(words[1:]))
            else:
                self.arcs[key] = (words[0], int(words[1]), len(words) > 2)
        return self.arcs[key]

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def root(self, net):
        """Driver of a net behind buffers: ("pin", iterm), ("port", bterm) or ("none", net name)."""
        start = net.getName() if net is not None else None
        if start not in self.roots:
            self.roots[start] = self.follow(net)
        return self.roots[start]

    def follow(self, net):
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return ("port", bterm)
            driver = self.driver(net)
            if driver is None:
                return ("none", net.getName())
            inst = driver.getInst()
            arc = self.arc(inst.getMaster().getName(), driver.getMTerm().getName())
            if arc[0] is None or arc[1] or (len(arc) > 2 and arc[2]) or inst.getMaster().isPad():
                return ("pin", driver)
            net = inst.findITerm(arc[0]).getNet()
        return ("none", "loop")

    def clock(self, net):
        """Clock port and edge behind a clock pin net."""
        start = net.getName() if net is not None else None
        if start in self.sources:
            return self.sources[start]
        invert = 0
        seen = set()
        result = None
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if ports:
                result = (ports[0], "neg" if invert else "pos")
                break
            driver = self.driver(net)
            if driver is None:
                break
            inst = driver.getInst()
            arc = self.arc(inst.getMaster().getName(), driver.getMTerm().getName())
            if arc[0] is None:
                break
            invert ^= arc[1]
            net = inst.findITerm(arc[0]).getNet()
        self.sources[start] = result
        return result

    def pad_pin(self, port, pin):
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return None
        for iterm in bterm.getNet().getITerms():
            core = iterm.getInst().findITerm(pin)
            if core is not None and core.getNet() is not None:
                return core
        return None

    def center(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)


def read_map(path, report):
    rows = []
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.check("chain map read", False, str(error))
        return None
    if not lines or lines[0].split("\t") != MAP_COLUMNS:
        report.check("chain map read", False, f"header is not {' '.join(MAP_COLUMNS)}")
        return None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(MAP_COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            row = dict(zip(MAP_COLUMNS, fields))
            row["chain"] = int(row["chain"])
            row["position"] = int(row["position"])
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
            if row["kind"] not in ("flop", "lockup") or row["edge"] not in ("pos", "neg"):
                raise ValueError(f"kind {row['kind']}, edge {row['edge']}")
            rows.append(row)
        except ValueError as error:
            problems.append(f"line {number}: {error}")
    chains = {}
    for row in rows:
        chains.setdefault(row["chain"], []).append(row)
    for chain, items in chains.items():
        items.sort(key=lambda r: r["position"])
        if [r["position"] for r in items] != list(range(len(items))):
            problems.append(f"chain {chain}: positions are not 0 to {len(items) - 1}")
    report.check("chain map read", not problems,
                 f"{len(rows)} rows in {len(chains)} chains" + sample(problems))
    return chains if not problems else None


def sync_first_stages(netlist, flops):
    """First stage of every sync_bit and reset_sync, with the stage that follows it."""
    block = netlist.block
    by_parent = {}
    for flop in flops:
        name = flop.getName()
        by_parent.setdefault(name[:name.rfind("/")], []).append(flop)
    mod_insts = list(block.getModInsts())
    if mod_insts:
        rule = "module sync_bit or reset_sync"
        paths = {mi.getHierarchicalName() for mi in mod_insts
                 if SYNC_MODULE.match(mi.getMaster().getName())}
    else:
        rule = "register name stage[i]"
        paths = {m.group(1) for f in flops for m in [SYNC_STAGE.match(f.getName())] if m}
    firsts = {}
    for path in paths:
        members = by_parent.get(path, [])
        outputs = {}
        for member in members:
            net = member.findITerm("Q").getNet()
            if net is not None:
                outputs[net.getName()] = member
        inputs = {m.getName(): m.findITerm("D").getNet() for m in members}
        starts = [m for m in members if inputs[m.getName()] is None
                  or inputs[m.getName()].getName() not in outputs]
        if len(members) < 2 or len(starts) != 1:
            continue
        q_net = starts[0].findITerm("Q").getNet()
        following = [m.getName() for m in members if q_net is not None and inputs[m.getName()] is not None
                     and inputs[m.getName()].getName() == q_net.getName()]
        firsts[starts[0].getName()] = following[0] if following else None
    return firsts, rule


def trace_chain(netlist, chain):
    """Elements of one chain from head to tail, traced back from the scan output mux."""
    pad = netlist.pad_pin(f"valve_data[{chain}]", "c2p")
    if pad is None:
        return None, f"no output pad on valve_data[{chain}]"
    kind, mux = netlist.root(pad.getNet())
    if kind != "pin" or mux.getInst().findITerm("A1") is None:
        return None, f"valve_data[{chain}] is not driven by a mux"
    mux_inst = mux.getInst()
    if not plain(mux_inst.getName()).endswith(f"g_scan_out[{chain}].u_scan_out/u_mux"):
        return None, f"valve_data[{chain}] is driven by {mux_inst.getName()}"
    head = netlist.pad_pin(f"cam_d[{chain}]", "p2c")
    elements = []
    seen = set()
    net = mux_inst.findITerm("A1").getNet()
    while True:
        if net is None:
            return None, f"open scan input after {elements[0].getName() if elements else 'the mux'}"
        kind, source = netlist.root(net)
        if kind != "pin":
            return None, f"scan path from {source if kind == 'none' else source.getName()}"
        inst = source.getInst()
        if head is not None and source.getInst().getName() == head.getInst().getName():
            if source.getMTerm().getName() != "p2c":
                return None, f"head on pad pin {source.getMTerm().getName()}"
            break
        if inst.getName() in seen:
            return None, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "Q":
            elements.insert(0, inst)
            net = inst.findITerm("SCD").getNet()
        elif master == LOCKUP and pin == "Q":
            elements.insert(0, inst)
            net = inst.findITerm("D").getNet()
        else:
            return None, f"scan path through {inst.getName()}/{pin} ({master})"
    return (elements, mux_inst), ""


def check_design(netlist, chain_map, report):
    block = netlist.block
    insts = list(block.getInsts())
    flops = [i for i in insts if SCAN_FLOP.match(i.getMaster().getName())]
    report.check("scan flops", len(flops) >= CHAINS, f"{len(flops)} scan flops")

    # Clock domains
    group = {}
    for flop in flops:
        group[flop.getName()] = netlist.clock(flop.findITerm("CLK").getNet())
    untraced = [n for n, g in group.items() if g is None]
    domains = {}
    for value in group.values():
        if value is not None:
            domains[value] = domains.get(value, 0) + 1
    report.check("clock domains", not untraced,
                 ", ".join(f"{d} {e} {c}" for (d, e), c in sorted(domains.items()))
                 + (f"; {len(untraced)} flops without a clock port" + sample(untraced) if untraced else ""))

    # Scan enable
    enable = netlist.pad_pin("scan_en", "p2c")
    enable_net = enable.getNet().getName() if enable else None
    takers = [i for i in insts if i.findITerm("SCE") is not None]
    wrong = []
    for inst in takers:
        net = inst.findITerm("SCE").getNet()
        source = netlist.root(net) if net is not None else ("none", "")
        if not (source[0] == "pin" and source[1].getNet().getName() == enable_net):
            wrong.append(inst.getName())
    report.check("scan enable", enable_net is not None and not wrong,
                 f"{len(takers) - len(wrong)} of {len(takers)} SCE pins from {enable_net}" + sample(wrong))

    # Chains from the netlist
    chains = {}
    broken = []
    for chain in range(CHAINS):
        traced, problem = trace_chain(netlist, chain)
        if traced is None:
            broken.append(f"chain {chain}: {problem}")
        else:
            chains[chain] = traced
    report.check("chain count", not broken, f"{len(chains)} of {CHAINS} chains traced from "
                 "valve_data[k] back to cam_d[k]" + ("; " + "; ".join(broken) if broken else ""))

    heads = []
    tails = []
    for chain, (elements, mux) in chains.items():
        if not elements or not SCAN_FLOP.match(elements[0].getMaster().getName()):
            heads.append(str(chain))
        if not elements or not SCAN_FLOP.match(elements[-1].getMaster().getName()):
            tails.append(str(chain))
    report.check("heads", len(chains) == CHAINS and not heads,
                 "every head flop takes SCD from the p2c net of the cam_d[k] pad"
                 + (f"; chains {' '.join(heads)} start on a lockup" if heads else ""))
    report.check("tails", len(chains) == CHAINS and not tails,
                 "every tail flop drives A1 of g_scan_out[k].u_scan_out/u_mux, no tie cell left"
                 + (f"; chains {' '.join(tails)} end on a lockup" if tails else ""))

    # Coverage
    count = {}
    for elements, _ in chains.values():
        for inst in elements:
            count[inst.getName()] = count.get(inst.getName(), 0) + 1
    missing = [f.getName() for f in flops if f.getName() not in count]
    twice = [n for n, c in count.items() if c > 1]
    report.check("coverage", not missing and not twice and len(chains) == CHAINS,
                 f"{len(flops) - len(missing)} of {len(flops)} scan flops in a chain, "
                 f"{len(twice)} in more than one" + sample(missing + twice))

    # Lengths
    lengths = {c: sum(1 for i in e if SCAN_FLOP.match(i.getMaster().getName()))
               for c, (e, _) in chains.items()}
    if lengths and min(lengths.values()) > 0:
        spread = max(lengths.values()) / min(lengths.values()) - 1
    else:
        spread = math.inf
    report.check("lengths", spread <= SPREAD and len(lengths) == CHAINS,
                 " ".join(f"{lengths[c]}" for c in sorted(lengths))
                 + f" flops, max/min - 1 = {spread:.2%}, limit {SPREAD:.0%}")

    # Lockups
    misses = []
    extras = []
    bad_cells = []
    lockups = 0
    in_chain = set()
    for chain, (elements, _) in sorted(chains.items()):
        previous = None
        between = []
        for inst in elements:
            if inst.getMaster().getName() == LOCKUP:
                between.append(inst)
                in_chain.add(inst.getName())
                continue
            if previous is not None:
                change = group[previous.getName()] != group[inst.getName()]
                if change and len(between) != 1:
                    misses.append(f"{chain}:{previous.getName()}>{inst.getName()}")
                if not change and between:
                    extras.append(f"{chain}:{between[0].getName()}")
                for latch in between:
                    lockups += 1
                    gate = netlist.clock(latch.findITerm("GATE_N").getNet())
                    reset = latch.findITerm("RESET_B").getNet()
                    tie = netlist.root(reset) if reset is not None else ("none", "")
                    tied_high = (tie[0] == "pin" and netlist.arc(
                        tie[1].getInst().getMaster().getName(), tie[1].getMTerm().getName()) == (None, "1"))
                    if gate != group[previous.getName()] or not tied_high:
                        bad_cells.append(latch.getName())
            previous = inst
            between = []
    loose = [i.getName() for i in insts if i.getMaster().getName() == LOCKUP and i.getName() not in in_chain]
    report.check("lockups", not misses and not extras and not loose,
                 f"{lockups} lockups, {len(misses)} domain or edge changes without exactly one, "
                 f"{len(extras)} lockups without a change, {len(loose)} outside the chains"
                 + sample(misses + extras + loose))
    report.check("lockup cells", not bad_cells,
                 f"{lockups - len(bad_cells)} of {lockups} {LOCKUP} with GATE_N on the launching "
                 "flop's clock and edge and RESET_B tied high" + sample(bad_cells))

    # Synchronizers
    firsts, rule = sync_first_stages(netlist, flops)
    ending = []
    split = []
    inside = 0
    for chain, (elements, _) in sorted(chains.items()):
        names = [i.getName() for i in elements]
        if names and names[-1] in firsts:
            ending.append(f"{chain}:{names[-1]}")
        for index, name in enumerate(names[:-1]):
            if name in firsts:
                inside += 1
                if names[index + 1] != firsts[name]:
                    split.append(f"{chain}:{name}")
    report.check("synchronizer ends", bool(firsts) and not ending,
                 f"{len(firsts)} first stages found by {rule}, {len(ending)} end a chain" + sample(ending))
    report.check("synchronizer order", bool(firsts) and not split,
                 f"{inside - len(split)} of {inside} first stages inside a chain are followed by "
                 "their own next stage" + sample(split))

    # Placement order
    slack = []
    worst = 0.0
    for chain, (elements, mux) in sorted(chains.items()):
        points = [netlist.center(i) for i in elements]
        if not points:
            continue
        head = netlist.pad_pin(f"cam_d[{chain}]", "p2c")
        path = [netlist.center(head.getInst())] + points + [netlist.center(mux)]
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(path, path[1:]))
        width = max(p[0] for p in points) - min(p[0] for p in points)
        height = max(p[1] for p in points) - min(p[1] for p in points)
        bound = math.sqrt(len(points) * width * height) + width + height
        ratio = wire / bound if bound else math.inf
        worst = max(worst, ratio)
        if ratio > ORDER_FACTOR:
            slack.append(f"chain {chain} {wire:.0f} um for a bound of {bound:.0f}")
    report.check("placement order", len(chains) == CHAINS and not slack,
                 f"worst chain at {worst:.2f} of sqrt(N A) + W + H, limit {ORDER_FACTOR}" + sample(slack))

    # Chain map against the netlist
    if chain_map is None:
        report.check("chain map", False, "no chain map to compare")
        return
    differences = []
    far = []
    for chain in range(CHAINS):
        rows = chain_map.get(chain, [])
        elements = chains.get(chain, ([], None))[0]
        if len(rows) != len(elements):
            differences.append(f"chain {chain}: {len(rows)} rows for {len(elements)} elements")
            continue
        for row, inst in zip(rows, elements):
            kind = "lockup" if inst.getMaster().getName() == LOCKUP else "flop"
            if kind == "flop":
                expected = group[inst.getName()]
            else:
                expected = netlist.clock(inst.findITerm("GATE_N").getNet())
            if row["instance"] != inst.getName() or row["kind"] != kind \
                    or (row["domain"], row["edge"]) != expected:
                differences.append(f"chain {chain} position {row['position']}: {row['instance']}")
                break
            x, y = netlist.center(inst)
            if abs(x - row["x"]) + abs(y - row["y"]) > MAP_TOLERANCE:
                far.append(row["instance"])
    extra = sorted(set(chain_map) - set(range(CHAINS)))
    if extra:
        differences.append(f"chains {extra} are not in the design")
    report.check("chain map", not differences and not far,
                 f"order, kind, domain and edge as traced, {len(far)} locations more than "
                 f"{MAP_TOLERANCE:.0f} um off" + sample(differences + far))


def run_in_openroad(args):
    from openroad import Design, Tech

    tech = Tech()
    for lib in LIBERTY:
        tech.readLiberty(os.path.join(PLATFORM, "lib", lib))
    design = Design(tech)
    if args.odb:
        design.readDb(args.odb)
    else:
        for lef in LEFS:
            tech.readLef(os.path.join(PLATFORM, "lef", lef))
        design.readDef(args.def_file)
    block = design.getBlock()
    report = Report()
    report.check("design read", block is not None and len(list(block.getInsts())) > 0,
                 args.odb or args.def_file)
    chain_map = read_map(args.map, report)
    if block is not None:
        check_design(Netlist(design, block), chain_map, report)
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--map", required=True, help="chain map written by scan_stitch.tcl")
    parser.add_argument("--in-openroad", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.in_openroad:
        return run_in_openroad(args)

    for path in (args.odb, args.def_file, args.map):
        if path and not os.path.exists(path):
            print(f"FAIL input: {path} does not exist")
            return 1
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4",
               os.path.abspath(__file__), "--in-openroad", "--map", os.path.abspath(args.map)]
    if args.odb:
        command += ["--odb", os.path.abspath(args.odb)]
    else:
        command += ["--def", os.path.abspath(args.def_file)]
    result = subprocess.run(command)
    return 1 if result.returncode else 0


if __name__ == "__main__":
    sys.exit(main())
