Sign-off from a clean checkout
==============================

A fresh clone with an empty build folder ran the flow at 8 threads. It was
cloned at commit 1b6c82f and ran ``make route NUM_CORES=8`` from 14:55 to
17:42. It was then brought to commit 08b97c9 and ran ``make signoff
NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"``. Between the two commits no input
of synth to route changed, so those stages were up to date by their hashes
and the ECO, final and GDS stages, our own scripts and the sign-off command
ran. The synthesized netlist, the global route database and the routed
database came out byte for byte the same as those of the working build.

Stages
------

=============== ======= ==================================================
stage           minutes note
=============== ======= ==================================================
route           133.7   same 5_route.odb as the working build
eco             35.0    49 diodes in one antenna round, 0 router markers
final           4.3
gds             20.1
=============== ======= ==================================================

The ECO (the stage of commit 74cd670) resized 14 cells and added 4 buffers
for setup and 6 hold buffers, 2 clock pin buffers and a buffer at each of
the sg13g2_xor2_1 and sg13g2_nand3_1 that come in no larger size and at 8
SRAM outputs. Its session reads setup +0.073 ns and hold +0.017 ns at the
slow corner, +0.027 ns hold at typical and +0.024 ns at fast.

Own scripts
-----------

Every own script of ``make signoff`` passed on the final database and netlist,
and each bad case failed as it must. The TAP reset by TMS alone stays a
listed miss (``reset-x-tms``).

::

  PASSED: 1358 cycles shifted, 0 chains failed
  PASSED: BIST on the netlist, 8 macros pass in 5682 core cycles
  PASSED pin list: 0 checks failed
  IR PASS worst drop 15.0 mV, 1.25% of 1.20 V on VDD in dense, limit 2.00% at 1.25 x activity
  make signoff: reset-x-tms FAILED (listed in signoff/pending)

Sign-off
--------

============ ========== =====================================================
check        result     figure or first failure
============ ========== =====================================================
lock         n/a        no lock folder next to the clone
design       pass       14 of 14
size         pass       2 of 2
structure    pass       7 of 7
bench        open       16 of 17, ``gaps`` (listed)
coverage     open       cannot run while ``gaps`` fails (listed)
mutants      open       cannot run while ``gaps`` fails (listed)
gatesim      fail       22 of 24, ``gaps`` on both netlists (listed)
placement    pass       3 of 3
macros       pass       11 of 11
grid         pass       11 of 11
antenna      pass       1 of 1
routing      pass       5 of 5
crossings    pass       11 of 11
equiv        pass       6 of 6
rtl          pass       6 of 6
frozen       pass       3 of 3
parasitics   pass       3 of 3
slack        pass       57 of 57
corners      pass       15 of 15
clocks       pass       33 of 33
electrical   fail       25 of 28, two SRAM outputs over 64 fF at slow
constrained  pass       26 of 26
exceptions   pass       3 of 3
sdc          pass       31 of 31
power        pass       5 of 5
ir           pass       2 of 2
lvs          pass       23 of 23
drc          fail       3 of 5, Metal2 (9 windows) and Metal3 (3 windows) fill density
goals        pass       3 of 3
record       n/a        16 figures written to runs/signoff.csv
============ ========== =====================================================

::

  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
       u_core/u_view_b/u_ot/u_macro/A_DOUT[9] 67.89 fF (at most 64),
       u_core/u_view_b/u_ot/u_macro/A_DOUT[13] 65.35 fF (at most 64)

The slew misses and the TopMetal1 space of the earlier ECO layout
(runs/signoff_full.rst) are gone. The two SRAM outputs were under their
limit before the ECO's route and over it after, which the ECO stage does
not check again. DRC fails only on the fill density of Metal2 and
Metal3 in 800 um windows, as in runs/signoff_full.rst, and TM1.b is gone
with the TopMetal1 space. The run ended ``SIGNOFF FAIL sorter (not signed
off): 23 passed; failed: gatesim, drc, electrical; open: bench, coverage,
mutants`` in 80 minutes of sign-off. It read signoff/pending of commit
08b97c9, which did not yet list the gatesim, electrical and drc items; they
are listed since, with the figures above.
