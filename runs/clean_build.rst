Clean build
===========

The layout of record is built by ``make signoff NUM_CORES=8
SIGNOFF_ARGS="--record -j 8"`` in a fresh clone with an empty build folder,
at one commit, from synthesis through our own scripts and the hand-off
views to the sign-off command. It ran at commit e606b9b, which brought the
delay cell in front of an SRAM clock tap (below), and took 4 hours 3
minutes. All our scripts passed. The sign-off command failed ``rebuilt``
only, because the committed timing models were still those of the closure
layout and this layout moves some of their figures by more than 1%.
Commit d31fdf9 commits the three models that this run's ``make views``
wrote (``cmp`` finds them equal byte for byte) and removes the clock tree
row from signoff/pending. The same ``make signoff`` in a second fresh clone
with an empty build folder at d31fdf9 built the same layout, ran every own
script and the views, and its sign-off command ended SIGNOFF PASS. The
target exited 0 after 3 hours 55 minutes, part of it beside the first run.

Cause and fix
-------------

Our clock tree check failed one item on the closure layout (closure_layout.rst):
the SRAM clock of view B's object table led the registers around it by
0.887 ns at slow and 0.413 ns at fast, against upper edges of 0.90 and
0.41 ns. The tap step picks the tree net whose arrival brings the macro's
clock pins closest to 0.7 ns before those registers, and the tree nets near
that macro lie a stage apart. The best of them left the pins 0.17 ns early.

The tap step now measures a buffer and three delay cells between the chosen
tree net and the tap buffer where the pins are still over 0.05 ns early,
and keeps the cell that comes closest, or none (MACRO_CLOCK_DELAY_CELLS in
flow/config.mk). Both object tables took one:

::

    Macro clock tap: u_core/u_view_a/u_ot/u_macro with sg13g2_buf_1 in front of the tap, pin at 2.301 ns (error 0.037 ns)
    Macro clock tap: u_core/u_view_b/u_ot/u_macro with sg13g2_dlygate4sd1_1 in front of the tap, pin at 2.328 ns (error 0.047 ns)
    u_core/u_view_a/u_ot/u_macro     registers 166 at 2.963 ns, macro at 2.301 ns, advance 0.663 ns, tap clknet_leaf_11_core_clk (4 tried), delay sg13g2_buf_1
    u_core/u_view_b/u_ot/u_macro     registers 130 at 2.980 ns, macro at 2.328 ns, advance 0.653 ns, tap clknet_leaf_29_core_clk (4 tried), delay sg13g2_dlygate4sd1_1

The other six taps are unchanged. On the final database (``make
clock-tree``) the eight advances are 0.68 to 0.78 ns at slow, 0.45 to
0.50 ns at typical and 0.32 to 0.36 ns at fast, all inside their windows:

=========================== ========= ========= ========= ===========
SRAM clock pin              slow (ns) typ (ns)  fast (ns) closure run
=========================== ========= ========= ========= ===========
view A color table          0.751     0.478     0.335     0.749 slow
view A line buffer 0        0.691     0.447     0.316     0.692 slow
view A line buffer 1        0.699     0.449     0.315     0.701 slow
view A object table         0.778     0.503     0.361     0.886 slow
view B color table          0.706     0.455     0.320     0.705 slow
view B line buffer 0        0.690     0.453     0.326     0.700 slow
view B line buffer 1        0.705     0.462     0.332     0.704 slow
view B object table         0.681     0.451     0.334     0.887 slow
window                      0.50-0.90 0.33-0.59 0.23-0.41
=========================== ========= ========= ========= ===========

Flow
----

At 8 threads:

============ ======= ==================================================
stage        minutes note
============ ======= ==================================================
synth        1.4
floorplan    0.8
place        10.4
cts          8.3     1,255 hold buffers, two tap delay cells
grt          7.3     no overflow, 16.6% of the routing resource used
route        69.1    0 violations after 7 iterations, then two antenna
                     rounds (31 and 4 nets)
eco          21.4    one pass: 71 cells changed, 2,276 nets routed
                     again, two antenna rounds (5 and 1 nets)
final        3.4
gds          38.2    beside another run of the flow
============ ======= ==================================================

The second clean clone at d31fdf9 ran the same flow at 8 threads. Its
databases after placement, after the tree, after the detailed route and
after the ECO, and 6_final.odb, have the same SHA-1 as those of the run at
e606b9b, since no layout input changed and the flow repeats exactly at a
fixed thread count. Its SPEF differs only in the date line, and its sealed
GDS has the same size. Its views equal the committed ones byte for byte.

Estimates against sign-off
--------------------------

Read as in closure_layout.rst: the global route by ``make grt-report``, the
routed database before and after the ECO by the ECO itself, the last row by
sign-off. Misses are pins over their slew or capacitance limit, the outside
pins of the output pads aside.

=========================== ========= ========= ========= ===== ===== ================
point                       setup     hold      hold      slew  cap   run
                            slow (ns) slow (ns) fast (ns)
