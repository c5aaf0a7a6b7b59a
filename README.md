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

The picture is the routed layout after the timing ECO of the current RTL:
`make layout` and `make signoff NUM_CORES=8` in a clean clone with an empty
build folder, flow at commit d4930cd, GDS at 716ba41, sign-off at 04c0128
(runs/linker_layout.rst). The design is **not signed off**. That run ends
SIGNOFF FAIL on `electrical` alone: one net at 348.2 fF against 300 fF and
one clock tree root with 16 loads against 8. Every other check of sign-off
passes, DRC and LVS included. The ECO of commit 8c75856, run again on the
same routed database, removed the fanout miss (slack and clocks still pass),
and the 347.1 fF net stays, listed in signoff/pending
(runs/linker_layout.rst).

## Targets and results

Figures come from the runs named, at the commit given; runs/README.rst keeps
the run table. "Layout run" is the run of runs/linker_layout.rst, whose
sign-off ran at commit 04c0128.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| pixel rate, both views | >= 50 Mpixel/s | 50.000 | layout run, bench `workload` | 04c0128 |
| pixel latency, FIFO to run encoder | <= 7 cycles | 4 | layout run, bench | 04c0128 |
| BIST run, MBIST_RUN to done | < 50,000 cycles | 6,069 (upper bound, TAP polling) | layout run, bench `bist` | 04c0128 |
| testbench runs | all pass | 12 of 12 | layout run, `bench`; runs/linker_gaps.rst | 04c0128 |
| coverage, lines and branches | 90% | 98.60%, 96.85% | layout run, `coverage`; also in CI | 04c0128 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 30 and 101) | layout run, `mutants`; also in CI | 04c0128 |
| synthesized cells, size check | at most 1.5 x 64,000 | 52,014 (47,255 without buffers and ties), pass | layout run, `size` | 04c0128 |
| planned size | about 32,000 placed cells | 58,035 placed at depth 32 (corrected plan: about 55,000) | `make ci-flow`, runs/synthesis_size.rst | bade78c |
| core utilization | 52% | 54.6% placed, 59.3% routed (cells and macros) | layout run, check-floorplan and layout report | 04c0128 |
| scan | 8 chains within 2% | 1,103 to 1,104 flops (0.09%), 10 lockups; shift passes on every chain | layout run, `check-scan scan-shift` | 04c0128 |
| four-state reset | no control output unknown | pass with `jtag_trst_n`; `jtag_tdo` unknown with a TMS reset (listed) | layout run, `reset-x reset-x-tms` | 04c0128 |
| setup and hold, three modes, three corners | >= 0 | pass, 57 of 57 items; setup +0.115 ns, hold +0.007 ns at slow | layout run, `slack` | 04c0128 |
| clocks (latency, skew, slew) | the locked limits | pass, 33 of 33 | layout run, `clocks` | 04c0128 |
| electrical | Liberty and SDC limits | 1 net at 348.2 fF against 300 fF, 1 clock buffer with fanout 16 against 8; slew passes | layout run, `electrical` | 04c0128 |
| netlist against synthesis and RTL | proved equal | pass (`equiv` 6 of 6, `rtl` 6 of 6) | layout run | 04c0128 |
| netlist simulation | bench passes | 24 of 24 | layout run, `gatesim` | 04c0128 |
| BIST on the final netlist | every macro passes | 8 of 8 in 5,682 cycles; the stuck bit of one macro is found | layout run, `bist-netlist bist-netlist-bad` | 04c0128 |
| power, workload | reported | 71.1 mW (clock network 40.9 mW) | layout run, `power` | 04c0128 |
| static IR drop, sign-off | < 1.6% at the workload | 0.89% (10.7 mV), pass | layout run, `ir` | 04c0128 |
| static IR drop, own | < 2% at 1.25 x the worst case | 1.82% (21.8 mV, VDD, dense objects) | layout run, `ir-drop` | 04c0128 |
| routing and antenna | no marker, no violation | pass, pass | layout run | 04c0128 |
| LVS | clean | pass, 23 of 23 | layout run, `lvs` | 04c0128 |
| DRC | clean | pass, density rules included | layout run, `drc`; runs/eco_fill_fixes.rst | 04c0128 |
| sign-off in three modes | SIGNOFF PASS | SIGNOFF FAIL (`electrical` only) | layout run | 04c0128 |

## RTL freeze

The RTL is frozen at commit 6d5eb4e, its last change. The measured area at 52% utilization
gives this outline, which tests/check_floorplan.py holds the placed design
to:

| outline | lower left (um) | upper right (um) |
|---|---|---|
| die | 0, 0 | 2,565, 2,565 |
| core | 360.0, 359.1 | 2,204.16, 2,203.74 |

A later RTL change needs a reason from a report, a review or a failing test.
The outline is set in flow/config.mk (DIE_AREA, CORE_AREA), so it stays
when the netlist changes. Changes after the freeze:

