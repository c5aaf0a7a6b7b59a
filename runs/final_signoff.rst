Sign-off on the routed design
=============================

The routed run of 04:31 was judged by ``signoff run signoff/sorter.toml
--only routing,antenna,placement,macros,grid,slack,clocks,electrical``
(files.odb = 6_final.odb). Placement, macros, antenna and routing passed.

Supplies of kept cells
----------------------

::

  fail pins: 88 supply pins are on no net of their kind (global_connect ties
  cells that were added late): macro_clock_tap_0/VDD, macro_clock_tap_0/VSS ...

The 88 pins belong to the 8 SRAM clock taps and the 36 valve lane delay
cells, the 44 instances that the tree step marks dont_touch. global_connect
passes over dont_touch instances, so neither the tree step nor the final
report connected them. Their rails abut the grid, so only the netlist lacked
the connection. flow/scripts/final_supply.tcl (PRE_FINAL_REPORT_TCL) clears
the mark, runs global_connect and sets it again. A session on the new
6_final.odb counted 0 open supply pins, against 88 before.

Timing
------

============= ============================== ================================
mode, corner  flow extraction (6_final.spef) sign-off extraction
============= ============================== ================================
func, slow    setup -0.340 ns, hold -0.066   setup -0.948 ns, hold -0.048
func, fast    setup +1.357 ns, hold -0.048   setup +1.363 ns, hold -0.049
shift, slow   setup +5.769 ns, hold -0.066   setup +5.610 ns, hold -0.048
============= ============================== ================================

bist reads as func. The worst setup path is the same in both, from
``u_core/u_spi/addr[0]`` to ``u_core/u_regs/ct_wr_data[0]``: 8 gates and 6
buffers, of which a sg13g2_nand2_1 driving 0.151 pF (1.28 ns) and a
sg13g2_nand3_1 driving 0.127 pF (1.55 ns) take a third. That is wire, not
logic depth, and 159 endpoints of the register file and its neighbours miss
the same way at sign-off's extraction. The repair at global route saw these
nets shorter than routed. The hold misses are SRAM data inputs at the slow
corner (14, at most -0.048 ns) and scan paths at the fast one (5).

Electrical and clocks
---------------------

- 21 slew misses at slow, the worst on two antenna diodes of one net (2.82 ns
  against 2.51), and 19 capacitance misses, the worst on fanout buffers of
  the register file (361 fF against 300). repair_design builds its fanout
  trees from sg13g2_buf_1, which the long routes over the core overload.
- cam_clk port registers spread 0.90 ns at slow (limit 0.6 ns), with the
  negative-edge capture registers of u_capture the latest.
- Two clock pins reach 195 ps of slew at the typical corner (limit 150 ps).

GDS
---

6_final_sealed.gds is the flow's GDS with the kit's seal ring (sealring.py)
and metal fill (filler.py with ``no_activ``), and an own Activ and GatPoly
fill in tiles outside every instance (flow/scripts/seal_fill.py). The kit's
density deck divides by the whole die (6.58 mm2). On the first GDS:

============ ========== ======== ====================================
layer        density    rule     note
============ ========== ======== ====================================
Activ        33.75%     35-55%   tiles of 23% Activ and 12% GatPoly
GatPoly      13.20%     15%
Metal2       34.50%     35-60%   M2Fil.h misses in 11 core windows
Metal3-5     43-44%     35-60%   M3Fil.h to M5Fil.h in 6 to 9 windows
============ ========== ======== ====================================

The tiles were then made denser (a 4.6 um Activ and a 4.6 um GatPoly square
in 10.4 x 5.4 um, smaller Activ squares in what is left), which measured
Activ 36.7% and GatPoly 16.0% of the die. The local metal windows lie over
the core, where the SRAMs take much of each 800 um window and hold little
Metal3 to Metal5. Squares of 1.6 um and 4 um between the wires added under
0.2% on Metal2 to Metal5, so they were not kept. The flow's GDS has its pin
shapes on datatype 2, where the kit's decks read them, so nothing was copied
from datatype 16.
