slice-01-synth: slice cell count against PENDING_ENTRIES
========================================================

The slice was synthesized at 1.176 ns at the slow corner (SS, 0.63 V,
100 C), LVT with SLVT allowed, registers kept by name and polarity, once for
each accepted value of ``PENDING_ENTRIES``. The parameter was given on the
synthesis command line, one variant each (``make slice-synth
SLICE_VARIANT=peN SLICE_PARAMS=PENDING_ENTRIES=N``), so the RTL was not
touched. The plan sizes the slice at 24,000 cells for 16 entries.

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - logic cells
     - flops
     - cells (without the 8 SRAMs)
     - area with SRAMs (um2)
     - estimated slack (ps)
   * - 8
     - 7,749
     - 2,810
     - 10,559
     - 7,107.9
     - 6
   * - 12
     - 8,909
     - 3,340
     - 12,249
     - 7,377.2
     - 1
   * - 16
     - 9,912
     - 3,918
     - 13,830
     - 7,664.4
     - 3
   * - 20
     - 11,075
     - 4,544
     - 15,619
     - 7,979.1
     - 3
   * - 24
     - 12,266
     - 5,218
     - 17,484
     - 8,305.9
     - 3

Each entry costs about 430 cells, 150 of them flops. No accepted value
reaches 24,000 cells. The nearest is 24, at 17,484 cells, and the RTL's
default was set to 24 after this run. The table was taken again on the RTL
with the registered ring input, and it moved by under 2% from the first
table (16 entries 13,672 cells, 24 entries 17,337). Placed, 24 entries fill
51% of the 190.08 x 95.04 um outline (run slice-05-place), against 54% at
plan. The estimated slack is the synthesis tool's own, with its layout
estimate. It stays near 0 because spare time is traded for area.

Unchecked: only 16 and 24 entries were placed.
