slice-03-place-pe24: placement at 24 pending entries
====================================================

Run slice-01-synth showed that no accepted entry count reaches the planned
24,000 cells, and that 24 entries come nearest (17,337 cells). This run places
that netlist with the same scripts and settings as slice-02-place, to see
whether the outline and the timing hold at the top of the range.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 entries (slice-02-place)
     - 24 entries
   * - utilization
     - 46%
     - 51%
   * - setup WNS / TNS, slow
     - -78.5 / -78.5 ps
     - -90.3 / -123.2 ps
   * - worst register-to-register slack, slow
     - +43.8 ps
     - +14.3 ps
   * - worst output slack, slow
     - +96.7 ps
     - +101.5 ps
   * - hold WNS, fast, ideal clock
     - -5.3 ps
     - -4.9 ps

Every failing endpoint is again behind ``cfg_in`` in the ring node
(``cfg_out[34]`` -90.3 ps, ``cfg_out[5]`` -5.7 ps, ``address[0]`` -5.3 ps).
Inside the slice the margin shrinks with the larger pending table, since the
S0 set match compares against every entry in one cycle, but it still meets.

Unchecked: the clock tree and hold repair at either size.
