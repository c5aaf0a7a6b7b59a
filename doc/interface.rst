Interface of the sorter chip
============================

The chip is seen through four ports: the camera port on the west edge, the
valve port on the east edge, the SPI register port and the JTAG test access
port. This note gives everything that a testbench or a board needs to drive
them and to predict what comes out. The internal structure is in the plan
(doc/spec.rst).

Pins
----

All signal pads are 3.3 V IO cells. Inputs use ``sg13g2_IOPadIn``, the valve
outputs ``sg13g2_IOPadOut30mA`` and the other outputs ``sg13g2_IOPadOut16mA``.

=============== ===== ====== ==================================================
pin             dir   side   function
=============== ===== ====== ==================================================
``clk``         in    north  core clock, 117.5 MHz (8.51 ns)
``rst_n``       in    south  chip reset, active low, asynchronous assertion
``cam_clk``     in    west   camera clock, 50 MHz, forwarded with the data
``cam_d[11:0]`` in    west   camera data, both edges of ``cam_clk``
``cam_lval``    in    west   line valid
``cam_fval``    in    west   frame valid
``valve_clk``   out   east   valve clock, ``clk`` divided by 4
``valve_data``  out   east   8 serial valve lanes, ``valve_data[7:0]``
``valve_latch`` out   east   latch pulse after each valve frame
``spi_sclk``    in    north  SPI clock, mode 0, up to 10 MHz
``spi_cs_n``    in    north  SPI chip select, active low
``spi_mosi``    in    north  SPI data in
``spi_miso``    out   north  SPI data out
``jtag_tck``    in    south  test clock, up to 10 MHz
``jtag_tms``    in    south  test mode select
``jtag_tdi``    in    south  test data in
``jtag_tdo``    out   south  test data out, changes on the falling edge of TCK
``jtag_trst_n`` in    south  TAP reset, active low, asynchronous
``test_mode``   in    south  1 selects the scan configuration
``scan_en``     in    south  1 shifts the scan chains (with ``test_mode`` = 1)
=============== ===== ====== ==================================================

In test mode ``cam_d[7:0]`` are the scan inputs of chains 0 to 7 and
``valve_data[7:0]`` their scan outputs. ``test_mode`` and ``scan_en`` must be
held at 0 in normal operation.

Camera port
-----------

Each ``cam_clk`` period carries one 24-bit pixel ``{R[7:0], G[7:0], B[7:0]}``.
The camera launches ``{R[7:0], G[7:4]}`` on ``cam_d[11:0]`` at the rising edge
of ``cam_clk`` and ``{G[3:0], B[7:0]}`` at the falling edge, each 0.5 to 4.0 ns
after its edge. ``cam_lval`` and ``cam_fval`` are launched at the rising edge
with the first half of the pixel that they qualify.

The chip captures the first half on the falling edge that follows its launch,
and the second half, ``cam_lval`` and ``cam_fval`` on the next rising edge. A
pixel belongs to the line when ``cam_lval`` and ``cam_fval`` were both high at
its launch, so an edge of ``cam_fval`` while ``cam_lval`` is high starts or
ends the line at that pixel.

- The first pixel of a line belongs to view A at x = 0, the second to view B
  at x = 0, the third to view A at x = 1, and so on. A line pair holds at
  most 4,096 pixels; pixels after the 4,096th are ignored. Shorter lines are
  processed as they are.
- The linker works at most one line behind the camera. An empty line takes
  no line buffer, and the next line is written where the empty line would
  have been. The runs of the line before are passed as soon as the pixels of
  the line have gone past them, so the closes follow the camera across the
  line. A line whose runs arrive while the linker still works on the line two
  before it, with a line that holds runs between them, loses those runs,
  which ``RUNS_DROPPED`` counts.
- A full line of 4,096 pixels after a full line keeps every run, at every
  ``QUEUE_DEPTH`` from 32 to 52 and whatever the sighting store holds.
