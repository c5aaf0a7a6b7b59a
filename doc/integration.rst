Integration notes
=================

The sorter chip is a 2,565 um square die in IHP SG13G2 with a ring of 80
pads, 20 on each side. It takes a dual-line RGB camera on its west side,
drives a 64-valve ejector through a serial valve port on its east side, is
programmed over SPI on the north side and tested through JTAG and scan on the
south side. These notes are for placing the die and designing the board
around it. The behaviour at the pins is specified in the Interface of the
sorter chip, and the views for the package and for timing are described in
Hand-off views.

The figures below name their run. Those of the power and IR drop come from
the layout of release 1.4 signed off at f60a720 ("release 1.4",
runs/release_1_4.rst), whose views are committed, and those of the decoupling and the grid from the layout of
release 1.3 ("data-loss release", runs/data_loss_release.rst). Those of
the clocks come from the layout of release 1.2 ("power release",
runs/power_release.rst). The others come from the layout recorded
in Clean build ("clean build"), release 1.1. The pins and their budgets are
the same in all three releases, and the sign-off of each passes the same
port checks, but delays at the pins of the later releases were not tabled
again here. The sign-off of each release is reported in the
README.

Die and pads
------------

Every pad has a 70 um square bond pad on TopMetal2. The bond pads sit at a
pitch of 95 um, with their centres 105 um in from the die edge, and pad i of
a side is centred 375 + 95 i um from the die corner along that side. West
and east count from south to north, north and south from west to east, with
the origin at the lower left corner of the die. The pad instances are named
after their signal or supply (``u_pad_cam_d_0``, ``u_pad_vdd_w0``), and the
pin list of the Production test files (doc/production/pin_list.tsv) gives
each pad with its cell, drive and bond pad centre.

===== ================== ================== ================== ==================
pad   west               east               north              south
===== ================== ================== ================== ==================
0     VDD                VDD                IOVDD              IOVDD
1     VSS                IOVDD              IOVSS              IOVSS
2     ``cam_d[0]``       IOVSS              VSS                VDD
3     ``cam_d[1]``       ``valve_data[0]``  IOVDD              IOVDD
4     ``cam_d[2]``       ``valve_data[1]``  IOVSS              IOVSS
5     ``cam_d[3]``       ``valve_data[2]``  ``spi_sclk``       ``jtag_trst_n``
6     ``cam_d[4]``       IOVDD              ``spi_cs_n``       ``jtag_tms``
7     ``cam_d[5]``       IOVSS              ``spi_mosi``       ``jtag_tck``
8     ``cam_d[6]``       ``valve_data[3]``  ``spi_miso``       ``jtag_tdi``
9     IOVDD              ``valve_data[4]``  IOVDD              ``jtag_tdo``
10    ``cam_clk``        ``valve_clk``      ``clk``            IOVDD
11    IOVSS              IOVDD              IOVSS              IOVSS
12    ``cam_d[7]``       IOVSS              VDD                ``rst_n``
13    ``cam_d[8]``       ``valve_data[5]``  IOVDD              ``test_mode``
14    ``cam_d[9]``       ``valve_data[6]``  IOVSS              ``scan_en``
15    ``cam_d[10]``      IOVDD              VSS                VSS
16    ``cam_d[11]``      IOVSS              IOVDD              IOVDD
17    ``cam_lval``       ``valve_data[7]``  IOVSS              IOVSS
18    ``cam_fval``       ``valve_latch``    IOVDD              IOVDD
19    VDD                VSS                IOVSS              IOVSS
===== ================== ================== ================== ==================

Supplies
~~~~~~~~

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. We timed
the chip from 1.08 to 1.32 V on VDD and 3.0 to 3.6 V on IOVDD, and from -40 to
125 C. The VDD and VSS pads feed the core ring, and the IOVDD and IOVSS pads
the pad ring.

====== ===== ===== ======= ======= =======
side   VDD   VSS   IOVDD   IOVSS   signals
====== ===== ===== ======= ======= =======
west   2     1     1       1       15
east   1     1     4       4       10
north  1     2     6       6       5
south  1     1     5       5       8
total  5     5     16      16      38
====== ===== ===== ======= ======= =======

The east side has four IO supply pairs for its ten 30 mA outputs.

Board connections
~~~~~~~~~~~~~~~~~

Every signal pad is a 3.3 V IO cell. The inputs are ``sg13g2_IOPadIn`` cells
without pull resistors, so every input must be driven or tied on the board.

