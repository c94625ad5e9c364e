Integration notes
=================

``tsd_top`` is the translation sharer directory of one compute die. It sits in
an L-shaped outline whose lower-right notch holds the mesh stop, and it talks
to the mesh stop through two request ports, two multicast ports, an
acknowledgment port and a completion port, all on ``core_clk``. Configuration
and status are reached through an AHB-Lite slave on ``fab_clk``. Ports, words
and registers are specified in *Interface specification*.

Mesh stop
---------

Normal operation
~~~~~~~~~~~~~~~~

* Every port that carries words is credit based (*Interface specification*,
  Links and credits). The mesh stop holds the credits for the request and
  acknowledgment ports and returns credits for the multicast and completion
  ports.
* The mesh stop chooses the depth of its multicast and completion buffers
  within the range given there. A port keeps a word per cycle only while its
  depth covers the whole credit loop, through both ends.
* The directory's request buffers keep a word per cycle on each port only
  while the credit loop, through both ends, is shorter in cycles than their
  depth in words.
* The mesh stop merges the acknowledgments that carry one tag into one
  record with the count of cores, and may put two records of one tag in one
  word. The acknowledgment port carries two records per cycle, and the
  workload can send up to 1.6 multicast words per cycle (*Plan*,
  Throughput), so on average a multicast word may take at most 1.25 records.
* Every acknowledgment must reach the directory within the bound given in
  *Interface specification*, Link start-up, counted from the multicast word
  that asked for it. The bound is needed for correctness. For the full
  request rate the mean round trip must also stay below about 71 cycles
  (*Plan*, Pending entries in flight).

Requests
~~~~~~~~

* A core's fills and eviction hints go on request port ``core[0]``, in the
  order the core sent them. The directory keeps order only per port.
* Invalidations may use either port. Invalidations by ASID or VMID, and
  invalidations by address of unknown size, are not ordered against the
  rest.

Ready and reset
~~~~~~~~~~~~~~~

* ``mesh_ready`` is registered in the mesh stop, low in its reset and until
  its links are up.
* While ``dir_ready`` is low the mesh stop holds no request or
  acknowledgment credits and sends nothing on those ports. It discards every
  acknowledgment that it holds or receives.
* Once it sees ``dir_ready`` high, the mesh stop returns its whole multicast
  and completion depth, one credit per cycle. Its buffers must by then hold
  no word from before the reset, which the acknowledgment bound already
  implies for multicast words.
* Dropping ``mesh_ready`` resets the directory's core domain (*Interface
  specification*, Resets), so a reset of the mesh stop alone costs the
  directory's record and a start-up flush to every core.

Requesters
----------

The cores and their TLB agents must keep these rules, which the directory
relies on:

* A core uses a translation only after its fill has completed and a second
  read of the page table entry finds it unchanged. An invalidation of that
  translation, or an invalidate-all, that reaches the core between the fill
  request and the fill completion cancels the fill.
* A core sends an eviction hint only after it has dropped its last TLB entry
  of that mapping.
* Fills, hints and invalidations carry the page size of the mapping, never
  that of a split TLB entry. An invalidation whose size is not known is sent
  with the unknown size.
* Every core in a multicast mask acts on the word and then returns one
  acknowledgment for its tag. An invalidate-all word drops every TLB entry.
* A requester sends again every invalidation whose completion was lost to a
  reset of the directory's core domain or of the mesh stop. A fill whose
  completion was lost is cancelled by the start-up flush, which reaches every
  core before request credits return.

Clocks and resets
-----------------

* The mesh stop runs on ``core_clk``, and every mesh port is timed to it.
  The port budgets are in *Plan*, Top port budgets.
* ``fab_clk`` serves only the AHB-Lite slave and is asynchronous to
  ``core_clk``.
* Scan shift uses the same clock ports (*Plan*, Clocks and corners).
  ``scan_en`` is held low in functional mode.
* ``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted at any
  time. Their minimum lengths are in *Interface specification*, Resets.
* At power-on both resets must be asserted together for at least their
  minimum lengths. That defines the epoch, which a core reset alone keeps.
* Either domain may be reset alone. While the core domain is in reset,
  AHB-Lite accesses to core-domain registers end with an error response.
* After a core reset the directory takes requests only once the quiet time
  and the start-up flush are over. *Plan*, Resets, estimates the time.

Pins
----

The mesh ports sit on the two inner edges of the notch, with the request,
acknowledgment and ready pins on its left edge and the multicast and
completion pins on its top edge, clustered toward the inner corner. AHB-Lite,
scan, clocks and resets are on the top edge, the clocks and resets over the
spine. The derivation and the pin counts are in *Plan*, Floorplan. The exact
positions are in the pin placement that we hand over.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - view
     - contents
     - for
   * - GDS
     - the assembled top with the eight slices merged in
     - chip assembly
   * - LEF
     - abstracts of ``tsd_top`` and ``tsd_slice``, with outline, pins and
       routing obstructions
     - chip floorplan and routing
   * - Liberty
     - timing models of ``tsd_top`` and ``tsd_slice`` at the slow, typical
       and fast corners, each written in a session of its own from the SDC
       without its driving cell
     - chip timing, and the top's model is the timing model for the mesh
       stop
   * - netlist
     - Verilog of each level after routing
     - chip timing and simulation
   * - SPEF
     - parasitics of each level, one file for all corners, since the kit
       has one set of extraction rules
     - flat timing
   * - SDC
     - constraints of each level by mode (``func``, ``shift``); the port
       budgets are set against the registers' mean clock arrival by a helper
       of the sign-off command, which the SDC sources
     - chip timing
   * - pin placement
     - the top's pin positions and layers, in its LEF
     - placing the mesh stop against the notch
   * - partition budgets
     - the slice's port budgets (*Partition budgets*)
     - checking the slices in place
   * - flat timing reports
     - timing across both levels with extracted parasitics
     - accepting the budgets

Rebuilding the views
--------------------

``make signoff`` rebuilds every level from a clean checkout to GDS and runs
sign-off on it. ``make views`` then writes the hand-off views from the routed
databases into ``build/handoff``, a folder a level. The README describes the
build and the tools it needs, and says which levels are signed off.
