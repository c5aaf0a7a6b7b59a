Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that was shown with a failing case,
the fix that the plan now carries, and the test or run that covers it. Test
names are the testbench runs of tb/sorter_tb.sv (``+test=NAME``); runs are
recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A line of 256 small objects that all end on the next line. A close
       pass after the line needs 512 table accesses while the next line's
       runs are written into the buffer that it reads, so runs are lost,
       objects split and some never close.
     - serious
     - Objects close during the walk, each record counting its
       previous-line runs. The line buffer is the linker's input queue, and
       the read-ahead bound is derived in the specification (Linking,
       Read-ahead bound).
     - ``linker``: dense line, a 255-merge run at a line end, a dense line
       after it, compared with the model, no run dropped.
   * - A W-shaped object merges O3 into O1 and then meets the stored label
       O3 again, so O3 is freed twice or counted in two objects.
     - serious
     - Records are free, live or merged; every label read is resolved
       through the merge table; a record is freed once.
     - ``linker``: U, V, W and inverted-V shapes against the model;
       assertions in run_linker that no record is freed twice.
   * - MBIST_RUN while pixels flow: the pipeline accesses the macros across
       the A_BIST_EN change and reads March data as classes, and a request
       left in the TAP starts a second run after ``rst_n``.
     - serious
     - A run is accepted only with sorting stopped, the pipeline idle, no
       frame in progress and no object open; A_MEN and A_BIST_MEN are low
       around each A_BIST_EN change; READY stays low after a run until
       ``rst_n``; the core starts only on a request that rose after its
       reset.
     - ``bist``: refused request while sorting, run with sorting stopped,
       request pending across ``rst_n``, requests refused between two lines
       of a frame with objects open and during the closes at the frame end
       (phases 8 and 9, also at depth 52 in ``make bench-depth``); the
       access rule is an assertion in the testbench's SRAM model.
   * - Objects every 400 ticks in one lane; two touching view B objects
       match sightings at 0 and 400; "oldest match wins" leaves the second
       sighting to pair with the next object, shifting the whole lane.
     - serious
     - The match nearest the nominal interval gives t_A.
     - ``pairing``: touching objects followed by a stream, fire times
       against the model.
   * - A depth of 48 does not fit 32,000 placed cells: a sighting is 56
       bits with parallel matching, so pairing is about 9,000 cells.
     - serious
     - About 330 placed cells per unit of depth; the depth is set from the
       first synthesis within 32 to 52.
     - First synthesis and trial placement, runs/.
   * - A flake from x 96 to 703 covers valves 3 to 21, which a 4-bit valve
       count cannot describe.
     - minor
     - Each event holds its first and last valve (37 bits).
     - ``queue``: object wider than 16 valves.
   * - The Liberty times A_DOUT from A_CLK only, so a separate A_BIST_CLK
       net leaves the BIST compare path mistimed.
     - minor
     - A_CLK and A_BIST_CLK share one ungated net in every wrapper.
     - ``bist`` mode timing of the sign-off run.
   * - Macro inputs need 1.0 ns hold (A_DIN, A_BM) and 0.8 ns (A_ADDR)
       against 0.44 ns clock-to-Q, so every input misses hold by 0.65 ns.
     - minor
     - The macro clock pins are taken from an earlier tree level (about
       0.7 ns advance); the mask pins are tied high.
     - Hold at the macro pins and the hold buffer count after the clock
       tree, runs/.
   * - Two core pairs on the east side leave six positions beside ten valve
       outputs, and odd counts elsewhere.
     - minor
     - Whole IOVDD and IOVSS pairs per side, four on the east.
     - The pin list and the floorplan check in CI.
   * - The plan named TopMetal1 for west-east signals, but it is vertical
       and carries straps.
     - minor
     - Metal5 and TopMetal2 cross the macros west to east; a 60 um channel
       between the line buffer columns serves north-south nets.
     - Global route congestion of the trial placement, runs/.
   * - The power workload used every object pixel in a reject class, the
       requirement every pixel with the queue full.
     - minor
     - The workload fills the queue, then classifies every pixel as reject;
       our own script measures scan shift and the densest object pattern.
     - ``workload`` run, the sign-off ``power`` and ``ir`` checks, and
       ``make ir-drop`` (1.82% on VDD in the dense-object case,
       runs/linker_layout.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Window 9 to 11 ms; a good grain with t_A = 0 and a defective one
       with t_A = 1.0 ms, both 10.5 ms between views. The first grain's
       view B close matches both sightings, both are retired, the good
       grain is ejected and the defective one passes unmatched.
     - serious
     - Only the nearest-nominal match is always retired. Another is
       retired only if its x span and its t_A plus the chosen interval lie
       inside the view B object.
     - ``pairing``: two separate grains in one lane.
   * - Nested arches: previous line O at 0-9 and 120-129, I at 40-49 and
       100-109; current runs 0-9, 40-49 and 100-129. The merge leaves an
       earlier current-line entry with the absorbed number, which is freed
       before the next line reads it.
     - serious
     - A merge table entry and its absorbed record stay until the next
       line's walk has passed every run written with the old number.
     - ``linker``: nested arches followed by further lines.
   * - Sightings timed at the close put the prediction at the trailing
       edge, which differs by the object's height (a 60-line nut against a
       10-line fragment).
     - serious
     - t_A and t_B are the line times of each object's first line
       (earliest on a merge), carried in the object record.
     - ``pairing`` and ``linker``: objects of different heights, fire times
       against the model.
   * - "The rising edge carries R and G" can be read as launch or capture;
       a posedge register then takes the previous pixel's second half,
       which belongs to the other view.
     - serious
     - The interface states launch on the rise, capture on the next fall,
       and the second half with the line flags on the following rise. The
       testbench drives the specified input delays.
     - Every run that moves pixels.
   * - ``rst_n`` falls 0.3 ns after a macro clock edge; address and enable
       registers with an asynchronous reset change inside the 0.8 ns hold
       window and can corrupt the loaded tables. Neither simulation nor STA
       shows it.
     - serious
     - The registers that drive macro inputs have no reset, and their
       enables are cleared synchronously by a reset that is synchronized
       on assertion as well.
     - ``resets``: tables survive ``rst_n`` in mid-traffic; a netlist check
       that no register on a macro input has a connected reset.
   * - The TAP holds its request until acknowledged. After ``rst_n`` in mid
       run the core ignores the old request, never acknowledges, and BIST
       is dead until the TAP is reset. A request while sorting has the same
       hang, or a late run that destroys the tables.
     - serious
     - The core acknowledges every request; a request found high after its
       reset or received while sorting is reported as refused and starts
       nothing.
     - ``bist``: request while sorting, request pending across ``rst_n``.

