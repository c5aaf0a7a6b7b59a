#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# MACRO PLAN
# Instance, orientation that faces the pins to the logic, core edges touched
PLAN = {
    "u_view_a/u_ct/u_macro": ("R0", {"west", "north"}),
    "u_view_a/u_ot/u_macro": ("R0", {"east", "north"}),
    "u_view_a/u_lb0/u_macro": ("MX", set()),
    "u_view_a/u_lb1/u_macro": ("MX", set()),
    "u_view_b/u_lb0/u_macro": ("R0", set()),
    "u_view_b/u_lb1/u_macro": ("R0", set()),
    "u_view_b/u_ct/u_macro": ("MX", {"west", "south"}),
    "u_view_b/u_ot/u_macro": ("MX", {"east", "south"}),
}
# The core is sized at the target for the synthesized cells with their scan
# twins, and repair buffers come on top at placement.
UTILIZATION_BAND = (-2.0, 5.0)  # points around the target
COLUMN_GAP = (50.0, 70.0)       # um between the line buffer columns

# Outline fixed at RTL freeze, in um
FROZEN_DIE = (0.0, 0.0, 2565.0, 2565.0)
FROZEN_CORE = (360.0, 359.1, 2204.16, 2203.74)
CHAIN_SPREAD = 0.02
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


