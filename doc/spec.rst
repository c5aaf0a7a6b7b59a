Optical sorter controller: specification
========================================

The sorter chip takes the pixels of a dual-line RGB camera, classifies each
pixel against a color table of its view, groups the pixels of each view into
objects, pairs the two sightings of each object, predicts when the object
reaches a 64-valve air ejector, and fires the valves from a time-sorted queue.
It is built in IHP SG13G2 as one flat block, ``sorter_chip``, with its 80-pad
ring, on a 117.5 MHz core clock. What is seen at the pins and registers is in
doc/interface.rst; this note describes how the chip does it.

.. contents::
   :local:

Data flow
---------

::

  cam pads -> cam_capture -> cam_fifo -> pixel_split -+-> view A: classifier -> run_encoder -> run_linker -+
              (cam_clk)      (Gray)      (clk)        |                                                  +-> pairing -> event_queue -> valve_driver -> valve pads
                                                      +-> view B: classifier -> run_encoder -> run_linker -+
  SPI pads -> spi_slave -> regs (parameters, counters, color table loads)
  JTAG pads -> jtag_tap -> mbist_ctrl -> mbist_collar at each of the 8 macros

The camera delivers 50 Mpixel/s, alternating between the two views, so each
view sees 25 Mpixel/s, one pixel every 4.7 core cycles. A line pair of 4,096
pixels lasts 81.92 us, or 9,626 core cycles.

Units
-----

Every unit below is one module in one file under rtl/. Reset is active low
and asynchronous unless a unit says otherwise. ``rst_n`` in a unit is an
output of the reset synchronizer of its clock domain (see Resets).

Wrappers
~~~~~~~~

================ ===========================================================
module           ports and function
================ ===========================================================
``reset_sync``   ``clk, rst_in_n, test_mode -> rst_out_n, rst_sync_n``.
                 ``rst_out_n`` passes two flops with asynchronous
                 assertion and synchronous release. ``rst_sync_n`` passes a
                 ``sync_bit`` on both edges. In test mode both are
                 ``rst_in_n``.
``sync_bit``     ``clk, rst_n, d -> q``, parameter ``STAGES`` (2). A plain
                 flop chain; every stage but the last feeds only the next.
``clock_gate``   ``clk, enable, test_enable -> gclk``. One
                 ``sg13g2_slgcp_1``; ``test_enable`` is ``scan_en``.
``sram_512x64``  ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with its input
                 registers, its output register and its BIST collar.
``sram_256x48``  ``RM_IHPSG13_1P_256x48_c2_bm_bist``, the same.
================ ===========================================================

SRAM wrapper ports (``AW``/``DW`` are 9/64 and 8/48):

================= ===== ====================================================
port              dir   function
================= ===== ====================================================
``clk``           in    core clock; also drives A_CLK and A_BIST_CLK
``hold``          in    1 blocks every functional access (synchronous)
``en``            in    access request in this cycle
``we``            in    1 write, 0 read
``addr[AW-1:0]``  in    word address
``wdata[DW-1:0]`` in    write data
``rdata[DW-1:0]`` out   A_DOUT register: the word of a read requested in
                        cycle c is in ``rdata`` during cycle c + 3
``bist_*``        in    the BIST command bus (see Memory BIST)
``bist_fail``     out   sticky compare failure of this macro
================= ===== ====================================================

The request is registered in the wrapper (A_MEN, A_WEN, A_REN, A_ADDR,
A_DIN). These registers have no reset. Their enables are cleared by ``hold``,
and also while the BIST enable is high or changes. A_DOUT goes straight into
the output register, which has no logic ahead of it. A_DLY, A_BM and
A_BIST_BM are tied high. A_CLK and A_BIST_CLK are one net.

Camera front end
~~~~~~~~~~~~~~~~

``cam_capture`` (cam_clk domain) captures ``cam_d`` on the falling edge (the
first half) and ``cam_d``, ``cam_lval``, ``cam_fval`` on the rising edge, as
doc/interface.rst states, and writes one FIFO word per pixel:

=========== ================================================================
bits        meaning
=========== ================================================================
[25]        0 pixel word, 1 marker word
[24]        pixel: first pixel of a line. Marker: 0 end of line, 1 end of
            frame
[23:0]      pixel ``{R, G, B}``; 0 in a marker
=========== ================================================================

An end-of-line marker follows the last pixel of each line, and an end-of-frame
marker follows the fall of ``cam_fval``. After reset, capture starts at the
next rise of ``cam_lval``.

``cam_fifo`` holds 16 words. Its pointers cross as Gray codes through
``sync_bit`` chains. The read side delivers one word per core cycle into the
FIFO output register. The read clock is faster than the write clock, so the
FIFO never fills; a word written into a full FIFO would be lost.

``pixel_split`` reads the FIFO output register. It keeps the x position and
view of the next pixel, drops pixels after the 4,096th of a line, and
discards whole lines while sorting is off. A discarded line inside a frame
still sends its end of line to both views, which close every open object at
it as at an empty line. When a line's first pixel is
accepted it raises ``line_start``, at which each view registers the timestamp
as its line time, beside its own run encoder. The encoder takes it four cycles
later with the classified first pixel. The splitter's outputs to both views
are combinational from the FIFO output register and its own state, so it adds
no pipeline stage.

