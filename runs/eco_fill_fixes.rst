SRAM output load and metal fill density
=======================================

The clean run (clean_signoff.rst) failed sign-off on two layout items
besides the bench: two outputs of the view B object table SRAM over their
64 fF limit, and the Metal2 and Metal3 fill density in 800 um windows. Both
were fixed in scripts and tried on that run's layout, at the frozen RTL,
before the layout of the changed RTL was started.

SRAM outputs
------------

The ECO buffered every SRAM output that was over the limit in the routed
database, and then routed every net on a macro again (DRT-1010). The
output registers of ``u_view_b/u_ot`` and ``u_view_b/u_lb1`` sit up to
170 um from the macro pins, so the new routes of A_DOUT[9] and A_DOUT[13]
came out longer than before:

::

    Net u_core/u_view_b/u_ot/dout[9]
     Wire capacitance: 0.0653
     Total capacitance: 0.0678-0.0679
    Load pins
     u_core/u_view_b/u_ot/rdata[9]$_DFF_P_/D input (sg13g2_sdfrbpq_1) (1365, 509)

The ECO (flow/scripts/eco_timing.tcl) now also buffers, at the pin, every
SRAM output whose routed load is over ``ECO_MACRO_LOAD_FF`` (51 fF, 80% of
the limit), read with the slow corner's scaled SPEF. In the ECO of commit
64fd05f on the clean run's routed database, 23 outputs got a buffer, and
the worst SRAM output afterwards carries 50.3 fF (``report_net`` at slow on
the ECO's own extraction). Timing after the ECO was as before: setup
+0.072 ns and hold +0.016 ns at slow.

Fill density
------------

The kit's fill works on a 5 um grid, and our top-up fill placed 2 um and
1 um squares on one raster over the die. Over the standard cells, the
routed Metal2 wires leave narrow strips, and a raster of squares rarely
lines up with them. A probe on the worst Metal2 window (1,200/400 um) found
room for 15.4% more metal where a 1 um shape fits, and bars of 1 x 4.58 um
on a raster aligned to each free polygon raised the window from 21.1% to
28.7%, against 23.5% for the same shapes on one raster over the die.

Bars everywhere pushed Metal4 to 60.7% and Metal5 to 63.9% of the die,
over the 60% global limit (Mn.k). The fill (flow/scripts/seal_fill.py) now
places the die-wide squares first and the per-polygon bars only in the
800 um windows (400 um steps) that stay under 30%. On the clean run's GDS:

======= ============== ============== ==============
layer   worst window   worst window   whole die
        before         after          after
======= ============== ============== ==============
Metal2  21.0%          28.7%          40.6%
Metal3  24.4%          33.1%          50.0%
Metal4  above 25%      31.3%          51.6%
Metal5  above 25%      30.4%          50.8%
======= ============== ============== ==============

The "before" figures are sign-off's density markers of the clean run, the
others our own measure of the filled GDS over a 6 x 6 grid of windows. The
busiest window is at 60.0% (Metal4), under the 75% local limit. The fill
step now takes about 41 minutes instead of 16.

Sign-off's DRC
--------------

The ECO of commit 64fd05f and the fill of commit 716ba41, on the clean
run's routed database, were streamed and checked with ``signoff run
signoff/sorter.toml -j 4 --only drc`` (50 minutes):

::

    FAIL  drc          3 of 5 items passed, 3021 s
            fail pending/rule/M2Fil.h: nothing fails under the pending row sorter:drc:rule/M2Fil.h: remove the row
            fail pending/rule/M3Fil.h: nothing fails under the pending row sorter:drc:rule/M3Fil.h: remove the row

Every rule passes, density included. The two failures are the pending
rows of the old misses, which were removed. The SRAM output load was not
checked by sign-off in this run, only by the ECO's own extraction.