================= ===================================================
pin               connection in normal operation
================= ===================================================
``test_mode``     tied low
``scan_en``       tied low
``jtag_trst_n``   pull-down, so that the TAP stays reset without a probe
``jtag_tms``      pull-up
``jtag_tdi``      pull-up
``jtag_tck``      pull-down
================= ===================================================

The valve outputs are ``sg13g2_IOPadOut30mA`` cells, ``spi_miso`` and
``jtag_tdo`` ``sg13g2_IOPadOut16mA``. Every output was timed into 10 pF.

Clocks
------

=============== =========== ========= ==================================== ================
clock           pad         period    source                               edges used
=============== =========== ========= ==================================== ================
``clk``         north 10    8.51 ns   board oscillator, 117.5 MHz          rising
``cam_clk``     west 10     20 ns     camera, forwarded with its data      both
``jtag_tck``    south 7     100 ns    JTAG probe, 10 MHz at most           both
``valve_clk``   east 10     34.04 ns  output, ``clk`` divided by 4         rising, by board
=============== =========== ========= ==================================== ================

The three input clocks are asynchronous to each other and need no phase
relation. The constraints give every clock 0.25 ns of setup uncertainty and
0.05 ns of hold uncertainty, and the period jitter of the board's oscillator
and of the camera clock must fit within it. ``cam_clk`` is timed with a 50% duty
cycle, so a duty-cycle error of the camera clock comes out of the window of
one of the two halves of each pixel.

The linker's timing (Optical sorter controller: specification, Linking) is
derived for one view pixel every 4.7 core cycles, which is ``clk`` at
117.5 MHz against ``cam_clk`` at 50 MHz. A slower ``clk`` or a faster camera
is outside what was verified.

Power-up and reset
------------------

``rst_n`` must be held low until VDD and IOVDD are in range and ``clk``
runs, and then for at least 100 ns more. Within the first three ``clk``
edges of the low level the SRAM request enables are cleared (25.5 ns),
because their reset passes two flops on assertion as well. The rest of the
100 ns covers the two-stage reset synchronizers of the ``clk`` and
``cam_clk`` domains (the reset_sync module). The ``cam_clk`` domain is
cleared asynchronously, so the camera clock need not run during reset.

After ``rst_n`` rises, each domain leaves reset on its own second clock edge.
The object tables are then initialized in 512 core cycles (4.4 us), after
which ``STATUS.READY`` reads 1. The first SPI transfer may start in the first
core cycle after the release. During reset ``valve_clk``, ``valve_data``,
``valve_latch`` and ``spi_miso`` are low.

The SRAM contents are unknown after power-up and are kept through
``rst_n``, so the color tables are loaded after power-up and again only after
a test or a load that ``rst_n`` cut short.

The TAP is reset only by ``jtag_trst_n`` (at least 100 ns low, asynchronous)
or by five rising edges of ``jtag_tck`` with ``jtag_tms`` high, never by
``rst_n``. ``jtag_trst_n`` must be released with ``jtag_tms`` high, so that
the TAP stays in Test-Logic-Reset whichever ``jtag_tck`` edge the release
meets.

Camera port
-----------

The camera sends each pixel in two halves on ``cam_d[11:0]``, one on each
edge of ``cam_clk``, with the line flags on the rising edge.

=========================== ===================== ================== ===================
signals                     contents              camera launches at chip captures at
=========================== ===================== ================== ===================
``cam_d[11:0]``, first half ``{R[7:0], G[7:4]}``  rising edge        next falling edge
``cam_d[11:0]``, 2nd half   ``{G[3:0], B[7:0]}``  falling edge       next rising edge
``cam_lval``, ``cam_fval``  line and frame valid  rising edge        next rising edge
=========================== ===================== ================== ===================

Every signal must change 0.5 to 4.0 ns after its launch edge, as seen at the
chip's pins. The camera's clock-to-output and the skew between the
``cam_clk`` and data traces both count against this window. With 10 ns half
periods, each half is stable at the pins from 4.0 ns after its launch edge
to 0.5 ns after the capture edge.

The camera is set up within the limits of the Interface of the sorter chip
(Camera port):

- at most 4,096 pixels a line pair, the two views interleaved
- ``cam_lval`` low for at least 2 ``cam_clk`` periods between lines
- ``cam_fval`` low for at least 2,500 ``cam_clk`` periods (50 us) between
  frames

