Flow runs
=========

The sorter chip is placed and routed flat by ORFS on IHP SG13G2, from
flow/config.mk with the hooks in flow/scripts, and streamed to a GDS with the
kit's seal ring and fill. Each stage is a target of the top Makefile and
runs again only when the hash of its inputs changed (flow/scripts/stage.py),
together with every stage after it, a change of the thread count included.
Runs from 04:31 on used 8 threads, the earlier ones 4.

=========== ================================================================
target      what it does
=========== ================================================================
synth       Yosys with the slang frontend, hierarchical, ABC_AREA = 1
floorplan   core sized from the netlist, pads, scan swap, macros, grid
place       global placement, scan stitching, repair_design, detailed
            placement, two rounds of setup repair
cts         tree without the SRAM clock pins, SRAM taps, valve lanes, SDC
            read again, setup and hold repair
grt         global route, repair with its parasitics, antenna repair
route       detailed route, antenna repair, fill cells without decap
eco         timing ECO on the routed database at three corners with
            sign-off's capacitance scaling, incremental route, antenna
            rounds (results in the ``base_eco`` variant)
final       extraction and the ORFS final report, 6_final.odb
gds         6_final.gds, then seal ring, kit metal fill, own front-end and
            metal top-up fill (6_final_sealed.gds)
layout      the same as gds
=========== ================================================================

``make timing-report TIMING_STAGE=4_cts`` times every mode at each corner in
a session of its own, as sign-off does (3_place, 4_cts, 5_1_grt with
placement parasitics, 6_final with the extracted SPEF). ``make
layout-report`` writes the figures of the routed design and runs/routed.png.
``make ci-flow`` runs the flow checks on the placed design.

Outline
-------

The floorplan step sizes the core from the synthesized netlist. ABC buffers
are left out and every flop is counted at the area of its scan twin, because
both changes are made in that step. The core holds these cells and the eight
SRAMs (883,809 um2) at 52% and is made square, but never narrower than the two
512x64 SRAMs side by side with their halos and a 100 um channel (1,749 um).
The die adds 360 um on each side: the seal ring offset (70 um), the bond pads
(70 um), the pads (180 um) and a gap of 40 um for the core ring. It must also
hold 20 pads of 80 um and two corners of 180 um a side, which needs 2,240 um.

=========================== ============= ============= =============
figure                      run of 01:26  run of 02:10  run of 04:31
=========================== ============= ============= =============
cells at the floorplan      99,721        88,862        46,144
flops (all scan)            14,224        12,250        8,803
cell area at the floorplan  1,635,614 um2 1,427,517 um2 883,996 um2
core                        2,201 x 2,204 2,109 x 2,109 1,844 x 1,845
die                         2,922 x 2,924 2,829 x 2,830 2,565 x 2,565
=========================== ============= ============= =============

Results
-------

Setup is taken at the slow corner and hold at the fast one, in func mode,
one corner a session (``make timing-report``). The runs before 04:31 were
timed in the flow's own session, with ideal clocks. Overflow comes from the
global route, DRC from the detailed router, and cells are the placed
standard cells without fill.

===== ======= ========= ======= ====== ========== ========= ======== ========= ===== =========
run   commit  stage     cells   util.  WNS        TNS       hold     overflow  DRC   cell area
===== ======= ========= ======= ====== ========== ========= ======== ========= ===== =========
01:26         placed    120,273 55.1%  -16.372 ns -43,787   -0.261   0                1.79 mm2
02:10         placed    105,505 54.7%  -14.673 ns -27,053   -0.258   0                1.55 mm2
04:31         placed    58,035  54.7%  -0.009 ns  -0.009    (ideal)  0                0.98 mm2
04:31         cts       62,870  59.3%  -0.193 ns  -0.574    +0.031                    1.13 mm2
04:31         grt       63,014  59.4%  +0.007 ns  0         +0.032   0 (16.5%)        1.14 mm2
04:31         final     63,283  59.4%  -0.340 ns  -2.097    -0.048   0         0     1.14 mm2
16:09 74cd670 eco       63,379  59.4%  +0.072 ns  0         +0.017   0         0     1.14 mm2
18:17 08b97c9 eco       63,392  59.4%  +0.073 ns  0         +0.017   0         0     1.14 mm2
23:25 d4930cd eco       62,933  59.3%  +0.115 ns  0         +0.007   0         0     1.13 mm2
07:56 144525d eco       64,422  60.3%  +0.152 ns  0         +0.055   0         0     1.17 mm2
14:39 e606b9b eco       64,268  60.3%  +0.160 ns  0         +0.055   0         0     1.17 mm2
04:35 6ded495 eco       57,718  68.1%  +0.339 ns  0         +0.049   0         0     1.07 mm2
00:54 9a38dca eco       58,315  68.4%  +0.125 ns  0         +0.020   0         0     1.08 mm2
08:42 c7a3ef3 eco       60,394  69.1%  +0.273 ns  0         +0.016   0         0     1.10 mm2
16:14 00bd7be eco       60,849  69.2%  +0.150 ns  0         +0.033   0         0     1.11 mm2
===== ======= ========= ======= ====== ========== ========= ======== ========= ===== =========

