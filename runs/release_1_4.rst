Release 1.4
===========

Release 1.4 mends two faults of release 1.3 that lost data or broke a macro
rule. Both have testbench phases that fail on the release 1.3 RTL and pass
on the new one.

Bursts of slow view B closes
----------------------------

The linker's walk of a line passes each run of the line before and waits at
the one-deep close register when the pass closes an object. The next line
can write a line buffer entry every 9.4 core cycles, so the specification's
read-ahead bound needs a close of each view at most every 18.7 cycles. In
release 1.3 the sighting store was read in rows of four slots (8 rows at
depth 32, 13 at depth 52). A view B close that matched a sighting in every
row ran the match sweep over every row and the retire sweep over every
matched row, and took the pairing unit 19 cycles at depth 32 and 29 at
depth 52. With the view A closes in between and the hand-over, the linker
saw 22 and 32 cycles. A long burst of such closes late in a full line let
the walk fall behind, and the next full line lost runs.

The store is now read in four rows of ``QUEUE_DEPTH``/4 slots at every
depth (8 lanes at depth 32, 13 at depth 52), so both sweeps take 4 rows
each. The best of each row is registered before it meets the running best,
which keeps the wider lane tree off the critical path for one cycle a
sweep. A close that matches in every row now holds the store for 12
cycles. At depth 32 the unit grew from 9,548 to about 11,200 cells after
synthesis, and a trial placement at 4 threads met setup at slow with
+0.23 ns on the pairing lanes, where the first version without the row
register missed by 0.42 ns.

================================== ====================== ======================
run                                release 1.3 RTL        release 1.4 RTL
================================== ====================== ======================
``gaps`` phase 5, depth 32         ``RUNS_DROPPED_B`` 2,  pass
                                   ``OBJECTS_B`` 316 for
                                   318
``depth52`` phase 2, depth 52      ``RUNS_DROPPED_B`` 90, pass
(``make bench-depth``)             ``OBJECTS_B`` 679 for
                                   769
================================== ====================== ======================

The depth 32 phase fails by only two runs on the old RTL. At that depth the
pairing unit takes two view A closes for each view B close, so view A
refills the store for only part of a burst, and the phase is the strongest
input found at that depth.

BIST requests during a frame
----------------------------

The BIST sequencer accepted a request when sorting was off, ``READY`` was 1
and no line or unit was busy. Objects that wait for the next line and a
frame that is still open were not seen. After ``CONTROL`` was written 0
between two lines of a frame, a request was accepted, the next line was
discarded, and its end of line reached both linkers as an empty line. The
linkers then passed the open objects over macros that the BIST held. The
core now refuses the request while the splitter holds a frame open (from
its first line taken with sorting on until its end) or while either linker
has an object record in use, and the objects close and count as usual.

================================== ====================== ======================
run                                release 1.3 RTL        release 1.4 RTL
================================== ====================== ======================
``bist`` phase 8, request between  accepted, linker       refused alone,
lines 3 and 4                      assertion in           ``OBJECTS_A`` and
                                   ``u_view_a``           ``_B`` 20
``bist`` phase 9, request during   accepted               refused alone, 276
the closes at the frame end                               objects a view
``depth52`` phases 3 to 5          linker assertion       pass
================================== ====================== ======================

With the linker assertions switched off, phase 8 on the old RTL ended with
the run done and ``OBJECTS_A`` at 0.

Both changes are seen at the pins only as a refused request where the old
core accepted one, and as runs kept where the old core dropped them.

Layout and sign-off
-------------------

The RTL at c7a3ef3 was laid out by one ``make signoff NUM_CORES=12
SIGNOFF_ARGS="--record -j 12"`` in a fresh clone with an empty build folder,
which ran the layout, our own scripts beside the hand-off views and the
sign-off command, and then the grid check. The stages took 2.0 min
(synthesis), 0.9 (floorplan), 12.1 (placement), 16.6 (clock tree), 15.1
(global route), 50.1 (detailed route, no violation left), 34.1 (ECO), 5.6
(final) and 55.7 (GDS), about 3 hours 13 minutes. Placement and the clock
tree shared the machine with a CI run of the same commit.