Valve port
----------

``valve_clk`` is ``clk`` divided by 4 (29.375 MHz), high for 2 core cycles
and low for 2. The eight lanes ``valve_data[7:0]`` and ``valve_latch``
change one core cycle after each fall of ``valve_clk``, and the board samples
them on the rise. A frame of 9 ``valve_clk`` periods (306.4 ns) shifts 8 valve
states out on each lane and raises ``valve_latch`` in its last period, as the
Interface of the sorter chip (Valve frames) lists.

At the pins the lanes must be valid 15 ns after each fall of ``valve_clk``
and unchanged before it, which leaves the board's receivers 2.02 ns of setup
before the rise. The 10 pF of every pin stand for the receivers and the
traces together. This lies above the Liberty limit of the 30 mA pad
(2.6 pF at the slow corner) but inside its delay tables, which reach 30 pF.
The slow timing model gives edges of about 2.4 ns (rise) and 2.5 ns (fall)
at 10 pF. A heavier load slows the edges and uses up the margins given under
Timing at the pins.

The valve port drives the valves only through the board's drivers. Two cases
need care:

- In test mode the lanes carry the scan chain outputs, and ``valve_clk`` and
  ``valve_latch`` come from scanned registers. The valve drivers must be
  disabled whenever ``test_mode`` is high.
- While ``rst_n`` is low the port is held low, and while sorting is off the
  frames carry every valve off.

The 10 pF loads are charged from IOVDD. At 3.3 V ``valve_clk`` takes 3.2 mW,
a lane that changes in every period 1.6 mW and ``valve_latch`` 0.4 mW, so the
port draws at most about 16 mW. The sign-off power counts the pads at the
activity of its workload, in which the lanes rarely change (5.2 mW for all
pads, 4.6 mW of it in the ``valve_clk`` pad, in the sign-off of the clean
build).

In the timing models ``valve_clk`` is an output with an arc from ``clk``. A
package or module that times the chip with them creates the generated clock
on that pin and constrains the lanes against it with the output delays of
the func mode (Hand-off views, Valve clock).

SPI programming
---------------

The SPI port works in mode 0 at up to 10 MHz, with ``spi_sclk`` high and low
for at least 4 core cycles each. ``spi_miso`` changes within 4 core cycles
after a fall of ``spi_sclk``. A transaction is a command byte (bit 7 set for
a write, bits 6:0 the address) followed by 16-bit words, all to that
address, most significant bit first. The registers are listed in the
Interface of the sorter chip (Registers).

Before sorting starts, the controller on the board programs the chip in
this order:

1. Release ``rst_n`` and read ``STATUS`` until ``READY`` is 1.
2. Write the parameters of the table below. Their reset values only hold
   the chip in a defined state (a tick every core cycle, a window of zero
   width, valve pulses of zero length).
3. Load both color tables. ``CT_ADDR`` is written with the view in bit 9 and
   word 0, then one transaction writes 2,048 words to ``CT_DATA``, four for
   each of the 512 table words, bits [63:48] first. The word address
   advances after every fourth write. At 10 MHz each view takes about
   3.3 ms.
4. Write ``CONTROL`` = 0x0003, which clears the counters and sets
   ``SORT_EN``, and check that ``STATUS.SORTING`` reads 1.

=========== ================ ===========================================
address     register         contents
=========== ================ ===========================================
0x04        ``PRESCALE``     a tick every ``PRESCALE`` + 1 core cycles
0x09        ``X_TOL``        x tolerance of a match (pixels)
0x0A, 0x0B  ``WIN_MIN``,     window of the interval between the views
            ``WIN_MAX``      (ticks)
0x0C        ``NOMINAL``      nominal interval (ticks)
0x0D        ``RATIO``        prediction ratio, unsigned Q4.12
0x0E        ``THRESHOLD``    reject threshold (pixels)
0x0F        ``PULSE_LEN``    valve pulse (ticks)
0x10        ``AGE_LIMIT``    lifetime of an unmatched sighting (ticks)
=========== ================ ===========================================

The color tables cannot be read back, because ``CT_DATA`` reads 0. The first
line that is processed is the first one whose first pixel reaches the core
after sorting is on.

Timing at the pins
------------------

``make views`` reports the worst path of each port group in func mode, one
corner a session, with the corner's SPEF. In the clean build:

