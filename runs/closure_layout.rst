Closure layout
==============

One layout run from an empty build folder takes up the fixes of this round,
each at its cause. ``make layout NUM_CORES=8`` ran in a clean clone at commit
889ca0a from synthesis to the detailed route, and the ECO and later stages
ran with the ECO script of commit 144525d, pulled in before that stage
started (no earlier stage reads it). ``make signoff NUM_CORES=8`` ran our
scripts at commit c402672, and the sign-off command
(``signoff run signoff/sorter.toml --record -j 8``) ran at 423da8e, after
the views fix below. A first pass to global route at 6 threads, started by
a report target that ran the flow's stages, was discarded, and that target
now starts no stage.

Causes and fixes
----------------

- Capacitance. ``line_time`` left the pixel splitter from one mux per bit to
  the run encoders of both views, about 1.5 mm apart, and one of those muxes
  read 348.2 fF against 300 fF after the ECO's route. The splitter now sends
  only the strobe ``line_start``, and each view registers the timestamp
  beside its own encoder (rtl/view_pipe.sv). The ECO now holds the extracted
  database to the limits after its own route, with a second pass on a miss
  and a stop after that (flow/scripts/eco_limits.tcl, ``make eco-limits``).
  Its repair before the route works to 85% of each limit.
- Estimates. From placement on, the flow's wire estimates carry sign-off's
  capacitance scaling per corner, 1.12 at slow and 0.88 at fast
  (flow/scripts/layer_rc.tcl), and repair_design works with 20% margins on
  slew and capacitance (CAP_MARGIN, SLEW_MARGIN).
- Register-file paths. The worst routed path ran from the SPI address
  through the register file's write decode to the color-table write data
  flops, which sat by the tables at the north and south edges. Each
  classifier now takes a table write into a register of its own beside its
  table, so the decode stays by the register file and the data crosses the
  die in a cycle of its own.
- Hold. HOLD_SLACK_MARGIN went from 0.03 to 0.08 ns and ECO_HOLD_MARGIN from
  0.04 to 0.08 ns. The tree step added 1,209 hold buffers, against 659 before.
- TAP reset by TMS. A four-bit shift register of TMS high runs forces
  Test-Logic-Reset at the fifth rising TCK edge with TMS high, which the
  state table gives anyway for every known state. ``jtag_tdo`` is then known
  in three-valued simulation without ``jtag_trst_n`` (``make reset-x-tms``).

Timing-driven global placement
------------------------------

A comparison run with GPL_TIMING_DRIVEN = 1, at commit 62441d6 and 8
threads, stopped in the scan stitching after global placement:

::

    [INFO GPL-1013] Total timing-driven delta area: 155241.46 (+12.81%)
    [ERROR FLW-0827] No scan output mux drives valve_data[0].

The timing-driven mode buffers nets while it places, and the stitching then
finds a buffer between a scan output mux and its port. The setting stays 0,
with that reason in flow/config.mk.

Flow
----

============ ======= ==================================================
stage        minutes note
============ ======= ==================================================
synth        1.2
floorplan    0.8
place        8.1     worst slack -0.03 ns after setup repair
cts          6.7     1,209 hold buffers (659 before)
grt          6.8     no overflow, 16.5% of the routing resource used
route        87.3    0 violations after 24 iterations, then four antenna
                     rounds (71, 8, 7, 3 nets)
eco          16.8    one pass: 71 cells changed, 2,272 nets routed again
final        3.1
gds          28.9    our top-up fill 25 minutes
============ ======= ==================================================

The detailed route needed more iterations than the run of
linker_layout.rst (24 against 7), with its last markers around the pairing
unit near the core's centre, and four antenna rounds where that run needed
none.

Estimates against sign-off
--------------------------

The global route is read by ``make grt-report`` in the ECO's own session
(both scaled corners, the flow's SDC with ``scan_en`` free, the valve ports
set aside as in the ECO), the routed database before and after the ECO by
the ECO itself with the extracted SPEF scaled per corner, and the last row
by sign-off. Misses are pins over their slew or capacitance limit, the
outside pins of the output pads aside.

