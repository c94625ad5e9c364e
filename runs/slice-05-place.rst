slice-05-place: placement with the registered ring input
========================================================

Run slice-02-place failed only behind ``cfg_in``, which the ring node decoded
before its first register. The RTL now registers the ring word at the pin,
and its default ``PENDING_ENTRIES`` is 24. This run takes that RTL through
the same scripts and settings (``make slice-ci slice-place slice-timing``),
and is the database handed on for the early sign-off run and the views.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-02-place (16 entries)
     - slice-05-place (24 entries)
   * - cells after synthesis
     - 13,672
     - 17,484
   * - utilization
     - 46%
     - 51% (9,033 um2)
   * - setup WNS / TNS, slow
     - -78.5 / -78.5 ps
     - +114.8 ps / 0
   * - worst input / output slack, slow
     - -78.5 / +96.7 ps
     - +242.8 / +121.5 ps
   * - hold WNS, fast, ideal clock
     - -5.3 ps
     - -6.6 ps (scan SI pins)
   * - SLVT share of the cells
     - 7%
     - 0.8%
   * - scan
     - 8 chains of 476 and 477
     - 8 chains of 652 and 653
   * - global route (scratch run)
     - no overflow
     - one gcell edge 1 track over its adjusted capacity

The worst setup path is now inside the pending table::

  Endpoint: u_pending_table.gen_entry[23].u_entry.remaining[5]$_DFFE_PP_/D
  1118.24 required  1003.42 arrival  114.82 (MET)

The ring node's worst path (``cfg_out[34]``) meets by 120.9 ps. The placement
fills the sharer channel and the middle row, while the tag channel stays
light. The CI target passes its checks in both modes, and the early sign-off
run is PARTIAL with every group passing (run slice-04-early, with the port
entries).

Unchecked: the clock tree, hold repair and routing, which follow placement.
