#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import inspect
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FINAL = ROOT / "build" / "sorter" / "results" / "ihp-sg13g2" / "sorter" / "base_eco"
VARS = ROOT / "build" / "sorter" / "objects" / "ihp-sg13g2" / "sorter" / "base" / "vars.sh"
DESIGN = ROOT / "design.json"
SRAM_MODELS = ROOT / "tb" / "models" / "sram_macros.sv"
CASE_FOLDER = ROOT / "tests" / "cases"
OWN_CELLS = HERE / "cells.v"
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", re.M | re.S)
MODULE_NAME = re.compile(r"^module\s+(\w+)", re.M)

VOLTAGE = 1.20
SCALE = 1.25
LIMIT = 2.0           # % of the supply, each rail
SHIFT_CYCLES = 1000   # 40 ns each
PROTOCOL_LIMIT = 1000000
ANNOTATED_SHARE = 0.95

# Functional cases are played back from a testbench run, one line period after skipping the
# first line of the phase.
CASES = {
    "functional": {"test": "workload", "phase": "workload phase 3", "sdc": "func.sdc"},
    "dense": {"test": "dense", "phase": "dense phase 3", "sdc": "func.sdc"},
    "shift": {"sdc": "shift.sdc"},
}

# LOG LINES
# Anything else in a simulation log fails the run.
SIMULATOR = [
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: Verilator .*$"),
    re.compile(r"^- Verilator: \$finish at .*$"),
    re.compile(r"^- Verilator: cpu .*$"),
]
RECORD_LINES = SIMULATOR + [
    re.compile(r"^\[[\d.]+ ns\] \S+ phase \d+$"),
    re.compile(r"^\[[\d.]+ ns\] tick sync: .*$"),
    re.compile(r"^RECORD (window \d+ \d+|toggles( \d+){11}|bench errors \d+)$"),
]
ACTIVITY_LINES = SIMULATOR + [
    re.compile(r"^ACTIVITY (window \d+ \d+|toggles( \d+){11})$"),
]
# In shift the macro inputs come from scan flops, so the SRAM models see random accesses and
# report the BIST enable protocol. Those lines are counted, not failed.
SRAM_PROTOCOL = re.compile(r"^\[\d+\] %Error: sram_macros\.sv:\d+: Assertion failed in \S+: "
                           r"\S+: access in the cycle (before|in which) A_BIST_EN changes$")
SHIFT_LINES = [
    re.compile(r"^-Info: \S*sram_macros\.sv:\d+: Verilog \$stop, ignored due to \+verilator\+error\+limit$"),
]

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


def give_up(message):
    fail(message)
    print(f"IR FAIL no result, {len(problems)} problems")
    sys.exit(1)


def start(command, log, cwd):
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd), handle, time.time()


