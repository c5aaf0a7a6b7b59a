#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "final", "gds"]

# The timing ECO on the routed database writes a variant of its own, which
# the final report and the GDS then take up.
ECO_STAGES = ["eco", "final", "gds"]

ORFS_TARGETS = {
    "synth": ["clean_synth", "synth"],
    "floorplan": ["do-floorplan"],
    "place": ["do-place"],
    "cts": ["do-cts"],
    "grt": ["do-5_1_grt"],
    "route": ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    "eco": ["run", "RUN_SCRIPT={project}/flow/scripts/eco_timing.tcl", "RUN_LOG_NAME_STEM=eco"],
    "final": ["do-6_final.sdc", "do-6_report"],
    "gds": ["do-gds"],
}

OUTPUTS = {
    "synth": ["1_2_yosys.v", "1_synth.sdc", "1_synth.odb"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "route": ["5_route.odb", "5_route.sdc"],
    "eco": ["6_1_fill.odb", "6_1_fill.sdc", "5_route.sdc"],
    "final": ["6_final.odb", "6_final.def", "6_final.v", "6_final.sdc", "6_final.spef"],
    "gds": ["6_final.gds", "6_final_sealed.gds"],
}

# Results of the stage before that a stage reads. The netlist stands for the
# synthesis database, which is rebuilt from it.
UPSTREAM = {
    "floorplan": ["1_2_yosys.v", "1_synth.sdc"],
    "place": ["2_floorplan.odb", "2_floorplan.sdc"],
    "cts": ["3_place.odb", "3_place.sdc"],
    "grt": ["4_cts.odb", "4_cts.sdc"],
    "route": ["5_1_grt.odb", "5_1_grt.sdc"],
    "eco": ["5_route.odb", "5_route.sdc"],
    "final": ["6_1_fill.odb", "6_1_fill.sdc"],
    "gds": ["6_final.def"],
}

# Scripts that a hook sources, or that run after the ORFS targets
SOURCED = {
    "cts": ["flow/scripts/macro_clock_tap.tcl", "flow/scripts/valve_lanes.tcl"],
    "eco": ["flow/scripts/eco_timing.tcl", "flow/scripts/eco_macro_clock.tcl", "flow/scripts/eco_extract.tcl",
            "flow/scripts/final_supply.tcl",
            "flow/scripts/layer_rc.tcl", "flow/scripts/eco_limits.tcl"],
    "gds": ["flow/scripts/seal_fill.py"],
}

# Steps of the project after the ORFS targets of a stage
AFTER = {
    "gds": [["$PYTHON_EXE", "flow/scripts/seal_fill.py", "--results", "{results}"]],
}

# Stage of variables.yaml whose variables a stage reads
VARIABLE_STAGE = {"gds": "final", "eco": "route"}

# Variables that variables.yaml does not tie to a stage
OWN_STAGES = {
    "QUEUE_DEPTH": ["synth"],
    "SYNTH_SCRIPT": ["synth"],
    "VERILOG_FILES": ["synth"],
    "SDC_FILE": ["synth"],
    "CORE_TARGET_UTILIZATION": ["floorplan"],
    "IO_CORE_GAP": ["floorplan"],
    "PAD_TABLE": ["floorplan"],
    "MACRO_WEST_GAP": ["floorplan"],
    "MACRO_COLUMN_GAP": ["floorplan"],
    "MACRO_BACK_GAP": ["floorplan"],
    "MACRO_CHANNEL_MAX": ["floorplan"],
    "FLOW_SDC_FILE": ["cts"],
    "MACRO_CLOCK_ADVANCE": ["cts", "eco"],
    "MACRO_CLOCK_ADVANCE_FAST": ["cts", "eco"],
    "MACRO_CLOCK_ECO_CELLS": ["eco"],
    "MACRO_CLOCK_DELAY_CELLS": ["cts"],
    "DECAP_TARGET_PF": ["route"],
    "DECAP_CELLS": ["route"],
    "ECO_SETUP_MARGIN": ["eco"],
    "ECO_HOLD_MARGIN": ["eco"],
    "ECO_TAP_HOLD_MARGIN": ["eco"],
    "ECO_MACRO_LOAD_FF": ["eco"],
    "ECO_LIMIT_FRACTION": ["eco"],
}

SYNTH_PLATFORM = [
    "PLATFORM", "DESIGN_NAME", "LIB_FILES", "DONT_USE_CELLS", "TECH_LEF",
    "SC_LEF", "ADDITIONAL_LEFS", "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT",
    "MIN_BUF_CELL_AND_PORTS", "ABC_DRIVER_CELL", "ABC_LOAD_IN_FF",
    "LATCH_MAP_FILE", "CLKGATE_MAP_FILE", "ABC_CLOCK_PERIOD_IN_PS",
]

# Paths and lists that ORFS derives from the others or from the results
IGNORED = re.compile(r"^(RESULTS_\w+|\w+_DIR|WORK_HOME|FLOW_VARIANT|DESIGN_CONFIG|"
                     r"DESIGN_HOME|PLATFORM_HOME|PROJECT_DIR|ISSUE_\w+|GDS_\w+_FILE|TCLLIBPATH|"
                     r"YOSYS_DEPENDENCIES|SDC_FILE_CLOCK_PERIOD|\w+_IS_VALID|TIME_\w+|"
                     r"\w*GDSOAS\w*|WRAP\w*|CDL_FILE)$")


def sha(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    with open(path, "rb") as handle:
        return sha(handle.read())


class Flow:
    def __init__(self, args):
        self.project = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
        self.flow_home = os.environ["FLOW_HOME"]
        self.variant = args.variant
        self.work = os.path.abspath(args.work)
        self.cores = args.cores
        # ORFS passes command line values on to its sub-makes and splits those
        # that hold spaces, so overrides go in through the environment.
        self.env = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS", "MAKELEVEL")}
        self.env["TMPDIR"] = "/tmp"
        for assignment in args.set:
            name, _, value = assignment.partition("=")
            self.env[name] = value
        self.eco_variant = f"{self.variant}_eco"
        self.base = self.command(self.variant)
        self.results = os.path.join(self.work, "results", "ihp-sg13g2", "sorter", self.variant)
        self.eco_results = os.path.join(self.work, "results", "ihp-sg13g2", "sorter", self.eco_variant)
        self.objects = os.path.join(self.work, "objects", "ihp-sg13g2", "sorter", self.variant)
        self.stamps = os.path.join(self.work, "stamps", self.variant)
        with open(os.path.join(self.flow_home, "scripts", "variables.yaml")) as handle:
            self.known = yaml.safe_load(handle)
        self.values = self.read_variables()

    def command(self, variant):
        return [
            "make", "--no-print-directory", "-C", self.flow_home,
            f"DESIGN_CONFIG={self.project}/flow/config.mk",
            f"WORK_HOME={self.work}",
            f"FLOW_VARIANT={variant}",
            f"NUM_CORES={self.cores}",
        ]

    # Results that a stage writes, and those of the stage before that it reads
    def results_of(self, stage):
        return self.eco_results if stage in ECO_STAGES else self.results

    def upstream_of(self, stage):
        return self.results if stage == "eco" else self.results_of(stage)

    def read_variables(self):
        env = dict(self.env, PRESERVE_PATHS="1")
        subprocess.run(self.base + ["vars"], check=True, env=env,
                       stdout=subprocess.DEVNULL)
        values = {}
        with open(os.path.join(self.objects, "vars.sh")) as handle:
            for line in handle:
                match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
                if match:
                    values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", self.flow_home)
        values["NUM_CORES"] = str(self.cores)
        return values

    def stages_of(self, name):
        if name in OWN_STAGES:
            return OWN_STAGES[name]
        if name in self.known:
            return self.known[name].get("stages")
        return None

    def inputs(self, stage):
        items = {}
        known_stage = VARIABLE_STAGE.get(stage, stage)
        for name, value in sorted(self.values.items()):
            if IGNORED.match(name):
                continue
            stages = self.stages_of(name)
            if stage == "synth":
                wanted = (stages and ("synth" in stages or "All stages" in stages)) \
                    or name in SYNTH_PLATFORM
            else:
                wanted = stages is None or known_stage in stages or "All stages" in stages
            if not wanted:
                continue
            items[f"var {name}"] = sha(value.encode())
            for token in value.split():
                if os.path.isfile(token):
                    items[f"file {token}"] = file_digest(token)
        for name in UPSTREAM.get(stage, []):
            path = os.path.join(self.upstream_of(stage), name)
            items[f"result {name}"] = file_digest(path) if os.path.exists(path) else "missing"
        for name in SOURCED.get(stage, []):
            items[f"file {name}"] = file_digest(os.path.join(self.project, name))
        return items

    # A stage is stale when an output is missing or any input hash differs
    # from the one stored after its last good run; file dates are not used.
    def stamp_path(self, stage):
        return os.path.join(self.stamps, f"{stage}.json")

    def stale(self, stage, items):
        missing = [name for name in OUTPUTS[stage]
                   if not os.path.exists(os.path.join(self.results_of(stage), name))]
        if missing:
            return [f"no {name}" for name in missing]
        try:
            with open(self.stamp_path(stage)) as handle:
                old = json.load(handle)["inputs"]
        except (OSError, ValueError, KeyError):
            return ["no stamp"]
        changed = [key for key in items if old.get(key) != items[key]]
        changed += [f"{key} (gone)" for key in old if key not in items]
        return changed

    def run(self, stage, items):
        start = time.time()
        variant = self.eco_variant if stage in ("final", "gds") else self.variant
        targets = [target.format(project=self.project) for target in ORFS_TARGETS[stage]]
        env = dict(self.env, ECO_RESULTS_DIR=self.eco_results)
        subprocess.run(self.command(variant) + targets, check=True, env=env)
        for command in AFTER.get(stage, []):
            words = [os.path.expandvars(word).format(results=self.results_of(stage)) for word in command]
            subprocess.run(words, check=True, env=self.env, cwd=self.project)
        elapsed = time.time() - start
        os.makedirs(self.stamps, exist_ok=True)
        with open(self.stamp_path(stage), "w") as handle:
            json.dump({"stage": stage, "seconds": round(elapsed), "cores": self.cores,
                       "inputs": items}, handle, indent=1, sort_keys=True)
        print(f"stage {stage}: done in {elapsed / 60:.1f} min")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--work", default="build/sorter")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--force", action="store_true")
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("set", nargs="*", help="VARIABLE=value for a ?= setting of the design")
    args = parser.parse_args()

    flow = Flow(args)
    upstream_pending = False
    for stage in STAGES[: STAGES.index(args.stage) + 1]:
        items = flow.inputs(stage)
        changed = flow.stale(stage, items)
        if args.force and stage == args.stage and not changed:
            changed = ["forced"]
        if upstream_pending and not changed:
            changed = ["the stage before runs"]
        if not changed:
            print(f"stage {stage}: up to date")
            continue
        reason = ", ".join(changed[:6])
        if len(changed) > 6:
            reason += f" and {len(changed) - 6} more"
        print(f"stage {stage}: runs ({reason})")
        if args.dry_run:
            upstream_pending = True
            continue
        flow.run(stage, items)
    return 0


if __name__ == "__main__":
    sys.exit(main())
