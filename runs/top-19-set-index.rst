top-19-set-index: the set index at every page size, and scan_en timed in shift
================================================================================

Two faults changed what both levels are built from, so both were mended in
one pass and every level that ``make signoff`` signs off was laid out again
from the new RTL and constraints: the slice and compact top at 850 MHz and
the 1 GHz grade's slice and top.

Set index
---------

The slice number is the XOR of the page number's twelve 3-bit groups, so
the XOR of its three bits is the parity of the whole page number. Every
page bit above the low byte entered the set index once, and ``page[35:32]``
twice, so the set index's parity followed the slice number's wherever
``page[35:32]`` is fixed. That is every 2 MiB and 1 GiB page, and the 4 KiB
pages of one 16 TiB region. Such pages reached only the 128 sets of a slice
whose parity matches the slice's own. Over GF(2) the slice number and the
set index had rank 10 over ``page[17:0]``, one short of the 11 bits that
both carry.

``page[8]`` now enters twice, at set bits 0 and 7, and the multicast builder
folds ``tag[0]`` into bit 7 of the page's low byte to give the page back.
The rank is 11 over ``page[17:0]``, ``page[26:0]``, ``page[31:0]`` and all 36
bits, so all 2,048 slice and set pairs occur at every page size and within
one region. The bench's model (``set_of``, ``page_in``, ``nth_set``) follows
the new index, and ``fill_full`` now fills all 256 sets of every slice.

The new bench run ``set_spread`` fills one empty slice with 640 distinct
translations on request port 0, drained every 32 fills, with every
multicast word acknowledged 16 to 64 cycles after it leaves, in four passes.
It fails when any pass evicts more than 50 above the pass of 4 KiB pages
over all 36 bits (the victims of two passes over all 256 sets differ with a
standard deviation of about 9.5). Victims under Verilator, seed 1, the
bench's own runs:

.. list-table::
   :header-rows: 1

   * - pass
     - old set index (RTL of beaf435)
     - new set index
   * - 4 KiB, vpn over all 36 bits
     - 44
     - 45
   * - 2 MiB
     - 187
     - 43
   * - 1 GiB
     - 173
     - 45
   * - 4 KiB, ``vpn[35:32]`` = 0
     - 186
     - 48

With the old index the run ends::

  ERROR cycle 10329: pass 2m evicted 187 translations against 44 of 4 KiB pages anywhere, the bound is 94
  ERROR cycle 10329: pass 1g evicted 173 translations against 44 of 4 KiB pages anywhere, the bound is 94
  ERROR cycle 10329: pass 4k_low evicted 186 translations against 44 of 4 KiB pages anywhere, the bound is 94
  BENCH FAIL

Under the simulator the old index failed at seeds 1 to 5 and the new one
passed at seeds 1 to 12, with 30 to 58 victims a pass. The bench holds at
most twelve runs, so ``set_spread`` takes the place of ``page_size`` in the
list and runs it first in the same simulation.

``fill_full`` before and after, under Verilator:

.. list-table::
   :header-rows: 1

   * - figure
     - before (beaf435)
     - after
   * - victims checked in the traffic phase
     - 3,092
     - 5,425
   * - ``pending_used_max``
     - 15
     - 24
   * - cycles
     - 20,197
     - 24,140

With every set full and acknowledgments after 48 to 64 cycles, every fill
evicts, and the slices' pending tables reach all 24 entries. The run's
figure ``fill_full_requests_per_cycle`` counts the words sent until its last
``PENDING_USED`` read ends over 2,500 cycles, so it is no rate at the
request ports, which take at most 2.000 a cycle.

scan_en in shift
----------------

Both SDCs held ``scan_en`` by case analysis in ``func`` and in ``shift``, the
only modes that sign-off and flat timing time, and the flow mode cut its
setup. No setup or hold check reached the scan enable of a scan flop or the
test enable of a clock gate, at either level, in any mode or corner, and
flat timing reported the slices' ``scan_en`` as untimed without counting it.