Changes after the first synthesis
---------------------------------

The first synthesis counted 93,500 cells at a queue depth of 32, against the
planned 32,000 placed cells, so four units were rebuilt for area. Each change
was worked through the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 32-entry merge table with a CAM for every lookup made each linker
       10,658 cells; a table of 16 entries fills sooner, and a run then
       joins only its first object.
     - minor
     - The table has 16 entries; a merge that finds it full is counted in
       ``MERGES_DROPPED``, and the objects stay apart.
     - ``linker``: a comb with more than 16 pending merges against the
       model.
   * - Both views close 256 objects at the end of an empty line, and a
       dense line follows. The linker waits for the pairing unit on every
       close, so its reads of the previous line fall behind the encoder's
       writes into that buffer, and runs of the dense line are dropped.
     - serious
     - An empty line takes no buffer, so the dense line is written into
       the buffer that the empty line was given, which the closing walk
       never reads (specification, Read-ahead bound). The walk passes
       previous-line runs during the line, as soon as the encoder's position
       shows that no run can reach them, so the closes at the end of a line
       that holds runs are spread over it. A full line after a full line
       then needs a close of each view every 18.7 cycles. The sighting
       store is read in four rows at every depth, so a view B close that
       matches in every row takes the pairing unit 12 cycles.
     - ``gaps``: closes in both views at an empty line, then a dense line,
       compared with the model; phase 5, a burst of view B closes that
       each match in every row of a full store, nothing dropped. ``linker``
       phase 9: the burst at the end of a full line, nothing dropped.
       ``make bench-depth``: the same kind of burst at depth 52.
   * - A line of 251 runs, a line with one run whose walk closes 250
       objects, a 2-pixel empty line and a line of three runs: the last
       line's runs arrive while the linker still works on the line two
       before it, and two line buffers hold only one line ahead of the walk.
     - serious
     - An empty line takes no buffer, and the next line is written into
       the buffer that it was given (specification, Read-ahead bound). A
       short line with runs in that place still loses them, as the
       interface states (Camera port).
     - ``gaps``, compared with the model, no run dropped.
