Layout and sign-off of the linker change
========================================

``make layout`` and then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
ran in a clean clone with an empty build folder. Synthesis to the ECO ran
at commit d4930cd (the RTL of both linker changes), the GDS at 716ba41 (the
fill of eco_fill_fixes.rst), and the sign-off at 04c0128. No input of an
earlier stage changed between those commits. The outline is the frozen one,
now set in flow/config.mk.

Flow
----

============ ======= ==================================================
stage        minutes note
============ ======= ==================================================
synth        2
floorplan    1
place        10
cts          7
grt          7
route        57      0 violations and 0 antenna nets after the first
                     route, so no antenna round (125 minutes before)
eco          29      10 SRAM outputs over 51 fF, 13 buffers and 17
                     resized drivers for limits in all, 147 cells
                     changed, 2,410 nets routed again
final        4
gds          42      our top-up fill 37 minutes
============ ======= ==================================================

The ECO's own report, at the three corners with both scaled SPEF files:

::

    ECO before  slow  setup WNS  -1.304 TNS  -35.282, hold WNS  -0.125 TNS  -0.412
    ECO after   slow  setup WNS   0.115 TNS    0.000, hold WNS  -0.608 TNS  -0.608

The one hold miss is a path that only the flow's constraints hold: the scan
input ``cam_d[5]`` into the first flop of its chain, timed against ``clk``
with ``scan_en`` free (SCAN_EN_FREE). Setup repair shortened it to meet the
8.51 ns camera crossing bound, which that mode also applies. Sign-off's func
and bist modes cut hold on the camera crossing and hold ``scan_en`` at 0,
and its shift mode gives the input 8 ns after the clock edge, so none of
them sees the path. Each corner's session of ``make views`` (func mode)
reads setup +0.115 ns and hold +0.007 ns at slow.

Sign-off
--------

::

    FAIL  electrical   13 of 28 items passed, 126 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_split/_155_/X 348.2 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core_jtag_tck/X 16 (at most 8)
    PASS  lvs          23 of 23 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 3699 s
    SIGNOFF FAIL sorter (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Every other check passes: lock, design, bench (12 runs), gatesim (24 of 24,
both netlists), coverage, mutants, size, equiv, rtl, structure, crossings,
frozen, placement, macros, grid, routing, antenna, power, ir, DRC with the
fill density, LVS, corners, parasitics, slack (57 of 57), clocks, sdc,
constrained, exceptions and goals. Our own scripts all pass, apart from the
listed TMS reset case:

=========================== ===================================================
script                      result
=========================== ===================================================
check-floorplan             outline as frozen, 54.6% placed utilization
check-scan                  8 chains of 1,103 to 1,104 flops (0.09%), 10 lockups
scan-shift                  every chain shifts, 1,360 cycles
bist-netlist                8 of 8 macros pass in 5,682 cycles
ir-drop                     21.8 mV (1.82%) on VDD, dense case, limit 2%
pin-list                    80 pads
reset-x-tms                 fails as listed (``jtag_tdo`` unknown)
=========================== ===================================================

The two electrical misses:

- ``u_core/u_split/_155_`` (sg13g2_mux2_1) drives ``line_time[15]`` from the
  pixel splitter to both run encoders, about 1.5 mm of wire. The ECO's
  antenna diodes put the net among those it routes again, and its new route
  came out at 348.2 fF, after the ECO's last limit check had read the
  global-route estimate.
- The clock tree root ``clkbuf_0_core_jtag_tck`` drives 16 loads. The tree
  of this netlist came out so, and the ECO did not check fanout.

The ECO of commit 8c75856 gives a driver over its fanout limit a twin that
takes half its loads, and checks the limits again after its repair. It ran
on the same routed database (``make layout``, eco to gds again, 75
minutes), and ``make signoff`` at df3a05b followed:

::

    ECO fanout clkbuf_0_core_jtag_tck/X 16 loads: 8 moved to clkbuf_0_core_jtag_tck_twin
    FAIL  electrical   22 of 29 items passed, 111 s
            fail pending/fanout/*: nothing fails under the pending row sorter:electrical:fanout/*: remove the row
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_split/_155_/X 347.1 fF (at most 300)
    PASS  slack        57 of 57 items passed, 118 s
    PASS  clocks       33 of 33 items passed, 177 s

The fanout miss is gone and its pending row was removed. The net of
``_155_`` still carries 347.1 fF, because the ECO reads the global-route
estimate before its own route and that net is routed again. The fix is a
limit check on the extracted database after the ECO's route, with a second
incremental route of what it changes. The whole sign-off of that run ended
``SIGNOFF FAIL sorter (not signed off): 30 passed; failed: electrical``,
with DRC and LVS passing. The README figures stay those of the run at
04c0128.