View pipeline
~~~~~~~~~~~~~

``view_pipe`` holds one view: a ``classifier``, a ``run_encoder``, a
``run_linker``, the color table ``u_ct`` (sram_512x64), the line buffers
``u_lb0`` and ``u_lb1`` (sram_256x48) and the object table ``u_ot``
(sram_512x64). It is instantiated as ``u_view_a`` and ``u_view_b``.

The stream between pixel_split, classifier and run_encoder carries
``valid``, ``kind`` (0 pixel, 1 end of line, 2 end of frame), ``x[10:0]``,
``first`` and the pixel or its class, in order and with a fixed latency.

``classifier`` registers the 9-bit word address into the color table wrapper
and the 5-bit field select beside it, registers A_DOUT in the wrapper, and
registers the selected class. The pixel path is therefore

====== ================================= ==========================
edge   register loaded                   unit
====== ================================= ==========================
0      FIFO output register              cam_fifo
1      color table input register        sram_512x64 (u_ct)
2      (macro clock edge: array read)    macro
3      A_DOUT register                   sram_512x64 (u_ct)
4      class register, run encoder input classifier
====== ================================= ==========================

or 4 cycles, against the limit of 7. A color table write from ``regs`` is taken
into a write register beside the table, so that the register file's data and
address have a cycle of their own to cross the die, and is written in the
next cycle without a read. ``classifier`` of view A also measures the latency
of each line's first pixel (edge 0 to edge 4) for ``STATUS.PIX_LATENCY``.

``run_encoder`` turns the class stream into runs. A run opens at a
non-background pixel after background (or at the start of a line) and ends
at the last non-background pixel before background or the end of the line.
It counts the run's reject pixels (class 2 and 3), saturating at 255, and
numbers the runs of a line from 0. A run past the 256th is dropped and
counted. At the end of a line it hands the linker a line descriptor: run
count (0 to 256), line time, and which buffer holds the line. An end of frame
gives one more descriptor with no runs.

``run_linker`` owns both line buffers and the object table. It is described
under Linking below.

Back end
~~~~~~~~

``pairing`` keeps ``QUEUE_DEPTH`` sightings in flops, one clock gate a slot,
and matches each view B object against them as doc/interface.rst states. The
store is read as 4 rows of ``QUEUE_DEPTH``/4 slots (8 at depth 32, 13 at
depth 52), one row a cycle, through as many lanes. Each lane tests x
overlap, the interval window and the distance to the nominal interval, and
the best of each row is registered before it meets the running best. A
second sweep over the rows that hold a match retires the further matches
with the interval now known, and the rejects of each row are summed in two
halves of the lanes, registered before they join the close's sum. The
fire time comes from a multiplier that
works over 8 cycles and overlaps the next close. A view B close holds the
store for 4 cycles with an empty store and for 12 when every row holds a
match. A view A close takes one cycle and waits in a register while a view
B close runs. Ageing uses the lanes in idle cycles.

The row count is fixed at 4 because a view B close that runs both sweeps
over every row must stay within the linker's read-ahead bound (see Linking)
at every depth. The row multiplexer costs about one cell per stored bit
whatever the lane count, so the lanes set the cost: at depth 32 the unit
synthesizes to about 11,200 cells with 8 lanes, against 9,548 with 4 lanes
in 8 rows, which took 19 cycles for such a close.

``event_queue`` keeps ``QUEUE_DEPTH`` entries ``{time[23:0], first[5:0],
last[5:0]}``, sorted with the earliest at entry 0; the valid entries are the
first ``level`` ones. On insert every entry compares the new time with its
own (the borrow into bit 23 of their difference, the times being held
complemented) and looks at its neighbour's result. Then, in the same cycle,
it keeps its entry, takes its neighbour's, or takes the new event. Each entry
has its own clock gate, enabled when it changes.

``valve_driver`` keeps for each valve the tick count at which its pulse ends
(17 bits). A fire writes it to the whole valve range through per-valve clock
gates, and one valve a cycle is compared with the tick count, so a valve
turns on with its fire and turns off 1 to 64 core cycles after its
``PULSE_LEN`` ticks. The 64 states are shifted out on 8 lanes in frames of 9
``valve_clk`` periods, and ``clk`` is divided by 4 for ``valve_clk``.

``timebase`` divides ``clk`` by ``PRESCALE + 1`` for the tick, and counts
ticks in the 24-bit ``TIME``.

Control and test
~~~~~~~~~~~~~~~~

``spi_slave`` synchronizes the three SPI inputs with ``sync_bit``, finds the
clock edges in the ``clk`` domain, and drives a register bus
(``addr[6:0], wdata[15:0], we, re, rdata[15:0]``) into ``regs``. ``regs``
holds the registers and counters of doc/interface.rst and passes color table
words to the classifiers.

``jtag_tap`` is the TAP controller in the ``jtag_tck`` domain. ``mbist_ctrl``
is the core side of the BIST handshake and the March C- sequencer, in the
``clk`` domain.

