Verification
============

The chip testbench is tb/sorter_tb.sv, with the pin drivers and monitors in
tb/bench_io.svh and the script interpreter in tb/bench_script.svh. It works
through the pins alone. Each run plays a script, tests/cases/NAME.hex, and
compares the valve pulses with tests/cases/NAME_valves.hex.
tests/gen_cases.py writes both from the reference model model/sorter_model.py,
so every register read in a script carries the value that the model
predicts. A mismatch prints an ERROR line and the run ends with BENCH FAIL.
The SRAM models (tb/models/sram_macros.sv) stop a run with ``$error`` when an
access breaks the macro's rules.

The generator raises ``CaseError`` where a case would depend on timing or on
behaviour that the interface leaves open, so such a case is changed rather
than given a guessed result. The scripts are regenerated with
``python3 tests/gen_cases.py`` after every change to the generator or the
model.

Monitors
--------

These run through every script:

- the period and high time of ``valve_clk``, the timing of the valve data
  and latch, the first latch after the reset release, and the valve port
  held low in reset
- ``spi_miso`` at 0 outside a read and during a write
- ``cam_fval`` low for at least 50 us between frames

Lines
-----

A line is launched so that its first pixel reaches the core in the middle of
a given tick, or it follows the line before it after a gap. In the second
form ``cam_lval`` stays low for exactly the given number of ``cam_clk``
periods, which is how back-to-back short lines are made. The model takes the
line time of such a line from the line before it, and the generator refuses
one whose first pixel would reach the core within 100 ns of a tick boundary.

Runs
----

design.json lists twelve runs, the most that the sign-off bench check takes.
The sign-off tool asks for under 40 s for all of them together, and they
take about 70 s, which lengthens the netlist simulation and the mutant runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - A full queue from grains in 8 lanes, then full lines of reject pixels
       with the queue still full (pixel rate and latency), drained against
       the model's valve pulses.
   * - ``linker``
     - A dense line, a run that merges 255 objects and a dense line after
       it. U, V, W, inverted V, ring, M, arches, comb and chain shapes. 256
       closes at an empty line before a dense line, more than 256 runs and
       more than 4,096 pixels in a line, a full merge table across the wrap
       of its ring, and short empty lines during a long walk.
   * - 
     - Phases 8 and 9 run at PRESCALE 999 with no matching window and
       ``cam_lval`` low for 2 periods between lines. Phase 8 has three empty
       lines after a line of 16 objects, then a line of 256 objects, a
       3,709-pixel line that closes 156 of them at its end, two empty lines
       and 171 runs. In phase 9 every line is full, and 255 objects close at
       the end of a line with one run, before two lines of 256 runs.
       ``RUNS_DROPPED_A`` and ``_B`` must read 0, and the object, sighting
       and unmatched counts must match the model.
   * - 
     - Phase 10, at PRESCALE 31, puts a merge in slot 10 of each view's merge
       table. The absorbed object is a cup around three small objects, and
       its far arm is read after the walk has extended them, so the arm is
       renamed through that slot with another object in the work tag. Only
       the arm's last run has rejects, and the merged object reaches
       ``THRESHOLD`` (10) only with them, so ``REJECTED`` must read 1 and
       valves 6 to 8 must fire once.
   * - ``pairing``
     - Nearest nominal interval in one lane, retiring a second match only
       inside the view B object, a tie on the distance, x tolerance, a
       rejects sum over 255, ageing and an unmatched view B object.
   * - ``queue``
     - Removals against a burst of inserts, ``COUNT_CLEAR`` during a line,
       sorting stopped during a burst into a full queue and on a chosen core
       cycle, a ``TIME`` wrap under a wide object, equal fire times.
   * - ``spi``
     - Reset values, every register written and read, cut words, ``TIME``
       and its latch, ``CT_ADDR`` wrap, ``COUNT_CLEAR``, and a color table
       word changed in the middle of a line.
   * - ``bist``
     - TAP instructions, requests refused while sorting, during a line and
       across ``rst_n``, an accepted run, ``READY`` low until ``rst_n``, and
       the tables reloaded after it.
   * - 
     - Phases 8 to 10 run at PRESCALE 299 on a frame of twelve 512-pixel
       lines with 20 objects a view across all of them. Sorting stops after
       line 3, and ``MBIST_RUN`` is loaded 400 to 560 core cycles after the
       end of that line, before line 4. In phase 9 it is loaded about 120
       core cycles after the fall of ``cam_fval``, while the 256 objects a
       view of the last line close. Both requests must be refused with no
       other status bit, and every object must be counted. A request after
       the frame, with ``STATUS.ACTIVE`` at 0, must then run (phase 10).
   * - ``bist_fault`` (3 runs)
     - A stuck bit in one macro sets its own fail bit and no other.
   * - ``resets``
     - ``rst_n`` in a line with events queued and at points of the FIFO
       transfer, SPI during reset, first accesses after the release, both
       resets together.
   * - 
     - In phases 50 and 51 ``spi_cs_n`` falls and the command byte (0x89)
       is shifted during ``rst_n``, and the words after the release would
       decode as a write of ``PRESCALE`` or a read of ``ID``. Every register
       must keep its reset value, ``spi_miso`` must stay 0, and the next
       transaction must be taken.
   * - ``resets_bist``
     - ``jtag_trst_n`` and ``rst_n`` at points of the ``MBIST_RUN``
       handshake, then the handshake and classification again.
   * - 
     - In phases 30 to 33 ``rst_n`` is low for 120 ns at 400, 1,000, 2,600
       and 5,200 core cycles after Update-IR of an accepted run. The SRAM
       models must report no access-rule error, ``busy`` must clear with no
       fail bit, and a whole run must then pass (phase 3).
   * - ``gaps``
     - A short empty line during a walk of 250 closes, and closes of both
       views at an empty line before a dense line with the store full.
   * - 
     - In phase 4, at PRESCALE 299, sorting is off for line 5 of ten lines
       of 512 pixels. The object open across it must close there, and its later
       runs must open a new object, so ``OBJECTS_A`` and ``OBJECTS_B`` read
       4.
   * - 
     - Phase 5 stores 32 sightings, each with its own ``t_first``. A full
       line then holds 62 one-pixel objects a view at the odd x up to 2,047,
       the next full line one run a view at x = 0, and the line after it 256
       runs a view at the even x from 0. The sightings are spread over the
       whole store until eight are left, and until then every view B close
       of the burst matches in every row and runs both sweeps. ``RUNS_DROPPED_A`` and ``_B`` must read 0, with 350 and
       318 objects.

The race of the color table request registers at the assertion of ``rst_n``
does not show in zero-delay simulation, and no run covers it.

Deepest queue
-------------

The sign-off runs take the core at its default ``QUEUE_DEPTH`` of 32.
``make bench-depth`` compiles the same testbench with a copy of
rtl/sorter_core.sv whose default is 52, the top of the accepted range, and
runs the case ``depth52``, which design.json does not list. The target fails
unless the run ends with BENCH PASS.

In phase 2, 49 sightings fill slots 0 to 48, and a full line then holds 256
view A objects of 1 to 16 lines and 256 one-line view B objects at x = 1,536
to 2,046, all of which close in the walk of the next full line. Two full
lines of 256 runs a view follow. ``RUNS_DROPPED_A`` and ``_B`` must read 0,
with 818 and 769 objects. Phases 3 to 5 repeat phases 8 to 10 of ``bist``
after ``rst_n``.
