#!/usr/bin/env python3
import sys


def split(text):
    head, _, rest = text.partition("Startpoint:")
    paths = ["Startpoint:" + part for part in ("Startpoint:" + rest).split("Startpoint:")[1:]]
    return head, paths


def worst(paths, kind, group="clk"):
    for path in paths:
        if f"Path Type: {kind}" in path and f"Path Group: {group}\n" in path:
            return path
    return next((path for path in paths if f"Path Type: {kind}" in path), "")


def main():
    summary, slow, fast, target = sys.argv[1:5]
    with open(summary) as handle:
        lines = [handle.read()]
    slow_head, slow_paths = split(open(slow).read())
    fast_head, fast_paths = split(open(fast).read())
    lines += ["Worst endpoints, func at the slow corner", slow_head,
              "Worst endpoints, func at the fast corner", fast_head,
              "Worst setup path, func at the slow corner", worst(slow_paths, "max"),
              "Worst hold path, func at the slow corner", worst(slow_paths, "min"),
              "Worst hold path, func at the fast corner", worst(fast_paths, "min")]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
