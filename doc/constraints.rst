Timing constraints
==================

The chip is timed at its pins. Three clocks come from the board (``clk``,
``cam_clk`` and ``jtag_tck``) and one is forwarded to it (``valve_clk``).
Every signal port is a pad, so every budget below is stated against the
clock edge at the chip's own pin, and the clock insertion delay inside the
chip counts against it. The constraints are kept by mode:

================ ====================== =========================================
mode             file                   case analysis
================ ====================== =========================================
func             constraints/func.sdc   ``test_mode`` = 0, ``scan_en`` = 0
bist             constraints/bist.sdc   as func
shift            constraints/shift.sdc  ``test_mode`` = 1, ``scan_en`` = 1
================ ====================== =========================================

Clocks
------

============= =========== ========= ==============================================
clock         func, bist  shift     source
============= =========== ========= ==============================================
``clk``       8.51 ns     40 ns     port ``clk``
``cam_clk``   20 ns       40 ns     port ``cam_clk``, both edges used
``jtag_tck``  100 ns      40 ns     port ``jtag_tck``
``valve_clk`` 34.04 ns    none      generated on port ``valve_clk``, ``clk`` / 4
============= =========== ========= ==============================================

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and every
cell and net is derated by 5% early and late.

``valve_clk`` is created on the output port, so its edges are the ones the
board sees. The timer traces its latency from ``clk`` through the 2-bit
divider register in valve_driver and the output pad. No register inside the
chip is clocked by it.

In shift mode one tester drives all three input clocks in phase at 40 ns,
so paths between them are timed as synchronous and there are no crossing
exceptions. The divider is part of a scan chain there, and ``valve_clk`` is
timed as an ordinary output.

Modes
-----

We time the memory BIST with the functional constraints, and bist.sdc only
reads func.sdc. The BIST enable is a register in mbist_ctrl, and each
collar registers the command bus again next to its macro. A case analysis on
the enable would therefore hold only the gates between those two registers,
and would not reach the macro pins. With the enable left free, both modes
time the command bus, the macro BIST pins and the compares at the core clock.

The flow reads func.sdc as well. With ``SCAN_EN_FREE`` set in its
environment, ``scan_en`` is left free, so that timing repair also sees the
paths along the scan chains. Sign-off never sets it.

Board
-----

Every input is driven by the pad pin of ``sg13g2_IOPadOut16mA``, which stands
for a 3.3 V CMOS output of the kind found on the board. Every output drives
10 pF. The output pads' Liberty limit lies below that load (2.1 pF for
16 mA and 2.6 pF for 30 mA at the slow corner, up to 9.7 pF at the fast
one), but their delay tables reach 15 pF and 30 pF. The pad pins are
therefore listed under ``[[timing.macro_pin]]`` in signoff/sorter.toml and
are held to the tables' range.

Port budgets
------------

Functional and BIST modes. Delays are in ns, against the clock edge at its
pin. A port with no clock is bounded by ``set_max_delay``
``-ignore_clock_latency`` from the pin, with hold cut.

==================================== =============== === ===== =====
port                                 clock, edge     min max   bound
==================================== =============== === ===== =====
``cam_d[11:0]``                      cam_clk, both   0.5 4.0
``cam_lval``, ``cam_fval``           cam_clk, rise   0.5 4.0
``valve_data[7:0]``, ``valve_latch`` valve_clk, fall 0.0 -15.0
``valve_data[7:0]``, ``valve_latch`` valve_clk, rise 0.0 2.02
``spi_miso``                         clk, rise       0.0 0.0
``jtag_tms``, ``jtag_tdi``           jtag_tck, rise  0.0 70.0
``jtag_tdo``                         jtag_tck, rise  0.0 20.0
``spi_sclk``                                                   2.0
``spi_cs_n``, ``spi_mosi``                                     8.51
``rst_n``, ``jtag_trst_n``                                     8.51
``test_mode``, ``scan_en``           held at 0
==================================== =============== === ===== =====

Camera port
~~~~~~~~~~~

The camera launches each half pixel 0.5 to 4.0 ns after the edge of
``cam_clk`` that it belongs to (Interface of the sorter chip, Camera port), so
``cam_d`` gets that window on both edges and the line flags on the rising
edge. The capture has half a period (10 ns) for setup, and the hold check
sets the 0.5 ns against the ``cam_clk`` insertion delay, which the flow must
cover with delay on the data inputs.

Valve port
~~~~~~~~~~

The lanes change one core cycle after each fall of ``valve_clk`` and the
board samples them on its rise, two core cycles (17.02 ns) after the fall.
The board needs them valid 15 ns after the fall and unchanged before it,
which is ``set_output_delay`` against the fall with ``-max -15.0`` and
``-min 0.0``.

The timer pairs a launch with the nearest later fall, one core cycle after
it, while the driver launches one core cycle after a fall. Against the fall
alone setup would therefore allow 23.5 ns. We state the same limit against
the rise that follows the launch by one core cycle as well, ``-max 2.02``
(17.02 - 15.0), which gives the exact check.

