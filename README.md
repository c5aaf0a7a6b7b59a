# Lamongan-OSC sorter chip

A stand-alone vision and ejector controller for a chute sorter, in IHP SG13G2.
It takes the pixels of a dual-line RGB camera (50 Mpixel/s, double data
rate), classifies each pixel against a color table per view, links the pixels
of each view into objects, pairs the two sightings of each object, predicts
when it reaches a 64-valve air ejector and fires the valves from a time-sorted
queue. The chip is one flat block, `sorter_chip`, with an 80-pad ring, eight
SRAM macros, a 117.5 MHz core clock, full scan and memory BIST behind a JTAG
TAP.

![routed chip](runs/routed.png)

The picture is the routed layout of the flow run of 04:31 (runs/README.rst,
runs/detailed_route.rst). The design is **not signed off**.

## Targets and results

Figures come from the runs named, at the commit given; runs/README.rst keeps
the run table.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| pixel rate, both views | >= 50 Mpixel/s | 50.000 | bench `workload` (`make function`) | a324fac |
| pixel latency, FIFO to run encoder | <= 7 cycles | 4 | bench, every run that moves pixels | a324fac |
| BIST run, MBIST_RUN to done | < 50,000 cycles | 6,069 (upper bound, TAP polling) | bench `bist` | a324fac |
| testbench runs | all pass | 11 of 12; `gaps` fails (listed) | `make function` | a324fac |
| coverage, lines and branches | 90% | 98.90%, 97.54% without `gaps`; open in CI | scratch configuration without `gaps` | a324fac |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 without `gaps`; open in CI | scratch configuration without `gaps` | a324fac |
| synthesized cells, size check | at most 1.5 x 64,000 | 52,097, pass | `signoff run --only size` | 54b6ebb |
| planned size | about 32,000 placed cells | 58,035 placed at depth 32 (corrected plan: about 55,000) | `make ci-flow`, runs/synthesis_size.rst | bade78c |
| core clock 8.51 ns, slow corner, OCV, func | WNS >= 0 | -0.009 ns placed, +0.007 ns after global route | runs/README.rst (04:31) | bade78c |
| hold, slow and fast corners | >= 0 | +0.031 ns after the clock tree | runs/README.rst (04:31) | bade78c |
| SRAM clock advance | about 0.7 ns | 0.66 to 0.86 ns at the slow corner | runs/macro_clock.rst | bade78c |
| core utilization | 52% | 54.7% placed, 59.4% after the clock tree | `make ci-flow` | bade78c |
| scan | 8 chains within 2% | 1,100 to 1,101 flops, 10 lockups; shift passes on every chain | `make check-scan scan-shift` | bade78c |
| four-state reset | no control output unknown | pass with `jtag_trst_n`; `jtag_tdo` unknown with a TMS reset (listed) | `make reset-x reset-x-tms` | bade78c |
| routed timing, extracted, func | setup and hold >= 0 | setup -0.340 ns (9 endpoints), hold -0.066 ns slow, -0.048 ns fast | runs/final_timing.txt (flow STA, one corner a session) | bade78c |
| routed timing, shift | setup and hold >= 0 | setup +5.769 ns, hold -0.066 ns | runs/final_timing.txt | bade78c |
| detailed route | no marker, no antenna | 0 markers, 0 antenna violations after 4 antenna rounds | runs/detailed_route.rst | bade78c |
| static IR drop | < 2% at 1.25 x peak | not run | | |
| GDS, DRC, LVS | clean | GDS with seal ring and fill written by the flow; DRC and LVS not run | | |
| sign-off in three modes | SIGNOFF PASS | not run; the design is not signed off | | |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the constraints note
(doc/constraints.rst), the full-size RTL, the reference model, the testbench,
the SDC of the three modes, the flow through placement with scan stitching,
timing repair and the SRAM clock advance, and our own checks, each shown
failing on a bad input. CI (`.ci/run`) runs `make test` in about 21 minutes.

Open:

- The `gaps` run fails: a line whose runs arrive while the linker still works
  on the line two before it loses those runs. Coverage and mutants cannot run
  in CI while it fails, so all three stand in signoff/pending.
- A burst of object closes in both views at a line end, followed by a dense
  line, can drop runs of that line, because a view B close now takes up to
  27 cycles (doc/design_review.rst).
- The size is about 1.8 times the requirement's 32,000 placed cells at the
  lowest accepted queue depth. The locked limit (64,000 planned cells) is met.
- Routed timing misses by 0.34 ns of setup (the color table write data in
  regs) and 0.07 ns of hold, to be fixed by an ECO on the routed database;
  the sign-off run itself (`make signoff`), DRC, LVS and IR drop have not
  been run. RTL freeze is not declared.
- The four-state reset check leaves `jtag_tdo` unknown when the TAP is reset
  by TMS alone, because its state stays unknown in three-valued simulation.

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