Size
----

The queue depth ``QUEUE_DEPTH`` of sorter_core sizes both the sighting store
and the fire queue. It is 32. The first synthesis of the full RTL gave three
times the planned 32,000 placed cells, and after the linker, pairing, queue
and valve driver were rebuilt for area the chip synthesizes to 52,147 cells
(47,490 without buffers, 9,062 flops) at depth 32 and 58,700 at depth 48.
With about 410 cells a unit of depth, the lower end of the accepted range
comes nearest the plan, and the planned size is corrected to about 55,000
placed cells (runs/synthesis_size.rst).

Memories and field maps
-----------------------

=========================== ============================== =========================
instance                    macro                          contents
=========================== ============================== =========================
``u_view_*/u_ct``           ``RM_IHPSG13_1P_512x64_c2...`` 32 two-bit classes a word
``u_view_*/u_lb0``, ``lb1`` ``RM_IHPSG13_1P_256x48_c2...`` one run an entry, one
                                                           line a buffer, ping-pong
``u_view_*/u_ot``           ``RM_IHPSG13_1P_512x64_c2...`` one record an object
=========================== ============================== =========================

Line buffer entry (48 bits):

======= ==========================================
bits    field
======= ==========================================
[47:37] ``x_start``
[36:26] ``x_end``
[25:18] ``rejects`` of the run, saturating
[17:9]  ``label``: the object number, written by the linker
[8:0]   0
======= ==========================================

Object table record (64 bits), by state:

======= ====================== ===================== =====================
bits    live (state 2 or 3)    merged (state 1)      free (state 0)
======= ====================== ===================== =====================
[63:62] state: ``2 + parity``  1                     0
[61:54] ``cnt_prev``           0                     0
[53:46] ``cnt_cur``            0                     0
[45:35] ``x_min``              0                     0
[34:24] ``x_max``              0                     0
[23:16] ``rejects``            0                     0
[15:0]  ``t_first[15:0]``      ``[8:0]`` survivor    ``[8:0]`` next free
======= ====================== ===================== =====================

The parity of a live record is the parity of the last line that extended or
opened it. Each line's walk has the parity of its line count in the view. The
two counts are stored as n - 1 and read by parity:

- parity equal to the walk's: the object has runs in the current line.
  ``cnt_cur + 1`` is their number and ``cnt_prev + 1`` the number of
  previous-line runs not yet passed.
- parity different: no run of the current line has reached the object yet.
  ``cnt_cur + 1`` is the number of previous-line runs not yet passed, and
  ``cnt_prev`` is unused.

``t_first`` keeps the low 16 bits of the line time of the object's first
line. At the close the full time is rebuilt from the line time t of the
previous line: ``t - ((t[15:0] - t_first) mod 2^16)``.

Sighting (pairing store, 48 bits and a valid flag): ``{t_first[16:0],
x_min[10:0], x_max[10:0], rejects[7:0]}``. ``t_first`` is kept modulo 2^17,
which gives the same results as the 24-bit rule because an object passes a
view in under 65,536 ticks and ``AGE_LIMIT`` is 16 bits. Queue entry: 36 bits
as above.

Linking
-------

The linker of a view processes one line at a time, its current line L, in x
order, beside the runs of the previous line L-1 (the other line buffer). The
encoder writes each run into the current buffer as the run ends, so the
buffer is also the linker's input queue. The linker reads back the run, reads
the previous line's entries in order, and writes each run's final label into
its entry.

Walk
~~~~

For each current run C, in order:

1. Every previous-line run P that ends before ``C.x_start`` is passed.
2. The previous-line runs that overlap C are taken in order. The first one's
   object is extended by C, or C opens a new object when none overlaps. Every
   later one that resolves to another object is merged into it (the
   survivor). The survivor's record is held in a working register while C is
   processed and written back once.
3. Every overlapping P that ends at or before ``C.x_end`` is passed, because
   the next run starts at ``C.x_end + 2`` or later. The last overlapping P may
   reach past C and stays for the next run.
4. C's entry gets the survivor's number.

Every remaining P is passed at the end of the line, or earlier once the
encoder has gone past it (see Read-ahead bound). An end of frame is an empty
line, so every object closes.

Passing P (resolved to object O): if O has a run in L, its ``cnt_prev`` falls
by one. Otherwise O's last unpassed previous-line run has gone if
``cnt_cur`` is 0, and O closes: its close record goes to the pairing unit and
its number returns to the free list. Otherwise ``cnt_cur`` falls by one.
Closing here, during the walk, means no pass over the table is needed after
the line.

Extending O by C: on the first run of L, ``cnt_prev`` takes the unpassed count
from ``cnt_cur``, ``cnt_cur`` becomes 0 and the parity becomes L's. On later
runs ``cnt_cur`` rises by one. ``x_min``, ``x_max`` and ``rejects`` take in C.

Merging O_x into the survivor O_s: O_s adds O_x's unpassed count to its
``cnt_prev`` and O_x's current-line runs to its ``cnt_cur``, and takes the
union of x, the saturated sum of rejects and the earlier ``t_first``. O_x's
record is set to state merged. No count can pass 256, because every object has
at least one run of its own in L-1.