=========================== ========= ========= ========= ===== ===== ================
global route estimate       -0.181    +0.091    +0.022    1     0     this run
routed, before the ECO      -0.126    -0.093    -0.019    1     0     this run
after the ECO               +0.160    +0.114    +0.055    0     0     this run
sign-off                    +0.160    +0.114    +0.055    0     0     this run
global route estimate       -0.254    +0.091    +0.023    1     0     closure_layout.rst
routed, before the ECO      +0.014    -0.103    -0.011    1     0     closure_layout.rst
after the ECO               +0.152    +0.082    +0.055    0     0     closure_layout.rst
=========================== ========= ========= ========= ===== ===== ================

The slew miss before the ECO is the core side of the ``test_mode`` input
pad (1.21 ns against 1.20 ns), which the ECO buffers. Limits after the ECO's
route, from its check of the extracted database:

::

    ECO limits: slow  worst slew        u_core/u_view_a/u_lb1/din_q[35]$_DFF_P_/D 1.8923 of 2.5074, margin 24.5%
    ECO limits: slow  worst capacitance u_core/u_view_b/u_lb1/u_macro/A_DOUT[19] 0.0511 of 0.0640, margin 20.2%
    ECO limits: fast  worst slew        u_core/u_view_a/u_ot/u_macro/A_BIST_DIN[62] 0.1511 of 0.3800, margin 60.2%
    ECO limits: fast  worst capacitance u_core/u_view_b/u_lb1/u_macro/A_DOUT[19] 0.0411 of 0.0640, margin 35.8%
    ECO limits: typ   worst slew        u_core/u_view_a/u_ot/u_macro/A_BIST_DIN[62] 0.2412 of 0.4760, margin 49.3%
    ECO limits: typ   worst capacitance u_core/u_view_b/u_lb1/u_macro/A_DOUT[19] 0.0461 of 0.0640, margin 28.0%
    ECO limits after the route of pass 1: no pin over its limits

The worst paths of each mode and corner, timed one corner a session as
sign-off does (``make timing-report FLOW_VARIANT=base_eco``), are in
final_timing.txt, and the routed picture is routed.png (``make
layout-report``), both from this run. The worst setup endpoint at slow is the
SPI clock synchronizer's first stage at +0.505 ns, then the register file's
color-table write data at +0.534 ns.

Own scripts
-----------

========================= =====================================================
script                    result        
========================= =====================================================
check-floorplan           outline as frozen, 55.3% placed utilization
check-scan                8 chains of 1,124 to 1,125 flops (0.09%), 10
                          lockups, equal to the committed chain map
scan-shift                every chain shifts, 1,381 cycles
reset-x, reset-x-tms      pass
check-macro-inputs        1,088 macro input pins, each from a register
                          without reset
bist-netlist              8 of 8 macros pass in 5,682 cycles
pin-list, pin-list-file   80 pads, equal to the committed pin list
ir-drop                   20.2 mV (1.68%) on VSS, dense case, limit 2%
eco-limits                no pin over its slew, capacitance or fanout limit
clock-tree                62 of 62 items
========================= =====================================================

Every ``-bad`` target failed its bad case in the planted place, and
``clock-tree-bad`` failed the planted macro's advance at all three corners
and nothing else.

Sign-off
--------

``signoff run signoff/sorter.toml --record -j 8`` at e606b9b, inside
``make signoff`` (some of its lines):

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 172 s
    PASS  slack        57 of 57 items passed, 179 s
    PASS  clocks       33 of 33 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 548 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  lvs          23 of 23 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 3668 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL sorter (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

``rebuilt`` passed the LEF and failed each of the three timing models, for
example ``sorter_chip/cam_fval/timing/rise_constraint/values (-0.44949
against -0.59265)`` at slow. Every other check passed: lock, design, size,
bench (17 items), structure, placement, antenna, grid, crossings, equiv,
parasitics, corners, macros, constrained, exceptions, sdc, coverage
(98.61% of lines, 96.90% of branches), frozen, power, routing and rtl.
Slack is +0.160 ns for setup at slow and +0.055 ns for hold at fast (+0.114
ns at slow), the same in func and bist, and the worst hold paths are the
color table's data inputs of view B. Power at the workload is 72.5 mW (clock
network 41.4 mW), the IR drop 0.93% (11.1 mV), the routed utilization
60.3%. The run recorded its figures in runs/signoff.csv.

Sign-off at d31fdf9
-------------------

``signoff run signoff/sorter.toml --record -j 8`` inside ``make signoff``
at d31fdf9 (some of its lines):

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 130 s
    PASS  slack        57 of 57 items passed, 136 s
    PASS  clocks       33 of 33 items passed, 195 s
    PASS  gatesim      24 of 24 items passed, 479 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  lvs          23 of 23 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 3055 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sorter: 31 passed; not applicable: levels, faults, record

Our scripts gave the results of the table above, with no failing target.
The figures it recorded are those of the run at e606b9b, so
runs/signoff.csv is unchanged.

Release
-------

After d31fdf9 and the records of this run, ``signoff run
signoff/sorter.toml --release -j 6`` ran at commit 29745c4 in the same
clone, on this layout and the views that its ``make views`` wrote:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1326 s
    PASS  lvs          23 of 23 items passed, 1498 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sorter: 32 passed; not applicable: levels, faults

It took 25 minutes beside another run of the flow.

Not analysed: dynamic IR drop, decoupling and electromigration
(doc/integration.rst, Not analysed).
