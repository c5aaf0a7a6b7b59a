#!/usr/bin/env python3
import argparse
import re
import sys

# OpenROAD's write_timing_model lists the timing groups of a pin in an order
# that changes from one run to the next, so each run of sibling timing groups
# is sorted by its text to make the model a function of the layout alone.
GROUP = re.compile(r"^(\s*)timing\s*\(\s*\)\s*\{\s*$")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        text = re.sub(r'"[^"]*"', "", lines[index])
        depth += text.count("{") - text.count("}")
        if depth == 0:
            return index
    raise ValueError(f"unclosed group at line {start + 1}")


def order(lines):
    result = []
    index = 0
    while index < len(lines):
        match = GROUP.match(lines[index])
        if not match:
            result.append(lines[index])
            index += 1
            continue
        indent = match.group(1)
        groups = []
        while index < len(lines):
            match = GROUP.match(lines[index])
            if not match or match.group(1) != indent:
                break
            end = group_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
        for group in sorted(groups, key=lambda block: "".join(block)):
            result.extend(group)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    for path in args.libs:
        with open(path) as handle:
            lines = handle.readlines()
        try:
            ordered = order(lines)
        except ValueError as error:
            print(f"lib_order: {path}: {error}")
            sys.exit(1)
        if sorted(ordered) != sorted(lines):
            print(f"lib_order: {path}: lines lost in sorting")
            sys.exit(1)
        with open(path, "w") as handle:
            handle.writelines(ordered)
        print(f"lib_order: {path}: {sum(1 for line in lines if GROUP.match(line))} timing groups in order")


if __name__ == "__main__":
    main()