Merged numbers
~~~~~~~~~~~~~~

Runs that were written before a merge still carry the absorbed number, in the
current line (to the left of the merging run) and in the previous line (to
its right). Every label read from a line buffer is therefore resolved through
a merge table of 16 flop entries ``{absorbed, survivor}``, kept in merge order
in a ring. Two pointers split the ring into the entries of the previous line
and those of the current line, so no line tag is stored. A new merge rewrites
every entry whose survivor is the absorbed number, so a lookup takes one
step; the lookup and the rewrite share one bank of comparators in alternate
cycles. An entry made during the walk of line L stays until the walk of line
L+1 ends, because only then has every run that carries the absorbed number
been passed. The absorbed record is then freed, once.

When the table is full a further merge is not made and is counted once for
each overlapping previous-line run whose merge is not made; the overlapping
run is still passed. Records are taken from the free list on an open; if none
is free the run is dropped and counted with the dropped runs.

Linker cost
~~~~~~~~~~~

The object table is single-ported. An open, an extension, a merge and a pass
each take one read and at most one write, and the linker issues one such
operation every 2 cycles. Two cases take 4 cycles: an open right after an
open, because the free-list pop must first read the next link, and an
operation on the record that the previous operation has just written back
from the working register, which is not forwarded to save its 64 flops.
These two cases miss the requirement of at most two cycles per run and two
per merge, by 2 cycles each. A change to the survivor held in the working
register takes one cycle and no table access. Reading a line buffer entry
and writing a label share the line buffer port with the encoder's writes,
which take priority.

A close is handed to the pairing unit through a one-deep close register. A
pass that finds the register full leaves its record live and is repeated in
order, and a line's walk ends only once its last close has been taken.

Read-ahead bound
~~~~~~~~~~~~~~~~

The walk of line L may still be running when the encoder starts writing line
L+1 into the buffer that holds L-1. Before writing entry i of that buffer,
the linker checks that the walk has read it. A run that must wait is held in
a one-run register, and a second waiting run is dropped and counted.

Entry i of L+1 is written no earlier than 9.4 (i + 1) cycles after L+1
starts, because every run and gap takes at least one pixel, and a view pixel
comes every 4.7 cycles. The runs of L are linked as they arrive, at 4 cycles
each or less against at least 9.4 between runs, and every operation that uses
up an L-1 entry issues the read of the next one in the same slot, so the walk
reads two entries ahead of its passes. A merge or a pass that closes nothing
takes 2 cycles. A pass that closes an object waits for the close register, so
it takes the pairing unit's time per close for that view, c.

Previous-line runs are not left for the end of the line. The linker watches
the class stream into the encoder and keeps the x of the last background
pixel of the line being written. While the walk is on that line
and every run the encoder has sent is linked, a P that ends at or below this
x is passed at once, because every later run of L starts to its right. The
passes of L-1 therefore follow the encoder across L, and only the runs that
reach the last pixel of L wait for its end.

Take K runs of L-1 that all close in the walk of L, in the worst place, at
the right end of a full line. Entry j then ends at x = 2047 - 2 (K - 1 - j)
or to its left, so it can be passed about 9.4 (K - 1 - j) cycles before L
ends. L+1 writes entry j no earlier than 9.4 (j + 1) cycles after L ends.
Each entry has about 9.4 K cycles between the moment it can be passed and
the write that needs it, and the entries become passable one every 9.4
cycles. Every entry is therefore read in time when K c < 9.4 (2 K - 1),
which is c up to 18.7 cycles for K = 256. Closes further to the left leave
more time, not less.

The store is read in 4 rows at every depth, so a view B close that runs
both sweeps over every row takes the pairing unit 12 cycles, and a view A
close in between takes one more. With the hand-over through the close
register, c stays near 15 cycles in both views whatever the store holds,
below the bound of 18.7, and a full line after a full line loses no run at
any ``QUEUE_DEPTH`` from 32 to 52.

An empty line needs no buffer, so the line after it is written into the
buffer that the empty line was given, and the walk after the empty line's
walk stays on that buffer. The walk of an empty line passes every run of the
line before it and reads only the other buffer, so the runs of the next line
are written at once, however slowly the closes go. An empty line that ends
before the walk of the line ahead of it is held as a gap flag, and the next
line's writes wait for that walk's reads exactly as those of L+1 would.
Without it, the runs of L+2 would have nowhere to go while the walk of L
still runs. An empty line that follows a held or walked empty line is
ignored. It has nothing to pass, and counting it as a line would hold a
second line ahead and drop the runs of the next one.

A line shorter than the full 4,096 pixels is passed over in the same way up
to its last pixel, and the bound above holds for the objects of L-1 that
close inside it. The runs of L-1 that reach its last pixel or lie beyond it
are passed after it ends, while the next line writes over their entries one
for one. The next line keeps its runs only if these closes come every 9.4
cycles or less.

