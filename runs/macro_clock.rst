SRAM clocks from an earlier level of the tree
=============================================

Each SRAM wrapper drives A_CLK and A_BIST_CLK from one net, and the macro
needs 1.0 ns of hold on A_DIN and A_BM and 0.8 ns on A_ADDR at the slow
corner, against 0.44 ns of clock-to-output of the registers ahead of it. On
the same tree as those registers, every macro input missed hold at the
placement of 02:10:

::

  u_core/u_view_b/u_lb0/u_macro/A_DIN[6]  library hold time 0.918  slack -0.635 (VIOLATED)

Clocking the macro about 0.7 ns before its registers covers that, and it
also gives the 6.5 ns read path the same 0.7 ns. The tree builder cannot be
told a target arrival for some sinks, so the macros are taken off the tree
and put back on a chosen level of it:

- flow/scripts/macro_clock_detach.tcl (PRE_CTS_TCL) disconnects every macro
  pin that Liberty marks as a clock, 16 pins on 8 macros.
- After clock_tree_synthesis, flow/scripts/macro_clock_tap.tcl gives each
  macro a sg13g2_buf_4 just outside its halo in front of the pins, and
  connects its input to the tree net that brings the pins closest to the
  mean arrival of the registers around that macro less
  MACRO_CLOCK_ADVANCE (0.7 ns). It measures each try and corrects its delay
  guess, at most four tries a macro. The tap buffer and net are dont_touch.
- post_cts.tcl then reads func.sdc again with ``::clock_tree_built`` set,
  propagates the clocks, balances the valve lanes and repairs setup and hold.

Result on the final netlist (run of 04:31), slow corner, placement
parasitics, after repair and legalization:

================================ =========== ============ ============
macro                            registers   advance slow advance fast
================================ =========== ============ ============
u_core/u_view_a/u_ct/u_macro     117         0.755 ns     0.305 ns
u_core/u_view_a/u_lb0/u_macro    118         0.703 ns     0.310 ns
u_core/u_view_a/u_lb1/u_macro    129         0.702 ns     0.299 ns
u_core/u_view_a/u_ot/u_macro     174         0.780 ns     0.321 ns
u_core/u_view_b/u_ct/u_macro     130         0.716 ns     0.307 ns
u_core/u_view_b/u_lb0/u_macro    131         0.656 ns     0.312 ns
u_core/u_view_b/u_lb1/u_macro    137         0.695 ns     0.307 ns
u_core/u_view_b/u_ot/u_macro     169         0.862 ns     0.334 ns
================================ =========== ============ ============

The registers arrive at 2.92 to 3.11 ns at the slow corner. The fast
corner's advance is smaller because every tree stage is faster there, and
the macro's hold needs shrink with it. Repair after the tree inserted 810
hold buffers, and one corner a session then showed no hold miss in any mode
at placement parasitics (worst +0.028 ns at slow, +0.031 ns at fast).
