#!/usr/bin/env python3
import os
import re
import sys

# The SRAM views give max_capacitance in farads while the library unit is
# 1 pF, so 64 fF reads as 6.4e-14 pF and repair_design stops (RSZ-0169).
# Run-time copies carry the value in pF; nothing else is changed.
LIMIT = re.compile(r'max_capacitance(\s*):(\s*)"?([0-9.eE+-]+)"?')


def convert(match):
    farads = float(match.group(3))
    value = farads * 1e12 if farads < 1e-9 else farads
    return f"max_capacitance{match.group(1)}:{match.group(2)}{value:.6g}"


def main():
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if not name.endswith(".lib") or not any(name.startswith(macro) for macro in names):
            continue
        with open(os.path.join(source, name)) as handle:
            text = LIMIT.sub(convert, handle.read())
        path = os.path.join(target, name)
        if os.path.exists(path):
            with open(path) as handle:
                if handle.read() == text:
                    continue
        with open(path, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
