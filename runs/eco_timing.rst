Timing ECO on the routed database
=================================

Sign-off reads the routed chip of 04:31 with 12% more wire capacitance at the
slow corner and 12% less at the fast one (``*C_UNIT 1.12 PF`` and ``0.88`` in
its SPEF files). With the flow's own extraction scaled the same way, an
OpenROAD session gives sign-off's figures to the picosecond, so the ECO stage
(flow/scripts/eco_timing.tcl, ``make final``) repairs against those numbers.

Before
------

=========== ========================== ===================
corner      setup                      hold
=========== ========================== ===================
slow        -0.948 ns, TNS -19.967     -0.048 ns
fast        +1.363 ns                  -0.049 ns
typical     +1.030 ns                  -0.022 ns
=========== ========================== ===================

The worst setup path runs from ``u_core/u_spi/addr[0]`` to the color table
write data in ``u_core/u_regs``, through a sg13g2_nand2_1 and a
sg13g2_nand3_1 that each drive 0.13 to 0.15 pF of routed wire.

First attempt
-------------

The first ECO run read the extracted SPEF and repaired with it. Nets that the
repair made had no parasitics at all, because none had been estimated, so
repair_design split the timestamp bus of the queue into sg13g2_buf_1 fanout
trees that looked free. After routing they drove up to 0.23 pF with 1 to 3 ns
of slew:

::

  ECO after   slow  setup WNS  -1.026 TNS -747.354, hold WNS   0.052
  709 u_core/u_queue/g_entry[].time_q[]    (of 1085 failing endpoints)

Fix
---

- Every net gets a global-route estimate first (with the same 1.12 and 0.88
  capacitance scaling per corner, set by set_layer_rc), and the extracted
  SPEF is then read over it. Unchanged nets keep their extracted values and
  every net that the repair touches gets an estimate from its global route.
- repair_design is dropped. Its fanout repair counts 8 as a hard limit on
  nets that sign-off's fanout check already passes. The few slew and
  capacitance misses get a stronger driver instead, and an SRAM output that
  drives too much wire gets a buffer next to its pin.
- The two clock pins with 195 ps of slew at the typical corner get a
  sg13g2_buf_8 next to them.

Result
------

The second run (70 minutes at 8 threads) made 19 resizes and 8 SRAM output
buffers for the limits, 2 clock pin buffers, 14 resizes and 4 buffers for
setup and 6 hold buffers. 87 cells changed and 2,319 nets were routed again
(every net on an SRAM or pad pin among them, because the router reads some
of their old wires back as diagonal, DRT-1010). The detailed route reached 0
markers, and two antenna rounds (22, then 16 diodes) left 0 antenna
violations.

=========== ========================== ========================
corner      setup before, after        hold before, after
=========== ========================== ========================
slow        -0.948 ns, +0.072 ns       -0.048 ns, +0.017 ns
fast        +1.363 ns, +1.365 ns       -0.049 ns, +0.024 ns
typical     +1.030 ns, +1.034 ns       -0.022 ns, +0.027 ns
=========== ========================== ========================

The figures are func mode from the ECO session itself, with both scaled
SPEF files of the ECO'd database (``ECO after`` lines of eco.log).

Still open after the second run
-------------------------------

Six pins of two nets stay over the 2.51 ns slew limit at the slow corner
(2.69 and 2.58 ns). Their drivers, a sg13g2_xor2_1 in the view B linker and
a sg13g2_nand3_1, come in no larger size, and the second run left them alone.
The stage now gives such a driver a buffer next to its pin.