The ECO found setup +0.287 ns at slow and hold +0.038 ns at fast after its
limit rounds, with 85 cells changed. The final database holds 60,394 placed
standard cells and 30,994 decap cells, and fills 54.7% of the core when
placed and 69.1% routed (cells and macros).

==================================== ==========================================
item                                 result at c7a3ef3
==================================== ==========================================
command                              ``SIGNOFF FAIL sorter: 29 passed; failed:
                                     rtl, rebuilt; not applicable: levels,
                                     faults, record``
setup, hold (57 of 57)               +0.273 ns at slow, +0.016 ns at slow and
                                     +0.032 ns at fast
power at the workload                35.31 mW (release 1.3: 34.26 mW)
sign-off IR drop                     0.39% (4.7 mV)
DRC, LVS                             pass 3 of 3 (5,084 s), pass 23 of 23
``equiv``, ``gatesim``               pass 6 of 6, pass 24 of 24
``rtl``                              fail: 298 of 9,073 registers reported as
                                     differing, 9 undecided
``rebuilt``                          fail: the Liberty models of release 1.3
                                     were committed (118 to 134 entries
                                     differ); the LEF was equal
own scripts                          ``own-checks`` failed at ``check-scan``
                                     on release 1.3's chain map; every other
                                     own script passed
``make own-checks`` again, with the  pass: 8 chains of 1,138 to 1,139 flops,
chain map of this layout             11 lockups, shift in 1,395 cycles,
                                     reset-x, macro-reset (88 registers)
own IR drop, grid, clock tree        1.13% (13.6 mV); smallest margin 64.0% on
                                     Metal1; 62 of 62
==================================== ==========================================

The ``rtl`` check failed in the same way when it ran again alone on this
layout (``--only rtl``, 484 s). Its report lists the camera FIFO's words,
pointers and synchronizers and the classifiers' stage registers as
unmatched or differing, registers that this release did not change, and
leaves pairing's ``result_rejects`` undecided. We ran the same check on
placed databases of three trial layouts (placement at 2 and 4 threads,
with a scratch copy of the configuration pointing at ``3_place.odb``):

==================================================== ============
RTL                                                  ``rtl``
==================================================== ============
release 1.3 (ebed7cc)                                pass
c7a3ef3 with release 1.3's rtl/pairing.sv            pass
c7a3ef3                                              fail, the same
                                                     298 registers
c7a3ef3 with the reject sum registered in two halves pass
==================================================== ============

The new pairing unit therefore sets the failure off, most likely through
its reject sum over 8 lanes, which the check leaves undecided. Why the
check then reports the FIFO and the classifiers was not found. The
netlist simulation of the bench passes on the final netlist.

The sum of the retired sightings' rejects was one adder over the 8 lanes of
a row and the running sum. It is now summed in two halves of the lanes,
each registered, before it joins the running sum, which moves the close's
decision by one cycle and leaves the store's 12 cycles as they were. The
bench passes with it, and the ``rtl`` check passes on a placed database.

The views and the chain map of that layout were committed after the run
(c367553). They belong to the RTL of c7a3ef3.

Layout of the final RTL
-----------------------

The RTL of bde6883 was laid out at 12 threads in a clone, one stage at a
time: synthesis to the clock tree at 90ced73, the rest at 6bdd2b1 and later
commits that change no input of the earlier stages, so each stage was reused
from its content stamp. Synthesis took 1.7 min, the floorplan 0.8, placement
10.3, the clock tree 14.7, global route 40.9, the detailed route 48.4 (no
violation), the ECO 17.5, final 4.2 and the GDS 37.6, on a machine that ran
other jobs beside it. The global route's repair took 34 min. Its log reports
688 hold buffers, and 3 at c7a3ef3, but the stage added 310 cells named
``hold*`` to the database (970 after the tree, 1,280 after the global route),
and 371 at c7a3ef3 (962 and 1,333), whose log count fell back four times
during the repair.