- A shorter line that holds runs needs, in each view, 15 core cycles for each
  object of that view that closes in the line before it (in view B, 2 more
  for each view A object that closes there), and 2 for each of its own runs
  and merges in that view (4 for an open right after an open). Every object
  of the line before it must also end within the shorter line's length in
  that view. An object beyond its last pixel closes only after the line
  ends, while the next line already writes over its line buffer entry, and
  the next line can lose runs.
- An empty line drops no run, however many objects close at it.
- ``cam_lval`` must stay low for at least 2 ``cam_clk`` periods between lines,
  and ``cam_fval`` for at least 2,500 ``cam_clk`` periods (50 us) between
  frames, so that the objects of a frame's last line are closed before the
  next frame's first line reaches the linker.
- The fall of ``cam_fval`` ends the frame. Every object still open is closed
  then, as if an empty line had followed.
- A line is processed only if sorting was enabled (``CONTROL.SORT_EN`` = 1 and
  ``STATUS.READY`` = 1) when its first pixel reached the core. A line in
  progress when sorting is disabled is finished.
- A line discarded while the frame is open reaches both views as an empty
  line of its own length, so every object still open is closed there and the
  runs of later lines start new objects with their own ``t_first``.

Classes
~~~~~~~

Each pixel is quantized to the 14-bit color index
``{R[7:3], G[7:3], B[7:4]}``. Index bits [13:5] select a 64-bit word of the
view's color table and bits [4:0] select the two-bit class in bits
``[2*i+1 : 2*i]`` of that word, i = index[4:0].

===== =========================
class meaning
===== =========================
0     background
1     good product
2     reject, first kind
3     reject, second kind
===== =========================

Objects
~~~~~~~

A run is a maximal span of non-background pixels in one line of one view. At
most 256 runs per line and view are kept; later runs of that line are dropped
and counted (``RUNS_DROPPED_A``, ``RUNS_DROPPED_B``). Two runs on consecutive
lines of one view belong to one object when their x spans share at least one
position (4-connectivity). An object is closed in the line after its last
run, or at the end of the frame. For each object the chip keeps:

- ``x_min`` and ``x_max``, the extreme x positions over all its runs;
- ``rejects``, the count of its class 2 and class 3 pixels, saturating at 255;
- ``t_first``, the line time of its first line, and ``t_last``, the line time
  of its last line.

The line time of a line pair is the timestamp (``TIME``) in the core cycle in
which its first pixel left the camera FIFO. Objects whose runs merge take the
smaller x_min, the larger x_max, the saturated sum of rejects and the earlier
t_first. ``t_first`` is kept as 16 bits in the object table, so an object must
pass a view in fewer than 65,536 ticks (65 ms at a 1 us tick).

When more than 16 merges are pending in one view (the merge table is full), a
further merge is not made. The two objects then stay separate, the run joins
the first of them, and ``MERGES_DROPPED_A`` or ``_B`` counts the event.

Pairing and prediction
~~~~~~~~~~~~~~~~~~~~~~

Every closed view A object is stored as a sighting ``{t_first, x_min, x_max,
rejects}`` in the lowest free slot of the store. The store holds
``QUEUE_DEPTH`` sightings; a close that finds it full is dropped and counted
(``SIGHTINGS_DROPPED``). A sighting is removed and counted as aged
(``SIGHTINGS_AGED``) once the time passes ``t_first + AGE_LIMIT``.

Every closed view B object (``tB = t_first``, ``xb_min``, ``xb_max``,
``rb = rejects``, ``tB_last = t_last``) is compared with every stored
sighting. A sighting matches when both hold:

- ``xa_min <= xb_max + X_TOL`` and ``xb_min <= xa_max + X_TOL``;
- the interval ``d = tB - tA`` (modulo 2^24) satisfies
  ``WIN_MIN <= d <= WIN_MAX``.

With no match, the view B object is counted in ``UNMATCHED_B`` and dropped.
Otherwise:

1. The best match is the one with the smallest ``|d - NOMINAL|``. On a tie the
   larger d wins, then the lower store slot. Its interval is ``d_best``.
