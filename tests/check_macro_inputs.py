#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

# Macro pins tied high or clocked, which no register drives
EXEMPT = ("A_CLK", "A_BIST_CLK", "A_DLY", "A_BM[", "A_BIST_BM[")
PASSING = ("sg13g2_buf_", "sg13g2_dlygate")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net):
    # Repair buffers and hold delay cells may sit between a register and a macro pin
    while net is not None:
        iterm = driver(net)
        if iterm is None:
            return None
        master = iterm.getInst().getMaster().getName()
        if not master.startswith(PASSING):
            return iterm
        inputs = [term for term in iterm.getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def tied_high(net):
    iterm = driver(net) if net is not None else None
    return iterm is not None and iterm.getInst().getMaster().getName() == "sg13g2_tiehi"


def run_in_openroad(odb):
    from openroad import Design, Tech

    tech = Tech()
    tech.readLiberty(os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    design = Design(tech)
    design.readDb(odb)
    block = design.getBlock()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    failed = 0
    pins = 0
    if len(macros) != 8:
        print(f"FAIL macro count: {len(macros)} of 8")
        failed += 1
    for macro in macros:
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            if not iterm.isInputSignal() or name.startswith(EXEMPT) or iterm.getNet() is None:
                continue
            pins += 1
            origin = source(iterm.getNet())
            label = f"{macro.getName()}/{name}"
            if origin is None:
                print(f"FAIL {label}: no driver found")
                failed += 1
                continue
            register = origin.getInst()
            reset = register.findITerm("RESET_B")
            if "dfrbp" not in register.getMaster().getName() or reset is None:
                print(f"FAIL {label}: driven by {register.getName()} ({register.getMaster().getName()}), not a register")
                failed += 1
            elif not tied_high(reset.getNet()):
                print(f"FAIL {label}: register {register.getName()} has a connected reset")
                failed += 1
    print(f"{'PASS' if failed == 0 else 'FAIL'} macro inputs: {pins} pins of {len(macros)} macros checked, "
          f"{failed} driven otherwise than by a register without reset")
    return 1 if failed or pins == 0 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--in-openroad", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.in_openroad:
        return run_in_openroad(args.odb)
    if not os.path.exists(args.odb):
        print(f"FAIL input: {args.odb} does not exist")
        return 1
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
               os.path.abspath(__file__), "--in-openroad", "--odb", os.path.abspath(args.odb)]
    return 1 if subprocess.run(command).returncode else 0


if __name__ == "__main__":
    sys.exit(main())