============================= ======= ============ ============ ============
port                          check   slow (ns)    typical (ns) fast (ns)
============================= ======= ============ ============ ============
camera, captured by cam_clk   setup   +3.316       +4.249       +4.786
camera, captured by cam_clk   hold    +0.197       +0.225       +0.295
valve lanes and latch         setup   +2.465       +3.909       +4.703
valve lanes and latch         hold    +1.446       +0.693       +0.325
``spi_miso``                  setup   +0.593       +3.479       +4.904
``jtag_tdo``                  setup   +22.479      +25.239      +26.641
============================= ======= ============ ============ ============

These slacks are against the budgets above. The camera's latest change may
therefore come up to 3.3 ns after the 4.0 ns, and its earliest up to 0.19 ns
before the 0.5 ns.

Power and IR drop
-----------------

======================================== ========= ============================= =====================================
figure                                   limit     value                         run
======================================== ========= ============================= =====================================
power at the workload, typical corner    45 mW     35.27 mW, clock 12.3 mW       release 1.4, sign-off ``power``
static IR drop at the workload           1.6%      0.40% (4.7 mV)                release 1.4, sign-off ``ir``
static IR drop at 1.25 x the worst case  2%        1.22% (14.6 mV) on VDD,       release 1.4, ``make ir-drop``
                                                   dense-object case
======================================== ========= ============================= =====================================

Of the power in the sign-off of release 1.4, 5.2 mW is in the
pads. Without the pads the core draws about 25 mA from VDD at the workload,
spread over five pads. On the power release the own analysis of the last
row failed at 2.14% at the Metal1 pin of a decap cell (README, Open). The
worst case of the last row is the worse of the
functional peak, scan shift and the densest object pattern, each with every
toggle rate and clock frequency raised by 1.25 (Optical sorter controller:
specification, Power grid).

Decoupling and current density
------------------------------

The core of the data-loss release holds 30,812 decap cells (25,518
``sg13g2_decap_8`` and 5,294 ``sg13g2_decap_4``) with 1.00 nF between VDD and
VSS at the typical corner. They are placed
after the global route and before the detailed route, where the static drop
is worst, and take about a third of the room that placement leaves. Each
cell's capacitance comes from an ngspice AC analysis of the kit's schematic
netlist with its MOS models (``make decap-cap``, flow/scripts/decap_cap.py):

=============== ========= ========= =========
cell            slow      typical   fast
=============== ========= ========= =========
sg13g2_decap_4  17.07 fF  17.92 fF  18.62 fF
sg13g2_decap_8  33.77 fF  35.47 fF  36.87 fF
=============== ========= ========= =========

The cells pass every rule of the kit's DRC decks, Metal1 spacing (M1.b)
included, alone, abutted and beside fill and logic cells (``make
decap-drc``). An earlier note of this project said that they break M1.b; the
risk is a decap cell added after routing, next to wires that the router did
not see it beside.