2. The best match is retired. Another match j is retired with it only if its x
   span lies inside ``[xb_min - X_TOL, xb_max + X_TOL]`` and
   ``tA_j + d_best`` lies inside ``[tB, tB_last]``. This covers one view B
   object that was two view A objects touching. Other matches stay stored.
3. ``R = rb + rejects of every retired sighting``. The object is a reject when
   ``R >= THRESHOLD``; ``PAIRED`` counts every matched object and
   ``REJECTED`` every reject.
4. A reject becomes a fire event with time
   ``tB + ((RATIO * d_best) >> 12)`` (modulo 2^24, RATIO unsigned Q4.12) and
   valves ``first = xb_min >> 5`` to ``last = xb_max >> 5``.

When closes of both views are ready in one cycle, the view A close is handled
first.

Each parameter applies as it stands when it is used: ``X_TOL``, ``WIN_MIN``,
``WIN_MAX``, ``NOMINAL``, ``RATIO`` and ``THRESHOLD`` while a view B close is
handled, ``AGE_LIMIT`` at every ageing test and ``PULSE_LEN`` when an event
fires. A view B close that is handled while one of its parameters is written
may use the old value, the new one or a mix of the two.

Fire queue and valves
~~~~~~~~~~~~~~~~~~~~~

Fire events wait in a queue of ``QUEUE_DEPTH`` entries sorted by time. Times
are compared by the sign of their 24-bit difference, so every pending time
must lie within 2^23 ticks of the current time. An event whose time equals a
queued one is placed behind it. When the queue is full the latest event, which
may be the new one, is dropped and counted (``EVENTS_DROPPED``). The head is
removed once its time is not after ``TIME`` (``EVENTS_FIRED``). An insert and
a removal in one cycle both take effect; the result equals the removal
followed by the insert.

A fired event turns on valves ``first`` to ``last`` for ``PULSE_LEN`` ticks; a
valve that is already on restarts its count. A valve turns on 2 core cycles
after its event fired, and turns off within 64 core cycles after ``TIME`` has
advanced ``PULSE_LEN`` ticks past its value at the turn-on. Valve v serves
pixels 32v to 32v + 31. While sorting is disabled every valve is off and the
sighting store and the queue are empty. Objects that close then are counted in
``OBJECTS_A`` and ``OBJECTS_B`` and go no further.

Valve frames
~~~~~~~~~~~~

``valve_clk`` is ``clk`` divided by 4, high for 2 core cycles and low for 2.
``valve_data`` and ``valve_latch`` change one core cycle after each falling
edge of ``valve_clk`` and must be sampled on its rising edge. A frame is 9
``valve_clk`` periods:

====== ========================================== ===============
period ``valve_data[k]``                           ``valve_latch``
====== ========================================== ===============
0..7   state of valve ``8k + 7 - period``          0
8      0                                           1
====== ========================================== ===============

A frame shows the 64 valve states sampled at its start, and frames repeat
without a gap. A valve state is 1 for on.

SPI port
--------

SPI mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and
``spi_miso`` changes after the falling edge, within 4 core cycles. The three
inputs are synchronized to ``clk``, so their timing is given in core cycles:

- ``spi_sclk`` is high and low for at least 4 core cycles each (10 MHz at
  most).
- ``spi_cs_n`` falls at least 4 core cycles before the first rise of
  ``spi_sclk``, rises no earlier than the last fall of ``spi_sclk``, and stays
  high for at least 4 core cycles between transactions.
- ``spi_mosi`` is stable from 4 core cycles before to 4 core cycles after each
  rise of ``spi_sclk``.

