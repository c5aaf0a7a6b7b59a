#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

# STAGES
# Database, step of the flow, and whether a breakdown without it is refused
STAGES = [
    ("1_synth", "synthesis", True),
    ("2_1_floorplan", "floorplan", False),
    ("2_floorplan", "floorplan", False),
    ("3_3_place_gp", "placement", False),
    ("3_4_place_resized", "placement", False),
    ("3_place", "placement", True),
    ("4_cts", "cts", True),
    ("5_1_grt", "grt", False),
    ("5_2_route", "route", False),
    ("5_route", "route", True),
]

# What takes cells out between a database and the one before it
REMOVED_BY = {
    "2_1_floorplan": "floorplan",
    "2_floorplan": "floorplan",
    "3_3_place_gp": "scan stitch",
    "3_4_place_resized": "repair_design",
    "3_place": "repair_timing",
    "4_cts": "CTS",
    "5_1_grt": "global route",
    "5_2_route": "detailed route",
    "5_route": "detailed route",
    "final": "ECO",
}
STEP_NAMES = {"cts": "CTS", "grt": "global route", "route": "detailed route"}

MASTER_KINDS = [
    (r"sg13g2_fill_\d+$", "fill"),
    (r"sg13g2_decap_\d+$", "decap"),
    (r"sg13g2_antenna", "antenna"),
    (r"sg13g2_tie(hi|lo)$", "tie"),
    (r"sg13g2_s?df", "flop"),
    (r"sg13g2_dl[hl]", "latch"),
    (r"sg13g2_s?lgcp_", "clock gate"),
    (r"sg13g2_inv_", "inverter"),
    (r"sg13g2_buf_", "buffer"),
    (r"sg13g2_dlygate", "delay"),
]
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
TCL = pathlib.Path(__file__).with_suffix(".tcl")


class Life:
    # One stretch of stages over which an instance name is present
    def __init__(self, name, stage, step, fields):
        self.name = name
        self.leaf = re.split(r"(?<!\\)/", name)[-1]
        self.stage = stage
        self.step = step
        self.master, self.type, self.status = fields[:3]
        self.removed_at = None
        self.row = None
        self.part = None


def master_kind(master):
    for pattern, kind in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    return "logic"


def dump(odb, tsv, log):
    partial = tsv.with_name(tsv.name + ".part")
    partial.unlink(missing_ok=True)
    environment = dict(os.environ, CELL_ORIGIN_ODB=str(odb), CELL_ORIGIN_TSV=str(partial))
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(TCL)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    match = re.search(r"^Instances dumped: (\d+)$", log.read_text(), re.M)
    if result.returncode != 0 or not match or not partial.exists():
        return f"openroad failed on {odb} (see {log})"
    lines = partial.read_text().count("\n")
    if lines != int(match.group(1)):
        return f"{tsv.name} has {lines} lines for {match.group(1)} instances"
    partial.rename(tsv)
    return None


def read_dump(tsv):
    instances = {}
    for line in tsv.read_text().splitlines():
        name, *fields = line.split("\t")
        instances[name] = tuple(fields)
    return instances


def classify(life, synthesis_inverters):
    kind = master_kind(life.master)
    leaf = life.leaf
    step = life.step

    # NOT STANDARD CELLS
    if not life.type.startswith("CORE"):
        if life.type.startswith("BLOCK"):
            return "sram", None
        if life.type.startswith(("PAD", "COVER")):
            return "pads", None
        return None, None
    if kind in ("fill", "decap"):
        return kind, None

    # SYNTHESIS AND FLOORPLAN
    if re.match(r"u_scan_lockup_\d+_\d+(_tie)?$", leaf) and kind in ("latch", "tie"):
        return "lockup", kind
    if step == "synthesis":
        return {"inverter": "inverters", "flop": "flops", "clock gate": "clock gates"}.get(kind, "logic"), None
    if step == "floorplan" and kind == "tie":
        return "ties", life.master[len("sg13g2_tie"):]

    # PLACEMENT
    if step == "placement" and re.match(r"(fanout|wire|load_slew|max_cap)\d+$", leaf):
        return "repair_design", None
    if step == "placement" and re.match(r"rebuffer\d+$", leaf):
        return "repair_timing", None

    # CLOCK TREE
    if step == "cts":
        if leaf.startswith("clkbuf_"):
            return "clock", "clkbuf"
        if re.match(r"clkload\d+$", leaf):
            return "clock", "clkload"
        if re.match(r"macro_clock_tap_\d+(_delay)?$", leaf):
            return "clock", "tap"
        clone = re.match(r"(.*)_\d+$", life.name)
        if kind == "inverter" and clone and clone.group(1) in synthesis_inverters:
            return "clock", "clone"
        if re.match(r"valve_lane_delay_\d+$", leaf):
            return "valve", None

    # REPAIR AFTER CTS AND ROUTE
    if step in ("cts", "grt", "route"):
        if re.match(r"hold\d+$", leaf):
            return "hold", step
        if re.match(r"(rebuffer|wire|load_slew|max_cap)\d+$", leaf):
            return "repair", step
    if step in ("grt", "route") and kind == "antenna":
        return "antenna", step

    # ECO
    if step == "eco":
        if re.match(r"hold\d+$", leaf):
            return "eco", "hold"
        if re.match(r"rebuffer\d+$", leaf):
            return "eco", "setup"
        if kind == "antenna":
            return "eco", "antenna"
        name = re.match(r"(eco_[a-z_]+?)_\d+$", leaf)
        if name:
            return "eco", name.group(1)
        if leaf.endswith("_twin"):
            return "eco", "fanout_twin"
        if re.match(r"macro_clock_tap_\d+_eco_delay$", leaf):
            return "eco", "tap_delay"
    return None, None