# SETTINGS OF THE FLOW
def flow_settings(variant):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = os.path.join(PROJECT, "build", "sorter")
    env = {k: v for k, v in os.environ.items() if not k.startswith("MAKE")}
    env["PRESERVE_PATHS"] = "1"
    subprocess.run(["make", "--no-print-directory", "-C", flow_home,
                    f"DESIGN_CONFIG={PROJECT}/flow/config.mk", f"WORK_HOME={work}",
                    f"FLOW_VARIANT={variant}", "vars"],
                   check=True, env=env, stdout=subprocess.DEVNULL)
    values = {}
    objects = os.path.join(work, "objects", "ihp-sg13g2", "sorter", variant)
    with open(os.path.join(objects, "vars.sh")) as handle:
        for line in handle:
            match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", flow_home)
    results = os.path.join(work, "results", "ihp-sg13g2", "sorter", variant)
    with open(os.path.join(results, "1_2_yosys.v")) as handle:
        clock_gates = len(re.findall(r"^\s*sg13g2_slgcp_1\s", handle.read(), re.M))
    return {
        "target_utilization": float(values["CORE_TARGET_UTILIZATION"]),
        "halo": [float(v) for v in values["MACRO_PLACE_HALO"].split()],
        "pad_table": values["PAD_TABLE"],
        "io_offset": float(values["IO_SEALRING_OFFSET"]) + float(values["IO_BONDPAD_SIZE"]),
        "min_routing_layer": values["MIN_ROUTING_LAYER"],
        "max_routing_layer": values["MAX_ROUTING_LAYER"],
        "clock_gates": clock_gates,
        "lefs": [],
    }


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def um(value, dbu):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(inst):
    bbox = inst.getBBox()
    return (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


def root_driver(net, stop):
    """Follow a net back through buffers to the pin that drives it."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getName() == stop:
            return ("net", stop)
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return ("net", net.getName())
        inst = drivers[0].getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return ("pin", inst.getName(), drivers[0].getMTerm().getName())
        net = inst.findITerm("A").getNet()
    return ("loop", "")


# CHECKS
def check_design(block, tech, settings, report, chains):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    die = block.getDieArea()
    insts = list(block.getInsts())

    # Outline
    die_um = tuple(round(um(value, dbu), 3) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    core_um = tuple(round(um(value, dbu), 3) for value in core_box)
    report.check("outline", die_um == FROZEN_DIE and core_um == FROZEN_CORE,
                 f"die {die_um}, core {core_um}; frozen die {FROZEN_DIE}, core {FROZEN_CORE}")

    # Utilization
    cell_area = 0
    macro_area = 0
    for inst in insts:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP",
                                  "CORE_ANTENNACELL"):
            cell_area += area
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = settings["target_utilization"]
    low, high = (target + delta for delta in UTILIZATION_BAND)
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of a {um(core.dx(), dbu):.0f} x {um(core.dy(), dbu):.0f} um "
                 f"core, target {target:.0f}% within {low:.0f} to {high:.0f}")

    # Macros
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    report.check("macro count", len(macros) == len(PLAN), f"{len(macros)} of {len(PLAN)}")
    halo_x, halo_y = (round(v * dbu) for v in settings["halo"])
    found = {}
    for inst in macros:
        name = inst.getName()
        rect = box(inst)
        orient = inst.getOrient()
        report.check(f"orientation {name}", orient in ("R0", "MX"), orient)
        report.check(f"fixed {name}", inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                     inst.getPlacementStatus())
        inside = (rect[0] >= core_box[0] and rect[1] >= core_box[1]
                  and rect[2] <= core_box[2] and rect[3] <= core_box[3])
        report.check(f"inside core {name}", inside,
                     "({:.2f} {:.2f}) ({:.2f} {:.2f})".format(*(um(v, dbu) for v in rect)))
        grid = tech.getManufacturingGrid() or 1
        report.check(f"grid {name}", rect[0] % grid == 0 and rect[1] % grid == 0,
                     f"origin on the {grid / dbu} um grid")
        for key, (wanted, edges) in PLAN.items():
            if name.endswith(key):
                found[key] = inst
                report.check(f"pins toward logic {name}", orient == wanted,
                             f"{orient}, plan {wanted}")
                touching = {edge for edge, flush in (
                    ("west", rect[0] == core_box[0]), ("south", rect[1] == core_box[1]),
                    ("east", rect[2] == core_box[2]), ("north", rect[3] == core_box[3])) if flush}
                report.check(f"core edge {name}", edges <= touching,
                             f"flush {sorted(touching)}, plan {sorted(edges)}")
    for key in PLAN:
        report.check(f"plan {key}", key in found, "placed" if key in found else "missing")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            report.check(f"no overlap {first.getName()} {second.getName()}",
                         not overlaps(box(first), box(second)),
                         "overlapping" if overlaps(box(first), box(second)) else "disjoint")

    if all(key in found for key in PLAN):
        north = min(box(found[k])[1] for k in PLAN if k.startswith("u_view_a"))
        south = max(box(found[k])[3] for k in PLAN if k.startswith("u_view_b"))
        report.check("view A north of view B", north >= south,
                     f"lowest view A edge {um(north, dbu):.1f}, highest view B edge {um(south, dbu):.1f}")
        for view in ("a", "b"):
            left = box(found[f"u_view_{view}/u_lb0/u_macro"])
            right = box(found[f"u_view_{view}/u_lb1/u_macro"])
            gap = um(right[0] - left[2], dbu)
            report.check(f"line buffer channel view {view}", COLUMN_GAP[0] <= gap <= COLUMN_GAP[1],
                         f"{gap:.1f} um, plan {COLUMN_GAP[0]:.0f} to {COLUMN_GAP[1]:.0f}")

    # Halos: no standard cell and no row inside a macro's keep-out
    keepouts = [(box(m)[0] - halo_x, box(m)[1] - halo_y, box(m)[2] + halo_x, box(m)[3] + halo_y)
                for m in macros]
    intruders = [inst.getName() for inst in insts
                 if inst.getMaster().isCore() and inst.isPlaced()
                 and any(overlaps(box(inst), k) for k in keepouts)]
    report.check("halo cells", not intruders,
                 f"{len(intruders)} cells within {settings['halo'][0]:.0f} um of a macro"
                 + (f", e.g. {intruders[:3]}" if intruders else ""))
    rows = [row.getBBox() for row in block.getRows()]
    row_hits = sum(1 for r in rows for k in keepouts
                   if overlaps((r.xMin(), r.yMin(), r.xMax(), r.yMax()), k))
    report.check("halo rows", row_hits == 0, f"{row_hits} row segments inside a keep-out")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    report.check("channel blockages", len(soft) > 0, f"{len(soft)} soft placement blockages")

    # Pads
    with open(settings["pad_table"]) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    table = [dict(zip(lines[0], line)) for line in lines[1:]]
    offset = round(settings["io_offset"] * dbu)
    edges = {"west": die.xMin() + offset, "south": die.yMin() + offset,
             "east": die.xMax() - offset, "north": die.yMax() - offset}
    by_side = {}
    for row in table:
        inst = block.findInst(row["instance"])
        if inst is None:
            report.check(f"pad {row['instance']}", False, "not in the design")
            continue
        rect = box(inst)
        outer = {"west": rect[0], "south": rect[1], "east": rect[2], "north": rect[3]}
        side = min(edges, key=lambda s: abs(outer[s] - edges[s]))
        ok = side == row["side"] and outer[side] == edges[side] and inst.getMaster().getName() == row["cell"]
        report.check(f"pad {row['instance']}", ok,
                     f"{inst.getMaster().getName()} on the {side} side, table {row['cell']} {row['side']}")
        along = (rect[0] + rect[2]) // 2 if side in ("north", "south") else (rect[1] + rect[3]) // 2
        by_side.setdefault(row["side"], []).append((int(row["index"]), along))
    for side, pads in sorted(by_side.items()):
        positions = [p for _, p in sorted(pads)]
        report.check(f"pad order {side}", positions == sorted(positions),
                     f"{len(pads)} pads by index, west to east or south to north")
    corners = [i for i in insts if i.getMaster().getName() == "sg13g2_Corner"]
    report.check("pad corners", len(corners) == 4, f"{len(corners)} corner cells")
    bonds = [i for i in insts if i.getMaster().getName().startswith("bondpad_")]
    report.check("bond pads", len(bonds) == len(table), f"{len(bonds)} for {len(table)} pads")

    # Routing layers
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    with open(os.path.join(PROJECT, "signoff", "sorter.limits.toml"), "rb") as handle:
        top = tomllib.load(handle)["routing"]["top_layer"]
    report.check("routing stack", layers[0] == "Metal1" and layers[-1] == "TopMetal2",
                 " ".join(layers))
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    report.check("routing layers", high == top and low in layers
                 and layers.index(low) <= 1 and layers.index(low) < layers.index(high),
                 f"{low} to {high}, locked top layer {top}")

    # Scan
    scan_port = block.findBTerm("scan_en")
    scan_net = None
    if scan_port is not None and scan_port.getNet() is not None:
        for iterm in scan_port.getNet().getITerms():
            core_side = iterm.getInst().findITerm("p2c")
            if core_side is not None and core_side.getNet() is not None:
                scan_net = core_side.getNet().getName()
    report.check("scan enable source", scan_net is not None, f"core side net {scan_net}")
    plain = [i.getName() for i in insts if i.getMaster().getName().startswith("sg13g2_df")]
    report.check("scan replacement", not plain,
                 f"{len(plain)} flops without scan" + (f", e.g. {plain[:3]}" if plain else ""))
    flops = [i for i in insts if i.getMaster().getName().startswith("sg13g2_sdf")]
    report.check("scan flops", len(flops) > 0, f"{len(flops)} scan flops")
    bad_enable = []
    successor = {}
    heads = 0
    for flop in flops:
        sce = flop.findITerm("SCE").getNet()
        if sce is None or root_driver(sce, scan_net) != ("net", scan_net):
            bad_enable.append(flop.getName())
        scd = flop.findITerm("SCD").getNet()
        source = root_driver(scd, None) if scd is not None else ("none", "")
        if source[0] == "pin" and source[1] == flop.getName():
            continue
        if source[0] == "pin":
            successor[source[1]] = flop.getName()
        else:
            heads += 1
    report.check("scan enable", not bad_enable,
                 f"{len(flops) - len(bad_enable)} of {len(flops)} SCE pins from {scan_net}"
                 + (f", e.g. {bad_enable[:3]}" if bad_enable else ""))
    gates = [i for i in insts if i.getMaster().getName() == "sg13g2_slgcp_1"]
    report.check("clock gates kept", len(gates) == settings["clock_gates"],
                 f"{len(gates)} sg13g2_slgcp_1, {settings['clock_gates']} in the netlist")
    gate_enable = [g.getName() for g in gates
                   if g.findITerm("SCE").getNet() is None
                   or root_driver(g.findITerm("SCE").getNet(), scan_net) != ("net", scan_net)]
    report.check("clock gate test enable", not gate_enable,
                 f"{len(gates) - len(gate_enable)} of {len(gates)} SCE pins from {scan_net}")
    if chains:
        lengths = []
        for flop in flops:
            scd = flop.findITerm("SCD").getNet()
            source = root_driver(scd, None) if scd is not None else ("none", "")
            if source[0] == "pin" and source[1] != flop.getName():
                continue
            length, name = 1, flop.getName()
            while name in successor:
                name = successor[name]
                length += 1
            lengths.append(length)
        spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
        report.check("scan chains", len(lengths) == chains and spread <= CHAIN_SPREAD,
                     f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} "
                     f"flops, plan {chains} within {CHAIN_SPREAD:.0%}")
    else:
        tied = len(flops) - len(successor) - heads
        print(f"NOTE scan chains: not required yet, {tied} scan flops hold SCD on their own Q")


def run_in_openroad(args):
    import odb

    with open(args.settings) as handle:
        settings = json.load(handle)
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms", "ihp-sg13g2")
        for lef in settings["lefs"]:
            odb.read_lef(db, os.path.join(platform, lef))
        odb.read_def(db.getTech(), args.def_file)
    if args.pads:
        settings["pad_table"] = args.pads
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print("FAIL design: nothing was read")
        return 1
    report = Report()
    check_design(chip.getBlock(), db.getTech(), settings, report, args.chains)
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", help="JSON settings, default: read from the flow")
    parser.add_argument("--pads", help="pad table, default: the flow's PAD_TABLE")
    parser.add_argument("--flow-variant", default="base")
    parser.add_argument("--chains", type=int, default=0, help="stitched scan chains required")
    parser.add_argument("--in-openroad", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.in_openroad:
        return run_in_openroad(args)

    for path in (args.odb, args.def_file, args.settings, args.pads):
        if path and not os.path.exists(path):
            print(f"FAIL input: {path} does not exist")
            return 1
    if not args.settings:
        settings = flow_settings(args.flow_variant)
        args.settings = os.path.join(PROJECT, "build", "sorter",
                                     f"check_floorplan_{args.flow_variant}.json")
        with open(args.settings, "w") as handle:
            json.dump(settings, handle, indent=1)
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
               "--in-openroad", "--settings", os.path.abspath(args.settings),
               "--chains", str(args.chains)]
    if args.odb:
        command += ["--odb", os.path.abspath(args.odb)]
    else:
        command += ["--def", os.path.abspath(args.def_file)]
    if args.pads:
        command += ["--pads", os.path.abspath(args.pads)]
    result = subprocess.run(command)
    return 1 if result.returncode else 0


if __name__ == "__main__":
    sys.exit(main())
