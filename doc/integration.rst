Integration notes
=================

``tsd_top`` is the translation sharer directory of one compute die. It sits in
an L-shaped outline whose lower-right notch holds the mesh stop, and it talks
to the mesh stop through two request ports, two multicast ports, an
acknowledgment port and a completion port, all on ``core_clk``. Configuration
and status are reached through an AHB-Lite slave on ``fab_clk``. Ports, words
and registers are specified in *Interface specification*.

The top is delivered in the compact outline, at 850 MHz and in the 1 GHz
grade. Release 1.1's outline has the same pins and budgets and a wider spine
between the two columns of slices (*Plan*, sections Outline and Compact
outline), so the notch and every mesh pin relative to the notch's inner
corner are the same in both. Release 1.1's top is built at commit beaf435,
before the slice's set index changed.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - notch inner corner (um)
     - hand-off folder
   * - release 1.1 (commit beaf435)
     - 513.216 x 452.52
     - (321.408, 30.24)
     - ``build/handoff/tsd_top``
   * - compact
     - 472.512 x 452.52
     - (280.704, 30.24)
     - ``build/handoff/tsd_top_compact``
   * - compact, 1 GHz grade
     - 472.512 x 452.52
     - (280.704, 30.24)
     - ``build/handoff/tsd_top_ghz``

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
* Every mesh port is timed to ``core_clk`` with the budgets of *Plan*, Top
  port budgets. The hand-off SDC and the top's Liberty carry them (see
  Hand-off views).

Acknowledgments
~~~~~~~~~~~~~~~

The mesh stop has these duties for every multicast word that the directory
sends:

* It merges the acknowledgments that carry one tag into one record with the
  count of cores, and may put two records of one tag in one word. The
  acknowledgment port carries two records per cycle, and the workload can
  send up to 1.6 multicast words per cycle (*Plan*, Throughput), so on
  average a multicast word may take at most 1.25 records.
* It delivers every acknowledgment within 500 cycles of the multicast word
  that asked for it (*Interface specification*, Link start-up). The bound is
  needed for correctness, because the directory's quiet time after a reset
  (512 cycles) relies on it. For the full request rate the mean round trip
  must also stay below about 71 cycles (*Plan*, Pending entries in flight).
* It discards every acknowledgment that it holds or receives while
  ``dir_ready`` is low.

Requests
~~~~~~~~

* A core's fills and eviction hints go on request port ``core[0]``, in the
  order the core sent them. The directory keeps order only per port.
* Invalidations may use either port. Invalidations by ASID or VMID, and
  invalidations by address of unknown size, are not ordered against the
  rest.
* The directory drops a request word that arrives while ``dir_ready`` is
  low, without a completion or a credit. The mesh stop holds no request
  credits then, so it sends none.

Ready and reset
~~~~~~~~~~~~~~~

* ``mesh_ready`` is registered in the mesh stop, low in its reset and until
  its links are up.
* While ``dir_ready`` is low the mesh stop holds no request or
  acknowledgment credits and sends nothing on those ports.
* ``dir_ready`` is low from the edge at which a core-domain reset acts and
  for the 512-cycle quiet time after the reset ends. A reset that begins in
  the last edges of the quiet time lets ``dir_ready`` rise, and it falls
  when the reset acts.
* Once it sees ``dir_ready`` high, the mesh stop returns its whole multicast
  and completion depth, one credit per cycle. Its buffers must by then hold
  no word from before the reset, which the acknowledgment bound already
  implies for multicast words.
* The directory then sends its start-up flush, one invalidate-all word to
  all 64 cores, and returns its request credits only after 64
  acknowledgments. The mesh stop must carry the flush like any other
  multicast word.
* Dropping ``mesh_ready`` resets the directory's core domain (*Interface
  specification*, Resets), so a reset of the mesh stop alone costs the
  directory's record and a start-up flush to every core.
* The directory acts on a fall of ``mesh_ready`` at the fourth ``core_clk``
  edge after it, as on ``core_rst_n``. Until then it may still send
  multicast and completion words and return request and acknowledgment
  credits. The mesh stop must discard them, since they belong to the state
  that the reset abandons.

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
* After a reset of the directory's core domain or of the mesh stop, a
  requester sends again, with a new transaction number, every invalidation
  whose completion may have been lost, and ignores any completion of the
  abandoned one. A fill whose completion was lost is cancelled by the
  start-up flush, which reaches every core before request credits return.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - mesh ports, slices and the hub
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - the AHB-Lite slave and its side of the crossing, asynchronous to
       ``core_clk``