Our check ``make grid-em`` (tests/grid_em) reads the current of every grid
segment and via from sign-off's static analysis (ir/VDD.current.csv and
ir/VSS.current.csv), scales it as ``make ir-drop`` scales the power (1.25
times the worse of the dense functional case and shift), takes each wire's
width and each via's cuts from the final database, and compares the current
density with the DCCURRENTDENSITY of each layer and cut layer in the
technology LEF. Cut limits are read as mA per cut. ``make signoff`` fails on
a miss, and ``make grid-em-bad`` shows the check failing on Metal1 at four
times the current. On the data-loss release, scan shift at 1.25 times its
activity is the worst case (59.3 mW of core power, 2.05 times the currents
of sign-off's workload), and the worst margins are:

=========== ========== =========== =========
layer       worst      limit       margin
=========== ========== =========== =========
Metal1      0.41 mA/um 1.0 mA/um   58.7%
Metal2      0.02 mA/um 2.0 mA/um   98.9%
Metal3      0.00 mA/um 2.0 mA/um   99.9%
Metal4      0.07 mA/um 2.0 mA/um   96.3%
Metal5      0.06 mA/um 2.0 mA/um   97.1%
TopMetal1   0.82 mA/um 15.0 mA/um  94.5%
TopMetal2   0.60 mA/um 16.0 mA/um  96.3%
Via1 to 4   0.02 mA    0.4 mA      94.4%
TopVia1     0.09 mA    1.4 mA      93.5%
TopVia2     0.66 mA    10.0 mA     93.4%
=========== ========== =========== =========

Via currents are per cut. The metal of the cells' own pins, the pad cells
and the pad ring is not judged.

Functional limits
-----------------

The chip counts every event that it cannot handle, and the counters stop at
0xFFFF. A board controller can read them to see whether a product stream
exceeds what the chip keeps.

==================================================== ======================================== =====================================
limit                                                what happens                             counter
==================================================== ======================================== =====================================
256 runs a line in each view                         later runs of the line are dropped       ``RUNS_DROPPED_A`` (0x13),
                                                                                              ``RUNS_DROPPED_B`` (0x14)
16 merges pending in each view                       a further merge is not made, and the     ``MERGES_DROPPED_A`` (0x15),
                                                     objects stay apart                       ``MERGES_DROPPED_B`` (0x16)
a short line with runs after a line whose walk       the next line's runs are dropped,        ``RUNS_DROPPED_A``, ``_B``
closes many objects                                  unless the short line lasts, in each
                                                     view, 15 core cycles for each object
                                                     that closes in the line before it and 2
                                                     for each of its own runs and merges,
                                                     and those objects end within it
no free object record                                the run is dropped                       ``RUNS_DROPPED_A``, ``_B``
32 stored sightings                                  a view A close is dropped                ``SIGHTINGS_DROPPED`` (0x17)
32 queued fire events                                the latest event is dropped              ``EVENTS_DROPPED`` (0x1C)
==================================================== ======================================== =====================================

The linker passes the runs of the line before as soon as the camera has gone
past them, so the closes of a line follow the camera across it, and at an
empty line nothing is dropped. A full line after a full line keeps every run
at every queue depth, because the sighting store is read in four rows and a
close of each view is taken about every 15 core cycles whatever the store
holds, against the 18.7 cycles that the linker's read-ahead allows (Optical
sorter controller: specification, Read-ahead bound). Two further limits are not
counted: an object must pass a view in fewer than 65,536 ticks, and a
predicted fire time must lie within 2^23 ticks of the current time.

Test access
-----------

The TAP on the south side runs the memory BIST, and the same pads with
``test_mode`` and ``scan_en`` give the scan chains. Both leave the SRAM
contents unknown, so ``rst_n`` and a new color table load follow every test.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all eight SRAM macros at the core clock, with
``test_mode`` low. A run is accepted only when ``SORT_EN`` is 0, ``READY`` is
1, no line is active, no frame is in progress, no object is open and the
request rose after the last ``rst_n``. The TAP
instructions are 4 bits, and data and instructions shift least significant
bit first.

1. Reset the TAP (``jtag_trst_n``, or five TCK with TMS high). IDCODE then
   reads 0x1057C001.
2. Load ``MBIST_RUN`` (0x8). The request is raised at Update-IR.
3. Load ``MBIST_STATUS`` (0x9) and read its 11-bit data register until
   ``done`` is 1.

The sequencer shows ``done`` about 5,650 core cycles after the request
rises. It holds each status change for 256 cycles so that the TAP never
reads a changing word, and in between come 10 x 512 March operations, with
16 cycles of synchronization, setup and drain. ``busy`` shows after the
first hold. The TAP then needs two TCK periods to take the new status. In
the netlist simulation of the clean build (``make bist-netlist``) the first
read with ``done`` was captured 5,682 core cycles (48.4 us) after Update-IR,
with TCK at 10 MHz and a status read every 16 TCK. TCK must run at 1.4 MHz or
more for the status to be read reliably. A run that shows no ``done`` within
50,000 core cycles has failed.

The fail bits name the macros by their wrappers under ``u_core``.

=============== ======================================================
status bit      meaning
=============== ======================================================
0               busy: a run is in progress
1               done: the last accepted run has ended
2               refused: a request was refused
3               fail, view A color table (``u_view_a/u_ct``)
4               fail, view A line buffer 0 (``u_view_a/u_lb0``)
5               fail, view A line buffer 1 (``u_view_a/u_lb1``)
6               fail, view A object table (``u_view_a/u_ot``)
7               fail, view B color table (``u_view_b/u_ct``)
8               fail, view B line buffer 0 (``u_view_b/u_lb0``)
9               fail, view B line buffer 1 (``u_view_b/u_lb1``)
10              fail, view B object table (``u_view_b/u_ot``)
=============== ======================================================

