#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FINAL = ROOT / "build" / "sorter" / "results" / "ihp-sg13g2" / "sorter" / "base_eco"
VARS = ROOT / "build" / "sorter" / "objects" / "ihp-sg13g2" / "sorter" / "base" / "vars.sh"
VIEWS = ROOT / "build" / "sorter" / "views"
SCRIPT = HERE / "clock_tree.tcl"

# Capacitance scale of the extracted SPEF and Liberty set of each corner, as sign-off reads them
CORNERS = {
    "slow": (1.12, "SLOW_LIB_FILES"),
    "typ": (1.0, "TYP_LIB_FILES"),
    "fast": (0.88, "FAST_LIB_FILES"),
}
C_UNIT = "*C_UNIT 1 PF"

# FIGURE LINES
NAME = r"(\S+)"
NUMBER = r"(-?\d+\.\d+)"
LINES = {
    "corner": re.compile(r"^CORNER (\w+)$"),
    "unannotated": re.compile(rf"^UNANNOTATED {NAME}$"),
    "clock": re.compile(rf"^CLOCK {NAME} {NUMBER} {NUMBER} {NUMBER} ([01])$"),
    "register": re.compile(rf"^REGISTER {NAME} {NAME} ([\^v]) {NUMBER}$"),
    "unclocked": re.compile(rf"^REGISTER {NAME} - - -$"),
    "macro_pin": re.compile(rf"^MACRO_CLOCK_PIN {NAME} {NAME} {NAME}$"),
    "around": re.compile(rf"^AROUND {NAME} {NAME}$"),
    "macro": re.compile(rf"^MACRO {NAME} {NAME} ([\^v]) {NUMBER}$"),
    "macro_unclocked": re.compile(rf"^MACRO {NAME} - - -$"),
    "done": re.compile(r"^DONE$"),
}
LOG_ERROR = re.compile(r"^(\[ERROR|Error:)")

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


def give_up(message):
    fail(message)
    print(f"CLOCK TREE FAIL no result, {len(problems)} problems")
    sys.exit(1)


def flow_libraries(vars_file, variable, views):
    """The corner's Liberty files from the flow's vars.sh, with the SRAM views taken from views."""
    command = ["bash", "-c", f'source "$0" >/dev/null 2>&1; printf "%s" "${variable}"', str(vars_file)]
    result = subprocess.run(command, capture_output=True, text=True)
    libraries = []
    for word in result.stdout.split():
        path = Path(word)
        if path.name.startswith("RM_IHPSG13"):
            path = views / path.name
        libraries.append(path)
    if result.returncode != 0 or not libraries:
        give_up(f"no {variable} in {vars_file}")
    if not any(path.name.startswith("RM_IHPSG13") for path in libraries):
        give_up(f"{variable} in {vars_file} has no SRAM view")
    for path in libraries:
        if not path.exists():
            give_up(f"missing {path}")
    return libraries


def scaled_spef(nominal, scale, out):
    """A copy of the SPEF whose capacitance unit is scale pF."""
    with open(nominal) as source, open(out, "w") as target:
        for count, line in enumerate(source):
            if line.strip() == C_UNIT:
                target.write(f"*C_UNIT {scale:g} PF\n")
                shutil.copyfileobj(source, target)
                return
            if line.startswith("*C_UNIT") or count > 100:
                break
            target.write(line)
    give_up(f"{nominal} has no '{C_UNIT}' line in its header")


def measure(args, corner, libraries, build):
    scale, _ = CORNERS[corner]
    spef = build / f"{corner}.spef"
    figures = build / f"{corner}.txt"
    log = build / f"{corner}.log"
    scaled_spef(args.spef, scale, spef)
    environment = dict(os.environ, CLOCK_TREE_LIBERTY=" ".join(str(path) for path in libraries),
                       CLOCK_TREE_ODB=str(args.odb), CLOCK_TREE_SDC=str(args.sdc), CLOCK_TREE_SPEF=str(spef),
                       CLOCK_TREE_OUT=str(figures), CLOCK_TREE_CORNER=corner)
    command = ["openroad", "-no_splash", "-exit", "-threads", str(args.threads), str(SCRIPT)]
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build, env=environment)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "time-out"
    spef.unlink()
    seconds = time.time() - started
    errors = [line for line in log.read_text(errors="replace").splitlines() if LOG_ERROR.match(line)]
    if code != 0 or errors:
        fail(f"{corner}: the OpenROAD session failed ({code}), see {log}" + (f": {errors[0]}" if errors else ""))
        return None, seconds
    if not figures.exists():
        fail(f"{corner}: no figures in {figures}")
        return None, seconds
    return parse(figures, corner), seconds