The testbench case ``linker`` runs a dense line, a line whose last run
merges 255 objects, and a dense line after it, and checks that no run is
dropped. The case ``gaps`` runs a short empty line after a line that closes
many objects, and a burst of closes in both views at an empty line before a
dense line.

Pairing and prediction
----------------------

The rules are in doc/interface.rst. Two decisions need their reasons here.

- Nearest nominal interval, not oldest match: in one lane with objects every
  400 ticks, a nominal interval of 2,000 and a window of 1,500 to 2,500, two
  view B objects that touch close as one at 2,400 and match sightings at 0
  and 400. Taking the oldest would leave the sighting at 400 to pair with the
  next object, and every later object in the lane would pair one object
  early.
- Only the best match is always retired. A second match is retired only when
  it lies inside the view B object in x and, shifted by the chosen interval,
  in time. Two separate grains in one lane, 1 ms apart with 10.5 ms between
  views and a window of 9 to 11 ms, both match the first grain's view B
  object. Retiring both would add the second grain's rejects to the first
  and leave the second unmatched.
- The sighting times are the line times of each object's first line, so the
  prediction is for the leading edge whatever the object's height.

The interval ``d`` is 24 bits modulo 2^24 and is compared with 16-bit window
bounds, so its upper 8 bits must be 0 for a match. The product
``RATIO * d_best`` is at most 2^16 x 2^16, and after the shift by 12 adds at
most 20 bits to ``tB``.

Fire queue timing
-----------------

The insert compares the new time with every entry at once. Each comparator
is the borrow chain of a 24-bit subtraction, which with the neighbour's
result selects one of three sources for the entry's 36 bits. The new event is
registered at the centre of the queue block and fanned out to 1,728 flops at
depth 48 through a buffer tree, about 1.5 ns at the slow corner; the borrow
chain takes about 3 ns and the selection 1 ns, inside the 8.51 ns period.
The unit alone met the period with 1.27 ns to spare after its clock tree in a
trial run at the slow corner.

Clocks, resets and modes
------------------------

========= ============ ================================================
clock     period       source
========= ============ ================================================
clk       8.51 ns      pad ``clk``
cam_clk   20 ns        pad ``cam_clk``, both edges used
jtag_tck  100 ns       pad ``jtag_tck``
valve_clk 34.04 ns     generated at the pad ``valve_clk``, clk / 4
========= ============ ================================================

The three input clocks are asynchronous to each other. The crossings are:

============================ =============== ==========================
crossing                     scheme          bound in the SDC
============================ =============== ==========================
FIFO write pointer to clk    Gray, sync_bit  one clk period (8.51 ns)
FIFO read pointer to cam_clk Gray, sync_bit  one clk period
FIFO words to the read side  qualified       one clk period
SPI inputs to clk            sync_bit        one clk period
BIST request to clk          sync_bit        one clk period
BIST acknowledge to tck      sync_bit        one clk period
BIST status to tck           qualified by a  one clk period
                             synchronized
                             valid flag
rst_n to clk and cam_clk     reset_sync      one clk period to the
                                             first stages and reset pins
============================ =============== ==========================

The BIST status is changed only while its valid flag is low. The core lowers
the flag, waits 256 core cycles so that the TAP has stopped taking the
status, changes it, and raises the flag again.

Clock tree
~~~~~~~~~~

Each input clock has a tree of its own from its pad. The tree of ``clk`` has an
ungated part for most registers and a branch behind each clock gate, and the
registers on a falling edge sit behind a clock inverter. ``valve_clk`` clocks
no register. The SRAM clock pins (A_CLK and A_BIST_CLK, one net in each
wrapper) are taken off the net while the tree is built. Each macro then gets a
buffer of its own, fed from the level of the tree that brings its pins
``MACRO_CLOCK_ADVANCE`` (0.7 ns at slow) ahead of the registers around it,
which are the cells with a clock pin on a signal net of the macro.

The tree is sized from its sinks and the clock-pin slew that sign-off allows
(150 ps at typical). The cell figures below are the Liberty tables at an input
slew of 0.1 ns (flow/scripts/clock_cells.py):

=============== ======== ===================== =====================
cell            A pin    40 fF, slow / typ     100 fF, slow / typ
=============== ======== ===================== =====================
sg13g2_buf_2    2.5 fF   0.14 / 0.09 ns        0.33 / 0.21 ns
sg13g2_buf_4    3.5 fF   0.09 / 0.06 ns        0.18 / 0.11 ns
sg13g2_buf_8    8.0 fF   0.05 / 0.04 ns        0.10 / 0.07 ns
sg13g2_buf_16   15.9 fF  0.04 / 0.03 ns        0.06 / 0.04 ns
=============== ======== ===================== =====================

- A leaf drives at most 8 registers, the Liberty fanout limit, within 50 um.
  That is 8 clock pins of 2.9 fF and about 15 fF of wire, near 40 fF, so an
  ``sg13g2_buf_4`` gives 0.06 ns at typical and 0.09 ns at slow. An
  ``sg13g2_buf_2`` would give 0.09 ns at typical, too close to the limit once
  the routed leaf comes out longer than its estimate.
