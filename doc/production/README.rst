Production test files
=====================

The sorter chip is tested in production through its eight scan chains and
the memory BIST behind the TAP. The tester needs two facts of the finished
layout that no other document holds: the order of every chain and the use of
every pad. We keep them in two tab-separated files in this folder, the chain
map and the pin list. Both are written from the final database and
committed, and neither is edited by hand. The first line of each file is a
comment that says so, and readers must skip lines that start with ``#``.

Chain map
---------

``chain_map.tsv`` has one row for each element of a chain, in shift order
from the scan-in pad to the scan-out pad.

=========== ================================================================
column      contents
=========== ================================================================
chain       0 to 7
position    0 for the scan-in pad, then the flops and lockup latches in
            shift order, and last the scan-out pad
kind        ``scan_in``, ``flop``, ``lockup`` or ``scan_out``
instance    instance name in the final database, the pad for the pad rows
port        top port of a pad row, ``-`` on the other rows
domain      clock port of a flop; for a lockup latch, that of the flop
            before it
edge        ``rising`` or ``falling``, the capture edge of a flop; for a
            lockup latch, that of the flop before it
flops       scan flops from the scan input up to this row, so the scan-out
            row gives the chain length
=========== ================================================================

A lockup latch whose row says ``rising`` is transparent while its clock is
low, and one that says ``falling`` while it is high. Note that a chain which
passes a group of falling-edge flops can take one shift cycle more than its
length. The scan shift bench (tests/scan_shift) computes the latency of each
chain from the map and shifts a pattern through it on the final netlist.

Pin list
--------

``pin_list.tsv`` has one row for each of the 80 pads, by side (north, east,
south, west) and by order along the side.

=========== ================================================================
column      contents
=========== ================================================================
side        ``north``, ``east``, ``south`` or ``west``
order       0 at the west end of the north and south sides and at the south
            end of the east and west sides, as in the pads table
instance    pad instance
cell        pad cell
signal      top port, or the supply net of a supply pad
direction   ``in``, ``out``, ``power`` or ``ground``
drive_ma    drive current of an output pad cell in mA, ``-`` otherwise
supply      supply net of the pad, IOVDD for every signal pad
test        ``scan_in``, ``scan_out``, ``test_control`` or ``none``
chain       chain of a scan pad, ``-`` otherwise
bond_x_um   centre of the bond pad
bond_y_um
=========== ================================================================

The drive current is the ``drive_current`` of the pad pin in the IO Liberty
view. That library declares 1 uA as its current unit, but its values are the
ratings of the cell names in mA, and the pin list check fails if the two
disagree.

A test control is a pin that the tester drives in the scan configuration
besides the scan data. The pin list check finds them in the database:

- the scan enable, which drives every SCE pin (``scan_en``);
- the select of the scan output multiplexers (``test_mode``);
- the shift clocks, the clock ports of the scan flops (``clk``, ``cam_clk``,
  ``jtag_tck``);
- the asynchronous resets, the ports in the fan-in of the scan flop resets
  (``rst_n`` and ``jtag_trst_n``, besides ``test_mode``).

Note that ``jtag_trst_n`` is among them. The TAP flops are in the chains and
keep their own reset in test mode, so ``jtag_trst_n`` must be held high while
the chains shift, as ``rst_n`` must.

Regeneration
------------

A layout that changes a chain or a pad needs both files written again:

- ``make chain-map`` writes the chain map from the final database, or from
  ``PRODUCTION_ODB``. It refuses when the database breaks any scan rule of
  tests/check_scan.py.
- ``make pin-list-file`` writes the pin list the same way. It refuses when
  the database differs from the pads table or from the pin table of the
  interface note.

``make check-scan`` and ``make pin-list`` hold a database to the committed
files and fail on any difference. Each of these behaviours is shown once on
a bad case:

===================== ======================================================
target                bad case
===================== ======================================================
chain-map-bad         two flops of chain 2 swapped; exactly those two
                      positions must be reported
pin-list-file-bad     a drive of 30 mA on ``jtag_tdo``; exactly that pad
                      must be reported
chain-map-refuse      the bad scan case, from which no map may be written
pin-list-file-refuse  the pads table with ``spi_miso`` and ``jtag_tdo``
                      swapped, against which no pin list may be written
===================== ======================================================
