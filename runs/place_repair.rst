Setup repair at placement
=========================

ORFS runs only repair_design in its placement step, so the placed design of
02:10 was left at -14.7 ns. Setup repair now runs in the hook after detailed
placement (flow/scripts/place_repair.tcl), with the margins of
flow/config.mk and TNS_END_PERCENT = 100, and the hook legalizes after it.

One round was not enough. On the netlist of the back end rework (52,000
cells before scan, placed with the linker of 89b70cb), the first round ran
1,350 iterations and stopped:

::

         0* | ... |  -10.325 |  -460.2 | -13691.3 | 4207 | u_core/u_view_b/u_ot/din_q\[0\]$_DFF_P_/D
      1350+ | ... |   -0.572 |   -24.5 |   -148.3 |  892 | u_core/u_queue/g_entry\[45\].last_q\[0\]$_DFF_PN0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

The path that was left runs through the run linker of view A, from
``run3_kind[2]`` to ``work_fields[24]``, 15 gates and 6 buffers deep. A
quarter of its delay was in a sg13g2_nand3_1 that drove 0.157 pF of wire
(1.86 ns) and in a chain of sg13g2_buf_1 fanout buffers from repair_design
(0.55 ns each), both of which repair can mend. A second repair_timing on the
legalized result took -0.56 ns to -0.04 ns in 40 s, so the hook now repairs
and legalizes twice.

============================ ============ ============
func at slow, placement      one round    two rounds
============================ ============ ============
WNS                          -0.559 ns    -0.040 ns
TNS                          -41.4 ns     -0.09 ns
failing endpoints            225          7
place step                   10.4 min     9.4 min
============================ ============ ============

These figures come from flow/scripts/mode_timing.tcl, which reads each mode
as sign-off does (one corner a session, no ``SCAN_EN_FREE``). bist reads the
same, and shift was at +5.97 ns. Hold is not judged here, because the clocks
are still ideal.