================================ =====================================================
status read                      result
================================ =====================================================
busy 1                           the run is in progress
done 1, refused 0, fail all 0    every macro passed
done 1, some fail bits 1         those macros returned a wrong word
refused 1, done 0                the request was refused and nothing ran
done 1, refused 1                a second request after a run was refused; the
                                 fail bits are those of the run
================================ =====================================================

A refusal changes only bit 2. After a run ``READY`` stays 0 and color table
writes are discarded until the next ``rst_n``.

Scan
~~~~

In test mode eight scan chains run from ``cam_d[k]`` to ``valve_data[k]``
(k = 0 to 7), and the tester drives every clock and input.

- ``test_mode`` is held high through shift and capture, ``rst_n`` and
  ``jtag_trst_n`` high (inactive).
- The shift clock is 25 MHz (40 ns). The tester drives ``clk``, ``cam_clk``
  and ``jtag_tck`` from one source, in phase.
- ``scan_en`` high shifts the chains. The tester changes every input 8 to
  12 ns after a rising clock edge and strobes the outputs 34 ns after it.

The chains were stitched in location order after placement. A lockup latch
(``sg13g2_dllrq_1``) stands at every change of clock domain or clock edge
along a chain. The chain map of the Production test files
(doc/production/chain_map.tsv) lists every flop and lockup in shift order,
with its clock domain and edge. In the layout signed off at f60a720:

===== ====== ======= ============ =============================================
chain flops  lockups shift cycles clock domains along the chain, in shift order
===== ====== ======= ============ =============================================
0     1,141  1       1,141        jtag_tck rising, clk
1     1,142  2       1,142        jtag_tck falling and rising, clk
2     1,141  2       1,141        cam_clk falling and rising, clk
3     1,142  1       1,142        cam_clk rising, clk
4     1,141  2       1,141        cam_clk falling and rising, clk
5     1,141  0       1,141        clk
6     1,142  0       1,142        clk
7     1,141  0       1,141        clk
===== ====== ======= ============ =============================================

A load takes 1,142 shift cycles (45.7 us). The shift cycles are those with
which the shift test of that run (``make scan-shift``) passed on every
chain.

The capture rules follow from what the constraints of the shift mode time:

- Capture runs at the shift period, with the three clocks in phase. The
  shift mode times every functional input of the scan flops at 40 ns as well,
  the crossings between the clock domains included, while an at-speed
  capture was never timed in test mode.
- ``rst_n`` and ``jtag_trst_n`` stay high. In test mode ``rst_n`` reaches
  every register directly, past the reset synchronizers.
- Clock gates pass the clock while ``scan_en`` is high. In capture they
  follow their functional enables.
- The SRAM macros are not bypassed. Their request registers are in the
  chains, so shift and capture read and write the macros at random, and the
  pattern generator must treat their outputs as unknown.

After the test, ``test_mode`` and ``scan_en`` go low, the TAP is reset, and
``rst_n`` and a color table load follow as after power-up.

Not analysed
------------

- Dynamic IR drop. The grid analyses are static, from currents averaged
  over a window, and the flow has no vector-based dynamic analysis.
- The intrinsic capacitance of the logic between VDD and VSS, so the board's
  decoupling need is given for the decap cells alone (Decoupling and current
  density).
- Electromigration of signal wires, of the pad ring and of the IO supplies,
  and RMS and peak current limits. The grid check compares average currents
  with the DC limits of the technology LEF only.
- The IO supplies. Both IR analyses solve VDD and VSS only. Sign-off leaves
  the pads' current out, and our own analysis counts it on the core rails.
  The IOVDD current, its drop in the pad ring and the noise when the nine
  valve outputs switch into 10 pF on one core edge were not analysed.
- The order in which VDD and IOVDD come up. The flow has no model of the pad
  cells with one supply missing.
- Bond wires and package. The IR drop is taken at the bond pads.
- Crosstalk. The timer reads the coupling capacitance of the SPEF as
  grounded and computes no noise or delta delay.
- Scan enable and test resets. Sign-off holds ``scan_en``, ``rst_n`` and
  ``jtag_trst_n`` constant in shift mode. The flow repairs the ``scan_en``
  tree against the tester's window in its own session, and no timing bound
  covers a pulse on ``rst_n`` in test mode.
- Wire resistance over the corners. The extraction rules hold nominal values,
  and the corner SPEF files scale the capacitance alone.
- ESD and latch-up. They rest on the kit's pad cells and supply pads, and the
  flow has no check of the discharge paths.