A transaction starts with the fall of ``spi_cs_n``, then a command byte, MSB
first: bit 7 is 1 for a write and 0 for a read, bits 6:0 are the register
address. 16-bit data words follow, MSB first, all to that address. A write
takes effect after the 16th bit of each word; a read returns the register as
it was when the command byte (or the previous word) ended. A word cut short by
the rise of ``spi_cs_n`` is discarded. ``spi_miso`` is 0 outside a read.
The value of a read is sampled 3 core cycles after the last rising edge of
the command byte or of the previous word.
While ``rst_n`` holds the core in reset, SPI transfers are ignored. A
transaction whose ``spi_cs_n`` fell before the release is ignored to its end,
so it writes no register and ``spi_miso`` stays 0. The next transaction is
taken once ``spi_cs_n`` has been high after the release.

Registers
~~~~~~~~~

Registers are 16 bits. Unused bits read 0, addresses not listed read 0 and
ignore writes. The reset values apply after ``rst_n``.

======= ================== ==== ======= =====================================
address name               type reset   contents
======= ================== ==== ======= =====================================
0x00    ID                 RO   0x5C01  chip identification
0x01    CONFIG             RO           [7:0] QUEUE_DEPTH
0x02    CONTROL            RW   0x0000  [0] SORT_EN; [1] COUNT_CLEAR, write 1
                                        to clear every counter, reads 0
0x03    STATUS             RO           [0] READY, [1] ACTIVE, [2] SORTING,
                                        [7:4] PIX_LATENCY
0x04    PRESCALE           RW   0x0000  a tick every PRESCALE + 1 core cycles
0x05    TIME_LO            RO           TIME[15:0]; the read latches
                                        TIME[23:16] for TIME_HI
0x06    TIME_HI            RO           [7:0] TIME[23:16] as latched
0x07    CT_ADDR            RW   0x0000  [9] view (0 = A, 1 = B), [8:0] word
0x08    CT_DATA            WO           color table data, four writes a word
0x09    X_TOL              RW   0x0000  [10:0] x tolerance in pixels
0x0A    WIN_MIN            RW   0x0000  interval window, lower bound (ticks)
0x0B    WIN_MAX            RW   0x0000  interval window, upper bound (ticks)
0x0C    NOMINAL            RW   0x0000  nominal interval (ticks)
0x0D    RATIO              RW   0x1000  prediction ratio, unsigned Q4.12
0x0E    THRESHOLD          RW   0x0001  [8:0] reject threshold (pixels)
0x0F    PULSE_LEN          RW   0x0000  valve pulse length (ticks)
0x10    AGE_LIMIT          RW   0xFFFF  sighting lifetime (ticks)
0x11    OBJECTS_A          RO   0       objects closed in view A
0x12    OBJECTS_B          RO   0       objects closed in view B
0x13    RUNS_DROPPED_A     RO   0       runs past 256 in a line, view A
0x14    RUNS_DROPPED_B     RO   0       runs past 256 in a line, view B
0x15    MERGES_DROPPED_A   RO   0       merges not made, view A
0x16    MERGES_DROPPED_B   RO   0       merges not made, view B
0x17    SIGHTINGS_DROPPED  RO   0       view A closes lost to a full store
0x18    SIGHTINGS_AGED     RO   0       sightings removed unmatched
0x19    UNMATCHED_B        RO   0       view B objects with no match
0x1A    PAIRED             RO   0       view B objects matched
0x1B    REJECTED           RO   0       fire events made
0x1C    EVENTS_DROPPED     RO   0       events lost to a full queue
0x1D    EVENTS_FIRED       RO   0       events taken from the queue head
0x1E    PIXELS_LO          RO   0       classified pixels [15:0]; the read
                                        latches [31:16] for PIXELS_HI
0x1F    PIXELS_HI          RO   0       classified pixels [31:16] as latched
0x20    QUEUE_LEVEL        RO   0       events in the queue
0x21    SIGHT_LEVEL        RO   0       sightings in the store
======= ================== ==== ======= =====================================

- Counters 0x11 to 0x1D are 16 bits and stop at 0xFFFF. PIXELS is 32 bits and
  wraps. Both views' pixels count in PIXELS.
- ``READY`` is 1 once the object tables have been initialized after reset
  (512 core cycles) and stays 0 after a BIST run until the next ``rst_n``.