def finish(job, limit):
    process, handle, started = job
    try:
        code = process.wait(timeout=max(1, limit - (time.time() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        code = "time-out"
    handle.close()
    return code, time.time() - started


def run(command, log, cwd, limit):
    return finish(start(command, log, cwd), limit)


def finish_all(jobs, limit):
    """Exit codes and run times of parallel jobs by name, each held to limit seconds."""
    ended = {}
    while len(ended) < len(jobs):
        for name, (process, handle, started) in jobs.items():
            if name in ended:
                continue
            if process.poll() is not None:
                ended[name] = (process.returncode, time.time() - started)
            elif time.time() - started > limit:
                process.kill()
                process.wait()
                ended[name] = ("time-out", time.time() - started)
            if name in ended:
                handle.close()
        time.sleep(0.5)
    return ended


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def flow_libraries(vars_file):
    """TYP_LIB_FILES of the flow: the cell, SRAM and pad Liberty views at the typical corner."""
    command = ["bash", "-c", 'source "$0" >/dev/null 2>&1; printf "%s" "$TYP_LIB_FILES"', str(vars_file)]
    result = subprocess.run(command, capture_output=True, text=True)
    libraries = [Path(word) for word in result.stdout.split()]
    if result.returncode != 0 or not libraries:
        give_up(f"no TYP_LIB_FILES in {vars_file}")
    for library in libraries:
        if not library.exists():
            give_up(f"missing {library}")
    return libraries


# CELL MODELS
# Every cell takes its function from Liberty, except the clock gate, which has none there.
def cell_models(libraries, folder, limit):
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries if "RM_IHPSG13" not in path.name]
    raw = folder / "liberty_raw.v"
    script.append(f"write_verilog -noattr {raw}")
    code, _ = run(["yosys", "-q", "-p", "; ".join(script)], folder / "liberty.log", folder, limit)
    if code != 0 or not raw.exists():
        give_up(f"yosys could not read the Liberty files, see {folder / 'liberty.log'}")
    own = set(MODULE_NAME.findall(OWN_CELLS.read_text()))
    kept = [match.group(0) for match in MODULE.finditer(raw.read_text()) if match.group(1) not in own]
    models = folder / "liberty_cells.v"
    models.write_text("// Generated by tests/ir_drop/run.py from the typical Liberty views\n"
                      "`timescale 1ns/1ps\n\n" + "\n\n".join(kept) + "\n")
    return [OWN_CELLS, models, SRAM_MODELS]


def verilate(top, sources, folder, jobs, limit, includes=(), trace=False):
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--x-initial", "unique", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY", "--top-module", top,
               "-Mdir", str(folder / "obj"), "-o", "sim", "--build", "-j", str(jobs)]
    command += [f"-I{path}" for path in includes]
    # The testbench build stops with an internal error (V3Localize) when it traces.
    command += ["--trace-saif"] if trace else []
    command += [str(path) for path in sources]
    return start(command, folder / "build.log", folder), limit


def check_log(log, patterns, allowed=None):
    """Lines of a simulation log, or None after reporting the first unparsed line."""
    lines = log.read_text(errors="replace").splitlines()
    allowed_count = 0
    for line in lines:
        if not line.strip() or any(pattern.match(line) for pattern in patterns):
            continue
        if allowed and allowed.match(line):
            allowed_count += 1
            continue
        fail(f"unparsed line in {log}: {line!r}")
        return None, 0
    return lines, allowed_count


def field(lines, prefix):
    for line in lines:
        if line.startswith(prefix):
            return line[len(prefix):].split()
    return None


# SAIF
# The simulator counts T0 from time zero, so the duty and the density are taken over the window.
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def saif_activity(saif, window_ps, scope, out):
    text = "\n".join(line for line in saif.read_text().splitlines() if not line.startswith("//"))
    tokens = TOKEN.findall(text)
    position = 0
    path = []
    lines = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ValueError(f"expected {value!r} at token {position}, found {tokens[position]!r}")
        position += 1

    with open(out, "w") as handle:
        expect("(")
        expect("SAIFILE")
        while position < len(tokens):
            token = tokens[position]
            if token == ")":
                position += 1
                if path:
                    path.pop()
                continue
            expect("(")
            keyword = tokens[position]
            position += 1
            if keyword == "INSTANCE":
                path.append(tokens[position])
                position += 1
            elif keyword == "NET":
                while tokens[position] == "(":
                    position += 1
                    name = tokens[position]
                    position += 1
                    values = {}
                    while tokens[position] == "(":
                        values[tokens[position + 1]] = int(tokens[position + 2])
                        position += 3
                        expect(")")
                    expect(")")
                    if set(values) != {"T0", "T1", "TZ", "TX", "TB", "TC"}:
                        raise ValueError(f"net {name} has {sorted(values)}")
                    if values["TX"] or values["TZ"] or values["T1"] > window_ps:
                        raise ValueError(f"net {name} has {values} in a window of {window_ps} ps")
                    if path[:len(scope)] != scope or len(path) > len(scope) + 1:
                        continue
                    pin = name.replace("\\", "")
                    if len(path) == len(scope) + 1:
                        instance = path[-1].replace("[", "\\[").replace("]", "\\]")
                        pin = f"{instance}/{pin}"
                    density = values["TC"] / (window_ps * 1e-12)
                    handle.write(f"{pin}\t{density:.6g}\t{values['T1'] / window_ps:.6f}\n")
                    lines += 1
                expect(")")
            elif keyword in ("SAIFVERSION", "DIRECTION", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION",
                             "DESIGN", "DATE", "VENDOR", "VERSION"):
                while tokens[position] != ")":
                    position += 1
                position += 1
            else:
                raise ValueError(f"unknown SAIF entry {keyword!r}")
    return lines


# ACTIVITY
def activity(args, libraries, folder):
    """Pin activity of each case from the netlist simulation, reused while its inputs are unchanged."""
    bench = json.loads(DESIGN.read_text())
    rtl = [ROOT / name for name in bench["files"]]
    bench_files = [ROOT / name for name in bench["bench"]["files"]]
    includes = [ROOT / name for name in bench["bench"]["inc"]]
    include_files = [path for folder_name in includes for path in sorted(folder_name.glob("*.svh"))]
    inputs = [args.netlist, HERE / "activity_tb.sv", HERE / "record.sv", HERE / "dense_case.py", OWN_CELLS,
              SRAM_MODELS, ROOT / "tests" / "gen_cases.py", ROOT / "model" / "sorter_model.py",
              CASE_FOLDER / "workload.hex", CASE_FOLDER / "workload_valves.hex"]
    inputs += rtl + bench_files + include_files + libraries
    for path in inputs:
        if not path.exists():
            give_up(f"missing {path}")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    method = "".join(inspect.getsource(function) for function in (activity, saif_activity, verilate, cell_models))
    key = digest(inputs, f"{version} {SHIFT_CYCLES} {json.dumps(CASES)} {method}")
    stamp = folder / "inputs.sha256"
    results = {name: folder / f"{name}.act" for name in CASES}
    windows = folder / "windows.json"
    if stamp.exists() and stamp.read_text() == key and windows.exists() \
            and all(path.exists() for path in results.values()):
        print(f"activity: reused from {folder}, same netlist, benches and models")
        return results, json.loads(windows.read_text())

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    models = cell_models(libraries, folder, args.timeout)

    # CASES
    cases = folder / "bench" / "tests" / "cases"
    cases.mkdir(parents=True)
    for name in ("workload.hex", "workload_valves.hex"):
        shutil.copy(CASE_FOLDER / name, cases / name)
    code, _ = run([sys.executable, str(HERE / "dense_case.py"), str(cases)], folder / "dense_case.log",
                  folder, args.timeout)
    if code != 0:
        give_up(f"dense_case.py failed ({code}), see {folder / 'dense_case.log'}")

    # BUILDS
    # The netlist build takes most of the time, so it gets three jobs and the testbench build one.
    began = time.time()
    (folder / "rtl").mkdir()
    (folder / "netlist").mkdir()
    rtl_build = verilate("power_record", models + rtl + bench_files + [HERE / "record.sv"], folder / "rtl",
                         1, args.timeout, includes)
    netlist_build = verilate("activity_tb", models + [args.netlist, HERE / "activity_tb.sv"],
                             folder / "netlist", 3, args.timeout, trace=True)
    for name, (job, limit) in (("testbench", rtl_build), ("netlist", netlist_build)):
        code, _ = finish(job, limit)
        if code != 0:
            give_up(f"the {name} simulation did not build ({code}), see {job[1].name}")
    print(f"simulations built in {time.time() - began:.0f} s")

    # TESTBENCH RUNS
    records = {}
    jobs = {}
    for name, case in CASES.items():
        if "test" in case:
            command = [str(folder / "rtl" / "obj" / "sim"), f"+test={case['test']}",
                       f"+window_phase={case['phase']}", "+window_skip=1", f"+stimulus={folder / name}.stim"]
            jobs[name] = start(command, folder / f"{name}_record.log", folder / "bench")
    for name, (code, seconds) in finish_all(jobs, args.timeout).items():
        log = folder / f"{name}_record.log"
        lines, _ = check_log(log, RECORD_LINES)
        if code != 0 or lines is None:
            give_up(f"the testbench run of {name} failed ({code}), see {log}")
        window = field(lines, "RECORD window ")
        toggles = field(lines, "RECORD toggles ")
        errors = field(lines, "RECORD bench errors ")
        if not window or not toggles or not errors:
            give_up(f"the testbench run of {name} did not reach its window, see {log}")
        if errors != ["0"]:
            give_up(f"the testbench run of {name} has {errors[0]} errors, see {log}")
        records[name] = {"window": [int(value) for value in window], "toggles": toggles}
        print(f"{name}: testbench window {int(window[0]) / 1e6:.3f} to {int(window[1]) / 1e6:.3f} us, "
              f"run in {seconds:.0f} s")

    # NETLIST RUNS
    jobs = {}
    for name in CASES:
        command = [str(folder / "netlist" / "obj" / "sim"), f"+window_dump={folder / name}.saif"]
        if name in records:
            opened, closed = records[name]["window"]
            command += [f"+stimulus={folder / name}.stim", f"+window_open={opened}", f"+window_close={closed}"]
        else:
            # Verilator stops at the first assertion message unless the limit is raised, and
            # the SRAM protocol messages of this case are counted below
            command += [f"+shift_cycles={SHIFT_CYCLES}", "+verilator+rand+reset+2", "+verilator+seed+7",
                        f"+verilator+error+limit+{PROTOCOL_LIMIT}"]
        jobs[name] = start(command, folder / f"{name}_netlist.log", folder)
    windows = {}
    for name, (code, seconds) in finish_all(jobs, args.timeout).items():
        log = folder / f"{name}_netlist.log"
        shift = name == "shift"
        lines, protocol = check_log(log, ACTIVITY_LINES + (SHIFT_LINES if shift else []),
                                    SRAM_PROTOCOL if shift else None)
        if code != 0 or lines is None:
            give_up(f"the netlist run of {name} failed ({code}), see {log}")
        window = field(lines, "ACTIVITY window ")
        toggles = field(lines, "ACTIVITY toggles ")
        if not window or not toggles:
            give_up(f"the netlist run of {name} did not close its window, see {log}")
        window = [int(value) for value in window]
        if name in records and (window != records[name]["window"] or toggles != records[name]["toggles"]):
            give_up(f"the netlist run of {name} left the testbench run: output toggles {' '.join(toggles)}, "
                    f"testbench {' '.join(records[name]['toggles'])}")
        note = f", {protocol} SRAM model protocol messages" if protocol else ""
        print(f"{name}: netlist window of {(window[1] - window[0]) / 1e6:.3f} us, run in {seconds:.0f} s{note}")
        windows[name] = window

    # PIN ACTIVITY
    for name, (opened, closed) in windows.items():
        try:
            count = saif_activity(folder / f"{name}.saif", closed - opened, ["activity_tb", "dut"],
                                  results[name])
        except (ValueError, IndexError, OSError) as error:
            give_up(f"unparsed activity in {folder / name}.saif: {error}")
        if count == 0:
            give_up(f"no activity in {folder / name}.saif")
        (folder / f"{name}.saif").unlink()
    (folder / "windows.json").write_text(json.dumps(windows))
    stamp.write_text(key)
    return results, windows


# POWER AND IR DROP
REPORT = {
    "names": re.compile(r"^ACTIVITY names \d+ annotated \d+ skipped scale (\S+)$"),
    "source": re.compile(r"^SOURCE (\S+) (\S+) \S+ \S+$"),
    "power": re.compile(r"^POWER total (\S+) pad (\S+)$"),
    "annotation": re.compile(r"^\s*(\w[\w ]*?)\s+(\d+)$"),
    "rail": re.compile(r"^RAIL (\S+) (POWER|GROUND)$"),
    "drop": re.compile(r"^Worstcase IR drop: (\S+) V$"),
    "supply": re.compile(r"^Supply voltage\s*: (\S+) V$"),
}


def analyse(args, libraries, activities, folder, scale):
    jobs = {}
    for name, case in CASES.items():
        out = folder / name
        out.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, IR_LIBERTY=" ".join(str(path) for path in libraries),
                           IR_ODB=str(args.odb), IR_SDC=str(ROOT / "constraints" / case["sdc"]),
                           IR_SPEF=str(args.spef), IR_ACTIVITY=str(activities[name]), IR_SCALE=str(scale),
                           IR_VOLTAGE=str(VOLTAGE), IR_OUT=str(out))
        log = out / "power.log"
        handle = open(log, "w")
        process = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", "1", str(HERE / "power.tcl")],
                                   stdout=handle, stderr=subprocess.STDOUT, cwd=out, env=environment)
        jobs[name] = (process, handle, time.time())
    results = {}
    for name, (code, seconds) in finish_all(jobs, args.timeout).items():
        log = folder / name / "power.log"
        lines = log.read_text(errors="replace").splitlines()
        if code != 0 or "IR DONE" not in lines:
            fail(f"the power and IR run of {name} failed ({code}), see {log}")
            continue
        result = {"rails": {}, "sources": {}, "seconds": seconds}
        rail = None
        counts = {}
        in_annotation = False
        for line in lines:
            match = REPORT["names"].match(line)
            if match:
                result["scale"] = float(match.group(1))
                in_annotation = True
                continue
            match = REPORT["source"].match(line)
            if match:
                result["sources"].setdefault(match.group(1), []).append(match.group(2))
            if in_annotation:
                match = REPORT["annotation"].match(line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
                    continue
                in_annotation = False
            match = REPORT["power"].match(line)
            if match:
                result["total"], result["pad"] = float(match.group(1)), float(match.group(2))
            match = REPORT["rail"].match(line)
            if match:
                rail = match.group(1)
            match = REPORT["drop"].match(line)
            if match and rail:
                result["rails"][rail] = float(match.group(1))
                rail = None
        if abs(result.get("scale", 0) - scale) > 1e-9:
            fail(f"{name}: the activity was scaled by {result.get('scale')}, not by {scale:g}")
            continue
        pins = sum(counts.values())
        annotated = pins - counts.get("unannotated", 0)
        if not pins:
            fail(f"{name}: no activity annotation report in {log}")
            continue
        result["annotated"] = annotated / pins
        if not ANNOTATED_SHARE <= result["annotated"] <= 1.0:
            fail(f"{name}: {annotated} of {pins} pins annotated ({100 * result['annotated']:.1f}%), "
                 f"limit {100 * ANNOTATED_SHARE:.0f}%")
        if "total" not in result or result["total"] - result["pad"] <= 0:
            fail(f"{name}: no core power in {log}")
            continue
        if len(result["rails"]) != 2 or min(result["rails"].values()) <= 0:
            fail(f"{name}: rail results {result['rails']} in {log}, expected a drop on two rails")
            continue
        results[name] = result
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=FINAL / "6_final.odb", help="final database")
    parser.add_argument("--netlist", type=Path, default=FINAL / "6_final.v", help="final netlist")
    parser.add_argument("--spef", type=Path, default=FINAL / "6_final.spef", help="final parasitics")
    parser.add_argument("--vars", type=Path, default=VARS, help="the flow's vars.sh, for TYP_LIB_FILES")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "ir_drop" / "good")
    parser.add_argument("--activity", type=Path, default=ROOT / "build" / "ir_drop" / "activity",
                        help="folder of the simulated activity, shared by every run")
    parser.add_argument("--settings", type=Path, help="JSON file with an extra activity factor")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()

    for name in ("odb", "netlist", "spef", "vars"):
        path = getattr(args, name).resolve()
        if not path.exists():
            give_up(f"missing {path}")
        setattr(args, name, path)
    extra = 1.0
    if args.settings:
        try:
            extra = float(json.loads(args.settings.read_text())["activity_factor"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            give_up(f"unreadable settings {args.settings}: {error}")
        print(f"settings: activity factor {extra:g} from {args.settings}")
    scale = SCALE * extra
    libraries = flow_libraries(args.vars)
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    # Both targets share the activity folder, so one waits while the other simulates.
    args.activity = args.activity.resolve()
    args.activity.parent.mkdir(parents=True, exist_ok=True)
    with open(args.activity.parent / "activity.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        activities, windows = activity(args, libraries, args.activity)
    results = analyse(args, libraries, activities, build, scale)
    if problems or len(results) != len(CASES):
        print(f"IR FAIL no result, {len(problems)} problems")
        return 1

    # REPORT
    limit_mv = LIMIT / 100 * VOLTAGE * 1000
    print(f"static IR drop at {scale:g} x the simulated activity, typical corner ({VOLTAGE:.2f} V, 25 C), "
          f"limit {LIMIT:.2f}% ({limit_mv:.1f} mV) on each rail")
    rails = sorted(next(iter(results.values()))["rails"])
    for rail, pads in sorted(next(iter(results.values()))["sources"].items()):
        print(f"sources on {rail}: {' '.join(sorted(pads))}")
    print(f"{'case':12} {'window us':>10} {'core mW':>8} {'pads mW':>8} {'annotated':>9}"
          + "".join(f" {rail + ' mV':>8} {rail + ' %':>7}" for rail in rails))
    worst = None
    for name in CASES:
        result = results[name]
        window = (windows[name][1] - windows[name][0]) / 1e6
        line = (f"{name:12} {window:10.3f} {1000 * (result['total'] - result['pad']):8.2f} "
                f"{1000 * result['pad']:8.2f} {100 * result['annotated']:8.1f}%")
        for rail in rails:
            drop = result["rails"][rail]
            line += f" {1000 * drop:8.1f} {100 * drop / VOLTAGE:7.2f}"
            if worst is None or drop > worst[0]:
                worst = (drop, name, rail)
        print(line)
    drop, name, rail = worst
    percent = 100 * drop / VOLTAGE
    print(f"worst case: {name}, {rail}")
    verdict = "IR PASS" if percent < LIMIT else "IR FAIL"
    print(f"{verdict} worst drop {1000 * drop:.1f} mV, {percent:.2f}% of {VOLTAGE:.2f} V on {rail} in {name}, "
          f"limit {LIMIT:.2f}% at {scale:g} x activity ({time.time() - started:.0f} s)")
    return 0 if verdict == "IR PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