* Both clocks enter on the top edge over the spine. The top's tree reaches
  the registers of both levels 467.6 ps after the ``core_clk`` port at SS
  on the compact top, with 62.6 ps of skew (``make top-targets``, run record
  top-19-set-index). The top's Liberty includes this latency in its arcs.
* Scan shift uses the same clock ports at 10 ns. ``scan_en`` is held low in
  functional mode, and in ``shift`` it is timed against both clocks under
  the 3.0 ns port budget.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - inside, on the third rising edge after the port rises
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - the AHB-Lite slave from the fourth (or fifth) rising edge after the
       port rises

* Both resets are active low and may be asserted at any time, without a
  clock. Each passes a synchronizer inside, so the port sees no timing
  relation but a bound of one core clock period on the wire.
* At power-on both resets must be asserted together for at least their
  minimum lengths. That defines the epoch, which a core reset alone keeps.
* Either domain may be reset alone. While the core domain is in reset,
  AHB-Lite accesses to core-domain registers end with an error response.
  While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp``
  low, and the master must keep ``ahb_htrans`` IDLE.
* After a core reset the directory takes requests only once the quiet time
  and the start-up flush are over, about 610 cycles from the start of a
  minimum-length reset (*Plan*, Resets, an estimate).

Pins
----

The mesh ports sit on the two inner edges of the notch. AHB-Lite, scan,
clocks and resets are on the top edge of the die, the clocks and resets over
the spine. The derivation and the pin counts are in *Plan*, Floorplan.

* The left inner edge holds ``mesh_ready`` and ``dir_ready`` at the inner
  corner, then both request ports and the acknowledgment port, each as valid,
  data and credit, running down toward the bottom of the die. Its pins
  alternate between M4 and M6.
* The top inner edge holds both multicast ports and the completion port, each
  as credit, valid and data, running right from the inner corner and
  clustered near it. Its pins alternate between M5 and M7.
* Every pin is as wide as its layer's minimum wire and 0.2 um deep, and its
  outer edge lies on the die edge. The pins are placed every 0.096 um from
  0.5 um off the inner corner, each on the nearest track of its own layer, so
  the pitch between neighbours varies around 0.096 um.
* The top-edge pins keep their order in both outlines and are centred on
  the die: the clocks and resets at its middle, the AHB-Lite slave to their
  left and scan to their right, on M5 and M7. Their centres, in x from the
  die's lower left corner:

.. list-table::
   :header-rows: 1

   * - pins
     - release 1.1 (um)
     - compact (um)
   * - ``fab_rst_n``, ``fab_clk``, ``core_clk``, ``core_rst_n``
     - 256.208, 256.464, 256.720, 256.976
     - 235.856, 236.112, 236.368, 236.624
   * - AHB-Lite, 114 pins
     - 232.912 to 254.604
     - 212.560 to 234.252
   * - ``scan_en``, ``scan_in``, ``scan_out``, 147 pins
     - 258.588 to 286.620
     - 238.236 to 266.268

The table gives every position from the notch's inner corner, so one table
holds for both outlines. It is generated from the hand-off LEFs of the
compact top and the grade's top, and ``make mesh-pin-table`` checks it
against each of them. Release 1.1's LEF gave the same table at commit
beaf435.

.. include:: mesh_pins.rst

The top keeps these clearances at the notch:

* Nothing of the top lies inside the notch. The final report checks every
  cell, pin, wire and via, and a shape that only touches the notch edge
  counts as outside.
* The rows stop 1.08 um (four rows) from the notch edges, as from every die
  edge, so no cell of the top stands closer.
* The router sees an obstruction over the notch on every layer. On a pin's
  own layer it has a window in front of the pin, as wide as the pin plus the
  clearance on each side and as deep as the clearance. Among the pins, every
  track that holds no pin is closed for the clearance inside the die, so a
  wire of the top reaches the notch edge only as a pin. The clearance is the
  largest of the layer's wide-shape spacing and end-of-line rules, 0.072 um
  on each of M4 to M7.
* The floorplan check holds the mesh pins to their edges, layers and tracks,
  and the partitions off the notch.
* Nothing of the top's power grid lies over the notch, and no bump is placed
  there (*Power grid of the top level*).

The hand-off LEF carries the same pins and the L. Its SIZE is the bounding
box, its obstruction on every layer is the two rectangles of the L, and an
OVERLAP polygon gives the outline. The kit's technology LEF defines no
OVERLAP layer, so a reader given only that technology warns and drops the
polygon. The obstructions still leave the notch free.

Power
-----