The first ECO ended with hold below zero at one SRAM::

  ECO held    fast  setup WNS   1.303 TNS    0.000, hold WNS   0.063 TNS   0.000
  ECO after   fast  setup WNS   1.302 TNS    0.000, hold WNS  -0.010 TNS  -0.010
  ECO after   typ   setup WNS   0.941 TNS    0.000, hold WNS  -0.001 TNS  -0.001

Every one of the 27 endpoints under 0.06 ns at fast was a pin of
``u_view_a/u_ct/u_macro``, with ``A_DIN[30]`` the worst. The ECO's tap step
had given that macro a ``sg13g2_dlygate4sd2_1`` tap for a fast advance of
0.276 ns, computed on the routed net of the old ``sg13g2_buf_4`` tap (4.9 fF).
The ECO's route rebuilds every net on a macro, and the new tap net ran beside
``A_ADDR[0]`` with 11.0 fF, which slowed the tap by 0.074 ns at fast. The
same routed database, timed with the tap cell swapped in a scratch session,
gave the pins of that macro:

======================== ============= ============= ================
tap cell                 macro pins,   design, hold  design, setup
                         hold at fast  at fast       at slow
======================== ============= ============= ================
``sg13g2_dlygate4sd2_1`` -0.010 ns     -0.010 ns     +0.150 ns
``sg13g2_dlygate4sd1_1`` +0.033 ns     +0.033 ns     +0.150 ns
``sg13g2_buf_1``         +0.077 ns     +0.060 ns     +0.150 ns
======================== ============= ============= ================

The ECO now resizes, after its route, the tap of a macro whose pins hold
less than 0.02 ns (``ECO_TAP_HOLD_MARGIN``, 00bd7be). It takes the cell of
MACRO_CLOCK_ECO_CELLS of the same size that gives those pins the most hold
without a setup loss, and only when the cell's Metal1 pins hold every Metal1
point and Via1 of the route on the tap, so the wires stay. Of the four cells
only ``sg13g2_dlygate4sd1_1`` has the size of ``sg13g2_dlygate4sd2_1``. The
pin test returned false for the route points shifted 0.3 um to the left. The
rerun of the ECO reproduced the first one to the picosecond and then took
that cell::

  ECO tap after the route: macro_clock_tap_0 (sg13g2_dlygate4sd2_1) hold -0.010 ns, setup 1.578 ns at the macro pins
    sg13g2_dlygate4sd1_1: hold 0.033 ns, setup 1.664 ns
  ECO taps    slow  setup WNS   0.150 TNS    0.000, hold WNS   0.052 TNS   0.000
  ECO taps    fast  setup WNS   1.302 TNS    0.000, hold WNS   0.033 TNS   0.000
  ECO taps    typ   setup WNS   0.941 TNS    0.000, hold WNS   0.057 TNS   0.000

Spacing between the route and the new cell's shapes is left to DRC, which
passed.

Sign-off
--------

