Sign-off of the ECO layout
==========================

``signoff run signoff/sorter.toml -j 6 --record`` ran at 16:42 on the
layout of 16:09 (runs/eco_timing.rst), with the configuration of commit
62130db. The log is build/signoff_full.log and the reports are under
build/signoff/sorter. It is the first run of every check on one layout.

============ ========== =====================================================
check        result     figure or first failure
============ ========== =====================================================
lock         pass       2 of 2
design       pass       14 of 14
size         pass       2 of 2
structure    fail       10 scan lockup latches not listed (listed since)
bench        open       16 of 17, ``gaps`` (listed)
coverage     open       cannot run while ``gaps`` fails (listed)
mutants      open       cannot run while ``gaps`` fails (listed)
gatesim      fail       22 of 24, ``gaps`` on both netlists
placement    pass       3 of 3
macros       pass       11 of 11
grid         pass       11 of 11
antenna      pass       1 of 1
routing      fail       4 of 5, one TopMetal1 spacing
crossings    pass       11 of 11
equiv        pass       6 of 6, with scan_en = 0 and test_mode = 0
rtl          pass       6 of 6
frozen       pass       3 of 3, logic, pins and outline against 5_route.odb
parasitics   pass       3 of 3
slack        pass       57 of 57
corners      pass       15 of 15
clocks       pass       33 of 33
electrical   fail       22 of 28, 6 slew and 2 capacitance pins at slow
constrained  pass       26 of 26
exceptions   pass       3 of 3
sdc          pass       31 of 31
power        pass       5 of 5
ir           pass       2 of 2
lvs          pass       23 of 23
drc          fail       3 of 6, fill density of Metal2 and Metal3, TM1.b
============ ========== =====================================================

Electrical
----------

::

  fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core/u_pairing/_15424_/A
       2.691 ns (at most 2.507), u_core/u_pairing/_15426_/B 2.691 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
       u_core/u_view_b/u_linker/cf_t_first[12]$_DFFE_PP_/Q 306 fF (at most 300),
       u_core/u_view_b/u_ot/u_macro/A_DOUT[9] 67.89 fF (at most 64)

The same pins fail in bist and shift. The slew pins are the loads of a
sg13g2_xor2_1 and a sg13g2_nand3_1, which come in no larger size, so the ECO
left them. The two capacitance pins were under their limits before the ECO's
route and over them after it. The ECO stage now buffers a driver that has no
larger size, but it has not run again on this layout.

Routing
-------

::

  fail rules/Metal_Spacing/TopMetal1: 1 in routing/violations.txt:
       u_core/u_view_a/u_ct/din_q[41] and u_core/u_view_a/u_ct/din_q[43] at 923.230 1393.140 um

Both nets were routed again by the ECO, because they end on an SRAM pin.
The router's own check counted 0 markers after the ECO.

DRC
---

::

  fail rule/M2Fil.h: 9 of 'Min. Metal2 and Metal2:filler coverage ratio for any
       800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00) ...
  fail rule/M3Fil.h: 3 of '... Metal3 ... 25.00' at (1600.00, 800.00) ...
  fail rule/TM1.b: 1 of 'Min. TopMetal1 space or notch: 1.64 um.' at (923.23, 1393.14)

The seal ring keep-out of the front-end fill removed the AFil.c1 and GFil.d
markers of the earlier GDS, and the metal top-up fill (flow/scripts/seal_fill.py)
raised Metal2 from 34.5% to 37.2% of the die, which passes M2.j, and cleared
the Metal4 and Metal5 windows. A map of Metal2 in 200 um tiles of the sealed
GDS shows about 17% over the standard cells, drawn and fill together, and
55% along the pad ring. Between the wires and the via pads of Metal2 there
is rarely the 1.84 um that a 1 um fill square needs with 0.42 um on each
side, so the windows over the core cannot reach 25% by fill. The router was
told to use 35% of Metal2 (layer adjustment 0.65) and half of Metal3.

Other results
-------------

- goals: 3 of 3 (pixel rate 50 Mpixel/s, latency 4 cycles, BIST 6,069 cycles).
- record: 16 figures written to runs/signoff.csv, among them power 71.0 mW,
  setup slack +0.072 ns, hold slack +0.017 ns and 3,773,000 um of wire.
- Our own scripts on the same layout (``make check-floorplan own-checks
  bist-netlist pin-list ir-drop`` and their bad cases) all passed; the IR drop
  check gave 1.25% on VDD in the dense-object case.