- ``ACTIVE`` is 1 while a line is in progress or any unit still holds work of
  a line. A line discarded while sorting is off is not in progress.
  ``SORTING`` is ``SORT_EN`` and ``READY``.
- ``PIX_LATENCY`` is the largest pixel latency seen since the last counter
  clear (``COUNT_CLEAR`` also clears it): the core cycles from the clock edge that loads a line's first pixel
  into the camera FIFO output register to the edge that loads its class into
  the run encoder input register.
- ``CT_DATA``: the four writes carry word bits [63:48], [47:32], [31:16] and
  [15:0], in that order. The fourth write commits the word to
  ``CT_ADDR.view`` at ``CT_ADDR.word`` and then increments ``CT_ADDR.word``
  (511 wraps to 0). A write to ``CT_ADDR`` restarts the sequence at the first
  part. ``CT_DATA`` reads 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== ==============================
case                                            outcome
=============================================== ==============================
SPI color table write and a classifier read of  The read goes first and sees
the same table in one cycle                     the old word; the write waits
                                                in the table's write register
                                                for the next cycle without a
                                                read of that table. Pixels
                                                read after it see the new
                                                word.
Color table write from the acceptance of a BIST Discarded.
run until the next ``rst_n``
Two runs of one line on one object record       Handled in x order; the
                                                second sees the first's update.
Merge of a record that an earlier run of the    The absorbed number stays
current line, or a later run of the previous    resolved to the survivor until
line, still names                               the next line has passed every
                                                run that carries it; no record
                                                is freed twice.
Closes of both views in one cycle               View A first.
Insert and removal at the queue in one cycle    Both; removal first.
Insert of an event equal in time to a queued    Placed behind the queued one.
one
Insert into a full queue                        The latest of all is dropped.
Insert in a cycle in which sorting is off, so   The event is lost with the
that the queue is cleared                       queue and not counted in
                                                ``EVENTS_DROPPED``.
Event for a valve that is already on            The valve's count restarts.
Counter increment and counter clear in one      The clear wins.
cycle
SPI read of a counter that changes              The value before or after the
                                                change; the order is free.
``MBIST_RUN`` while sorting is enabled, the     Acknowledged and refused: no
core is not ready, a line is active, a frame    run, ``refused`` set.
is in progress or an object is open
Request found pending after ``rst_n``           Acknowledged and refused.
Second ``MBIST_RUN`` while a handshake is in    Ignored.
progress
``MBIST_RUN`` while a run is in progress        Acknowledged after the run
                                                ends and refused: ``done``
                                                and ``refused`` are both 1.
=============================================== ==============================

JTAG test access port
---------------------

The TAP follows IEEE 1149.1 for its state machine, its instruction register
and the BYPASS and IDCODE registers. It has no boundary-scan register, so
EXTEST, SAMPLE and PRELOAD are not provided. ``jtag_trst_n`` or five TCK
periods with TMS high reset the TAP alone; ``rst_n`` does not reset it.

============ ====== ============ ===========================================
instruction  code   data reg.    action
============ ====== ============ ===========================================
IDCODE       0x1    32 bits      ``0x1057C001``; selected after a TAP reset
MBIST_RUN    0x8    1 bit        requests a memory BIST run at Update-IR
MBIST_STATUS 0x9    11 bits      captures the BIST status
BYPASS       0xF    1 bit        every other code selects it too
============ ====== ============ ===========================================

The instruction register is 4 bits and captures ``0b0001``. Data and
instructions shift in at TDI, least significant bit first.

``MBIST_STATUS`` captures ``[0] busy``, ``[1] done``, ``[2] refused``,
``[10:3] fail``, one fail bit for each macro:

==== ================== ==== ==================
bit  macro              bit  macro
==== ================== ==== ==================
3    view A color table 7    view B color table
4    view A line buf. 0 8    view B line buf. 0
5    view A line buf. 1 9    view B line buf. 1
6    view A object tab. 10   view B object tab.
==== ================== ==== ==================

