slice-09-signoff: sign-off of the routed slice
==============================================

The layout of run slice-08-pdn was given to sign-off twice: first the layout,
timing, decks and logic groups (``make slice-signoff SLICE_SIGNOFF_ARGS="--only
layout,timing,decks,logic --out build/signoff/slice-layout"``), then the whole
run (``make slice-signoff``). The bench tests the slice through the top, as
``tsd_tb.dut.u_slice0`` to ``u_slice7``.

Every check of the layout groups passed (PARTIAL, the best that ``--only``
gives). The whole run failed only on the mutation check and on the record of
figures::

  FAIL  mutants      0 of 2 items passed, 2364 s
        fail all: 40 % (at least 85), 12 of 30 caught (1 others proved equivalent)
        fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for tsd_slice: run once with --record, and commit it

Both stand in the pending list. The surviving mutants lie in the pending
table's acknowledgment select and count, the pseudo-LRU row update and the
replay pick, logic that the bench does not yet drive to an observable
difference. The record is left until the RTL and the bench settle, since each
change of either moves the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis / placed cells
     - 17,532 / 20,657
   * - utilization (cells, taps and SRAMs over the core)
     - 52.1%
   * - setup WNS, ``func``: SS / TT / FF
     - +115.0 / +220.0 / +248.6 ps
   * - hold WNS, ``func``: SS / TT / FF
     - +27.7 / +16.3 / +9.0 ps
   * - setup / hold WNS, ``shift``
     - +5,789.9 / +9.0 ps
   * - clock latency (SS), skew, port skew
     - 188.5 ps, 25.5 ps, 7.0 ps
   * - clock slew at the registers (TT)
     - 28.5 ps
   * - router violations, drc, lvs
     - 0, 0, pass
   * - power on the workload (SRAMs)
     - 46.8 mW (43.4 mW)
   * - static drop, worst supply
     - 0.189% (1.32 mV)
   * - bench, coverage, gate-level simulation, equivalence, rtl
     - pass

``make slice-targets`` on the same layout, at each corner with extracted
wires, measures what sign-off leaves out. Its skew counts the SRAM clock
pins too, which come about 20 to 40 ps after the registers' mean at SS.

.. list-table::
   :header-rows: 1

   * - target
     - slow
     - fast
     - limit
   * - SLVT share of the cells
     - 1.0%
     - 1.0%
     - 35%
   * - skew at registers and SRAM clock pins
     - 47.6 ps
     - 22.8 ps
     - 50 ps
   * - insertion, late
     - 245.4 ps
     - 133.0 ps
     - 250 ps
   * - worst clock pin slew (no SDC limit)
     - 78.6 ps
     - 48.7 ps
     - none
   * - shapes above M6
     - 0
     - 0
     - 0

The timing views (``make slice-views``, ``build/views``) were written from
``6_final.odb`` in one session a corner, with the SDC read without driving
cells. The slow view's ``max_clock_tree_path`` runs from 211 to 239 ps over
its input slews.

Unchecked: the skew and insertion through both levels, which only flat
timing of the top shows. The slice's skew and insertion are within 3 ps of
its own targets at the slow corner, so the top's margin carries that risk.
