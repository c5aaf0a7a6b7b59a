# Lamongan-OSC sorter chip

A stand-alone vision and ejector controller for a chute sorter, in IHP SG13G2.
It takes the pixels of a dual-line RGB camera (50 Mpixel/s, double data
rate), classifies each pixel against a color table per view, links the pixels
of each view into objects, pairs the two sightings of each object, predicts
when it reaches a 64-valve air ejector and fires the valves from a time-sorted
queue. The chip is one flat block, `sorter_chip`, with an 80-pad ring, eight
SRAM macros, a 117.5 MHz core clock, full scan and memory BIST behind a JTAG
TAP.

<img src="runs/routed.png" alt="routed chip" width="360">

The RTL of release 1.4 mends two cases in which the chip still lost data or
broke a macro rule (runs/release_1_4.rst). A full line after a full line lost
runs when a long burst of view B closes each matched a sighting in every row
of the store, because such a close took the linker 22 cycles at depth 32 and
32 at depth 52. The store is now read in four rows at every depth, so
a close of each view is taken about every 15 core cycles, within the 18.7
that the linker's read-ahead allows. A memory BIST request was accepted
while objects of a frame were still open, and the linkers' closes at the
next end of line then reached macros that the BIST held. The core now
refuses the request while a frame is in progress or an object is open. Each
case has a testbench phase that fails on the release 1.3 RTL. Release 1.3
mended five earlier cases (runs/data_loss_release.rst).