The hold check pairs each fall with the core edge that launches it, so the
lanes must reach their pins after ``valve_clk`` does. For the frames that is
one core cycle stricter than the board needs. ``force_off`` clears the lanes
at any core edge, though, also at the one that raises ``valve_clk``, so the
same check is made at the rise (``-min 0.0``), where it is the board's own
hold. The two pads are alike, but the pad's rising edge is slower than its
falling one, so the flow adds about 1 ns of delay ahead of each lane's pad.

SPI port
~~~~~~~~

The three inputs are asynchronous and each goes into its own sync_bit.
spi_slave changes ``spi_miso`` two core cycles after the first stage samples
the fall of ``spi_sclk``, and that sampling takes up to one core cycle more,
so three of the interface's four core cycles are spent inside. The fourth
carries the pads:

- ``spi_sclk`` reaches its first stage within 2 ns of the pin.
- ``spi_miso`` reaches its pin within one core cycle (8.26 ns after
  uncertainty) of the clock pin's edge that launches it.

The second figure contains the clock insertion delay, by which the first
stage also samples late, so the sum fits the cycle while the insertion delay
at the synchronizer is above 1.75 ns. Sign-off gives the mean insertion
delay as ``clock_arrival_clk_*``. ``spi_cs_n`` and ``spi_mosi`` get the
one-period bound of the crossing table in the specification (Clocks, resets
and modes).

JTAG port
~~~~~~~~~

TCK runs at 10 MHz, so each half period is 50 ns. We give the board 20 ns of
each half period and the chip 30 ns:

- TMS and TDI: the probe changes them on the fall of TCK. Its
  clock-to-output (up to 15 ns) and the skew between the lines in the cable
  (5 ns) put the change up to 20 ns after the fall at the chip's pins, or
  70 ns after the rise. The min of 0.0 also covers a probe that drives them
  from the rise.
- TDO: it is launched on the fall of TCK and sampled by the probe on the
  next rise. TCK reaches the chip over the cable (up to 7.5 ns), TDO returns
  over it (7.5 ns), and the probe needs 5 ns of setup, which leaves a max
  of 20 ns before the rise at the chip's pin.

Resets and test pins
~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through the reset_sync
of the ``clk`` and ``cam_clk`` domains. ``jtag_trst_n`` clears the TAP
registers directly and is released while TMS is high, where the TAP stays in
Test-Logic-Reset. Both only need a bound on the delay to the reset pins, one
core cycle. ``test_mode`` and ``scan_en`` are held at 0 in operation and
enter as case analysis.

Shift mode
~~~~~~~~~~

The tester drives every input 10 ns after its clock edge, within 2 ns, and
strobes every output 34 ns after it. Each port is timed against the clock
of the logic behind it. Scan data enters at ``cam_d[7:0]`` and leaves at
``valve_data[7:0]``.

================================================================= ========= === ====
port                                                              clock     min max
================================================================= ========= === ====
``cam_d[11:0]``, ``cam_lval``, ``cam_fval``                       cam_clk   8.0 12.0
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``                          clk       8.0 12.0
``jtag_tms``, ``jtag_tdi``                                        jtag_tck  8.0 12.0
``valve_clk``, ``valve_data[7:0]``, ``valve_latch``, ``spi_miso`` clk       0.0 6.0
``jtag_tdo``                                                      jtag_tck  0.0 6.0
``test_mode``, ``scan_en``, ``rst_n``, ``jtag_trst_n``            held at 1
================================================================= ========= === ====

The tester holds both resets inactive while the chains shift, so they enter
as case analysis. In test mode ``rst_n`` reaches every register directly,
past the reset synchronizers, and a mode that pulses it between shifts would
need a bound on that tree of its own.

Crossings
---------

Every path between ``clk``, ``cam_clk`` and ``jtag_tck`` has a
``set_max_delay -ignore_clock_latency`` of one core period (8.51 ns) and no
hold check, as the crossing table of the specification states. There are no
clock groups and no false paths for setup.

================================= ======================== =============================
crossing                          scheme                   instances
================================= ======================== =============================
FIFO write pointer to ``clk``     synchronizer, Gray       ``u_core/u_fifo/g_ptr_sync[*].u_wr_ptr``
FIFO read pointer to ``cam_clk``  synchronizer, Gray       ``u_core/u_fifo/g_ptr_sync[*].u_rd_ptr``
FIFO words to ``clk``             qualified                ``u_core/u_fifo/mem``
SPI inputs to ``clk``             synchronizer             ``u_core/u_spi/u_sync_*``
BIST request to ``clk``           synchronizer             ``u_core/u_mbist/u_sync_req``
BIST acknowledge to ``jtag_tck``  synchronizer             ``u_core/u_tap/u_sync_ack``
BIST status valid to ``jtag_tck`` synchronizer             ``u_core/u_tap/u_sync_valid``
BIST status to ``jtag_tck``       qualified                ``u_core/u_tap/status_shadow``
``rst_n``                         reset                    ``u_core/u_rst_clk``, ``u_core/u_rst_cam``
``jtag_trst_n``                   other                    the TAP registers
================================= ======================== =============================

Synthesis merges the top bit of each Gray pointer with the top bit of its
binary count, so the pointer crossings also start at ``wr_bin[4]`` and
``rd_bin[4]``, and signoff/sorter.toml lists both names.