- A trunk buffer drives up to 8 leaf inputs (28 fF) and at most 400 um of
  wire (about 60 fF), near 100 fF. An ``sg13g2_buf_4`` would give 0.11 ns at
  typical and 0.18 ns at slow, but a trunk of them put the mean insertion of
  ``clk`` near 2.0 ns at typical, over the 1.85 ns below. The trunk is
  therefore ``sg13g2_buf_8`` (0.07 and 0.10 ns), and the root of each tree and
  of each gated branch an ``sg13g2_buf_16``.
- The tree of ``clk`` has an ungated part and a branch behind each clock gate.
  Each branch is built as a tree of its own from the gate's output, with the
  same cells.
- The tree has no dummy loads. They only add load to balance branches, and
  they drew 2.6 mW in release 1.1.

Release 1.1 used the stock ``sg13g2_buf_16`` at every level, with a buffer
every 100 um, and its 2,849 clock buffers drew 38.4 mW of the 72.5 mW.

The figures of the tree are late arrivals of the rising transition at each
clock pin, with the derating of the SDC, less the time of the clock edge that
caused it. This is how the tap measures them, so they are 5% above the
arrivals that sign-off reports.

- The insertion delay of a domain is the mean arrival over its registers, the
  SRAM clock pins excluded. The registers on the falling edge of a clock form a
  domain of their own, because the pad passes a falling edge about 0.75 ns
  later than a rising one.
- The skew of a domain is its latest arrival less its earliest.
- The advance of a macro is the mean arrival of the registers around it less
  the arrival at its A_CLK.

The insertion delay counts against the port budgets (Timing constraints), and
a tree that grows as a whole takes the growth from the tightest port of its
clock. At slow the final layout that these limits were set on leaves

- 0.34 ns at ``spi_miso`` for ``clk``,
- 0.17 ns of hold at the camera inputs for ``cam_clk``, whose delay cells were
  sized for the present tree,
- 0.87 ns of hold at TMS and TDI for ``jtag_tck``.

Every domain of a clock may lie above its present mean by that slack. The
domains of ``cam_clk`` and ``jtag_tck`` may also spread by as much, because
their latest port register takes the same hold. These limits are rounded down
to 0.05 ns.

The skew of ``clk`` lies between the branches behind the clock gates (pairing,
queue and valves, from 2.0 ns at slow) and the ungated tree (2.7 to 2.9 ns,
with the latest registers at 3.2 ns). Repair has covered the paths between
them for the present 1.21 ns, and we allow two more stages of the tree, where
a stage takes 0.10 to 0.13 ns at slow, so 1.45 ns.

The SRAM advance is taken from the setup of the macro inputs and given to
their hold and to the read path. At slow:

- A macro input that a register drives directly needs 0.94 ns of hold (A_DIN
  at the slews of the layout) against 0.33 ns of clock-to-output and 0.05 ns of
  uncertainty. The derating of the clock paths below the tap adds about
  0.13 ns, so such an input meets hold without a delay cell at an advance of
  0.79 ns. Hold repair covers what is missing, with delay cells of about
  0.55 ns (``sg13g2_dlygate4sd3_1``).
- The read path (6.81 ns from A_CLK to A_DOUT with derating, 0.40 ns of setup
  at the output register and 0.25 ns of uncertainty) has 0.6 ns of slack
  without an advance, and the macro input setup has 5.8 ns.

The hold therefore sets the lower edge. At 0.5 ns a directly driven input is
0.29 ns short, which one delay cell covers, while a macro back on a leaf of the
register tree reads about 0 ns. The timing would allow an advance up to about
1.7 ns at fast, where the A_DOUT registers have 1.4 ns of hold slack at the
present 0.34 ns. An advance well above the plan means that the tap took the
wrong level of the tree, though, so the window is the plan and two stages
either way, 0.5 to 0.9 ns. The tap is chosen at placement by its error at
slow and at fast against the middle of each window, because the long trunk
wires scale less between the corners than the cells do. Where the best net
still leaves the pins early, a buffer or delay cell is placed in front of the
tap. Routing can move an advance by 0.3 ns, so the timing ECO measures every
advance on the extracted database again. A macro outside the middle of its
windows (0.55 to 0.85 ns at slow, 0.25 to 0.39 ns at fast) gets the tap cell
and the delay cell in front of it that centre it at both corners.
The ECO's own route rebuilds the tap nets too, and a longer tap net makes the
macro clock later. So after that route a macro with less than 0.02 ns of hold
at its pins (``ECO_TAP_HOLD_MARGIN``) gets the faster tap cell of the same
size, where the cell's pins hold the route's vias, and the wires are kept.

The taps are the same nets at every corner, so the advance stays the same share
of the tree, and every stage is faster at typ and fast. On the final layout the
mean insertion delay of ``clk`` at typ and fast is 0.65 and 0.46 of the slow
one, and the limits at those corners are the slow ones scaled by these factors
and rounded to 0.01 ns. All limits are in ns:

