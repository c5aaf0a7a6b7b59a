Hand-off views
==============

The hand-off views describe the routed chip ``sorter_chip`` for whoever
places the die in a package or a larger assembly. We build them from the
flow's final database and its sealed GDS, so every view describes that one
layout, at present that of release 1.4 with the RTL of bde6883, whose views
were written by ``make views`` on the stage run at 00bd7be (12 threads) and
rebuilt equal by ``make signoff`` from an empty build folder at f60a720,
which signed it off. Its sign-off is reported in the README (README.md). Figures below
that name the clean build are those of release 1.1 and were not measured
again.

Building
--------

After ``make layout``, ``make views`` writes the views into build/views/.
The folder is cleared first, so it never holds views of two layouts. Each
step runs in an OpenROAD session of its own with its log in
build/views/logs/, and the last step prints the files with their sizes. A
missing input, a tool error or a GDS older than the database stops the target
with a non-zero exit. The target does not run the flow itself, so a results
folder of another run can be given. On the layout of the clean build it
took about 75 seconds at ``NUM_CORES=8``.

==================== ====================== ==========================================
variable             default                what it names
==================== ====================== ==========================================
``VIEW_RESULTS``     ``$(FINAL_RESULTS)``   folder of the timing ECO's results
``VIEW_GDS``         6_final_sealed.gds     sealed GDS in that folder
``VIEW_SRAM``        build/sorter/views     SRAM Liberty views
``VIEW_DIR``         build/views            output folder
==================== ====================== ==========================================

``VIEW_SRAM`` points to the SRAM Liberty copies that the flow writes on every
run, with ``max_capacitance`` in the library's unit (flow/scripts/sram_views.py).
The platform's lib folder in ``$FLOW_HOME`` can be given instead, as its
views differ only in that limit.

Committed views
~~~~~~~~~~~~~~~

The abstract and the three timing models are also committed, in views/.
``make views-commit`` copies them there from ``VIEW_DIR`` and refuses a file
whose first line does not name ``make views`` as its generator. Sign-off
compares each committed file with the one in build/views (``[[rebuilt]]`` in
signoff/sorter.toml). The LEF must be equal, and the Liberty figures may
differ by 1% or 0.5 ps.

- The check reads build/views and builds nothing, so ``make views`` must have
  run on the layout that sign-off reads. A missing file fails the check.
- The check itself takes under a second.
- After a new layout, ``make views`` and ``make views-commit`` are run and the
  changed files are committed with the layout's other changes. Until then the
  check fails, which is how a stale committed view shows.

Views
-----

=================================== ============================================ ====================================
file                                contents                                     built by
=================================== ============================================ ====================================
sorter_chip.gds                     layout with seal ring and fill               copy of the flow's sealed GDS
sorter_chip.lef                     abstract with outline, pins and obstructions ``write_abstract_lef``
sorter_chip.v                       netlist without supply pins                  ``write_verilog``
sorter_chip_pg.v                    netlist with supply pins                     ``write_verilog -include_pwr_gnd``
sorter_chip_slow_1p08V_125C.spef    parasitics, slow corner                      6_final.spef, capacitance x 1.12
sorter_chip_typ_1p20V_25C.spef      parasitics, typical corner                   6_final.spef
sorter_chip_fast_1p32V_m40C.spef    parasitics, fast corner                      6_final.spef, capacitance x 0.88
sorter_chip_slow_1p08V_125C.lib     timing model, slow corner                    ``write_timing_model``
sorter_chip_typ_1p20V_25C.lib       timing model, typical corner                 ``write_timing_model``
sorter_chip_fast_1p32V_m40C.lib     timing model, fast corner                    ``write_timing_model``
constraints/func.sdc                func mode                                    copy
constraints/bist.sdc                bist mode                                    copy
constraints/shift.sdc               shift mode                                   copy
=================================== ============================================ ====================================

The generated LEF, netlists and models start with a comment that names
``make views`` as their generator and the OpenROAD command and version that
wrote them.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS and the abstract are both 2,565 um square. The abstract is a
``CLASS BLOCK`` written with ``-bloat_occupied_layers``, so every metal layer
from Metal1 to TopMetal2 is blocked over the whole die except a 70 um margin
at its edge. Every signal pin is the 70 um bond pad of its pad cell on
TopMetal2.

=========== ================================================================
pin         shapes
=========== ================================================================
signals     bond pad of the pad cell
``VDD``     bond pads of the 5 core supply pads, core ring and grid stripes
``VSS``     bond pads of the 5 core ground pads, core ring and grid stripes
``IOVDD``   bond pads of the 16 IO supply pads
``IOVSS``   bond pads of the 16 IO ground pads
=========== ================================================================

Parasitics
~~~~~~~~~~

Sign-off extracts the routed database with the kit's OpenRCX rules and
reads the result with 1.12 times the capacitance at the slow corner and 0.88
times at the fast one. The flow's extraction (6_final.spef) uses the same
rules, and on the closure layout (Closure layout) its values equal those of
sign-off's extraction, the files differing only in the hierarchy divider. Each
corner's SPEF is therefore 6_final.spef with its ``*C_UNIT`` line changed to
1.12, 1 or 0.88 PF, so every capacitance in the file scales, coupling
included.