def number(value):
    return f"{value:,}"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows if row) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        cells = [cell.ljust(width) for cell, width in zip(row[:-1], widths)]
        cells.append(row[-1].rjust(widths[-1]))
        lines.append("  ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--final", required=True, type=pathlib.Path)
    parser.add_argument("--work", default="build/cell_origin", type=pathlib.Path)
    parser.add_argument("--jobs", default=2, type=int)
    args = parser.parse_args()
    start = time.time()
    failures = []

    # DATABASES
    # A final that is itself one of the stage databases ends the list there,
    # so that a flow still running can be broken down up to its last stage.
    if not args.final.exists():
        sys.exit(f"cell_origin: final database {args.final} is missing")
    stages = []
    final_step = "eco"
    final_stage = None
    removed_by = dict(REMOVED_BY)
    for stage, step, required in STAGES:
        odb = args.results / f"{stage}.odb"
        if odb.exists() and odb.samefile(args.final):
            final_step = step
            final_stage = stage
            removed_by["final"] = REMOVED_BY[stage]
            break
        if odb.exists():
            stages.append((stage, step, odb))
        elif required:
            failures.append(f"required database {odb} is missing")
    stages.append(("final", final_step, args.final))
    if failures:
        sys.exit("cell_origin: " + "\n".join(failures))

    # A stage database older than the one before it is left from another run
    for (_, _, odb), (_, _, earlier) in zip(stages[1:], stages):
        if odb.stat().st_mtime < earlier.stat().st_mtime:
            failures.append(f"{odb} is older than {earlier}, so the databases are not from one run")
    if failures:
        sys.exit("cell_origin: " + "\n".join(failures))

    # DUMP
    dumps = args.work / "stages"
    dumps.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(dump, odb, dumps / f"{stage}.tsv", dumps / f"{stage}.log") for stage, _, odb in stages]
        errors = [job.result() for job in jobs]
    errors = [error for error in errors if error]
    if errors:
        sys.exit("cell_origin: " + "\n".join(errors))

    # LIVES
    # An instance belongs to the stage that starts its last unbroken run of
    # stages. The resizer of a later session can take up a name that an
    # earlier one removed, and the first stage that ever held the name would
    # then be wrong.
    lives = []
    current = {}
    synthesis_inverters = set()
    for stage, step, _ in stages:
        instances = read_dump(dumps / f"{stage}.tsv")
        if stage == "1_synth":
            synthesis_inverters = {name for name, fields in instances.items() if master_kind(fields[0]) == "inverter"}
        for name in list(current):
            if name not in instances:
                current.pop(name).removed_at = stage
        for name, fields in instances.items():
            if name in current:
                if stage == "final":
                    life = current[name]
                    life.master, life.type, life.status = fields[:3]
            else:
                life = Life(name, stage, step, fields)
                current[name] = life
                lives.append(life)
    final = list(current.values())

    for life in lives:
        life.row, life.part = classify(life, synthesis_inverters)

    # COUNTS
    rows = collections.Counter(life.row for life in final)
    parts = collections.defaultdict(collections.Counter)
    for life in final:
        parts[life.row][life.part] += 1
    inserted = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    for life in lives:
        inserted[life.row][life.part] += 1
        if life.removed_at:
            removed[life.row][removed_by[life.removed_at]] += 1

    flop_masters = sorted({life.master for life in final if life.row == "flops"})
    new_flops = sum(1 for life in final if master_kind(life.master) == "flop" and life.step != "synthesis")
    swapped = 0
    if stages[0][0] == "1_synth":
        first = read_dump(dumps / "1_synth.tsv")
        swapped = sum(1 for life in final if life.row == "flops" and first[life.name][0] != life.master)
    swap = "scan swap in place" if swapped == rows["flops"] else f"{number(swapped)} swapped to scan in place"

    ties = inserted["ties"]
    tie_removals = " and ".join(removed["ties"])
    tie_detail = f"{number(ties['lo'])} lo + {number(ties['hi'])} hi"
    if removed["ties"]:
        tie_detail += f", less {number(sum(removed['ties'].values()))} removed by {tie_removals}"

    clock = parts["clock"]
    clock_cells = (f"``clkbuf_*`` {number(clock['clkbuf'])}, ``clkload*`` {number(clock['clkload'])}, "
                   f"cloned clock inverters {number(clock['clone'])}, "
                   f"``macro_clock_tap_*`` {number(clock['tap'])}")

    def by_step(row):
        steps = ", ".join(f"{STEP_NAMES[step]} {number(parts[row][step])}" for step in STEP_NAMES if parts[row][step])
        return f" ({steps})" if steps else ""

    eco = parts["eco"]
    eco_parts = ["hold"] + sorted((part for part in eco if part not in ("hold", "antenna")), key=lambda part: (-eco[part], part))
    eco_detail = ", ".join(f"{part} {number(eco[part])}" for part in eco_parts + ["antenna"])
    eco_detail = f" ({eco_detail})" if final_step == "eco" else ""

    design_inserted = sum(inserted["repair_design"].values())
    design_removed = sum(removed["repair_design"].values())

    # TABLE
    standard = [
        ("logic", "synthesis logic", "Yosys names"),
        ("inverters", "synthesis inverters left after remove_buffers", "``sg13g2_inv_*``"),
        ("flops", f"synthesis flops ({swap}, {number(new_flops)} new)", ", ".join(flop_masters)),
        ("clock gates", "synthesis clock gates", ", ".join(sorted({life.master for life in final
                                                                    if life.row == "clock gates"}))),
        ("ties", f"floorplan ties ({tie_detail})", "``sg13g2_tie*``"),
        ("lockup", "scan lockup latches and their ties", "``u_scan_lockup_*``, ``*_tie``"),
        ("repair_design", f"placement repair_design ({number(design_inserted)} inserted, "
                          f"{number(design_removed)} removed later)",
         "``fanout*``, ``wire*``, ``load_slew*``, ``max_cap*``"),
        ("repair_timing", "placement repair_timing", "``rebuffer*``"),
        ("clock", "clock tree", clock_cells),
        ("valve", "valve lane delay cells", "``valve_lane_delay_*``"),
        ("hold", f"hold buffers{by_step('hold')}", "``hold*``"),
        ("repair", "repair after CTS and global route", "``rebuffer*``, ``wire*``, ``load_slew*``, ``max_cap*``"),
        ("antenna", f"antenna diodes{by_step('antenna')}", "``ANTENNA_*``"),
        ("eco", f"ECO{eco_detail}", "``hold*``, ``rebuffer*``, ``eco_*``, ``*_twin``, ``ANTENNA_*``"),
        (None, "unclassified", "any other"),
    ]
    apart = [
        ("decap", "decap cells, apart", "``sg13g2_decap_*``"),
        ("fill", "fill cells, apart", "``sg13g2_fill_*``"),
        ("pads", "pads and pad ring, apart", "pad, corner, filler and bond pad cells"),
        ("sram", "SRAM macros, apart", "``RM_IHPSG13_*``"),
    ]
    placed = sum(1 for life in final if life.type.startswith("CORE") and life.status in PLACED
                 and master_kind(life.master) not in ("fill", "decap"))
    total = sum(rows[row] for row, _, _ in standard)
    table = [(origin, cells, number(rows[row])) for row, origin, cells in standard]
    table += [None, ("placed standard cells", "", number(total)), None]
    table += [(origin, cells, number(rows[row])) for row, origin, cells in apart]
    text = rst_table(("Origin", "Prefix or cell", "Cells"), table)

    lines = [text, ""]
    lines.append(f"Final database: {args.final} ({len(final):,} instances)")
    lines.append(f"Stages read: {', '.join(stage for stage, _, _ in stages)}")
    if final_stage:
        lines.append(f"The final is the stage database {final_stage}, so the rows of later steps are empty.")
    accounted = total + sum(rows[row] for row, _, _ in apart)
    lines.append(f"Rows sum {number(total)}, placed standard cells in the final {number(placed)}: "
                 + ("equal" if total == placed else "NOT EQUAL"))
    lines.append(f"All rows sum {number(accounted)}, instances in the final {number(len(final))}: "
                 + ("equal" if accounted == len(final) else "NOT EQUAL"))
    if total != placed or accounted != len(final):
        failures.append("the rows do not add up")
    if rows[None]:
        failures.append(f"{rows[None]} instances fit no row")
        groups = collections.defaultdict(list)
        for life in final:
            if life.row is None:
                groups[(life.stage, life.master, life.type)].append(life.name)
        for (stage, master, kind), names in sorted(groups.items(), key=lambda item: -len(item[1]))[:10]:
            lines.append(f"  unclassified: {len(names)} {master} ({kind}) from {stage}, such as {names[0]}")
    lines.append(f"Run time {time.time() - start:.0f} s")
    report = "\n".join(lines)
    print(report)
    (args.work / "cell_origin.rst").write_text(text + "\n")
    (args.work / "cell_origin.txt").write_text(report + "\n")
    if failures:
        print("FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