``shift`` now leaves ``scan_en`` free under its input budget: 3.0 ns at the
top, against ``core_clk`` and, with ``-add_delay``, against ``fab_clk`` for
chain 72 and the fabric domain's clock gates, with the cross-clock pairs of
that port cut (``-through`` the port). ``func`` keeps it at 0. The flow mode
keeps both references, so its hold repair covers the fabric domain's scan
enables too.

Flat timing now writes a census of the top's ports and the slices' buses in
each session, and ``scripts/flat_untimed.py`` fails on any that no mode
times at a corner. ``make top-flat-timing-untimed-input`` puts the shift
case analysis back and must find ``scan_en`` at the top and at all eight
slices; it does. Three AHB-Lite inputs that the slave ignores
(``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``) have no load and are
listed as unloaded, not as misses.

Flat timing of the first layouts, with every slice input at 4.0 ns outside
and 0 ps minimum in ``shift``, then failed on ``scan_en`` alone::

  flat_timing: shift slow u_slice0 scan_en    input  outside late 3294.6 ps of 4000 within, early -129.6 ps of 0 OVER, setup 5671.2 ps, hold 244.8 ps
  flat_timing: shift slow u_slice6 scan_en    input  outside late 4374.5 ps of 4000 OVER, early 704.1 ps of 0 within, setup 4603.9 ps, hold 1068.8 ps

The top's ``scan_en`` tree, from its port on the top edge to the eight
slice pins, is sized for load and hold, since only ``shift`` times its
setup, so it takes up to 1.4 ns at SS and reaches ``u_slice0``, the band
nearest the port, before the mean clock arrival. The slices had positive
slack on both sides. The slice's ``scan_en`` budget became 5.0 ns outside
and -200 ps minimum (*Partition budgets*, Scan shift), and flat timing
checks it against those figures.

Layouts and sign-off
--------------------

The slice, the compact top and the 1 GHz grade's slice and top were laid
out again with release 1.2's and the grade's scripts, outlines and settings
otherwise unchanged. One ``make signoff RECORD=--record`` from a clean clone
of 895508b with an empty home folder built them (eight threads for layouts
and sign-off runs, six for the rest) and signed them off, and wrote
``runs/signoff.csv``. Flat timing, with the scan enable report of 84b1796,
and ``make views`` were run again in the same clone afterwards at 84b1796.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 and the grade before
     - this run
   * - ``tsd_slice``: setup SS / hold FF (ps)
     - +136.9 / +8.3
     - +114.2 / +6.3
   * - ``tsd_slice``: own skew at SS (ps, budget 50)
     - 39.8
     - 54.1, missed
   * - ``tsd_top_compact``: setup SS / hold FF (ps)
     - +130.5 / +14.3
     - +147.9 / +14.2
   * - compact, flat: setup SS / hold FF (ps)
     - +117.5 / +8.3
     - +105.1 / +9.4
   * - compact, skew through both levels SS / FF (ps)
     - 50.4 / 49.2
     - 62.6 / 51.7
   * - compact, insertion SS (ps)
     - 471.5
     - 467.6
   * - compact, synthesized / placed cells of the top
     - 41,220 / 50,886
     - 41,335 / 50,752
   * - compact, drop VDD (top) / both levels
     - 1.431% / 1.6%
     - 1.43% / 1.6%
   * - ``tsd_slice_ghz``: setup SS / hold FF (ps)
     - +26.3 / +8.3
     - +27.5 / +4.9
   * - ``tsd_top_ghz``: setup SS / hold FF (ps)
     - +80.5 / +14.4
     - +80.6 ps / +14.4 ps
   * - grade, flat: setup SS / hold FF (ps)
     - +54.1 / +8.7
     - +51.7 ps / +9.5 ps (FF)
   * - grade, skew / insertion through both levels SS (ps)
     - 59.2 / 460.4
     - 52.8 / 472.8