The top carries the supply of all eight slices and of its own logic from
the bumps. *Power grid of the top level* derives the grid.

* VDD and VSS each have a mesh on M8 (horizontal) and M9 (vertical) over
  the whole outline except the notch. Straps are 1.6 um wide and alternate
  between the supplies every 4 um, so each supply has one strap every 8 um.
* Bumps sit on a 40 um lattice of each supply, VDD at x = 4 + 40 i,
  y = 4 + 40 j and VSS at x = 24 + 40 i, y = 24 + 40 j (um, from the die's
  lower left corner). Each bump's pad is 16 um and lands on the M9 strap of
  its supply.
* Sign-off feeds the grid at points 3 um apart on the three M9 straps under
  each pad's middle 12 um. The chip's bump plan must keep these positions,
  or the drop must be computed again.

.. list-table::
   :header-rows: 1

   * - outline
     - bumps outside the notch, VDD and VSS
     - feed points, VDD and VSS
     - file
   * - release 1.1
     - 151 and 138
     - 2,182 and 2,070
     - ``signoff/tsd_top_power.toml``
   * - compact
     - 139 and 127
     - 2,005 and 1,855
     - ``signoff/tsd_top_compact_power.toml``

* The static drop limit of 2% is shared out as 1.6% for the top and 0.4%
  for a slice.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - measured (worst rail)
   * - ``tsd_top``
     - 1.6%
     - 1.43% (VDD)
   * - ``tsd_slice``
     - 0.4%
     - 0.19%
   * - both
     - 2%
     - 1.6%

The measured figures are the compact top's, from the sign-off runs of run
record top-19-set-index (``ir``) at the workload's power (394 mW for the
whole top at the typical corner).

* Nothing above M7 is left free for the chip. M8 and M9 carry the mesh and
  the bumps over the whole outline but the notch, and the top's LEF
  obstructs both layers there. The top routes its own signals up to M7.
* The notch is free on every layer, M1 to M9, for the mesh stop.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 63, eight through each slice (slice ``k`` holds ``8k`` to
       ``8k+7``), each ending in a segment of top flops
     - ``core_clk``
     - 721
   * - 64 to 71, the top's own
     - ``core_clk``
     - 718 or 719
   * - 72, the top's fabric domain
     - ``fab_clk``
     - 97

The lengths are those of the release's clean-clone build, read from the
chain listings of both levels.

* Scan is mux-D. ``scan_en`` is held high to shift and low for capture and
  in functional mode, and it also drives the test enable of every clock
  gate.
* Chains shift at 10 ns through the functional clock ports. The ``shift``
  mode's port budgets are 3.0 ns on every port.
* The scan flops have only an inverted output, so every flop inverts what it
  shifts, and a chain gives its ``scan_in`` back inverted when it holds an
  odd number of inverting stages. The chain order that the stitch wrote is
  in the hand-off (``scan_chains.txt`` of each level), and the shift
  simulation (``make scan-shift-top``) reads each chain's length and
  inversion from it.
* The RTL ties every ``scan_out`` low, and the chains are stitched in the
  layout, so only the hand-off netlists carry the chains.

1 GHz grade
-----------

The grade ``ghz`` is the same top on the compact outline with ``core_clk``
at 1.000 ns (1 GHz). Its views stand in ``build/handoff/tsd_top_ghz`` and
``build/handoff/tsd_slice_ghz``, with its flat timing in
``build/handoff/flat_timing_ghz``. Ports, pins, the notch and the mesh pin
table are those of the compact top, measured from the notch's inner corner.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 1.000 ns (1 GHz)
     - 10 ns
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns

For the mesh stop's owner:

* The port budgets are the same figures in picoseconds as at 850 MHz
  (410 ps on request inputs, 470 ps on acknowledgment inputs and multicast
  outputs, 530 ps on completion outputs). The top takes the whole 176 ps of
  the shorter period, so the mesh stop's clock to output and its wires to
  the notch need not be faster, but its registers see a 1 GHz clock.
* Hold budgets stay at 0 ps from the mean clock arrival, and the top's
  smallest hold margin at FF is the 7.2 ps tolerance of the timing model or
  more.
* The timing models of the grade are written at 1.000 ns and must be used
  in place of the compact top's. Their arcs include the grade's clock
  insertion, which differs from the compact top's by some ps.
* The supply draws more: 462 mW at TT on the workload against 394 mW, and
  the top's M8 and M9 straps are 2.0 um wide instead of 1.6 um, at the same
  pitch and with the same bumps (power document, section 1 GHz grade).