Netlists
~~~~~~~~

Both netlists leave out the cells without a function: fill cells, pad
fillers, corner cells and bond pads. They keep the antenna diodes, because
the SPEF holds their pins, and a netlist without them read with the SPEF
misses their load (0.02 ns of setup at the slow corner). The netlist with
supply pins adds ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` as inout ports of
``sorter_chip`` and connects them to every cell, macro and pad. Neither is
meant for LVS, as the physical cells are missing.

Timing models
~~~~~~~~~~~~~

Every corner is modeled in an OpenROAD session of its own. With several
corners loaded in one session the fast model was written with the slow
delays. Each session reads the final database, the corner's Liberty,
constraints/func.sdc with propagated clocks, and the corner's SPEF view. The
clock insertion delays are in the model as clock tree path arcs.

================= ====================== ======================= ==================
corner            cells                  IO pads                 SRAM macros
================= ====================== ======================= ==================
slow_1p08V_125C   slow_1p08V_125C        slow_1p08V_3p0V_125C    slow_1p08V_125C
typ_1p20V_25C     typ_1p20V_25C          typ_1p2V_3p3V_25C       typ_1p20V_25C
fast_1p32V_m40C   fast_1p32V_m40C        fast_1p32V_3p6V_m40C    fast_1p32V_m55C
================= ====================== ======================= ==================

The cell Liberty is the platform's in ``$FLOW_HOME``, which the flow and
sign-off both read, and the pad Liberty is the kit's. Each session reports
the worst slack, and the worst path of each clock at the camera inputs and
at the outputs, before it writes the model. For the layout of the clean
build, ``make views`` found these figures, the same as the func mode figures
of that layout's sign-off.

================= ============= ============
corner            setup (ns)    hold (ns)
================= ============= ============
slow_1p08V_125C   +0.160        +0.114
typ_1p20V_25C     +1.024        +0.076
fast_1p32V_m40C   +1.359        +0.055
================= ============= ============

Valve clock
~~~~~~~~~~~

``valve_clk`` is a clock generated on an output port. Written as it stands,
the port becomes a clock pin of the model whose arcs are related to the pin
itself, and a Liberty reader drops them (OpenSTA warning 1212), so the
model had no delay from ``clk`` to ``valve_clk``. Each session therefore
deletes the generated clock after its slack report and before it writes
the model. ``valve_clk`` is then an output launched by ``clk``, with a
``rising_edge`` arc like the lanes, and the reader creates the clock on it.
At a top level whose ports carry the chip's names, func.sdc does so as it
stands, and an instance is given the clock on its pin:

::

  create_generated_clock -name valve_clk -source [get_pins u_sorter/clk] \
    -divide_by 4 [get_pins u_sorter/valve_clk]

The lanes then take func.sdc's output delays against that clock. The timer
traces the clock's latency through the model's arc. Read in this way, the
models give the valve port a setup and hold slack slightly below the flat
timing at each corner, because a boundary model cannot remove the clock
path that the divider and the lane registers share.

Limits
------

- The models are of the func mode only. bist.sdc only reads func.sdc, so
  they hold for the BIST mode as well. The shift mode has no model, and
  ``test_mode`` and ``scan_en`` carry no arcs, as func.sdc holds them at 0.
- A boundary model hides what happens inside the chip, such as the SRAM
  clock advance listed in signoff/pending.
- ``valve_clk`` carries no clock of its own in the models. The reader's SDC
  must create it on the model's pin, as above.
- Func mode times the scan input pin of every scan flop, so the models hold
  setup and hold checks from the scan inputs to the first flop of their
  chains: ``cam_d[5]``, ``cam_d[6]`` and ``cam_d[7]`` against ``clk`` and
  ``cam_d[0]`` and ``cam_d[1]`` against ``jtag_tck``. With func.sdc's crossing
  bounds they pass. A reader without those bounds sees them as paths between
  asynchronous clocks.
- The supply ports are plain input pins without arcs in the models, not
  ``pg_pin`` groups.
- The inputs bounded by ``set_max_delay`` (``spi_sclk``, ``spi_cs_n``,
  ``spi_mosi``, ``rst_n``, ``jtag_trst_n``) have setup checks only, as their
  hold is cut.
- The parasitics are the flow's extraction with the platform's RCX rules,
  which hold nominal values only. The corner SPEF files scale capacitance
  alone, so wire resistance does not follow the corner.
- The SRAM macros have no Liberty view at -40 C and are modeled at -55 C in
  the fast corner.
- The GDS is the one that sign-off's DRC and LVS passed in the ``make
  signoff`` run at f60a720.
- bist.sdc reads constraints/func.sdc by a path relative to the working
  directory, so the SDC must be read from build/views or from the project's
  root. ``SCAN_EN_FREE`` must not be set in the environment, as in sign-off.