Utilization counts cells and macros over the core. The grt row is timed with
placement parasitics on the database after global routing and its repair,
and the final row with the flow's extraction (6_final.spef). At the slow
corner the final hold is -0.066 ns (22 SRAM data inputs). The picture of the
routed design is runs/routed.png, and its worst paths are in
runs/final_timing.txt. The eco row is timed at the slow corner with both
scaled SPEF files of the ECO (runs/eco_timing.rst), and its commit is the
ECO stage less its last change, a buffer at a driver that comes in no larger
size. The row of 18:17 is the clean run (clean_signoff.rst) with the whole
stage. The row of 23:25 is the layout of the linker change
(linker_layout.rst), whose hold is read in func mode one corner a session
(``make views``), because the ECO's own session also times a scan input
path that no sign-off mode has. The row of 07:56 is the closure run
(closure_layout.rst), read by the ECO at three corners with both scaled SPEF
files, its hold the worse of slow (+0.082 ns) and fast (+0.055 ns). The row
of 14:39 is the clean build (clean_build.rst), read the same way, with a
delay cell in front of two SRAM clock taps. The row of 04:35 (next day) is
the power release (power_release.rst), read the same way; its utilization
counts the 30,738 decap cells, and its cells do not. The row of 00:54 (a
later day) is the data-loss release (data_loss_release.rst), read the same
way, with 30,812 decap cells. The row of 08:42 is release 1.4, built by
``make signoff`` at 12 threads (release_1_4.rst), with 30,994 decap cells
and its slack from that run's sign-off. The row of 16:14 is the layout of
the final release 1.4 RTL (bde6883) with the ECO's tap step of 00bd7be,
built stage by stage at 12 threads and rebuilt equal from an empty build
folder by ``make signoff`` at f60a720, which signed it off
(release_1_4.rst), with 30,951 decap cells and its slack from that
sign-off. runs/routed.png shows that layout, and runs/final_timing.txt its
worst paths as ``make timing-report`` reads them, with the capacitance scaled
as sign-off scales it.

Sign-off's own extraction reads the routed design slower. ``signoff run
signoff/sorter.toml --only routing,antenna,placement,macros,grid,slack,clocks,electrical``
on the run of 04:31 (before the supply fix of final_signoff.rst):

=========================== ===================================================
check                       result
=========================== ===================================================
placement, macros, antenna  pass
routing                     pass, 0 router markers, 3,773,053 um of wire
grid                        fail, 88 supply pins of dont_touch cells, fixed since
slack, setup                -0.948 ns at slow in func and bist, 159 endpoints
slack, hold                 -0.048 ns at slow, -0.049 ns at fast, 14 and 5
electrical                  21 slew and 19 capacitance misses at slow
clocks                      latency 2.38 ns at slow, skew 1.06 ns, slew 195 ps
=========================== ===================================================

Stage times
-----------

=============== ======= ==========================================
stage           minutes note
=============== ======= ==========================================
synth           1.2
floorplan       0.7
place           8.3     global 0.9, repair_design 1.5, setup repair 3.4
cts             7.3     tree 0.2, SRAM taps and valve lanes 3.5, repair 1.6
grt             6.9     pin access 1.8, route 0.2, repair 2.5
route           125.2   route 33 iterations, four antenna rounds 102
eco             70.0    repair, incremental route, two antenna rounds
final           4.2     extraction and report
gds             20.8    stream 0.5, seal ring 0.1, metal fill 4.3, own fill 16
=============== ======= ==========================================