def parse(figures, corner):
    result = {"unannotated": [], "clocks": {}, "registers": {}, "unclocked": [], "macro_pins": {},
              "around": {}, "macros": {}, "done": False}
    for number, line in enumerate(figures.read_text().splitlines(), 1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINES.items()
                            if pattern.match(line)), (None, None))
        if kind is None or result["done"]:
            fail(f"{corner}: unparsed line {number} in {figures}: {line!r}")
            return None
        if kind == "corner" and match.group(1) != corner:
            fail(f"{corner}: {figures} was written for corner {match.group(1)}")
            return None
        if kind == "unannotated":
            result["unannotated"].append(match.group(1))
        elif kind == "clock":
            result["clocks"][match.group(1)] = {"period": float(match.group(2)),
                                                "generated": match.group(5) == "1"}
        elif kind == "register":
            pin, clock, edge, latency = match.groups()
            result["registers"].setdefault(pin, []).append((clock, edge, float(latency)))
        elif kind in ("unclocked", "macro_unclocked"):
            result["unclocked"].append(match.group(1))
        elif kind == "macro_pin":
            macro, pin, net = match.groups()
            result["macro_pins"].setdefault(macro, []).append((pin, net))
        elif kind == "around":
            result["around"].setdefault(match.group(1), []).append(match.group(2))
        elif kind == "macro":
            pin, clock, edge, latency = match.groups()
            result["macros"].setdefault(pin, []).append((clock, edge, float(latency)))
        elif kind == "done":
            result["done"] = True
    if not result["done"]:
        fail(f"{corner}: {figures} ends before its last line")
        return None
    return result


# ITEMS
class Items:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, text):
        self.rows.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def domain_name(clock, edge):
    return clock if edge == "^" else f"{clock} fall"


def evaluate(corner, result, limits, items):
    corner_limits = limits["corners"][corner]

    # DOMAINS
    domains = {}
    several = []
    for pin, entries in result["registers"].items():
        if len(entries) > 1:
            several.append(pin)
        for clock, edge, latency in entries:
            domains.setdefault(domain_name(clock, edge), []).append((latency, pin))
    figures = {}
    for name, pins in domains.items():
        latencies = [latency for latency, _ in pins]
        figures[name] = {"registers": len(pins), "mean": statistics.mean(latencies), "min": min(pins),
                         "max": max(pins)}
        figures[name]["skew"] = figures[name]["max"][0] - figures[name]["min"][0]

    # MACROS
    advances = {}
    missing = []
    for macro in sorted(result["macro_pins"]):
        register_pins = result["around"].get(macro, [])
        clock_pins = [pin for pin, _ in result["macro_pins"][macro] if f"{macro}/{pin}" in result["macros"]]
        arrivals = [result["registers"][pin][0][2] for pin in register_pins if pin in result["registers"]]
        missing += [pin for pin in register_pins if pin not in result["registers"]]
        for pin in clock_pins:
            entries = result["macros"][f"{macro}/{pin}"]
            if len(entries) > 1:
                several.append(f"{macro}/{pin}")
            if arrivals:
                advances[f"{macro}/{pin}"] = (len(arrivals), statistics.mean(arrivals), entries[0][2])
            else:
                advances[f"{macro}/{pin}"] = (0, None, entries[0][2])

    # TABLES
    print(f"\n{corner} corner, late arrivals with the SDC's derating (ns)")
    print(f"{'domain':16} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7} {'skew':>7} "
          f"{'insertion limit':>15} {'skew limit':>10}")
    for name in sorted(set(figures) | set(corner_limits["domains"])):
        limit = corner_limits["domains"].get(name, {})
        limit_text = f"{limit.get('insertion_ns', float('nan')):15.2f} {limit.get('skew_ns', float('nan')):10.2f}"
        if name not in figures:
            print(f"{name:16} {0:9d} {'':>7} {'':>7} {'':>7} {'':>7} {limit_text}")
            continue
        figure = figures[name]
        print(f"{name:16} {figure['registers']:9d} {figure['mean']:7.3f} {figure['min'][0]:7.3f} "
              f"{figure['max'][0]:7.3f} {figure['skew']:7.3f} {limit_text}")
    low, high = corner_limits["advance_ns"]
    print(f"\n{'SRAM clock pin':40} {'registers':>9} {'their mean':>10} {'pin':>7} {'advance':>7} {'window':>12}")
    for pin, (count, mean, arrival) in advances.items():
        mean_text = f"{mean:10.3f}" if mean is not None else f"{'':>10}"
        advance_text = f"{mean - arrival:7.3f}" if mean is not None else f"{'':>7}"
        print(f"{pin:40} {count:9d} {mean_text} {arrival:7.3f} {advance_text} {low:5.2f} to {high:4.2f}")
    print()

    # CHECKS
    items.add(f"{corner} parasitics", not result["unannotated"],
              f"{len(result['unannotated'])} drivers with loads and no parasitics"
              + (f", first {result['unannotated'][0]}" if result["unannotated"] else ""))
    items.add(f"{corner} clocked registers", not result["unclocked"] and not several and not missing,
              f"{len(result['unclocked'])} register clock pins without a clock, {len(several)} on more "
              f"than one clock or edge, {len(missing)} registers around a macro without an arrival"
              + "".join(f", {pin}" for pin in (result["unclocked"] + several + missing)[:3]))
    for name in sorted(set(figures) | set(corner_limits["domains"])):
        limit = corner_limits["domains"].get(name)
        if limit is None:
            items.add(f"{corner} domain {name}", False,
                      f"{figures[name]['registers']} registers and no limits in {limits['path']}")
            continue
        if name not in figures:
            items.add(f"{corner} domain {name}", False, "no register is clocked by it")
            continue
        figure = figures[name]
        items.add(f"{corner} insertion {name}", 0 < figure["mean"] <= limit["insertion_ns"],
                  f"mean {figure['mean']:.3f} ns over {figure['registers']} registers "
                  f"(min {figure['min'][0]:.3f}, max {figure['max'][0]:.3f}), limit {limit['insertion_ns']:.2f} ns")
        items.add(f"{corner} skew {name}", figure["skew"] <= limit["skew_ns"],
                  f"{figure['skew']:.3f} ns from {figure['min'][1]} to {figure['max'][1]}, "
                  f"limit {limit['skew_ns']:.2f} ns")
    for pin, (count, mean, arrival) in advances.items():
        if mean is None:
            items.add(f"{corner} advance {pin}", False, "no register drives or takes a signal pin of the macro")
            continue
        advance = mean - arrival
        items.add(f"{corner} advance {pin}", low <= advance <= high,
                  f"{advance:.3f} ns, {count} registers at {mean:.3f} ns, pin at {arrival:.3f} ns, "
                  f"window {low:.2f} to {high:.2f} ns")
    return advances


