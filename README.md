# Lamongan-OSC sorter chip

A stand-alone vision and ejector controller for a chute sorter, in IHP SG13G2.
It takes the pixels of a dual-line RGB camera (50 Mpixel/s, double data
rate), classifies each pixel against a color table per view, links the pixels
of each view into objects, pairs the two sightings of each object, predicts
when it reaches a 64-valve air ejector and fires the valves from a time-sorted
queue. The chip is one flat block, `sorter_chip`, with an 80-pad ring, eight
SRAM macros, a 117.5 MHz core clock, full scan and memory BIST behind a JTAG
TAP.

![placed chip](runs/placed.png)

The picture is the placed trial layout (runs/README.rst). It is not yet
routed, and the design is **not signed off**.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| pixel rate, both views | >= 50 Mpixel/s | 50.000 | bench `workload` (signoff --only bench) | 0a64735 |
| pixel latency, FIFO to run encoder | <= 7 cycles | 4 | bench, every run that moves pixels | 0a64735 |
| BIST run, MBIST_RUN to done | < 50,000 cycles | 5,952 (bench upper bound) | bench `bist` | 0a64735 |
| testbench runs | all pass | 11 of 11 | signoff --only lock,design,bench | 0a64735 |
| coverage | 90% lines and branches | pass | signoff --only coverage | 0a64735 |
| mutants | 26 of 30, 14 of 20 | pass, 6 survivors | signoff --only mutants | 0a64735 |
| planned size | about 32,000 placed cells | open: see below | runs/README.rst | |
| core clock, slow corner with OCV | 8.51 ns | open: placed timing | runs/README.rst | |
| core utilization | 52% | open | runs/README.rst | |
| static IR drop | < 2% at 1.25 x peak | not run | | |
| scan | 8 chains within 2% | 1,530 to 1,532 flops on a trial placement | tests/check_scan.py | |
| sign-off in three modes | SIGNOFF PASS | not run | | |

## What is closed and what is open

Closed at the commit named in the table: the specification (doc/spec.rst),
the interface (doc/interface.rst), the review table (doc/design_review.rst),
the full-size RTL, the reference model, the testbench with its 11 runs,
coverage and mutants.

Open:

- The size. The first synthesis gave 93,500 cells, three times the plan. The
  linker, pairing, queue and valve driver were rebuilt for area, and the
  design now synthesizes to about 52,000 cells at a queue depth of 48. The
  depth is still to be set from that count, and the planned size corrected.
- Timing at placement, the clock trees, routing, the GDS with seal ring and
  fill, and the sign-off run in all three modes.
- A burst of object closes in both views at a line end, followed by a dense
  line, can drop runs of that line (doc/design_review.rst).
- The four-state reset check leaves `jtag_tdo` unknown when the TAP is reset
  by TMS alone, because the TAP state stays unknown in three-valued
  simulation. With `jtag_trst_n` every control output is known.

## Building and testing

The test command is

    make test

which CI runs through `.ci/run`. It needs these tools on the path: the
`signoff` sign-off command, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | flow stages; each reruns only when its inputs' content changed |
| `make ci-flow` | the flow through global placement with its checks |
| `make test` | sign-off of function (lock, design, bench, mutants), the flow to placement, the early sign-off and our own checks |
| `make layout` | the flow through GDS |
| `make signoff` | every level from a clean checkout, then `signoff run signoff/sorter.toml` and our own scripts |

Only `signoff`'s SIGNOFF PASS counts as signed off. Our own scripts cover
what it does not measure: the scan structure (tests/check_scan.py), the scan
shift simulation through every chain (tests/scan_shift), the four-state
reset simulation (tests/reset_x) and the floorplan rules
(tests/check_floorplan.py).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the chip testbench and its SRAM models |
| model/ | the reference model |
| tests/ | case generator, generated cases, own checks |
| constraints/ | SDC by mode |
| flow/ | ORFS configuration and hook scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review, constraints |
| runs/ | run table, run records, pictures and report excerpts |