================= ========= ========= ======== ======== ========= =========
domain            slow mean slow skew typ mean typ skew fast mean fast skew
================= ========= ========= ======== ======== ========= =========
``clk``           2.85      1.45      1.85     0.94     1.31      0.67
``cam_clk``       1.10      0.20      0.72     0.13     0.51      0.09
``cam_clk`` fall  2.05      0.20      1.33     0.13     0.94      0.09
``jtag_tck``      1.65      0.85      1.07     0.55     0.76      0.39
``jtag_tck`` fall 2.55      0.85      1.66     0.55     1.17      0.39
================= ========= ========= ======== ======== ========= =========

============ ============ ============ ============
corner       slow         typ          fast
============ ============ ============ ============
SRAM advance 0.50 to 0.90 0.33 to 0.59 0.23 to 0.41
============ ============ ============ ============

Our check ``make clock-tree`` (tests/clock_tree/run.py) reads the final
database with its SDC and its extracted SPEF, with the capacitance scaled by
1.12 at slow and 0.88 at fast as sign-off reads it, one corner a session. It
fails a figure outside these limits, a clock that clocks registers and has no
limits, a register clock pin with no clock or with more than one, and a driver
with loads and no parasitics. The limits are kept in
tests/clock_tree/limits.json.

Resets
~~~~~~

``rst_n`` clears the ``clk`` and ``cam_clk`` domains, each through its own
``reset_sync``. The ``clk`` domain has two reset nets:

============== ============================ ===================================
net            asserted                     clears
============== ============================ ===================================
``rst_sync_n`` at the second ``clk`` edge   the FIFO read side, the splitter,
               after ``rst_n`` falls        the pipelines, the linkers,
                                            pairing, the timebase, the SPI
                                            slave, the registers and the BIST
                                            sequencer
``rst_clk_n``  at once                      the fire queue and the valves (off)
============== ============================ ===================================

Both are released at the second ``clk`` edge after ``rst_n`` rises. What each
domain does alone:

- ``clk`` domain in reset: the units above are cleared and the color tables
  keep their words. After the release the linkers initialize both object
  tables (512 cycles), then ``READY`` rises.
- ``cam_clk`` domain in reset: capture and the FIFO write side are cleared.
  After the release capture waits for the next rise of ``cam_lval``.

Both domains come from one pin, so in operation they are reset together. The
FIFO is safe when one side leaves reset before the other, because each side
only moves its own pointer and compares against the other side's
synchronized pointer, which both start at 0.

Macro inputs must never change near a macro clock edge, or the stored words
are no longer certain. The registers that drive them therefore have no
reset, and every register in the logic ahead of them is cleared by
``rst_sync_n``, so that this logic changes only at ``clk`` edges while the
reset is asserted. Their enables are then cleared by ``hold``, which passes
two more flops from ``rst_sync_n`` on assertion as well as on release. The
valves and the fire queue feed no macro and take ``rst_clk_n``, so the valve
port is off as soon as ``rst_n`` falls.

The minimum length of ``rst_n`` is 100 ns with ``clk`` running. It covers
5 core cycles (42.6 ns) of the ``clk`` side, which are two for the
synchronizer on assertion, two for the flops of ``hold`` and one in which a
collar keeps A_BIST_EN after its last access (see Memory BIST). The release
then passes the two-stage synchronizers of both domains. The ``cam_clk`` side
is cleared asynchronously, so it needs no running clock.

In the SPI slave the ``spi_cs_n`` synchronizer has no reset, so it follows
the pin during reset. A transaction is taken only after ``spi_cs_n`` has been
seen high since the release. A transaction that had started before the
release is therefore ignored to its end, and the first core cycle after the
release is defined in doc/interface.rst (Resets).

``jtag_trst_n`` resets the TAP alone; the BIST handshake is safe against
either side's reset (see Memory BIST).

Modes
~~~~~

======== ======================================= =============================
mode     case analysis                           clocks
======== ======================================= =============================
func     test_mode = 0, scan_en = 0, no BIST     as above
bist     test_mode = 0, scan_en = 0, BIST enable as above
         = 1
shift    test_mode = 1, scan_en = 1              clk, cam_clk and jtag_tck all
                                                 40 ns, in phase
======== ======================================= =============================

Memory BIST
-----------

The handshake is level-based. The TAP raises ``bist_req`` at Update-IR of
MBIST_RUN if both its request and the synchronized acknowledge are low. The
core acknowledges every request that it sees high, and drops the
acknowledge when the request falls; the TAP drops the request when it sees
the acknowledge. The core starts a run only for a request that rose after
its own reset. Every other request is acknowledged as refused. So a request
pending across ``rst_n`` completes its handshake and starts nothing, and a
TAP reset in mid-handshake leaves the core to drop its acknowledge when it
sees the request fall.