Every sign-off run passed: ``tsd_slice`` (28 passed, 894 s), ``tsd_slice_ghz``
(28 passed, 924 s), ``tsd_top_compact`` (30 passed, 4,052 s) and
``tsd_top_ghz`` (30 passed, 4,452 s). The slices' mutant draws caught 29 of 30 (survivor
8, the inverted clock of the input queue's gate) and 20 of 20, the compact
top's 30 of 30 and 19 of 20 (control mutant 102, as in release 1.2).

The 850 MHz slice misses its own share of the skew, 50 ps of the 100 ps
through both levels, at SS::

  slice_targets: SRAM clock latency u_sharer0.u_ram 219.8, u_sharer1.u_ram 220.1, u_sharer2.u_ram 213.3, u_sharer3.u_ram 213.0, u_tag0.u_ram 225.4, u_tag1.u_ram 223.3, u_tag2.u_ram 221.6, u_tag3.u_ram 220.2 ps
  slice_targets: clock skew at sinks               54.1 ps  limit   50.0  MISSED (slow)

The latest sinks are the SRAMs' clock pins. Each hangs on a copy of the
nearest leaf buffer of the register tree, placed beside its original, and
for ``u_tag0`` that copy drives 39.3 um of wire to the pin. The placement
moved with the new netlist, so the leaves and their wires to the SRAMs
differ from release 1.2's.
Through both levels the compact top's skew is 62.6 ps, within the limit of
100 ps. A mend moves the slice's tree, and with it every layout and
sign-off run after it, so it was not made in this pass.

``make signoff`` ended with 27 steps passed and one failed, the 850 MHz
slice's targets. The grade's top caught 30 of 30 and 19 of 20 mutants (control
mutant 102). Every project check on both tops passed: flat timing with every
slice's budget on both sides in both modes and corners, the census of
untimed ports and the scan enable report (at 84b1796), both flat timing
checks on their damaged SDCs, the shift simulation of all 73 chains (721
flops at most), the feed points, the spine wire count and the four-state
start. From the flat timing of 84b1796, at SS and FF::

  flat_timing: shift slow scan enables: 52359 pins (368 of clock gates), 0 untimed, setup 3785.3 ps, hold 43.3 ps
  flat_timing: shift fast scan enables: 52359 pins (368 of clock gates), 0 untimed, setup 5164.4 ps, hold 21.2 ps
  flat_untimed: fast 174 ports and slice buses, 0 timed in no mode, 3 unloaded

These are the compact top's. The grade's top reads 4,034.2 ps of setup and
79.7 ps of hold. Over both tops ``scan_en`` arrives at a slice pin at most
4,507.3 ps after the mean clock arrival (SS) against its 5.0 ns, and at
least 56.2 ps after it (FF) against its -200 ps. With the case analysis put
back, the shift session finds all 52,359 enables untimed, and the census
names ``scan_en`` at the top and at all eight slices.

