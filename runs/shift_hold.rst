Hold on the crossings in shift mode
===================================

After the first tree on the new back end, func was clean for hold at both
corners (apart from the valve lanes, see valve_lanes.rst), but shift mode
was not, one corner a session:

::

  shift slow: 23 hold misses, worst -1.321 ns
     16 u_core/u_fifo/rd_word[*]$_DFFE_PN0P_/D
      5 u_core/u_fifo/g_ptr_sync[*].u_wr_ptr/stage[*]$_DFF_PN0_/D
      1 u_core/u_mbist/u_sync_req/stage[*]$_DFF_PN0_/D
  shift fast: 23 hold misses, worst -0.932 ns

All of them cross from ``cam_clk`` or ``jtag_tck`` into ``clk``. func.sdc
cuts hold on every crossing, since the clocks are asynchronous in operation,
and the flow repaired with func.sdc alone. shift.sdc runs the three clocks in
phase at 40 ns and times the same paths for hold, where the camera clock
reaches its registers about 1.4 ns before the core clock reaches its own.
Timing the D pin of a scan flop in shift mode is pessimistic (the flop takes
SCD), but sign-off times it, so the paths must hold.

Fix
---

The four ``set_false_path -hold`` of the crossings now stand in the branch of
func.sdc that the flow does not read (``SCAN_EN_FREE`` unset). The timer
pairs the coinciding edges of the clocks at time 0 for hold, which is the
shift mode's relation, so repair after the tree fixes these paths as well.
Sign-off reads func.sdc without the variable and keeps every crossing
exception. The early run still passes exceptions (3 of 3) and constrained
(26 of 26).

A figure that misled on the way: a report session that estimated
parasitics before ``set_propagated_clock`` gave register clock arrivals of
2.08 ns at slow against 2.93 ns with the other order, because the estimate
leaves out the wires of ideal clock nets. flow/scripts/mode_timing.tcl now
propagates the clocks first.