=========================== ========= ========= ========= ===== ===== =========
point                       setup     hold      hold      slew  cap   run
                            slow (ns) slow (ns) fast (ns)
=========================== ========= ========= ========= ===== ===== =========
global route estimate       -0.254    +0.091    +0.023    1     0     this run
routed, before the ECO      +0.014    -0.103    -0.011    1     0     this run
after the ECO               +0.152    +0.082    +0.055    0     0     this run
sign-off                    +0.152    +0.082    +0.055    0     0     this run
routed, before the ECO      -1.304    -0.125    -0.006    12    18    linker_layout.rst
after the ECO               +0.111    -0.922    -0.270                linker_layout.rst
sign-off                    +0.115    +0.007              0     1     linker_layout.rst
=========================== ========= ========= ========= ===== ===== =========

The ECO now only touches up the routed database: 71 cells changed against
147, and setup before it is within 0.02 ns of the margin-free closure where
it was 1.3 ns short. The hold miss of -0.922 ns in the earlier run was the
scan input ``cam_d[5]`` with ``scan_en`` free, a path that no sign-off mode
has. In this run it is met in the ECO's session too.

Limits after the ECO's route, from its check of the extracted database
(``make eco-limits`` reads the same on the final database):

::

    ECO limits: slow  worst slew        u_core/u_view_a/u_lb1/din_q[35]$_DFF_P_/D 1.8996 of 2.5074, margin 24.2%
    ECO limits: slow  worst capacitance u_core/u_regs/ct_wr_data[46]$_DFFE_PN0P_/Q 0.2535 of 0.3000, margin 15.5%
    ECO limits: fast  worst slew        u_core/u_view_a/u_ot/u_macro/A_BIST_DIN[62] 0.1534 of 0.3800, margin 59.6%
    ECO limits: fast  worst capacitance u_core/u_regs/ct_wr_data[46]$_DFFE_PN0P_/Q 0.2033 of 0.3000, margin 32.2%
    ECO limits: typ   worst slew        u_core/u_view_b/u_lb1/u_macro/A_ADDR[0] 0.2486 of 0.4760, margin 47.8%
    ECO limits: typ   worst capacitance u_core/u_regs/ct_wr_data[46]$_DFFE_PN0P_/Q 0.2284 of 0.3000, margin 23.9%
    ECO limits after the route of pass 1: no pin over its limits

The second pass was not needed in this run. It was run on the routed
database of linker_layout.rst, with that run's one miss
(``u_core/u_split/_155_/X``) given as the first pass's miss, and ended with
no pin over its limits. A first version of the second pass that started
from the first pass's own database stopped in the resizer (EST-0104), which
is why the second pass starts from the routed database again.
``make eco-limits-bad`` scales one net of the final SPEF by eight and must
find that driver as the one capacitance miss.

The values that the splitter still hands to both views (the pixel word,
kind and x position) and the register file's table write data, which goes
to both write registers, are left to repair with the margins above. Every
net, theirs included, is at most 84.5% of its capacitance limit at slow
after the ECO, the worst being ``ct_wr_data[46]``.

Own scripts
-----------

``make signoff NUM_CORES=8`` ran our scripts on the final database and
netlist at commit c402672:

=========================== ===================================================
script                      result
=========================== ===================================================
check-floorplan             outline as frozen
check-scan                  8 chains of 1,124 to 1,125 flops (0.09%), 10
                            lockups, equal to the committed chain map
scan-shift                  every chain shifts, 1,381 cycles
                            (production_test.rst)
reset-x, reset-x-tms        pass, with ``jtag_trst_n`` and with a TMS reset
check-macro-inputs          1,088 macro input pins, each from a register
                            without reset