def structure(result, limits, items):
    """The SRAM clock pins, which the database fixes for every corner."""
    macros = result["macro_pins"]
    pins = sorted({pin for entries in macros.values() for pin, _ in entries})
    print(f"SRAM clock pins in Liberty: {', '.join(pins)}")
    split = [macro for macro, entries in macros.items() if len({net for _, net in entries}) != 1
             or "-" in {net for _, net in entries}]
    timed = sorted(pin for pin in result["macros"])
    items.add("sram clock pins", len(macros) == limits["macros"] and not split,
              f"{len(macros)} macros of {limits['macros']}, {len(macros) - len(split)} with all clock pins on "
              f"one net" + "".join(f", split or open: {macro}" for macro in split[:3]))
    items.add("sram register clock pins", len(timed) == limits["macros"],
              f"{len(timed)} timed as register clock pins ({', '.join(sorted({pin.rsplit('/', 1)[1] for pin in timed}))})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=FINAL / "6_final.odb", help="final database")
    parser.add_argument("--sdc", type=Path, default=FINAL / "6_final.sdc", help="its constraints")
    parser.add_argument("--spef", type=Path, default=FINAL / "6_final.spef", help="its extracted parasitics")
    parser.add_argument("--vars", type=Path, default=VARS, help="the flow's vars.sh, for the Liberty sets")
    parser.add_argument("--views", type=Path, default=VIEWS, help="folder of the SRAM Liberty views")
    parser.add_argument("--limits", type=Path, default=HERE / "limits.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "clock_tree" / "good")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each OpenROAD session")
    args = parser.parse_args()
    started = time.time()

    for name in ("odb", "sdc", "spef", "vars", "views", "limits"):
        path = getattr(args, name).resolve()
        if not path.exists():
            give_up(f"missing {path}")
        setattr(args, name, path)
    try:
        limits = json.loads(args.limits.read_text())
        limits["path"] = args.limits
        corners = args.corners.split(",")
        for corner in corners:
            corner_limits = limits["corners"][corner]
            low, high = (float(value) for value in corner_limits["advance_ns"])
            for limit in corner_limits["domains"].values():
                float(limit["insertion_ns"]), float(limit["skew_ns"])
        int(limits["macros"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        give_up(f"unreadable limits {args.limits}: {error!r}")
    if any(corner not in CORNERS for corner in corners):
        give_up(f"unknown corner in {args.corners}, known are {', '.join(CORNERS)}")
    print(f"database {args.odb}\nconstraints {args.sdc}\nparasitics {args.spef}\nlimits {args.limits}")
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    # SESSIONS
    # One corner a session, because with several corners loaded the
    # latencies of generated clocks mix between them.
    results = {}
    for corner in corners:
        libraries = flow_libraries(args.vars, CORNERS[corner][1], args.views)
        result, seconds = measure(args, corner, libraries, build)
        print(f"{corner}: session of {seconds:.0f} s, {len(libraries)} Liberty files, "
              f"capacitance x {CORNERS[corner][0]:g}")
        if result is not None:
            results[corner] = result
    if problems or len(results) != len(corners):
        print(f"CLOCK TREE FAIL no result, {len(problems)} problems")
        return 1

    # REPORT
    items = Items()
    for corner in corners:
        evaluate(corner, results[corner], limits, items)
    structure(results[corners[0]], limits, items)
    failed = [name for name, passed in items.rows if not passed]
    seconds = time.time() - started
    if failed:
        print(f"CLOCK TREE FAIL {len(failed)} of {len(items.rows)} items: {', '.join(failed)} ({seconds:.0f} s)")
        return 1
    print(f"CLOCK TREE PASS {len(items.rows)} items ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
