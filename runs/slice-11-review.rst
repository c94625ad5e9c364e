slice-11-review: the slice after the review's RTL changes
=========================================================

The review of the first full pass changed the slice in one place: the
completion and multicast units may spend a credit while its pulse is still in
the pin register, which shortens the links' credit loop from six cycles to
four (finding V2). Every other change of that review is in the top, the bench
or the flow. The slice was built by ``make signoff`` from clean clones of
commits dfb6228 and dce0c31, eight threads, with no change to its flow. Both
builds gave the same figures, and both whole sign-off runs passed::

  PASS  slack        36 of 36 items passed, 340 s
  PASS  drc          3 of 3 items passed, 1386 s
        note: the deck ran on 40 of the die's 200 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1458 s
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS tsd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-10-eco
     - slice-11-review
   * - cells, synthesized
     - 17,532
     - 17,654
   * - design area, routed
     - 9,201 um2
     - 9,189 um2 (52% of the outline)
   * - setup, SS (sign-off)
     - +115.0 ps
     - +136.9 ps
   * - hold (sign-off)
     - +9.0 ps
     - +8.3 ps
   * - router markers
     - 0
     - 0
   * - skew, late insertion at SS (``make slice-targets``)
     - 47.6 ps, 245.4 ps
     - 39.8 ps, 232.2 ps
   * - SLVT share
     - 1.0%
     - 0.5%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

The slice's own bench (``tb/tsd_slice_tb.sv``) now catches the completion
word's bit while its valid is low, which survived before. Two mutants
survived this draw: the inverted clock of the input queue's clock gate,
which no run at either level can show (README), and a pseudo-LRU bit of one
set read as 1 (``tsd_slice_plru.v`` line 53, group 8, row 26), which is new
in this draw. The bench case ``victim_every_set``, added after these runs,
fails on that mutant and on five other stuck bits applied by hand; no
sign-off mutation run has included it yet. The scan shift of
all 8 chains (653 flops at most) and the targets script passed on this
layout. The DRC ran on a fifth of the die's windows; the others are
unchecked.
