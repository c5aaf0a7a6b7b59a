Linker: empty lines take no line buffer
=======================================

The ``gaps`` run was the one bench run that failed at the frozen RTL. It
sends a view B line of 251 one-pixel runs, a line with one run at x = 504
whose walk closes the other 250 objects, a 2-pixel empty line, and a line
with three runs.

Cause
-----

A probe bound into ``run_linker`` for one run of the bench (not committed)
printed the line descriptors, the advances of the walk and every 25th
close. The closes go out at 3 cycles each, because the pairing store is
empty. They can only start at the end of the second line, where its one run
shows that nothing else overlaps, so the walk still had about 6.3 us of
closes left when the empty line ended 0.5 us later:

::

    view_b desc    at 117.690 us  ahead 0  closes 1
    view_b desc    at 118.226 us  ahead 1  closes 22
    view_b run_lost at 119.587 us
    view_b run_lost at 123.187 us
    view_b close 250 at 124.030 us
    view_b advance at 124.072 us  ahead 2

With the walked line and the empty line both complete (``ahead`` = 2), the
two line buffers were taken, and the runs of the last line were dropped.

Fix
---

An empty line needs no buffer. The first change (commit c2c56f7) used this
only when the empty line ends during the walk of the line before it: the
linker keeps it as a gap flag and does not switch the intake to the other
buffer, so the next line is written where the empty line would have been,
behind the walk's reads as before. The second change (commit d4930cd)
applies it to every empty line. The walk of an empty line passes the
previous line's runs and reads only the buffer that holds them, so the next
line is written into the other buffer at once, however slowly the closes
go, and the walk after it stays on the same buffer. That also removes the
burst of closes at an empty line from the read-ahead bound, an open case of
the review table. The run encoder no longer names a buffer, because the
linker alone knows where a line goes (rtl/run_linker.sv,
rtl/run_encoder.sv, rtl/view_pipe.sv). doc/spec.rst (Read-ahead bound) and
doc/interface.rst (Camera port) state the rule.

A second phase of ``gaps`` (commit 17ee2f0) fills the sighting store with
32 view A objects that nothing matches, so every view B close sweeps the
whole store (about 11 cycles a close, against 9.4 cycles between runs), and
then sends a dense line in both views, a 256-pixel empty line that ends after
that walk, and a dense line. On the RTL of c2c56f7 it fails with 53 view B
runs dropped (RUNS_DROPPED_B 0x35 against 0), and it passes on d4930cd.

Result
------

``make function`` (``signoff run signoff/sorter.toml --only
lock,design,bench,coverage,mutants``):

=========== ======================= ==================== ====================
check       frozen RTL (6d5eb4e)    c2c56f7              17ee2f0
=========== ======================= ==================== ====================
bench       11 of 12, ``gaps``      12 of 12, 34.6 s     12 of 12, 31.4 s
            fails
coverage    not run (98.90%,        98.34% of lines,     98.60% of lines,
            97.54% without          96.52% of branches   96.85% of branches
            ``gaps``)
mutants     not run (30 of 30,      29 of 30, 19 of 20   29 of 30, 19 of 20
            19 of 20 without
            ``gaps``)
=========== ======================= ==================== ====================

Mutant 30 survives (rtl/pairing.sv line 485, the match-sweep condition of a
slot's matched flag stuck at 1), and mutant 101 (the BIST controller's
seen-low flag never reset) as before. The flags of mutant 30 load only when
their clock gate opens, and the gate's enable holds the same match-sweep
term, so in the mutated netlist only the copy of the term at the flops'
inputs is stuck. With ``scan_en`` at 0 the mutant equals the design in every
cycle, and it shows only when the gate's test pin rises, which normal
operation forbids and for which the interface gives no outcome. Sign-off's
analysis that sets such a mutant aside was cut off by its time limit.

Still open
----------

- No run reaches a line descriptor that arrives in the cycle in which the
  walk of a gap starts, nor a third line beyond the two held ones while
  ``extra`` is already 2. Coverage lists both.
- A short line that holds runs in the place of the empty line still loses
  the runs of the line after it, as the interface states. A burst of closes
  at the end of a line that holds runs, followed by a dense line, still
  needs a close of each view every 9 cycles.
- The layout of this RTL is a separate run (see the run table).