Hand-off views
--------------

``make views`` writes the views of the slice and the compact top, and of the
1 GHz grade's slice and top, from their routed databases into
``build/handoff``, a folder each, with a ``MANIFEST`` of their checksums.
The compact top's files stand in ``build/handoff/tsd_top_compact``, with
its flat timing in ``build/handoff/flat_timing_compact``. Release 1.1's top
(``build/handoff/tsd_top``, from ECO 1's database, with release 1.0's pins,
outline and abstract) is written at commit beaf435.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - contents
     - for
   * - ``tsd_top.gds``
     - the assembled top with the eight slices merged in
     - chip assembly
   * - ``tsd_top.lef``, ``tsd_slice.lef``
     - abstracts with pins and obstructions; the top's is cut to the L, with
       the notch free on every layer
     - chip floorplan and routing
   * - ``tsd_top_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - the top's timing model at each corner, each written in a session of
       its own from the SDC without its driving cell
     - the mesh stop and chip timing
   * - ``tsd_slice_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - the slice's timing model at each corner, as the top was built and
       signed off with it
     - checking a slice in place
   * - ``tsd_top.v``, ``tsd_slice.v``
     - Verilog of each level after routing, with the scan chains
     - chip timing and simulation
   * - ``tsd_top.spef``, ``tsd_slice.spef``
     - parasitics of each level, one file for all corners, since the kit has
       one set of extraction rules
     - flat timing
   * - ``tsd_top_MODE_CORNER.sdc``
     - the top's constraints for ``func`` and ``shift`` at ``slow`` and
       ``fast``, stand-alone, with the port budgets as numbers against a
       named register clock pin
     - chip timing, the mesh stop's budgets
   * - ``tsd_slice_MODE_CORNER.sdc``
     - the partition budgets, one set for all eight copies in either
       orientation (*Partition budgets*), as the same four files
     - checking a slice in place
   * - ``scan_chains.txt``
     - the order of every chain as the stitch wrote it
     - test
   * - ``flat_timing/``
     - flat timing of both levels with extracted parasitics, each mode and
       corner, with every slice's budget on the late and the early side and
       the pairs of all four bands (``make top-flat-timing``)
     - accepting the budgets
   * - pin placement
     - the table above (``doc/mesh_pins.rst``), from ``tsd_top.lef``
     - placing the mesh stop against the notch

Port budgets count from the mean clock arrival at the registers. The
project's SDC sets them against the clock pin of the register nearest that
mean, which it finds at each corner. The hand-off SDC names that pin, with
its arrival and the mean, in its header. The timer credits the clock path
that the named pin shares with each port's register, so counting from
another register near the mean moves port slacks. One file for both
corners, with one pin, differed from the project's timing of the top by up
to 13.3 ps (run record top-12-handoff), and so each corner has its own
file.

The views are checked as they are written:

* Each stand-alone SDC is read back on the routed netlist and parasitics in
  a session of its own, and every port's setup and hold slack must equal
  that under the project's SDC within 1 ps at each corner
  (``make check-handoff-sdc``).
* The top's model is timed at the mesh ports against the routed top at
  both corners. Its arcs agree within 1.3 ps, against a tolerance of 7.2 ps,
  the top's smallest hold margin (``make check-top-model``, run record
  top-11-model).
* The pin table must equal the one written from the LEF
  (``make mesh-pin-table``).

Each of these checks is also run on a damaged copy of its input, where it
must fail.

The top's model gives each input the capacitance of its port net as pin
capacitance, a lumped load to a driver at the mesh stop. In release 1.0 the
long port nets made the model up to 10.9 ps pessimistic in setup and 9.7 ps
optimistic in hold at SS with the budgets' ``BUFx4_ASAP7_75t_L`` driver.
ECO 1 (plan, section ECO 1) put a buffer at the pin of each mesh input with
70 um or more of port wire, 126 in all, and with that driver on every input
the model now agrees with the routed top within 4.3 ps at SS and 3.7 ps at
FF (``make check-top-model-driven``, run record top-14-eco1), within the
7.2 ps tolerance. The compact top has such a buffer at every mesh input
with a load, placed by the flow before routing, and its model agrees within
1.0 ps with that driver (run record top-16-compact). No extra hold margin is
needed at the mesh inputs beyond what the budgets give.

Rebuilding the views
--------------------

``make signoff`` rebuilds every level from a clean checkout to GDS, runs
sign-off on it and writes the flat timing reports. ``make views`` then
writes and checks the hand-off views. The README says which commit the
release was built from and which levels are signed off.