Memory BIST
~~~~~~~~~~~

Loading ``MBIST_RUN`` raises a request to the core. The core accepts it only
when sorting is disabled, ``READY`` is 1, no line is active (``STATUS.ACTIVE``
reads 0), no frame is in progress and no object is open, and the request
arrived after the core's last reset; otherwise it refuses it. A frame is in
progress from its first line taken with sorting enabled until its end
(the fall of ``cam_fval``) has reached the core, and its objects are open
until the closes at its end are done. A request made after sorting was
disabled within a frame is therefore refused until that frame has ended and
closed its objects, and the objects are counted in ``OBJECTS_A`` and
``OBJECTS_B`` as usual. Either
way the request is acknowledged, and a new ``MBIST_RUN`` is needed for
another attempt. An accepted run sets ``busy``, clears ``done``, ``refused``
and ``fail``, then runs March C- on all eight macros in parallel at the core
clock, through their BIST ports:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The 256-word line buffers take part at addresses 0 to 255 only. When the run
ends, ``busy`` clears, ``done`` sets, and each ``fail`` bit is 1 if its macro
returned a wrong word. March C- takes 10 cycles a word, 5,120 core cycles on
the 512-word tables, and the whole run with its start and the TAP's polling
took 5,682 core cycles from Update-IR to the first capture with ``done`` in
the BIST simulation on the final netlist (runs/README.rst).

The macros pass to the BIST about 258 core cycles after the acceptance.
``READY`` falls at the acceptance, so no line or frame is taken from then
on and the camera may keep running.

The run destroys every table. Afterwards ``READY`` stays 0 and sorting cannot
start until ``rst_n`` has been applied and the color tables are loaded again.
The status that the TAP captures changes at most once every 256 core cycles,
so TCK must run at 1.4 MHz or more for a status read to be reliable.

Resets
------

=============== ============================== ============= ================
reset           clears                         minimum       ports held
=============== ============================== ============= ================
``rst_n``       every register of the core in  100 ns, with  camera, SPI,
                the ``clk`` and ``cam_clk``    ``clk``       valves (off)
                domains, the BIST status       running
                included (``MBIST_STATUS``
                reads 0 from 260 core cycles
                and three TCK periods after
                the release until a request
                is answered), but not the SRAM
                contents or the TAP
``jtag_trst_n`` the TAP alone                  100 ns        JTAG
=============== ============================== ============= ================

- ``rst_n`` clears the valve driver, the fire queue and the ``cam_clk``
  domain at once. The rest of the ``clk`` domain enters reset on the second
  ``clk`` edge after ``rst_n`` falls, so that no macro input changes between
  clock edges. Each domain leaves reset on its second clock edge after
  ``rst_n`` rises. ``cam_clk`` need not run during reset.
- The first core cycle after the release begins at the first rising edge of
  ``clk`` after ``rst_n`` rises. ``spi_cs_n`` must be high at that edge, or
  the transaction is ignored whole. The first SPI transaction may start in
  that cycle. Where ``rst_n`` rises within a few hundred picoseconds of a
  ``clk`` edge, the release can fall on the next edge, so a host that does
  not time ``rst_n`` to ``clk`` keeps ``spi_cs_n`` high for two ``clk``
  periods after ``rst_n`` rises.
- The first line is accepted from the next rise of ``cam_lval`` after the
  release. A line already in progress is ignored, because capture first
  waits for ``cam_lval`` low.
- While ``rst_n`` is low ``valve_clk``, ``valve_data`` and ``valve_latch``
  are held low. From the second ``clk`` edge after its fall ``spi_miso`` is 0
  and SPI transfers are ignored. The first valve frame starts in the first
  core cycle after the release.
- The color tables keep their contents through ``rst_n``: the registers that
  drive the macro inputs have no reset, and their enables are cleared
  synchronously. A color table load cut by ``rst_n`` must be repeated.
- ``jtag_trst_n`` drops a pending BIST request. A run already accepted goes
  on, and its status can be read after the TAP is reset.