| commit | change | reason |
|---|---|---|
| c2c56f7 | an empty line that ends during the walk of the line before it takes no line buffer (run_linker, run_encoder, view_pipe) | the failing `gaps` run (runs/linker_gaps.rst) |
| d4930cd | every empty line takes no line buffer (run_linker) | the review table's open burst of closes at an empty line, now a phase of `gaps` that fails on c2c56f7 |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the constraints note
(doc/constraints.rst), the full-size RTL, the reference model, the testbench,
the SDC of the three modes, the whole flow to a sealed and filled GDS with
scan stitching, clock trees with the SRAM clock advance, a scripted timing
ECO on the routed database, and our own checks, each shown failing on a bad
input. In the layout run every check of sign-off passes except
`electrical`. CI (`.ci/run`) runs `make test`, which includes the bench,
coverage and mutants, and passed on a clean clone of commit 04c0128 in 17
minutes. `make signoff` has run end to end from an empty build folder on
the current RTL.

Open (each stands in signoff/pending with its figure):

- Two electrical misses of the layout run: `u_core/u_split/_155_` drives
  `line_time[15]` over about 1.5 mm to both run encoders (348.2 fF against
  300 fF at slow), and the clock tree root `clkbuf_0_core_jtag_tck` drives
  16 loads against 8. The ECO did not check fanout, and its last limit check
  reads global-route estimates, while this net was routed again after it.
  Commit 8c75856 splits a driver over its fanout limit and checks the
  limits after repair, which removed the fanout miss in a second ECO run. A
  check of the routed loads after the ECO's own route is still missing, so
  the net stays at 347.1 fF.
- A short line that holds runs, between a line whose walk closes many
  objects and the next line, still loses that next line's runs, as the
  interface states. A burst of object closes in both views at the end of a
  line that holds runs, followed by a dense line, can drop runs of that
  line, because a view B close takes up to 27 cycles (doc/design_review.rst).
  At an empty line, where such a burst usually comes, nothing is dropped.
- Mutant 30 (the match-sweep condition of a pairing slot's matched flag
  stuck at 1) survives. The flags load only when their clock gate opens, and
  the gate's enable holds the same condition, so the mutant shows only when
  the gate's test pin (`scan_en`) rises, which normal operation forbids.
  Sign-off sets such a mutant aside only when its analysis ends, and on this
  design it was cut off by its time limit. Mutant 101 (the BIST's seen-low
  flag never reset) survives because no pin shows the difference: a request
  is latched about two cycles after reset, and the decision waits for READY,
  which rises after the 512-cycle initialization.
- The size is about 1.8 times the requirement's 32,000 placed cells at the
  lowest accepted queue depth. The locked limit (64,000 planned cells) is met.
- The four-state reset check leaves `jtag_tdo` unknown when the TAP is reset
  by TMS alone, because its state stays unknown in three-valued simulation.
- The own IR-drop figure rose from 1.25% to 1.82% of the 2% limit with this
  layout. Its weaknesses are listed in doc/spec.rst (Power grid).
- The ECO's own session reports a hold miss of 0.608 ns on the scan input
  `cam_d[5]`, a path that only the flow's constraints (scan enable free)
  hold and that no sign-off mode has (runs/linker_layout.rst).
- The SDC sets no clock-path slew limit, so the own check of clock tree slew
  at every pin does not apply. Sign-off's `clocks` check judges clock slew
  against the locked limit.
- The timing model of the hand-off views (`make views`) has no arc for
  `valve_clk`, a generated clock on an output port.

## Building and testing

The test command is

    make test

which CI runs through `.ci/run`. It needs these tools on the path: the
`signoff` sign-off command, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, ..., `gds` | flow stages; each reruns only when its inputs' content changed |
| `make ci-flow` | the flow through global placement with its checks |
| `make test` | sign-off of function (lock, design, bench, coverage, mutants), the flow to placement, the early sign-off and our own checks |
| `make layout` | the flow through the sealed and filled GDS, with the timing ECO (`make eco`, `make final`) |
| `make signoff` | the layout, our own scripts on the final database and netlist, then `signoff run signoff/sorter.toml` |
| `make views` | the hand-off views of the final layout (doc/handoff.rst) |

The stage times are in runs/README.rst. At 8 threads (`make signoff
NUM_CORES=8`) the layout run took 2 hours 50 minutes to the GDS (detailed
route 57 minutes, ECO 29, GDS 42) and the sign-off 78 minutes more. A route
that needs antenna rounds took two hours alone.

Only `signoff`'s SIGNOFF PASS counts as signed off. Our own scripts cover
what it does not measure, and each has a `-bad` target that shows it failing:

| script | what it checks |
|---|---|
| tests/check_floorplan.py | utilization, outline, macros, halos, pads, routing layers, scan replacement |
| tests/check_scan.py | 8 chains within 2%, lockups, synchronizer ends, placement order |
| tests/scan_shift | shift through every chain on the netlist |
| tests/reset_x | no control output unknown after reset, four-state |
| tests/bist_netlist | the memory BIST through the TAP on the final netlist |
| tests/ir_drop | static IR drop at 1.25 times the worst activity (doc/spec.rst, power grid) |
| tests/pin_list.py | the pads of the final database against the pin list |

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