These are the times of the run of 04:31 and its ECO. In the run of 23:25
the route needed no antenna round (57 minutes), the ECO took 29 minutes and
the GDS 42, of which our top-up fill takes 37 since the bars of
eco_fill_fixes.rst. In the closure run of 07:56 the route took 87 minutes
with four antenna rounds, the ECO 17 and the GDS 29 (closure_layout.rst).
In the clean build of 14:39 the route took 69 minutes with two antenna
rounds, the ECO 21 and the GDS 38 beside another run (clean_build.rst).

Records
-------

- ci_flow_endpoints.rst: the 12,304 unconstrained endpoints of ci-flow.
- place_repair.rst: setup repair at placement, two rounds.
- macro_clock.rst: the SRAM clocks taken from an earlier level of the tree.
- valve_lanes.rst: hold of the valve lanes with both corners loaded.
- shift_hold.rst: hold on the crossings in shift mode.
- detailed_route.rst: the hot window over the line buffers, antenna rounds.
- final_signoff.rst: what sign-off finds on the routed design, and the GDS.
- eco_timing.rst: the timing ECO on the routed database, two runs.
- signoff_full.rst: the whole sign-off on the ECO'd layout.
- clean_signoff.rst: ``make signoff`` from an empty build folder.
- linker_gaps.rst: the linker changes for the ``gaps`` run.
- eco_fill_fixes.rst: the SRAM output load and the fill density.
- linker_layout.rst: layout and sign-off of the linker change.
- closure_layout.rst: the closure run, each class of miss fixed at its cause.
- production_test.rst: scan shift and memory BIST on the closure run's netlist.
- clean_build.rst: ``make signoff`` at one commit from an empty build folder,
  with the SRAM clock taps that our clock tree check passes.
- power_release.rst: the power release (release 1.2).
- data_loss_release.rst: the data-loss repairs of release 1.3, the route that
  stalled over the SRAMs, the ECO changes and the signed-off release layout.
- release_1_4.rst: the repairs of release 1.4 and the ``make signoff`` run of
  its layout, which failed ``rtl`` and the comparisons with release 1.3's
  views and chain map.

Problems seen
-------------

- The SRAM Liberty views give max_capacitance in farads with a pF unit, so
  repair_design stopped with "RSZ-0169 Max cap for driver ... A_DOUT[9] ...
  is unreasonably small 0.000pF". The flow reads run-time copies under
  build/sorter/views with 0.064 pF. Sign-off reads the kit's views and may
  need the pins under [[timing.macro_pin]].
- Yosys's own frontend rejects ``return`` in a function (run_linker.sv line
  98, "syntax error, unexpected TOK_ID"), so synthesis uses the slang frontend.
- place_macro moves a macro to align its pins with the tracks ("MPL-0002
  Could not align all pins"), which pushed an east macro 0.1 um out of the
  core. Macros are placed with -exact.
- define_pdn_grid -instances took tie cells named after the macros ("PDN-1050
  Ignoring non-fixed instance ... u_macro_785"), so the SRAM grid is defined
  by -cells.
- Heat maps and display controls are not available without the GUI
  ("GUI-0066 Heat map has not been populated"), so the pictures show cells,
  macros and signal wires only.
- The global placement without pads is skipped, because the pads are placed
  ("All pins are placed. Skipping global placement without IOs"), so a hook
  after it sees no cell locations. Scan stitching runs after the global
  placement with pads (POST_GLOBAL_PLACE_TCL).
- Sessions with both corners give ``valve_clk`` the slow corner's latency at
  the fast one. The flow's own logs therefore show the valve lanes at about
  -4.3 ns of hold and -2.3 ns of setup after the tree, which one corner a
  session does not show (valve_lanes.rst).
- insert_buffer puts a new cell in the module of the net's driver and names
  it under that path, so a hook that finds its cells by name must allow the
  path. The first tree run of 04:10 lost 33 of its 37 lane delay cells to
  repair that way.

Open items
----------

- The pad order along each side follows the index from west to east and from
  south to north. flow/pads.tsv does not say which way it counts.
- The event queue has no fence.