The sequencer sends each March C- operation on a command bus
``{bist_en, bist_men, bist_wen, bist_ren, bist_addr[8:0], bist_data,
bist_clear}`` that every collar registers next to its macro, so the long
wires across the die get a whole cycle. ``bist_data`` is the data background
(0 for all zeros, 1 for all ones). A collar drives its macro's BIST ports from
those registers, expects on a read the background in force two cycles
earlier, and compares the A_DOUT register with it one cycle after the macro
read. The 256-word collars ignore operations at addresses 256 and up. Before
and after every change of ``bist_en`` the sequencer holds ``bist_men`` low for
one cycle, as the macro datasheet requires, and the wrapper holds A_MEN low
while ``bist_en`` is high or changes. A reset during a run clears
``bist_en`` and ``bist_men`` in the same cycle, so a collar keeps A_BIST_EN
high for one cycle after every cycle with A_BIST_MEN high. A_BIST_MEN is then
low for a cycle on each side of the change at every reset.

A run is 10 x 512 operations, one a cycle, plus the status updates on each
side, or about 5,700 cycles, against the limit of 50,000.

Scan
----

Every flop is replaced by a scan flop after floorplanning, and the flops are
stitched after placement into 8 chains in location order, with lengths within
2% of each other. A lockup latch (``sg13g2_dllrq_1``) is placed at every
change of clock domain or clock edge along a chain. No chain ends on the
first stage of a synchronizer. In test mode ``cam_d[7:0]`` feed the chains and
the chains drive ``valve_data[7:0]``; the scan outputs are tied low in the
RTL and connected by the stitching. Clock gates pass the clock while
``scan_en`` is high. In test mode the asynchronous resets come straight from
``rst_n``.

Pads and floorplan
------------------

The pad ring has 20 pads a side as doc/interface.rst lists, with the core
supply pads spread over all four sides. The floorplan follows the data flow
from west to east:

::

  north  | CT_A (pins down)      |  SPI, regs  | OT_A (pins down)       |
         |  classifier A     run encoder A      run linker A           |
 camera  |-FE-| LB_A0 (pins up)   | LB_A1 (pins up)   |  pairing,     | valve
  pads   |FIFO| LB_B0 (pins down) | LB_B1 (pins down) |  event queue, | pads
         |  classifier B     run encoder B      run linker B  valves   |
  south  | CT_B (pins up)        | TAP, BIST   | OT_B (pins up)         |

Every macro stays in R0 or MX, because its signal pins are on Metal2 along
one long edge. Macro halos are 40 um, and the channels between macros carry
soft placement blockages. The outline is fixed at RTL freeze from the
measured cell area at 52% utilization:

======= ==================================================
outline um
======= ==================================================
die     0 x 0 to 2,565 x 2,565
core    360.0 x 359.1 to 2,204.16 x 2,203.74 (1,844.16 x 1,844.64)
======= ==================================================

tests/check_floorplan.py fails any other outline.

Power budget
------------

The block must draw at most 45 mW at the workload, as sign-off measures it:
the testbench's workload run on the final netlist at 117.5 MHz, with
extracted parasitics, at the typical corner (1.20 V, 25 C). The budget per
group follows from the parts that the design cannot change and from the
clock load that every register needs:

=========================== ======= ==========================================
group                       budget  basis
=========================== ======= ==========================================
pads                        5.5 mW  valve and port pads into the board load,
                                    5.2 mW in release 1.1
logic, SRAMs and leakage    3.0 mW  2.6 mW in release 1.1
register clock pins         18 mW   2.6 uW a register at 117.5 MHz, for the
                                    registers not behind a clock gate or
                                    behind one that is open most cycles
clock tree                  12 mW   about 1,100 leaves of 40 fF switched at
                                    117.5 MHz and 1.2 V (7.4 mW), plus the
                                    buffers' own power and the trunk
margin                      6.5 mW  routing, repair and workload changes
total                       45 mW
=========================== ======= ==========================================

A register bank that loads in few cycles of the workload is clocked through a
clock gate, one gate for each group of registers that loads together (the
register file, the linkers' records, runs, line times and merge table, and
the pairing unit's registers). A gate costs about as much as two registers,
so groups under 8 registers and registers that load in most cycles stay on
the free-running clock.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 joins the five VDD and five VSS pads.
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the
core, with Metal1 rails under the cells, and Metal5 straps cross the Metal4
supply pins of every SRAM. The static IR drop must stay under 2% per rail at
1.25 times the worse of the functional peak and scan shift, so the sign-off
run holds the functional peak to 1.6%.

Our check ``make ir-drop`` (tests/ir_drop/run.py) adds the densest object
pattern as a third case. The routed netlist is simulated with the inputs of a
testbench run over one line period (82 us) after the first line of
``workload`` phase 3 and of a case of one-pixel objects in both views
(tests/ir_drop/dense_case.py), and over 1,000 scan shift cycles of 40 ns with
random chain data. Every simulated toggle rate and every SDC clock frequency
is multiplied by 1.25 before OpenSTA computes the instance power at the
typical corner (1.20 V, 25 C) with the final SPEF. The clock network takes its
rate from the SDC, so gated clock branches count as always running. The grid
analysis of OpenROAD then solves VDD and VSS with the sources at the bond pad
pins of the five VDD and five VSS pads, because the grid stripes are pins of
both nets and its default would make every stripe a source. Not covered are
dynamic drop, glitch power (the simulation has no delays), the bond wires and
package, and bursts shorter than the window. The power of the pad cells is
counted on the core rails.
