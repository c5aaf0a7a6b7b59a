Unconstrained endpoints in the flow checks
==========================================

``make ci-flow`` stopped on the placed database of 02:10:

::

  FAIL Warning: There are 12304 unconstrained endpoints. e.g. valve_clk
    {u_core/u_capture/armed$_DFFE_PN0N_/SCE} ...
  [ERROR FLW-0831] 1 flow checks failed

The count splits into three groups:

- 12,300 SCE pins (12,250 scan flops and 50 clock gates). The flow reads
  func.sdc with ``SCAN_EN_FREE`` set, which leaves ``scan_en`` without case
  analysis, and the port had no input delay either.
- The port ``valve_clk``. It carries a generated clock and had no output
  delay, which check_setup counts as an unconstrained output.
- The first stages of the three SPI synchronizers. Their only bound is the
  ``set_max_delay -ignore_clock_latency`` from the unclocked pins, and
  check_setup lists every setup check whose data has no clocked arrival,
  bound or not.

Fix
---

- ``scan_en`` gets the tester's window against ``clk`` in the branch of
  func.sdc that only the flow reads. The tester moves it 8 to 12 ns after a
  clock edge of its 40 ns shift cycle, so the enable tree has 28 ns. Against
  the 8.51 ns clock that is ``-max -19.49`` and ``-min 8.0``. The min also
  keeps hold repair off the enable tree.
- ``valve_clk`` gets an output delay against ``clk``. It is bit 1 of the
  2-bit divider, so it changes at most every second core edge and its pin has
  two core cycles (``-max -8.51``, ``-min 0.0``). OpenSTA takes the path into
  the pin as the source latency of ``valve_clk`` and times no data there, so
  the delay only states the budget and clears the check.
- ci_checks.tcl takes an endpoint from the check_setup list as constrained
  when its worst max path has a finite slack. That is the case for the three
  synchronizer inputs and for nothing else.

Result
------

=================================== ============ ============
figure                              before       after
=================================== ============ ============
unconstrained endpoints (flow SDC)  12,304       0
bounded by set_max_delay alone      not counted  3
``--early`` verdict                 PARTIAL      PARTIAL
``--early`` constrained items       26 of 26     26 of 26
=================================== ============ ============

The early run (``signoff run signoff/sorter.toml --early
build/sorter/results/ihp-sg13g2/sorter/base/3_place.odb``) lists the same
three synchronizer inputs and ``valve_clk`` in its audit and passes them, so
its verdict did not change. The check still fails on the func.sdc before this
change: 12,301 endpoints are left once the three bounded ones are taken off.