``make views`` then passed in the same clone (2 min 38 s, after the mesh pin
table was regenerated without release 1.1's row at ee9dfeb): the hand-off of
the slice, the compact top and the grade's slice and top, stand-alone SDC
read back within 0.000 ps at every port, each top's timing model within
0.9 ps of its routed top with and without the budgets' driver, and each
view check's damaged input failing.

Sign-off verdicts
-----------------

Lines of the four sign-off runs' logs in the record run::

  PASS  slack        36 of 36 items passed, 115 s
  PASS  ir           2 of 2 items passed, 748 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS tsd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed, 273 s
  PASS  ir           2 of 2 items passed, 867 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS tsd_slice_ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed, 722 s
  PASS  ir           2 of 2 items passed, 1124 s
  PASS  mutants      2 of 2 items passed, 2160 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS tsd_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record
  PASS  slack        36 of 36 items passed, 427 s
  PASS  ir           2 of 2 items passed, 1370 s
  PASS  mutants      2 of 2 items passed, 2963 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS tsd_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

DRC
---

Each top's DRC ran twice on its routed DEF of the record run, the sign-off
run's own draw and a ``--seed 2`` draw beside that run, and all four
passed (442 windows each). ``scripts/drc_windows.py``
on both draws: the compact top 606 of 2,208 windows checked by either, the
grade's top 607. The slices' draws ran on 40 of their 200 windows each. The
windows that neither draw checked, as column numbers by row, on the compact
top::

  row 0: columns 0 1 2 4 5 6 8 10 11 12 14 16 17 18 19 20 21 22 25 26 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 1: columns 0 1 2 3 4 5 7 10 11 12 14 15 16 19 20 21 22 24 25 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 2: columns 0 1 2 3 4 5 6 7 10 11 13 14 15 16 17 18 19 20 21 22 24 25 27 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 3: columns 0 3 7 8 11 12 13 14 16 17 18 19 20 21 22 23 25 26 27 28 33 34 35 36 37 39 41 42 43 44 46 47
  row 4: columns 0 1 3 6 7 8 9 10 11 12 13 14 15 17 18 19 20 21 23 24 26 28 31 33 34 35 36 37 38 39 40 41 42 43 44 45
  row 5: columns 0 2 6 7 8 9 10 12 13 14 17 18 20 21 22 28 32 33 34 37 38 39 41 44 45 47
  row 6: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 17 18 19 20 29 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 7: columns 0 1 3 4 5 6 7 9 10 12 13 14 15 16 17 18 19 29 30 33 34 36 37 38 39 40 41 42 43 46 47
  row 8: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 17 18 28 29 30 32 33 34 35 36 38 39 40 41 42 43 46 47
  row 9: columns 0 1 2 3 4 5 7 8 9 10 12 13 14 15 16 17 18 28 29 32 33 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 10: columns 0 1 2 3 4 5 6 7 9 11 12 13 14 15 16 17 18 19 20 28 30 31 33 34 35 36 37 38 40 41 43 46 47
  row 11: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 12: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 18 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 13: columns 0 1 2 4 5 6 9 10 11 12 13 15 16 17 18 31 32 33 35 36 38 39 40 41 42 43 45 46 47
  row 14: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 17 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 15: columns 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 29 31 32 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 16: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 29 31 33 35 36 37 38 39 41 42 43 45 46 47
  row 17: columns 0 1 3 4 5 6 9 10 11 12 13 15 16 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 18: columns 0 1 3 4 5 6 7 8 9 10 12 13 14 15 17 18 28 30 31 33 34 35 36 37 38 40 41 42 43 45 46 47
  row 19: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 20: columns 0 2 3 5 6 7 10 11 12 13 14 15 16 17 18 28 29 30 31 32 33 34 35 36 38 39 40 43 44 45 46
  row 21: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 16 17 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 22: columns 0 1 2 4 5 6 7 9 10 11 12 13 14 15 16 18 28 29 30 31 32 33 34 36 37 38 41 42 43 44 45 46 47
  row 23: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 17 30 31 32 33 34 36 37 38 40 41 42 43 45 46 47
  row 24: columns 0 1 2 3 4 5 6 8 9 10 12 13 16 17 18 19 29 31 32 34 35 37 38 40 41 42 43 45 46 47
  row 25: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 18 19 28 30 31 32 33 34 35 36 37 38 39 41 42 43 44 45 46 47
  row 26: columns 0 1 3 4 5 6 8 9 13 14 15 16 17 18 19 30 31 32 33 34 35 36 38 39 40 41 42 43 44 45 46 47
  row 27: columns 0 1 2 3 4 5 6 8 9 10 11 12 14 15 17 18 29 30 33 35 36 37 38 39 41 42 43 44 45 46 47
  row 28: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 29 30 31 32 35 36 37 38 40 41 42 43 44 45 46 47
  row 29: columns 0 1 4 5 6 7 8 9 11 12 13 15 16 17 18 29 30 31 33 34 35 36 38 41 42 43 44 46 47
  row 30: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 19 28 29 30 31 33 35 37 39 40 41 42 43 44 45 46
  row 31: columns 1 2 3 5 6 7 8 9 10 11 12 13 15 16 17 19 29 30 31 33 34 35 36 37 38 39 40 42 44 47
  row 32: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 16 21 26 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 33: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 16 17 18 19 20 21 22 24 25 26 27 28 29 30 31 32 33 35 36 38 40 41 42 43 46 47
  row 34: columns 0 1 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 22 24 25 26 27 28 29 30 33 34 35 37 38 40 41 42 43 44 46 47
  row 35: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 24 27 28 29 30 31 32 33 34 35 36 37 38 41 42 43 44 45 46 47
  row 36: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 17 18 19 21 22 23 24 25 28 29 30 31 32 34 36 37 38 39 40 41 42 43 45 46 47
  row 37: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 19 21 22 23 24 25 26 29 30 32 33 35 36 37 38 39 40 41 42 43 45 46 47
  row 38: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 21 23 24 25 29 30 31 32 33 35 36 37 38 39 40 41 42 43 46 47
  row 39: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 21 22 25 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 40: columns 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 18 19 22 23 24 26 27 28 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 46 47
  row 41: columns 0 1 2 3 4 5 6 8 10 11 12 13 14 15 16 17 18 21 22 23 24 25 27 28 29 30 32 34 35 36 37 38 39 40 41 43 44 45 47
  row 42: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 22 24 25 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 43: columns 0 1 4 5 6 7 9 11 12 14 15 16 17 18 19 20 22 23 25 26 28 30 31 32 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 44: columns 0 1 2 3 4 5 6 7 8 9 10 13 14 15 16 18 19 20 21 23 25 26 27 29 30 31 32 33 35 36 37 38 41 42 43 46 47
  row 45: columns 0 1 4 5 6 7 8 9 10 11 13 14 15 16 17 18 20 24 27 28 29 30 31 32 33 37 38 39 41 42 43 44 45 46 47

and on the grade's top::

  row 0: columns 0 1 2 4 5 6 8 10 11 12 14 16 17 18 19 20 21 22 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 1: columns 0 1 2 3 4 5 7 10 11 12 14 15 16 19 20 21 22 23 24 25 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 2: columns 0 1 2 3 4 5 6 7 10 11 13 14 15 16 17 18 19 20 21 22 24 25 26 27 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 3: columns 0 3 7 8 11 12 13 14 16 17 18 19 20 21 22 25 26 27 28 33 34 35 36 37 39 41 42 43 44 46 47
  row 4: columns 0 1 3 6 7 8 9 10 11 12 13 14 15 17 18 19 20 21 23 24 26 28 31 33 34 35 36 37 38 39 40 41 42 43 44 45
  row 5: columns 0 2 6 7 8 9 10 12 13 14 17 18 20 21 22 31 32 33 34 37 38 39 41 44 45 47
  row 6: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 17 18 19 20 29 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 7: columns 0 1 3 4 5 6 7 9 10 12 13 14 15 16 17 18 29 30 33 34 36 37 38 39 40 41 42 43 46 47
  row 8: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 17 18 28 29 30 32 33 34 35 37 38 39 40 41 42 43 46 47
  row 9: columns 0 1 2 3 4 5 7 8 9 10 12 13 14 15 16 17 18 28 29 32 33 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 10: columns 0 1 2 3 4 5 6 7 9 11 12 13 14 15 16 17 18 28 30 31 33 34 35 36 37 38 40 41 43 46 47
  row 11: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 16 17 18 23 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 12: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 18 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 13: columns 0 1 2 4 5 6 9 10 11 12 13 15 16 17 18 19 28 31 32 33 35 36 38 39 40 41 42 43 45 46 47
  row 14: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 17 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 15: columns 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 29 31 32 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 16: columns 0 1 2 4 5 6 8 9 12 13 14 15 16 17 18 29 31 33 35 36 37 38 39 41 42 43 45 46 47
  row 17: columns 0 1 3 4 5 6 9 10 11 12 13 15 16 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 18: columns 0 1 3 4 5 6 7 8 9 10 12 13 14 15 17 18 28 30 31 33 34 35 36 37 38 40 41 42 43 45 46 47
  row 19: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 20: columns 0 2 3 5 6 7 10 11 12 13 14 15 16 17 18 19 28 29 30 31 32 33 34 35 36 38 39 40 43 44 45 46
  row 21: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 16 17 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 22: columns 0 1 2 4 5 6 7 9 10 11 12 13 14 15 16 18 28 29 30 31 32 33 34 36 37 38 41 42 43 44 45 46 47
  row 23: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 17 28 30 31 32 33 34 36 37 38 40 41 42 43 45 46 47
  row 24: columns 0 1 2 3 4 5 6 8 9 10 12 13 16 17 18 19 29 31 32 34 35 37 38 40 41 42 43 45 46 47
  row 25: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 18 19 28 30 31 32 33 34 35 36 37 38 39 41 42 43 44 45 46 47
  row 26: columns 0 1 3 4 5 6 8 9 13 14 15 16 17 18 30 31 32 33 34 35 36 38 39 40 41 42 43 44 45 46 47
  row 27: columns 0 1 2 3 4 5 6 8 9 10 11 12 14 15 17 18 29 30 33 35 36 37 38 39 41 42 43 44 45 46 47
  row 28: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 29 30 31 32 35 36 37 38 40 41 42 43 44 45 46 47
  row 29: columns 0 1 4 5 6 7 8 9 11 12 13 15 16 17 18 29 30 31 33 34 35 36 38 41 42 43 44 46 47
  row 30: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 19 28 29 30 31 33 35 37 39 40 41 42 43 44 45 46
  row 31: columns 1 2 3 5 6 7 8 9 10 11 12 13 15 16 17 27 29 30 31 33 34 35 36 37 38 39 40 42 44 47
  row 32: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 16 24 26 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 33: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 16 17 18 19 20 21 22 24 25 26 27 28 29 30 31 32 33 35 36 38 40 41 42 43 46 47
  row 34: columns 0 1 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 21 22 23 24 25 26 27 28 29 30 33 34 35 37 38 40 41 42 43 44 46 47
  row 35: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 27 28 29 30 31 32 33 34 35 36 37 38 41 42 43 44 45 46 47
  row 36: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 17 18 19 21 22 23 25 26 29 30 31 32 34 36 37 38 39 40 41 42 43 45 46 47
  row 37: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 19 21 22 24 26 29 30 32 33 35 36 37 38 39 40 41 42 43 45 46 47
  row 38: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 21 24 25 29 30 31 32 33 35 36 37 38 39 40 41 42 43 46 47
  row 39: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 21 22 25 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 40: columns 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 18 19 22 23 24 26 27 28 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 46 47
  row 41: columns 0 1 2 3 4 5 6 8 10 11 12 13 14 15 16 17 18 21 22 23 24 25 27 28 29 30 32 34 35 36 37 38 39 40 41 43 44 45 47
  row 42: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 24 26 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 43: columns 0 1 4 5 6 7 9 11 12 15 16 17 18 19 20 22 25 26 28 30 31 32 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 44: columns 0 1 2 3 4 5 6 7 8 9 10 13 14 15 16 18 19 20 25 26 27 29 30 31 32 33 35 36 37 38 41 42 43 46 47
  row 45: columns 0 1 4 5 6 7 8 9 10 11 13 14 15 16 17 18 20 22 24 27 28 29 30 31 32 33 37 38 39 41 42 43 44 45 46 47

Not run
-------

- No release run: a release compares its figures with ``runs/signoff.csv``,
  which this run wrote, so it needs one more whole run.
- The slice's skew budget miss was not mended (above).
- ``signoff/tsd_top.toml`` and ``signoff/tsd_top_eco1.toml``, ECO 1 and the
  release comparisons: they rebuild release 1.0's, 1.1's and 1.2's layouts
  and run at commit beaf435.
