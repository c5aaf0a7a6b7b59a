#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

good_odb, good_spef, folder, macro = sys.argv[1], sys.argv[2], Path(sys.argv[3]), sys.argv[4]
folder.mkdir(parents=True, exist_ok=True)

# DATABASE
environment = dict(os.environ, PLANT_GOOD=good_odb, PLANT_BAD=str(folder / "6_final.odb"), PLANT_MACRO=macro)
result = subprocess.run(["openroad", "-no_splash", "-exit", str(Path(__file__).with_name("plant_leaf.tcl"))],
                        env=environment, capture_output=True, text=True)
planted = re.search(r"^planted \S+ .* from (\S+) onto (\S+), .*$", result.stdout, re.M)
if result.returncode != 0 or not planted:
    raise SystemExit(f"plant_leaf.tcl failed ({result.returncode}):\n{result.stdout}{result.stderr}")
print(planted.group(0))
tap, leaf = planted.groups()

# PARASITICS
# The macro pins take their wire with them, so the SPEF matches the database.
text = open(good_spef).read()
head, _, body = text.partition("\n*D_NET ")
names = {name: index for index, name in re.findall(r"^\*(\d+) (\S+)$", head, re.M)}
sections = ("*D_NET " + body).split("\n*D_NET ")
sections = [sections[0]] + ["*D_NET " + section for section in sections[1:]]


def find(net):
    for number, section in enumerate(sections):
        if section.startswith(f"*D_NET *{names[net]} "):
            return number
    raise SystemExit(f"no D_NET for {net}")


def parts(section):
    """The CONN, CAP and RES lines of a net, and what follows its END."""
    lines = section.split("\n")
    groups = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    tail = []
    for line in lines[1:]:
        if line in groups:
            current = line
        elif line == "*END":
            current = "tail"
        elif current == "tail":
            tail.append(line)
        elif current:
            groups[current].append(line)
    return groups, tail


def write(index, total, conn, caps, resistors, tail):
    lines = [f"*D_NET *{index} {total:g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{number} {' '.join(fields)}" for number, fields in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{number} {' '.join(fields)}" for number, fields in enumerate(resistors, 1)]
    return "\n".join(lines + ["*END"] + tail)


macro_ref = f"*{names[macro]}:"
tap_ref = f"*{names[tap]}:"
leaf_ref = f"*{names[leaf]}:"
tap_number, leaf_number = find(tap), find(leaf)
tap_groups, tap_tail = parts(sections[tap_number])
leaf_groups, leaf_tail = parts(sections[leaf_number])
tap_driver = next(line.split()[1] for line in tap_groups["*CONN"] if line.split()[2] == "O")
leaf_driver = next(line.split()[1] for line in leaf_groups["*CONN"] if line.split()[2] == "O")


# The tap's wire, with its own nodes renamed into the leaf and its driver
# pin made an inner node of the leaf one ohm from the leaf's driver.
def graft(node):
    if node == tap_driver:
        return f"{leaf_ref}900000"
    if node.startswith(tap_ref):
        return f"{leaf_ref}{900001 + int(node[len(tap_ref):])}"
    return node


moved_conn = [line for line in tap_groups["*CONN"] if line.split()[1].startswith(macro_ref)]
moved_cap = []
for line in tap_groups["*CAP"]:
    fields = line.split()[1:]
    if len(fields) == 2:
        moved_cap.append([graft(fields[0]), fields[1]])
moved_res = [[graft(fields[1]), graft(fields[2]), fields[3]] for fields in
             (line.split() for line in tap_groups["*RES"])]
moved_total = sum(float(cap) for _, cap in moved_cap)

leaf_caps = [line.split()[1:] for line in leaf_groups["*CAP"]]
leaf_resistors = [line.split()[1:] for line in leaf_groups["*RES"]]
leaf_total = float(sections[leaf_number].split("\n", 1)[0].split()[2])
sections[leaf_number] = write(names[leaf], leaf_total + moved_total, leaf_groups["*CONN"] + moved_conn,
                              leaf_caps + moved_cap,
                              leaf_resistors + [[leaf_driver, f"{leaf_ref}900000", "1"]] + moved_res, leaf_tail)

driver_conn = [line for line in tap_groups["*CONN"] if line.split()[1] == tap_driver]
sections[tap_number] = write(names[tap], 0, driver_conn, [[tap_driver, "0"]], [], tap_tail)

with open(folder / "6_final.spef", "w") as handle:
    handle.write(head + "\n" + "\n".join(sections))
print(f"planted {len(moved_conn)} pins, {len(moved_cap)} capacitances ({1000 * moved_total:.2f} fF) and "
      f"{len(moved_res)} resistors of {tap} onto {leaf}")