The views and the chain map of this layout were committed (33373e4), and
``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` ran at that
commit in the same clone. Every stage was up to date by its content stamp,
so the run went on to the views, the sign-off command (58 min, DRC 3,424 s,
LVS 1,295 s, ``rtl`` 755 s) beside our own scripts, and the grid check. It
ended::

  SIGNOFF PASS sorter: 31 passed; not applicable: levels, faults, record
  make signoff: every own script passed

Unlike the run at c7a3ef3, this one did not start from an empty build
folder. Its stages are the same commands at the same thread count, run by
earlier make invocations in that clone, the synthesis to clock tree stages
at 90ced73. It rebuilt no level, so it does not sign release 1.4 off.

==================================== ====================== ======================
item                                 c7a3ef3                bde6883 and 00bd7be
==================================== ====================== ======================
command                              SIGNOFF FAIL, 29       SIGNOFF PASS, 31
                                     passed                 passed
``rtl``                              fail (298 registers)   pass, 6 of 6
``rebuilt``                          fail (release 1.3's    pass, 4 of 4
                                     models)
setup at slow                        +0.273 ns              +0.150 ns
hold, slow and fast                  +0.016, +0.032 ns      +0.052, +0.033 ns
power at the workload                35.31 mW               35.27 mW
sign-off IR drop                     0.39%                  0.40% (4.7 mV)
DRC, LVS                             pass, pass             pass 3 of 3, pass 23
                                                            of 23
placed standard cells, decap cells   60,394, 30,994         60,849, 30,951
utilization placed, routed           54.7%, 69.1%           54.8%, 69.2%
own scripts                          ``check-scan`` failed  every one passed
scan chains                          1,138 to 1,139 flops   1,141 to 1,142 flops,
                                                            8 lockups, shift 1,398
                                                            cycles
own IR drop (dense objects)          1.13%                  1.22% (14.6 mV)
BIST on the final netlist            5,682 cycles           5,682 cycles
clock tree, own                      62 of 62               62 of 62, ``clk`` skew
                                                            1.414 ns of 1.45
ECO limit margins at slow            16.7% cap., 20.6% slew 10.0% cap., 18.3% slew
grid current density, own            64.0% margin           64.3% margin
==================================== ====================== ======================

The worst setup path runs into ``u_view_b/u_linker/p_head[4]`` (+0.150 ns),
and the least hold is at the fast corner, in func and bist mode, at the pins
of ``u_view_a/u_ct/u_macro`` (+0.033 ns). In that macro's new tap its fast
advance is 0.335 ns and ``u_view_a/u_lb0`` sits at the window's floor of
0.230 ns. The bench runs took 60 s together, over the 40 s that the tool
asks for.

After the figures were committed (4e69cbc), ``signoff run
signoff/sorter.toml --release -j 12`` ran on the same layout in 19 minutes
and ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sorter: 32 passed; not applicable: levels, faults

It left the kit's extra DRC rules out, as a release does at over 10,000
cells. The ``make signoff`` run had checked them.

Sign-off from an empty build folder
-----------------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` ran at f60a720,
whose layout inputs are those of the stage run, in a fresh clone whose build
folder was empty. Every stage ran:

============ ======== ============ ======== ============ ========
stage        minutes  stage        minutes  stage        minutes
============ ======== ============ ======== ============ ========
synthesis    0.9      clock tree   8.9      ECO          18.1
floorplan    0.5      global route 18.0     final        3.7
placement    6.4      route        35.7     GDS          38.1
============ ======== ============ ======== ============ ========

The views took 2 minutes, the command 62 (DRC 3,715 s, LVS 1,344 s, ``rtl``
846 s) with our own scripts beside it, and the grid check 1; the whole run
took 3 hours 15 minutes. It ended::

  SIGNOFF PASS sorter: 31 passed; not applicable: levels, faults, record
  make signoff: every own script passed

and the grid check passed at a margin of 64.3%. The synthesized netlist
and the databases of the floorplan, placement and clock tree are equal byte
for byte to those of the stage run, as are the final netlist, DEF and SDC.
The final SPEF differs in its date line alone. The global route's database
is not byte-equal, and its log is equal apart from run times and paths.
The ECO ended as in the stage run::

  ECO taps    slow  setup WNS   0.150 TNS    0.000, hold WNS   0.052 TNS   0.000
  ECO taps    fast  setup WNS   1.302 TNS    0.000, hold WNS   0.033 TNS   0.000
  ECO taps    typ   setup WNS   0.941 TNS    0.000, hold WNS   0.057 TNS   0.000

The four views that ``rebuilt`` compares came out equal byte for byte to
the committed ones, ``--record`` wrote runs/signoff.csv unchanged, and the
own scripts gave the figures of the table above: 8 chains of 1,141 to 1,142
flops with 8 lockups, shift in 1,398 cycles, BIST on the netlist in 5,682
cycles, own IR drop 1.22%. The bench runs took 68 s together. This run signs
release 1.4 off. ``make timing-report layout-report NUM_CORES=12`` in the
same clone afterwards wrote runs/final_timing.txt and runs/routed.png equal
to the committed ones.

``signoff run signoff/sorter.toml --release -j 11`` ran at 9929c2a, which
names this run in the documents, on the same clone's layout, in 22 minutes
and ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sorter: 32 passed; not applicable: levels, faults