**Release 1.4 is signed off.** `make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"` ran at commit f60a720 in a fresh clone with
an empty build folder. It rebuilt every level, synthesis to the sealed GDS
with the ECO, in 2 hours 9 minutes, wrote the views, ran the command beside
our own scripts and ended `SIGNOFF PASS sorter: 31 passed; not applicable:
levels, faults, record` and `make signoff: every own script passed`, and the
grid check after it passed; the whole run took 3 hours 15 minutes
(runs/release_1_4.rst, Sign-off from an empty build folder). The layout is
that of the final RTL (bde6883, with pairing's reject sum registered in two
halves so that sign-off's `rtl` check decides it) and of the ECO's tap step
(00bd7be). Its final netlist and DEF are equal byte for byte to those of the
earlier stage-by-stage run, the committed
views were rebuilt equal (`rebuilt`, 4 of 4), and `--record` wrote the
figures of runs/signoff.csv unchanged.

`signoff run signoff/sorter.toml --release -j 11` then ran at 9929c2a, which
names this run in the documents, on the layout that it rebuilt, and ended
`SIGNOFF PASS sorter: 32 passed; not applicable: levels, faults`, with
nothing open, the committed views rebuilt (`rebuilt`, 4 of 4) and the
recorded figures compared (`record`, 18 of 18), in 22 minutes. A release
leaves the kit's extra DRC rules out at over 10,000 cells, and the `make
signoff` run at f60a720 checked them and passed.

The picture, the worst paths (runs/final_timing.txt), the hand-off views, the
chain map and the figures below come from the layout that `make signoff`
rebuilt at f60a720.

## Targets and results

Every figure comes from the `make signoff` run at f60a720
(runs/release_1_4.rst, runs/signoff.csv), from the command or from our
scripts on its layout, unless the row names another run.

| target | limit | measured | check |
|---|---|---|---|
| power at the workload (locked goal) | at most 45.0 mW | 35.27 mW (c7a3ef3: 35.31 mW, release 1.3: 34.26 mW, release 1.1: 72.5 mW); clock 12.3 mW, flops 15.0 mW, pads 5.2 mW | `power`, `goals` |
| pixel rate, both views | >= 50 Mpixel/s | 50.000 | `bench` (workload) |
| pixel latency, FIFO to run encoder | <= 7 cycles | 4 | `bench` |
| linker cost | at most 2 cycles per run and 2 per merge | **misses** in two cases, which take 4 cycles: an open right after an open, and an operation on the record that the previous one has just written back (Open) | doc/spec.rst (Linker cost) |
| runs kept by the linker | none dropped on full lines and at empty lines | `linker` phases 8 and 9 and `gaps` drop nothing, `gaps` phase 5 a burst of view B closes that each match in every store row included; `depth52` drops nothing at depth 52 (release 1.4 RTL) | `bench`, `make bench-depth`, doc/interface.rst (Camera port) |
| BIST run, MBIST_RUN to done | < 50,000 cycles | 5,799 in the bench (TAP polling); 5,682 on the final netlist | `bench`, `make bist-netlist` |
| testbench | every run passes | 17 of 17 items; `depth52` at depth 52 is part of `make test`, which last passed in CI at 6bdd2b1, whose RTL is the present one | `bench`, `make bench-depth` |
| coverage, lines and branches | 90% | 97.41%, 94.91% | `coverage`, also in CI |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (survivor 29), 19 of 20 (survivor 103, which no input can tell apart); 105 is caught by `linker` phase 10 | `mutants`, also in CI |
| synthesized cells, size check | at most 1.5 x 64,000 | 48,990, pass (c7a3ef3: 48,422, release 1.3: 46,880) | `size` |
| planned size | about 32,000 placed cells | 60,849 placed standard cells and 30,951 decap cells (c7a3ef3: 60,394 and 30,994; release 1.3: 58,315 and 30,812; release 1.1: 64,268 and none); the corrected plan is about 65,000 (RTL freeze) | `make cell-origin` |
| core utilization | 52% | 51.97% in the floorplan of the frozen netlist; 54.8% placed, 69.2% routed with the decap cells (cells and macros) | runs/README.rst (Outline), `check-floorplan`, layout report |
| die area (locked goal) | at most 6,580,000 um2 | 6,579,225 um2 (2,565 um square) | `goals` |
| scan | 8 chains within 2% | 1,141 to 1,142 flops (0.09%), 8 lockups; shift passes on every chain in 1,398 cycles | `make check-scan scan-shift` |
| four-state reset | no control output unknown | pass with `jtag_trst_n` and with five TCK with TMS high | `make reset-x reset-x-tms` |
| macro request registers after `rst_n` falls | change only on `clk` edges | pass, 88 registers | `make macro-reset` |
| setup and hold, three modes, three corners | >= 0 | pass, 57 of 57 items; setup +0.150 ns at slow (`u_view_b/u_linker/p_head[4]`), hold +0.052 ns at slow and +0.033 ns at fast (`u_view_a/u_ct` SRAM pins) | `slack`, runs/final_timing.txt |
| clocks (latency, skew, slew) | the locked limits | pass, 33 of 33 | `clocks` |
| clock tree, own | the limits of doc/spec.rst (Clock tree) | 62 of 62 items; `clk` mean insertion 2.24 ns and skew 1.41 ns at slow (limit 1.45 ns); SRAM advance 0.230 to 0.335 ns at fast | `make clock-tree` |
| electrical | Liberty and SDC limits | pass, 28 of 28; worst capacitance margin 10.0% and slew margin 18.3% at slow | `electrical`, `make eco-limits` |
| netlist against synthesis and RTL | proved equal | `equiv` pass, 6 of 6; `rtl` pass, 6 of 6 | `equiv`, `rtl` |
| netlist simulation | bench passes | 24 of 24 | `gatesim` |
| BIST on the final netlist | every macro passes | 8 of 8 in 5,682 cycles; the stuck bit of one macro is found | `make bist-netlist bist-netlist-bad` |
| static IR drop, sign-off | < 1.6% at the workload | 0.40% (4.7 mV) on VDD, pass | `ir` |
| static IR drop, own | < 2% at 1.25 x the worst case | 1.22% (14.6 mV) on VDD in the dense-object case, pass (c7a3ef3: 1.13%, release 1.3: 1.58%, release 1.2: 2.14%, failed) | `make ir-drop` |
| grid current density, own | under the LEF's DC limits at 1.25 x the worst case | pass; smallest margin 64.3% on Metal1, at 1.99 times sign-off's currents | `make grid-em` |
| decoupling | placed before the detailed route, DRC clean | 30,951 cells (release 1.3: 30,812 cells, 1.00 nF at typical); the capacitance of this layout's cells was not computed | doc/integration.rst |
| routing and antenna | no marker, no violation | pass (5 of 5), pass | `routing`, `antenna` |
| LVS | clean | pass, 23 of 23 | `lvs` |
| DRC | clean | pass, 3 of 3, density and the extra rules included | `drc` |
| hand-off views | equal to the committed LEF and Liberty models | pass, 4 of 4 | `rebuilt`, `make views` |
| sign-off in three modes | SIGNOFF PASS in a `make signoff` that rebuilds every level | **SIGNOFF PASS**, 31 passed, at f60a720 from an empty build folder, with every own script passing (c7a3ef3: SIGNOFF FAIL, 29 passed) | `make signoff` |

## Release 1.2

Release 1.2 is the same block with the power cut at its causes
(runs/power_release.rst). Release 1.1 drew 72.5 mW at the workload, 89% of it
in the clock: 2,849 clock buffers, all `sg13g2_buf_16` with one every 100 um,
1,029 dummy loads, and 5,154 of the 8,994 flops on the free-running clock,
many of them holding their value through an enable mux in most cycles. The
changes:

- The clock tree is sized from its sinks and the slew limit (doc/spec.rst,
  Clock tree): `sg13g2_buf_4` leaves for up to 8 registers, an
  `sg13g2_buf_8` trunk with buffers up to 400 um apart, `sg13g2_buf_16`
  roots, no dummy loads (flow/config.mk, CTS_ARGS). The free-running trees
  have 174 `buf_16`, 34 `buf_8` and 693 `buf_4` and draw 11.5 mW. The
  gated branches hold 1,423 `buf_16` and 72 `buf_8`, since the builder
  takes the root buffer for their levels; they draw 0.05 mW, as their gates
  are closed in most cycles, but take about 66,000 um2 (Open).
- 129 clock gates more (266 in all), each through the `clock_gate` wrapper
  with `scan_en` as its test enable, put 5,738 of the 8,994 flops behind a
  gate (release 1.1: 3,840). The flops draw 14.3 mW (release 1.1: 23.4).
- The SRAM tap is chosen at slow and at fast, and the timing ECO centres any
  advance that routing moved (flow/scripts/eco_macro_clock.tcl).
- 30,738 decap cells (1.00 nF) are placed before the detailed route.
- `make grid-em` checks the grid's current density against the technology
  LEF, and `make signoff` runs it after the sign-off command.
- The worst paths of runs/final_timing.txt are timed as sign-off times them,
  with the capacitance scaled by 1.12 at slow and 0.88 at fast.

`signoff run signoff/sorter.toml --release -j 8` ran at commit 8321490,
which commits the figures that the sign-off of 63d6350 recorded
(runs/signoff.csv), on the same layout, and ended `SIGNOFF PASS sorter: 32
passed; not applicable: levels, faults`, with nothing open, the committed
views rebuilt (`rebuilt`, 4 of 4) and the recorded figures compared
(`record`, 18 of 18), in 25 minutes. The power goal is met. tb/pending was
empty then, although our own IR check failed, so release 1.2 was not signed
off. Its layout stays at 6ded495 and its sign-off at 63d6350.

Release 1.1 stays at commit d31fdf9 (its release run at 29745c4). A
checkout of it rebuilds its layout with `make signoff`, since every stage
reruns from the content of its own files; that rebuild was not repeated
after release 1.2.

## Release 1.1

Release 1.1 is made from the clean build (runs/clean_build.rst). `make
signoff` in a fresh clone with an empty build folder ends SIGNOFF PASS at
commit d31fdf9, and built the same layout as at e606b9b, where it failed
`rebuilt` alone. `signoff run signoff/sorter.toml
--release -j 6` ran at commit 29745c4 in the clone of e606b9b, on its
layout, and ended `SIGNOFF PASS sorter: 32 passed; not applicable: levels,
faults`, with nothing open, the committed views rebuilt (`rebuilt`, 4 of 4)
and the recorded figures compared (`record`, 18 of 18), in 25 minutes. A
release leaves the kit's extra DRC rules out at over 10,000 cells, and the
runs at e606b9b and d31fdf9 checked them and passed. The commits from
e606b9b to acc2b18 change no input of the layout. Its figures are in
runs/clean_build.rst and in the release 1.1 column of runs/power_release.rst,
and its power was 72.5 mW at the workload.

The production test results of release 1.1 are in runs/production_test.rst.
Release 1.0 was made from the closure run (runs/closure_layout.rst), on
which our own clock tree check missed one item.

The hand-off views in views/ and doc/handoff.rst and the chain map in
doc/production are those of the layout that `make signoff` rebuilt at
f60a720. tb/pending, the list of open sign-off items, is empty.

## RTL freeze

The RTL was frozen at commit 6d5eb4e. The floorplan of that netlist, with
every flop counted as its scan twin and the eight SRAMs, fills 51.97% of the
core, which meets the 52% target of the requirements: 883,996 um2 of cells
and 883,809 um2 of macros in a core of 1,844.16 x 1,844.64 um (runs/README.rst,
Outline). Repair, the clock tree and the later RTL changes add to that. In
the clean build the placed design fills 55.3% of the core and the
routed one 60.3% (cells and macros, check-floorplan and the layout
report). The outline is set in flow/config.mk (DIE_AREA, CORE_AREA), so it
stays when the netlist changes, and the locked goal holds the die to
6,580,000 um2:

| outline | lower left (um) | upper right (um) |
|---|---|---|
| die | 0, 0 | 2,565, 2,565 |
| core | 360.0, 359.1 | 2,204.16, 2,203.74 |

The requirements estimate about 32,000 placed cells. Release 1.1 placed
64,268 standard cells at the lowest accepted queue depth of 32, 17% over the
plan of about 55,000 in runs/synthesis_size.rst, which counted the netlist
after placement repair only. `make cell-origin` (flow/scripts/cell_origin.py)
gives where they came from, fill, pads and SRAMs apart (its run on each final
database):

| origin | release 1.1 | release 1.2 | release 1.3 | release 1.4 |
|---|---|---|---|---|
| synthesis: logic, inverters, flops, clock gates | 32,816, 4,414, 8,994, 137 | 28,332, 3,991, 8,994, 266 | 28,462, 4,012, 9,021, 266 | 29,780, 4,543, 9,131, 262 |
| floorplan: tie cells (every flop has a reset pin, and scan needs it tied) | 3,734 | 3,734 | 3,738 | 3,738 |
| scan lockup latches and their ties | 20 | 18 | 20 | 16 |
| placement repair: buffers on long and high-fanout nets, timing | 8,245, 213 | 7,590, 152 | 7,618, 179 | 7,774, 252 |
| clock tree: buffers, dummy loads, inverters, SRAM taps | 2,849, 1,029, 14, 10 | 2,394, 0, 14, 11 | 2,397, 0, 14, 11 | 2,395, 0, 13, 9 |
| valve lane delay cells | 36 | 36 | 36 | 33 |
| hold buffers (tree and global route) | 1,349 | 1,882 | 2,054 | 2,231 |
| repair after the tree and global route | 255 | 187 | 206 | 347 |
| antenna diodes | 74 | 56 | 88 | 101 |
| timing ECO | 79 | 61 | 193 | 224 |
| total | 64,268 | 57,718 | 58,315 | 60,849 |

The release 1.4 column is the layout signed off at f60a720 (60,394 cells in
the first layout of release 1.4, at c7a3ef3). Release 1.2 adds 30,738 decap
cells, release 1.3 30,812 and release 1.4 30,951, counted apart like the
fill. In release 1.3 the ECO's row holds 169 hold buffers, 12 delay
cells after the limit rounds, 4 limit buffers, 2 fanout twins, one setup
buffer, the tap delay cell and 4 diodes. The clock
gates took the enable muxes out of the held registers (4,484 fewer logic
cells), and the tree lost its dummy loads, while the wider spread of the
gated branches cost 533 more hold buffers.

The corrected planned size is therefore about 65,000 placed standard cells:
the plan's 55,000 plus the ties, the tree and the hold buffers, which it left
out. The locked `cells` figure (64,000) is the size that sign-off's `size`
check holds the synthesized netlist to (at most 1.5 times), and that check
passes; it does not bound the placed count.

A later RTL change needs a reason from a report, a review or a failing test.
Changes after the freeze:

| commit | change | reason |
|---|---|---|
| c2c56f7 | an empty line that ends during the walk of the line before it takes no line buffer (run_linker, run_encoder, view_pipe) | the failing `gaps` run (runs/linker_gaps.rst) |
| d4930cd | every empty line takes no line buffer (run_linker) | the review table's open burst of closes at an empty line, now a phase of `gaps` that fails on c2c56f7 |
| 62441d6 | each view registers the line time beside its run encoder at a strobe from the splitter (pixel_split, view_pipe, sorter_core) | electrical: one splitter mux drove `line_time[15]` to both encoders at 348.2 fF against 300 fF (runs/linker_layout.rst) |
| 62441d6 | a color table write is taken into a write register beside each table (classifier) | the worst routed path, from the SPI address through the write decode to the table write data by the tables (runs/closure_layout.rst) |
| 62441d6 | five TCK with TMS high set Test-Logic-Reset from any state, unknown included (jtag_tap) | the failing four-state reset case with a TMS reset (`reset-x-tms`) |
| 7a26907, 79e2672 | clock gates on the register banks that load in few cycles: the register file's parameters, counters, read and table registers (regs), the linkers' records, runs, line times, merge table and labels (run_linker), the line times (view_pipe) and pairing's A, best, target, time and rejects registers (pairing); 129 gates with `scan_en` as test enable | power: the release 1.1 power report (sign-off's power/instances.tsv at 29745c4) gave 23.4 mW to the flops' clock pins, and 5,154 flops were on the free-running clock (runs/power_release.rst) |
| 79e2672 | pairing's B register and multiplier stay on the free-running clock | their gated branches arrived 0.4 ns after the rest of the tree and spread `clk` over its skew limit at the tree stage (runs/power_release.rst) |
| a221dd1 | an empty line that follows a held or walked empty line changes nothing (run_linker) | `linker` phase 8: three short empty lines in a row lost 16 runs of view A and 101 of view B |
| a221dd1 | runs of the line before are passed as soon as the encoder is past them, from the classifier stream (run_linker, view_pipe) | `linker` phase 9: the burst of closes at the end of a full line lost runs of view B of the next full line |
| a221dd1 | a line discarded while the frame is open sends its end of line to both views (pixel_split) | `gaps` phase 4: objects before and after the discarded line were joined (3 objects for 4) |
| a221dd1 | the chip-select synchronizer has no reset, and a transaction needs `spi_cs_n` seen high after the reset (spi_slave) | `resets` phases 50 and 51: a transaction that began during `rst_n` wrote PRESCALE and drove `spi_miso` |
| a221dd1 | `rst_sync_n`, asserted and released at `clk` edges, for every unit ahead of a macro input, and A_BIST_EN held a cycle after an access (reset_sync, sorter_core, mbist_collar) | `resets_bist` phases 30 to 33 broke the SRAM model's A_BIST_EN rule, and `make macro-reset` found 86 of 88 request registers fed from the asynchronous reset |
| c7a3ef3 | the sighting store is read in 4 rows of `QUEUE_DEPTH`/4 lanes, with the row best registered before the running best (pairing) | `gaps` phase 5 and `make bench-depth` (`depth52`): bursts of view B closes that each match in every store row dropped 2 runs at depth 32 and 90 at depth 52 (runs/release_1_4.rst) |
| c7a3ef3 | the BIST request is refused while a frame is open or a linker holds an object (pixel_split, run_linker, view_pipe, sorter_core) | `bist` phases 8 and 9: a request after sorting stopped within a frame was accepted, and the linkers then closed objects over the macros that the BIST held |
| bde6883 | pairing's reject sum is registered in two halves of the lanes before it joins the close's sum (pairing) | sign-off's `rtl` check failed on the layout of c7a3ef3 with 9 undecided bits of the sum, and passes at placement with this change (runs/release_1_4.rst) |

The bench, coverage and mutants pass on the changed RTL (`make function`, in
CI and in the sign-off of release 1.2). The gates of the camera FIFO words,
another candidate, were left out: they would put most registers of
`cam_clk`, whose skew limit is 0.20 ns at slow, behind gates, for about
0.3 mW at the 50 MHz camera clock.

## What is closed and what is open

Closed: the specification (doc/spec.rst, with the power budget and the tree's
sizing), the interface (doc/interface.rst), the verification plan
(doc/verification.rst), the review table
(doc/design_review.rst), the constraints note (doc/constraints.rst), the
integration notes (doc/integration.rst), the hand-off views (doc/handoff.rst,
views/), the production test files (doc/production), the full-size RTL with
its clock gates, the reference model, the testbench, the SDC of the three
modes, the whole flow to a sealed and filled GDS with scan stitching, a clock
tree sized from its sinks with the SRAM clock advance, decap cells before the
detailed route, a scripted timing ECO on the routed database that centres the
SRAM advance and holds the extracted database to the electrical limits after
its own route, the power goal of 45 mW, the five data-loss repairs of release 1.3 with
their tests and their layout, the two repairs of release 1.4 with their
tests, its layout and its sign-off (SIGNOFF PASS in `make signoff` from an
empty build folder at f60a720, every own script passing), and our own checks, each shown failing
on a bad input. CI (`.ci/run`) runs `make test`, which
includes the bench, coverage and mutants, and passed on clean clones of
commits d31fdf9, 8bf8166, f7aa0d4, 68fe037, 1f42e56, 308b067, 2a1218d,
c7a3ef3, c367553, 90ced73, 10c4e60 and 9929c2a (18 minutes at 4 threads,
the commits after it change documents alone).

Open:

- Why `rtl` reported registers of the camera FIFO and the classifiers at
  c7a3ef3, when pairing's reject sum spanned 8 lanes in one adder, was not
  found. With the sum in registered halves the check passes on the routed
  netlist.
- No release run of release 1.3 has ended.
- Hold at fast is +0.033 ns at the pins of `u_view_a/u_ct/u_macro`, whose
  tap the ECO resized after its own route (runs/release_1_4.rst), and the
  fast advance of `u_view_a/u_lb0` is 0.230 ns, at the floor of its window.
- `clk` skew at slow is 1.414 ns of the 1.45 ns limit of our clock tree
  check, set by the registers behind `u_regs/u_pixels_high_gate` (3.37 ns
  of insertion for `u_regs/pixels_high[3]`, where the most at c7a3ef3 was
  2.85 ns). That gate, an `sg13g2_slgcp_1`, drives 0.159 pF to the root
  buffer of its branch with a slew of 1.0 ns and 0.77 ns of delay at slow,
  read from the final database. The gate was not resized or moved.
- The global route's log reports 688 hold buffers on this layout and 3 at
  c7a3ef3, but that stage added 310 and 371 cells named `hold*` to the
  databases (970 to 1,280, and 962 to 1,333). Why the count in the log of
  c7a3ef3 fell back four times during its repair (from 301 to 1, for one)
  was not found.
- Why the decap cells raised the drop at their pins in release 1.2's own IR
  analysis (2.14% at a decap cell's Metal1 pin, 0.74% and 1.44% with the
  decap cells taken out) was not found. On the layout of release 1.3, with
  the routing of 1f42e56 and the same decap step, the check passes at 1.58%.
- The linker takes 4 cycles in two cases where the requirements allow 2 per
  run and per merge: an open right after an open, and an operation on the
  record that the previous operation has just written back (doc/spec.rst,
  Linker cost).
- A shorter line must end past every object of the line before it that
  closes in it, or the next line can lose runs (doc/interface.rst, Camera
  port).
- `gaps` phase 5, the depth 32 case of the burst of slow view B closes, fails
  on the release 1.3 RTL by only two dropped runs, so a small change of
  timing could hide a return of that fault at depth 32. The depth 52 case of
  `make bench-depth` fails by 90 runs.
- Mutant 29 survives: it holds `s2_mode == MODE_MATCH` at 1 in the data of
  a row's match flags in pairing. Those flags load only when their clock
  gate opens, at a view B close taken, at a clear or in a match sweep of
  that row, and in each case the data are the same with the mutation, so no
  test can tell it apart. The tool did not prove it equivalent.
- Control mutant 103 survives (19 of 20 caught, 70% needed), and no input
  at the pins tells it apart. It drops the reset of `seen_low` in
  mbist_ctrl. The flag is read only when a request is taken, so it can
  differ only for a request that was already high when `rst_n` rose. That
  request is taken on the third cycle and decided on the 257th, while READY
  waits for the linkers' 512 record writes, so both versions refuse it with
  the same status, and the flag's copy is written again before it is next
  read. A scratch copy of the bench with extra steps read the same
  MBIST_STATUS and STATUS on the mutant and the RTL in 66 readings:
  `rst_n` pulses of 10 to 200 ns at 0 to 11 cycles after Update-IR of
  MBIST_RUN, a request held through `rst_n` until 200 to 1,400 cycles after
  the release, `jtag_trst_n` before and after `rst_n`, and `rst_n` during an
  accepted run. The tool did not prove it equivalent.
- The twelve bench runs take 56 to 73 s together (68 s in the sign-off at
  f60a720, 73 s on a loaded machine), where the sign-off tool asks for under
  40 s, which lengthens `gatesim` and `mutants`.
- The gated branches of the clock tree are built of `sg13g2_buf_16`, the
  root buffer, at every level (1,423 cells, about 66,000 um2), where
  `sg13g2_buf_4` would serve. It costs area and little power.
- The ECO's second pass has run only on the routed database of an earlier
  layout (runs/closure_layout.rst), since the later layouts needed none.
- The SDC sets no clock-path slew limit, so the own check of clock tree slew
  at every pin does not apply. Sign-off's `clocks` check judges clock slew
  against the locked limit.
- Dynamic IR drop, the logic's own capacitance between the supplies, and
  electromigration of signal wires and the pad ring were not analysed
  (doc/integration.rst, Not analysed).

## Building and testing

The test command is

    make test

which CI runs through `.ci/run`. It needs these tools on the path: the
`signoff` sign-off command, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, ..., `gds` | flow stages; each reruns only when its inputs' content changed, thread count included |
| `make ci-flow` | the flow through global placement with its checks |
| `make test` | sign-off of function (lock, design, bench, coverage, mutants), the bench at depth 52, the flow to placement, the early sign-off and our own checks |
| `make bench-depth` | the testbench case `depth52` on the core compiled at `QUEUE_DEPTH` 52, which the sign-off bench cannot set |
| `make layout` | the flow through the sealed and filled GDS, with the timing ECO (`make eco`, `make final`) |
| `make grt-report` | setup, hold and limit misses of the last global route, as the ECO reads them |
| `make signoff` | the layout, then our own scripts on the final database and netlist beside the hand-off views and `signoff run signoff/sorter.toml`, then the grid's current density |
| `make views`, `make views-commit` | the hand-off views of the final layout (doc/handoff.rst), and the copy of the LEF and Liberty models into views/ |
| `make chain-map`, `make pin-list-file` | the production test files of the final database (doc/production) |
| `make tree-power` | clock cells and power of a placed stage at typical, from a sign-off run's workload activity, to judge a tree before routing |
| `make power-table` | power by cell kind and by unit from a sign-off run's power/instances.tsv |
| `make cell-origin` | the placed standard cells of the final database by origin |
| `make decap-cap`, `make decap-drc` | the decap cells' capacitance from ngspice, and the cells through the kit's DRC decks |

Each stage reruns when the thread count changes, so every target that starts
a stage (`make signoff` included) must be given the `NUM_CORES` of the
layout. At 12 threads the layout of c7a3ef3 took about 3 hours 13 minutes
to the GDS (synthesis and floorplan 3 minutes, placement 12, tree 17, global
route 15, detailed route 50 with its antenna rounds, ECO 34, final 6, GDS
56), and the sign-off command 85 minutes at 12 threads, with our scripts
beside it (runs/release_1_4.rst). The whole `make signoff` took about 4 hours
45 minutes. The `make signoff` of f60a720 took 3 hours 15 minutes: the
layout 2 hours 9 minutes (synthesis 0.9 minutes, floorplan 0.5, placement
6.4, tree 8.9, global route 18.0, detailed route 35.7, ECO 18.1, final 3.7,
GDS 38.1), the views 2, the command 62 (DRC 3,715 s) and the grid check 1.

The design is signed off only when `signoff` ends SIGNOFF PASS and every own
script passes. Our own scripts cover what the command does not measure, and
each has a `-bad` target that shows it failing:

| script | what it checks |
|---|---|
| tests/check_floorplan.py | utilization, outline, macros, halos, pads, routing layers, scan replacement |
| tests/check_scan.py | 8 chains within 2%, lockups, synchronizer ends, placement order, and the database against the committed chain map |
| tests/scan_shift | shift through every chain on the netlist |
| tests/reset_x | no control output unknown after reset, four-state, with `jtag_trst_n` and with a TMS reset |
| tests/macro_reset | the logic in front of every SRAM request register changes only on `clk` edges after `rst_n` falls |
| tests/bist_netlist | the memory BIST through the TAP on the final netlist |
| tests/ir_drop | static IR drop at 1.25 times the worst activity (doc/spec.rst, power grid) |
| tests/pin_list.py | the pads of the final database against the pads table, the interface and the committed pin list |
| tests/eco_limits | slew, capacitance and fanout of the extracted final database at every corner (also the ECO's own check) |
| tests/clock_tree | insertion delay and skew per clock domain and the SRAM clock advance at every corner (doc/spec.rst, clock tree) |
| tests/grid_em | current density of every grid segment and via against the technology LEF, from sign-off's supply currents at the own IR check's scale |

The macro reset check (`make macro-reset`, `make macro-reset-netlist` for the
synthesized netlist) elaborates the design with Yosys, with `test_mode` and
`scan_en` held at 0 and the SRAM macros as black boxes. Every flop that drives
a macro input other than a clock, through wires or buffers alone, is a
request register. We take as asynchronous the primary inputs other than the
clocks, the flops on `cam_clk` or `jtag_tck`, latches, and every flop whose
asynchronous reset or set follows one of these. A request register fails when
its data or enable logic reaches such a source, and one path back to that
source is printed. Macro read data counts as aligned to `clk`. The check does
not judge delays, recovery or metastability, the enables of the clock gates,
or the scan modes. It passes on the RTL (88 request registers, no offender).
The bad case asserts the core's synchronous reset at once, as the RTL did
before rst_sync_n, and 86 of the 88 request registers are reported, because
that reset clears the BIST sequencer, the camera FIFO's read side, the
splitter and the run linkers, which drive the request logic combinationally.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the chip testbench, its SRAM models and the pending list |
| model/ | the reference model |
| tests/ | case generator, generated cases, own checks |
| constraints/ | SDC by mode |
| flow/ | ORFS configuration and hook scripts |
| mk/ | make targets of the production test files and the clock tree check |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, verification plan, review, constraints, integration notes, hand-off views, production test files |
| views/ | the committed LEF and Liberty models (generated by `make views`) |
| runs/ | run table, run records, pictures and report excerpts |
