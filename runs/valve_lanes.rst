Valve lane hold with both corners loaded
========================================

After the tree, the flow session (slow and fast corners loaded) reported
every valve lane far out of hold at the fast corner:

::

  valve_data[2] (output)                  8.94    3.22   -5.72 (VIOLATED)
  valve_data[1] (output)                  8.94    3.23   -5.71 (VIOLATED)

The capture side of that path carries the slow corner's delays (0.22 ns in
the clock pad, 0.30 ns in its first buffer) while the data side carries the
fast corner's (0.07 and 0.15 ns). The timer computes the source latency of
the generated clock ``valve_clk`` once, with the slow delays, and uses it at
both corners. The same database timed with one corner loaded, as sign-off
times it, gave the real figures:

============ ================= =================
corner       lane hold         lane setup
============ ================= =================
slow         -1.35 to -0.28 ns +3.87 ns or more
fast         -0.90 to -0.32 ns +5.15 ns or more
============ ================= =================

So the lanes need about 1.4 ns of delay ahead of their pads, as
doc/constraints.rst (Valve port) expects, and not the 5.7 ns that repair
would have chased. repair_timing -hold could not have given it anyway, since
the lanes also read 0.68 ns short of setup in the mixed session.

Fix
---

flow/scripts/valve_lanes.tcl runs after the SRAM taps and before repair in
the tree step. It takes the arrival of the divider bit from a path that
starts at its clock pin, adds the delay of the lane's own pad (the two pads
are alike and drive the same load), and compares that with the lane's
earliest arrival at each corner. Delay cells (sg13g2_dlygate4sd3_1) go in
ahead of each lane's pad until hold holds with 0.2 ns to spare at both
corners, and the chain is marked dont_touch so that repair leaves it.

Two tool limits shaped it. A path through the divider bit stops the timer
(signal 11 in ``Genclks::copyGenClkSrcPaths``), and the path into the
``valve_clk`` pin is not timed as data at all, so neither can give the clock
edge at the pin.

Result on the placed database of 02:10 (105,505 cells), timed one corner a
session after the fix:

============ ============ ============
corner       lane hold    lane setup
============ ============ ============
slow         +1.47 ns     +1.05 ns
fast         +0.29 ns     +3.93 ns
============ ============ ============

That took 44 delay cells, about five a lane. The mixed session still prints
the lanes at -4.5 ns of hold after repair, with RSZ-0064, and that line is
expected.