bist-netlist                8 of 8 macros pass in 5,682 cycles
pin-list                    80 pads, equal to the committed pin list
ir-drop                     18.9 mV (1.58%) on VDD, dense case, limit 2%
eco-limits                  no pin over its slew, capacitance or fanout limit
clock-tree                  61 of 62 items, one miss (below)
=========================== ===================================================

Every ``-bad`` target failed its bad case in exactly the planted place. The
first ``make signoff`` of this layout, at commit 8403a0e, found two of our
own scripts at fault, not the layout. The IR drop bench stopped at the first
SRAM protocol message of its shift case, which it is meant to count
(Verilator's error limit), so ``ir-drop`` and ``ir-drop-bad`` failed, and
``clock-tree-bad`` counted the layout's own clock tree miss as a failure of
the planted case. Both were fixed at c402672, and the table is that of the
second ``make signoff``. Both runs were stopped during sign-off's DRC, after
its ``rebuilt`` check had failed (below).

The clock tree miss: ``u_core/u_view_b/u_ot/u_macro`` is clocked 0.887 ns
before the registers around it at slow, 0.575 ns at typical and 0.413 ns at
fast, against upper edges of 0.90, 0.59 and 0.41 ns (doc/spec.rst, Clock
tree). Its tap, the best of the four that the tap step tried, sits about two
tree stages early. A larger advance takes only from the macro input setup,
which has several nanoseconds to spare, and sign-off's slack check passes,
so the miss stands in signoff/pending as our own row.

The views of ``make views`` did not equal the committed ones in either run,
since write_timing_model lists the timing groups of a pin in another order
from run to run (``rebuilt``: 52 to 72 entries differ in the typical or fast
model, at 8 threads against 4 and again at 1 thread against 8). The models
now get their timing groups sorted (flow/scripts/lib_order.py, commit
1bba836), and builds at 1, 4 and 8 threads are then equal. ``make views``
and then the sign-off command ran again at 423da8e, which differs from
c402672 only in that script, the views target and the committed views, so
our scripts were not run again.

Sign-off
--------

``signoff run signoff/sorter.toml --record -j 8`` at commit 423da8e, with
the lock compared (some of its lines):

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 167 s
    PASS  slack        57 of 57 items passed, 172 s
    PASS  clocks       33 of 33 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  power        5 of 5 items passed, 556 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  lvs          23 of 23 items passed, 1345 s
    PASS  drc          3 of 3 items passed, 3843 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sorter: 31 passed; not applicable: levels, faults, record

Every other check passes too: lock, design, size, bench (17 items),
structure, placement, antenna, grid, crossings, equiv, parasitics, corners,
constrained, exceptions, sdc, coverage (98.61% of lines, 96.90% of
branches), frozen, macros, routing, mutants (29 of 30 and 19 of 20) and rtl.
The run took 70 minutes, DRC alone 64. Its figures are in runs/signoff.csv:
setup +0.152 ns and hold +0.055 ns (fast; +0.082 ns at slow), 72.4 mW at the
workload (clock network 41.4 mW), an IR drop of 0.92% (11.1 mV), 52,255
synthesized cells and a routed utilization of 60.3%.

``signoff run signoff/sorter.toml --release -j 8`` followed at commit
570ba45 (documents and runs/signoff.csv changed since 423da8e), in the same
clone:

::

    PASS  drc          3 of 3 items passed, 1533 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sorter: 32 passed; not applicable: levels, faults

At commit 6983d41 the whole ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--release
-j 8"`` ran once more in that clone. Every layout stage was up to date by the
content of its inputs, our scripts gave the results of the table above
(the clock tree item the only miss, so the target exits 2), and the command
ended ``SIGNOFF PASS sorter: 32 passed; not applicable: levels, faults``.

A release leaves the kit's extra DRC rules out at over 10,000 cells, which
the run at 423da8e checked and passed. Not analysed in either run: dynamic
IR drop, decoupling and electromigration (doc/integration.rst, Not
analysed).
