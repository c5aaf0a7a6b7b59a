Production test on the final netlist
====================================

The scan shift and the memory BIST of the production test ran on the final
netlist of the closure run (closure_layout.rst), inside ``make signoff
NUM_CORES=8`` at commit c402672. Both benches are our own, and each has a
bad case that must fail in exactly the planted place.

Scan shift
----------

``make scan-shift`` reads the committed chain map (doc/production) and the
final database, builds the chip's netlist with the kit's cell models, puts
the chip in shift mode (``test_mode`` and ``scan_en`` high, the three clocks
from one 25 MHz source) and shifts 256 random bits through every chain
after its latency. Each bit at the scan output is compared with the bit
shifted in.

===== ====== ======= ================ ==========================================
chain flops  lockups latency (cycles) result
===== ====== ======= ================ ==========================================
0     1,124  1       1,124            256 of 256 bits, 0 wrong, 0 unknown
1     1,125  2       1,125            256 of 256 bits, 0 wrong, 0 unknown
2     1,124  3       1,124            256 of 256 bits, 0 wrong, 0 unknown
3     1,124  2       1,124            256 of 256 bits, 0 wrong, 0 unknown
4     1,124  2       1,124            256 of 256 bits, 0 wrong, 0 unknown
5     1,125  0       1,125            256 of 256 bits, 0 wrong, 0 unknown
6     1,124  0       1,124            256 of 256 bits, 0 wrong, 0 unknown
7     1,124  0       1,124            256 of 256 bits, 0 wrong, 0 unknown
===== ====== ======= ================ ==========================================

::

    PASSED: 1381 cycles shifted, 0 chains failed

``make scan-shift-bad`` cuts chain 3 in a copy of the netlist. Only that
chain fails, and every bit of it comes out unknown:

::

    FAIL chain 3: latency 1124 cycles, 256 of 256 bits compared, 0 wrong, 256 unknown
    FAILED: 1381 cycles shifted, 1 chains failed

Memory BIST
-----------

``make bist-netlist`` resets the TAP, loads ``MBIST_RUN`` and polls
``MBIST_STATUS`` through the JTAG pins, with the core clock at 117.5 MHz and
TCK at 10 MHz, on the final netlist with the SRAM models of the testbench.

::

    BIST cycles 5682 (Update-IR to the first capture with done)
    PASSED: BIST on the netlist, 8 macros pass in 5682 core cycles

All eight macros pass, against the limit of 50,000 core cycles. ``make
bist-netlist-bad`` gives one model (view B line buffer 1) a stuck bit, and
only that macro fails:

::

    FAIL macro u_view_b.u_lb1, view B line buffer 1: fail bit 9 set
    the netlist BIST fails u_view_b.u_lb1 and only that macro

Not checked
-----------

- No capture cycle is simulated. The shift test holds ``scan_en`` high
  throughout, and no ATPG patterns exist for the design.
- The shift runs without back-annotated delays, so it shows the order and
  the lockups, not the hold margins of the shift paths. Those are judged by
  sign-off's shift mode.
- The BIST runs on zero-delay SRAM models. The macros' own timing is judged
  by sign-off from their Liberty views.
