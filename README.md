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

The picture is the routed layout after the timing ECO, from the clean run:
`make signoff NUM_CORES=8` from an empty build folder at commit 08b97c9
(runs/clean_signoff.rst). The design is **not signed off**. That run failed
on the `gaps` bench run (and so coverage, mutants and the netlist
simulation of `gaps`), on two SRAM outputs over their capacitance limit and
on the Metal2 and Metal3 fill density. The linker changes of commits c2c56f7
and d4930cd make `gaps` pass (runs/linker_gaps.rst), and the ECO and fill
changes of commit 64fd05f address the other two. No layout of the current RTL has been
signed off yet.

## Targets and results

Figures come from the runs named, at the commit given; runs/README.rst keeps
the run table. "Clean run" is the run of runs/clean_signoff.rst at commit
08b97c9, whose ECO stage is that of commit 74cd670.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| pixel rate, both views | >= 50 Mpixel/s | 50.000 | clean run, bench `workload` | 08b97c9 |
| pixel latency, FIFO to run encoder | <= 7 cycles | 4 | clean run, bench | 08b97c9 |
| BIST run, MBIST_RUN to done | < 50,000 cycles | 6,069 (upper bound, TAP polling) | clean run, bench `bist` | 08b97c9 |
| testbench runs | all pass | 12 of 12 | `make function`, runs/linker_gaps.rst | 17ee2f0 |
| coverage, lines and branches | 90% | 98.60%, 96.85% | `make function` | 17ee2f0 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 30 and 101) | `make function` | 17ee2f0 |
| synthesized cells, size check | at most 1.5 x 64,000 | 52,097, pass | clean run, `size` | 08b97c9 |
| planned size | about 32,000 placed cells | 58,035 placed at depth 32 (corrected plan: about 55,000) | `make ci-flow`, runs/synthesis_size.rst | bade78c |
| core utilization | 52% | 54.7% placed, 59.4% routed (cells and macros) | clean run, check-floorplan and layout report | 08b97c9 |
| scan | 8 chains within 2% | 1,100 to 1,101 flops (0.09%), 10 lockups; shift passes on every chain | clean run, `check-scan scan-shift` | 08b97c9 |
| four-state reset | no control output unknown | pass with `jtag_trst_n`; `jtag_tdo` unknown with a TMS reset (listed) | clean run, `reset-x reset-x-tms` | 08b97c9 |
| setup and hold, three modes, three corners | >= 0 | pass, 57 of 57 items; ECO session: setup +0.073 ns, hold +0.017 ns at slow | clean run, `slack` | 08b97c9 |
| clocks (latency, skew, slew) | the locked limits | pass, 33 of 33 | clean run, `clocks` | 08b97c9 |
| electrical | Liberty and SDC limits | 2 SRAM outputs at 67.9 and 65.4 fF against 64 fF at slow; slew passes | clean run, `electrical` | 08b97c9 |
| netlist against synthesis and RTL | proved equal | pass (`equiv` 6 of 6, `rtl` 6 of 6) | clean run | 08b97c9 |
| netlist simulation | bench passes | 22 of 24; `gaps` fails on both netlists (before the linker change) | clean run, `gatesim` | 08b97c9 |
| BIST on the final netlist | every macro passes | 8 of 8 in 5,682 cycles; the stuck bit of one macro is found | clean run, `bist-netlist bist-netlist-bad` | 08b97c9 |
| static IR drop, sign-off | < 1.6% at the workload | pass | clean run, `ir` | 08b97c9 |
| static IR drop, own | < 2% at 1.25 x the worst case | 1.25% (15.0 mV, VDD, dense objects) | clean run, `ir-drop` | 08b97c9 |
| routing and antenna | no marker, no violation | pass, pass | clean run | 08b97c9 |
| LVS | clean | pass, 23 of 23 | clean run, `lvs` | 08b97c9 |
| DRC | clean | 2 rules: Metal2 and Metal3 fill density in 800 um windows (21% and 24.5% against 25%) | clean run, `drc` | 08b97c9 |
| sign-off in three modes | SIGNOFF PASS | SIGNOFF FAIL | clean run | 08b97c9 |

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
input. In the clean run, timing in every mode and corner, clocks,
constraints, crossings, structure, equivalence with synthesis and RTL,
power, IR drop, grid, routing, antenna, placement, macros and the ECO's
frozen logic, pins and outline pass. CI (`.ci/run`) runs `make test`.
`make signoff` has run end to end from an empty build folder.

Open (each stands in signoff/pending with its figure):

- No layout of the linker changes has been built and signed off yet. The
  figures of the layout rows above are from the clean run of the frozen RTL.
- A short line that holds runs, between a line whose walk closes many
  objects and the next line, still loses that next line's runs, as the
  interface states.
- Mutant 30 (the match-sweep condition of a pairing slot's matched flag
  stuck at 1) survives. The flags load only when their clock gate opens, and
  the gate's enable holds the same condition, so the mutant shows only when
  the gate's test pin (`scan_en`) rises, which normal operation forbids.
  Sign-off sets such a mutant aside only when its analysis ends, and on this
  design it was cut off by its time limit. Mutant 101 (the BIST's seen-low flag never reset)
  survives because no pin shows the difference: a request is latched about
  two cycles after reset, and the decision waits for READY, which rises
  after the 512-cycle initialization.
- A burst of object closes in both views at the end of a line that holds
  runs, followed by a dense line, can drop runs of that line, because a view
  B close takes up to 27 cycles (doc/design_review.rst). At an empty line,
  where such a burst usually comes, nothing is dropped.
- The size is about 1.8 times the requirement's 32,000 placed cells at the
  lowest accepted queue depth. The locked limit (64,000 planned cells) is met.
- Two outputs of the view B object table SRAM (A_DOUT[9] and A_DOUT[13])
  drive 67.9 and 65.4 fF against 64 fF at slow. They were under the limit
  when the ECO checked them and over it after the ECO's route.
- DRC fails on the fill density of Metal2 (9 windows, 21% the worst) and
  Metal3 (3 windows, 24.5%) against 25% per 800 um window. The route keeps
  Metal2 at about 17% over the standard cells, and a fill square needs
  1.84 um between wires and via pads, so the fix is a route with more
  Metal2 and Metal3, not more fill. The global density of every layer passes.
- The four-state reset check leaves `jtag_tdo` unknown when the TAP is reset
  by TMS alone, because its state stays unknown in three-valued simulation.
- The hand-off views (`make views`, doc/handoff.rst) were written from the
  working build's earlier ECO layout (runs/signoff_full.rst), not from the
  clean run.
- The SDC sets no clock-path slew limit, so the own check of clock tree slew
  at every pin does not apply. Sign-off's `clocks` check judges clock slew
  against the locked limit.
- The timing model of the hand-off views (`make views`) has no arc for
  `valve_clk`, a generated clock on an output port.
- The clean run built synth to route at commit 1b6c82f and the rest at
  08b97c9, with no input of the first stages changed between them; it found
  no lock folder beside the clone, so `lock` was not compared there (it
  passes in CI and in the working build).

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
| `make test` | sign-off of function (lock, design, bench, mutants), the flow to placement, the early sign-off and our own checks |
| `make layout` | the flow through the sealed and filled GDS, with the timing ECO (`make eco`, `make final`) |
| `make signoff` | the layout, our own scripts on the final database and netlist, then `signoff run signoff/sorter.toml` |
| `make views` | the hand-off views of the final layout (doc/handoff.rst) |

The stage times are in runs/README.rst. At 8 threads (`make signoff
NUM_CORES=8`) the detailed route alone takes about two hours and the ECO
about one.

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
