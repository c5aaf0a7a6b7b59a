Detailed routing over the line buffers
======================================

The run of 04:31 went into detailed routing with no global route overflow
(16.5% usage, Metal2 39.6%, Metal3 32.0%) and all modes met at placement
parasitics on the repaired database. The first route needed 32 iterations
to reach zero markers:

::

  16896 3468 2742 484 344 323 269 238 228 216 202 189 160 151 147 147 138
  444 149 115 108 108 88 78 74 190 26 26 5 5 5 5 0

From the tenth iteration on, every marker lay in one 300 x 300 um window
(x 700 to 1000 um, y 1100 to 1400 um) over the line buffer pair of column 0,
and 13 signal nets were involved. At iteration 20:

========================= ======= ========
marker                    layer   count
========================= ======= ========
Short (with VDD, VSS)     Metal4  42
Metal Spacing             TopMetal1 31
Short                     Metal5  13
Cut Spacing               Via4    8
Short                     TopMetal1 7
========================= ======= ========

The nets cross the macro pair from north to south. The registers of the
view A color table wrapper (``u_core/u_view_a/u_ct/din_q``) were placed
near their sources below the pair, some 900 um from their macro, and the
register file's nets take the same way. Over a macro the global router
gave those wires TopMetal1 only (162 TopMetal1 guides and no Metal4 guide
inside the macros), and the detailed router left the guides for the Metal4
slivers between the SRAM supply pins and for the Metal5 straps of the macro
grid. Two things point at TopMetal1 itself. The technology LEF gives it a
pitch of 2.28 um with a width and a spacing of 1.64 um, so neighbouring
tracks break the spacing rule, and the global router counted 171,504
TopMetal1 resources where a pitch of 3.28 um leaves 103,452.

The route converged without a change, so the run was kept. A hook that lays
the TopMetal1 tracks again at 3.28 um before global routing was tried on
this database (global route only: no overflow, TopMetal1 usage 6.5%), and
was not taken into the flow, because it has not been through a detailed
route yet.

Antenna repair then ran its rounds after the route, each a detailed route
of its own, until check_antennas found nothing:

=========== ============== ======== ===================
round       antenna nets   diodes   iterations to zero
=========== ============== ======== ===================
route                               33
1           78             221      36
2           16             37       33
3           3              10       25
4           1              1        8
=========== ============== ======== ===================

The step took 125 minutes at 8 threads and ended with no router marker and
no antenna violation (ANT-0002 and ANT-0001 at 0). The four antenna rounds
took 102 of its 135 iterations, each round starting again from a first pass
over the whole die. The global route had left 0 antenna violations after
its own repair (24 diodes), so the detailed route's wires are what broke the
rule.
