Plan
====

The translation sharer directory records which of the 64 cores of a compute
die may hold each translation in its TLB, so that an invalidation by address
is multicast to those cores only. It is built as eight copies of one hardened
slice partition, ``tsd_slice`` (``u_slice0`` to ``u_slice7``), placed around a
central spine, with the common logic in the top level, ``tsd_top``. The
process is ASAP7 and the core clock runs at 850 MHz. Ports, words, registers
and the rules seen at them are given in *Interface specification*, and this
plan refers to its sections by name.

Data flow
---------

Requests arrive from the mesh stop on two 128-bit request ports. The hash
router picks a slice from the page number and writes the request into that
slice's dispatch queue. The slice looks the translation up in its tag and
sharer SRAMs and updates the sharer record. An invalidation that hits, or a
fill that evicts a victim with holders, produces a multicast word whose core
mask is the set of recorded sharers. The output arbiter sends multicast words
from the eight slices and the tracker onto the two multicast ports.

Each core acts on the word and acknowledges it. The mesh stop merges the
acknowledgments of one tag and returns them on the acknowledgment port, two
records per word. The acknowledgment router applies them to the pending
entries of the slices and the tracker. When an entry has all its
acknowledgments the slice sends a completion record, and the completion merge
packs two records into each completion word.

Invalidations by ASID or VMID, and invalidations by address whose page size is
unknown, go to the tracker. It broadcasts them to all 64 cores without a
lookup.

Configuration and status are reached through an AHB-Lite slave on
``fab_clk``. Accesses cross into the core domain through a four-phase
handshake, and the configuration master there drives a ring through the eight
slices (*Interface specification*, Configuration ring).

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - request ports
     - two 8-word buffers with credits, deep enough for a credit loop to the
       mesh stop of under 8 cycles
   * - hash router
     - takes up to one word from each port per cycle into eight dispatch
       queues of 4 words, each of which takes two writes per cycle
   * - slice links
     - request, multicast, acknowledgment and completion links to each slice,
       registered at the hub and again at the slice pin, with credits on every
       link but the acknowledgment link
   * - output arbiter
     - up to two multicast words per cycle from eight slices and the tracker,
       round robin, onto whichever multicast ports have credit
   * - acknowledgment router
     - two records per cycle to the slices and the tracker, with the epoch
       check and the ``ACK_STALE`` count
   * - completion merge
     - packs up to two records per cycle into one completion word
   * - tracker
     - 8 entries (24 to 31) for broadcasts, each counting 64
       acknowledgments, and the start-up flush
   * - link control
     - ``dir_ready``, the quiet time, credit start-up and the epoch
   * - AHB-Lite slave
     - on ``fab_clk``, with the handshake into the core domain and the
       configuration master behind it
   * - reset synchronizers
     - one per clock domain, whose output is used as a synchronous reset

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - input queue
     - requests from the request link, returned as credits when they leave
   * - pending table
     - ``PENDING_ENTRIES`` entries with the one-cycle set match, parking and
       replay in arrival order, and two decrement ports
   * - lookup pipeline
     - S0, S1 and S2 (below), with the tag compare and parity check
   * - sharer update and victim selection
     - new tag and sharer words, pseudo-LRU in flops (3 bits per set)
   * - multicast builder
     - multicast word and its acknowledgment count (population count of the
       mask)
   * - completion queue
     - completion records toward the top's completion merge
   * - ring node
     - registers ``ACK_DROPS``, ``PARITY_ERRORS``, ``PENDING_USED`` and
       ``ERROR_INJECT``
   * - SRAMs
     - four tag and four sharer SRAMs (``fakeram_256x64``) behind the wrapper
       ``tsd_sram_256x64``

Clock gates are ICG cells behind the wrapper ``tsd_clock_gate``. The
synchronizers, all in the top, are behind a wrapper of their own.

Pipeline and latency
--------------------

The slice pipeline has three stages.

* S0 (accept). The request is matched by set against every pending entry,
  every parked request and the requests in S1 and S2, and the accept decision
  is taken in the same cycle. Every fill, hint and invalidation by address
  reserves a pending entry here, and a victim found in S1 therefore always
  has one. Unused entries are released in S1 or S2. S0 drives the address
  and chip enable of all eight SRAMs directly.
* S1 (read and write). The SRAMs return the set. Tag compare, parity check,
  hit way, victim way, the new tag and sharer words and the write enables are
  computed in this cycle and written at its end.
* S2 (build). The multicast word, its acknowledgment count and the pending
  entry are registered at the slice output.

With single-port SRAMs the next read follows one cycle after the write, and
a slice accepts one request every two cycles.

The S1 loop is the slice's critical path. It runs from the SRAM clock through
compare and victim selection to the write data at the SRAM. With the SRAM's
218 ps clock to output derated by 10% (240 ps), its 50 ps setup and 35 ps of
uncertainty, the logic has about 1176 - 240 - 50 - 35 = 851 ps less clock
skew. These SRAM figures come from a typical-only model and are estimates.

Latency of an invalidation by address without contention, in core clock edges
from the request port to the first multicast word:

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - request port register
     - 1
   * - hash, dispatch queue
     - 1
   * - slice input register
     - 1
   * - S0 accept
     - 1
   * - S1 read, compare
     - 1
   * - S2 build, slice output register
     - 1
   * - hub staging register
     - 1
   * - output arbiter
     - 1
   * - multicast port register
     - 1
   * - total
     - 9

The bound is 14, which leaves five edges spare. They are the only room for
pipeline stations on the spine, and the floorplan below needs none. The
``slice_rate`` run prints the measured figure as ``inv_latency_cycles``.

Throughput
----------

Each slice serves one request every two cycles, and the eight slices offer
four per cycle against the two that the request ports can bring. The
multicast, acknowledgment and completion ports each carry two words or
records per cycle.

The workload run offers a request on both ports in every cycle with uniform
hashing and this mix:

.. list-table::
   :header-rows: 1

   * - request
     - share
     - per cycle at 2 requests
   * - fill
     - 55%
     - 1.10
   * - eviction hint
     - 20%
     - 0.40
   * - invalidation by address
     - 24%
     - 0.48
   * - invalidation by ASID or VMID
     - 1%
     - 0.02

From the mix:

* Completions are sent for fills and invalidations, 1.10 + 0.48 + 0.02 = 1.60
  records per cycle, against 2.
* Multicast words come from invalidations that hit, victims of fills and the
  tracker. At most 1.60 words per cycle, against 2.
* Acknowledgment records are at least one per multicast word. At 1.60 words
  per cycle the port's 2 records per cycle allow an average of 1.25 records
  per word. The mesh stop must therefore merge the acknowledgments of one tag
  closely (*Integration notes*, Mesh stop).
* The tracker sees 0.02 requests per cycle. Each holds an entry for at most
  about 74 cycles. About 1.5 of its 8 entries are then in use (estimate).

The workload run prints ``requests_per_cycle``, which must be at least 1.98.
The ``fill_full`` and ``inv_only`` runs print their own rates.

Pending entries in flight
~~~~~~~~~~~~~~~~~~~~~~~~~

An invalidation by address that hits, and a fill that evicts a victim with
holders, hold their pending entry for the mesh round trip. The bench's mesh
stop model returns the acknowledgments 16 to 64 cycles after the multicast
word, about 40 on average. The directory adds about 10 edges of its own, 6
from S0 to the multicast port and about 4 from the acknowledgment port to the
decrement (estimate).

By Little's law the entries in use are the rate of requests that hold one
times the hold time.

* Plain check: 2 per cycle x 40 cycles = 80 entries per die against 128. At
  the model's longest round trip, 2 x 64 = 128, which the table just holds.
* With the mix at most 79% of requests hold an entry (fills and invalidations
  by address), 1.58 per cycle, or 0.20 per slice.
* Mean: 1.58 x (40 + 10) = 79 entries per die, 9.9 per slice, against 16.
* Longest round trip: 1.58 x (64 + 10) = 117 entries per die, 14.6 per slice.

These are upper bounds, since fills that hit or find a free way, and
invalidations that miss, release their entry in S1 or S2. Uniform hashing
spreads the load evenly only on average, and a slice will at times fill its
table and hold requests in its input queue. The workload run measures whether
the rate still meets 1.98.

The acknowledgment bound of *Interface specification*, Link start-up, is a
bound for correctness, not for throughput. With 128 entries and 1.58
holding requests per cycle, the directory keeps its full rate while the mean
hold time stays below 128 / 1.58 = 81 cycles, that is a mean round trip below
about 71 cycles.

Sizes
-----

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - locked ``cells``
   * - ``tsd_slice``
     - 24,000
     - 48,000
   * - ``tsd_top`` (own logic)
     - 15,000
     - 30,000
   * - unique
     - 39,000
     -
   * - placed (8 x 24,000 + 15,000)
     - 207,000
     -

The locked figure is twice each estimate, because synthesis settings alone
move the count by half, and the size check passes a level up to 1.5 times
that figure. The planned sizes stay the aim, and the first synthesis of each
level measures them.

Our own count of the top's storage was above its estimate with dispatch
queues of 8 words: 8 x 8 x 93 = 5,952 flops there, 2 x 8 x 93 = 1,488 in the
request port buffers and about 8 x 290 = 2,320 in the hub's link registers.
We therefore set the dispatch queues to 4 words, since the slice's input
queue of 4 words also buffers and a slice's credit loop needs only three.
That removes 2,976 flops.

The first syntheses measured the following (runs slice-01-synth and
top-02-place).

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - flops
   * - ``tsd_slice`` at ``PENDING_ENTRIES`` = 24
     - 24,000
     - 17,484
     - 5,218
   * - ``tsd_top`` (own logic)
     - 15,000
     - 41,388
     - 10,274
   * - placed (8 x slice + top)
     - 207,000
     - 181,260
     -

No accepted pending-table size brings the slice to its plan, so we took the
nearest, 24. The top is 2.8 times its estimate. Most of it is storage that
the plan requires but did not count: every slice link is registered at both
ends, and the hub end of each link holds 843 flops (request, two multicast
staging words of 142 bits, completion staging and acknowledgment
delivery). The top stays under the size check's bar of 45,000 cells. We add
no logic to reach a size and remove none that the function needs.

Pending table size
~~~~~~~~~~~~~~~~~~

``PENDING_ENTRIES`` is 16 at plan and accepted from 8 to 24. The upper limit
comes from the 5-bit entry field, in which 24 to 31 name tracker entries. The
parameter moves the slice's size more than any other.

An entry holds a parked request (93 bits), its set index (8), the remaining
acknowledgment count (7), and state and arrival order (about 4), about 112
flops in all. With load enables, the set comparator, its part of the two
decrement ports and of the replay multiplexer, an entry costs about 350 cells
(estimate).

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - entries per die
     - mean round trip kept at full rate
     - slice cells (estimate)
     - slice utilization (estimate)
   * - 8
     - 64
     - 64 / 1.58 - 10 = 30 cycles
     - 21,200
     - 51%
   * - 16
     - 128
     - 128 / 1.58 - 10 = 71 cycles
     - 24,000
     - 54%
   * - 24
     - 192
     - 192 / 1.58 - 10 = 111 cycles
     - 26,800
     - 56%

At 8 entries the bench's mean round trip of 40 cycles is too long for the
full rate. The 64 entries then turn over at about 64 / 50 = 1.28 requests per
cycle, which is 1.28 / 0.79 = 1.62 requests per cycle in all (estimate), below
the goal of 1.98.

SRAMs
~~~~~

Each slice has eight ``fakeram_256x64`` macros, four for tags and four for
sharer words, and the die has 64. A macro is 16.72 x 42 um, 702 um2.

* per slice: 8 x 702 = 5,618 um2
* per die: 64 x 702 = 44,943 um2

Floorplan
---------

Outline
~~~~~~~

The outline is an L with the notch at the lower right, which belongs to the
mesh stop. The chip team places the mesh stop first.

All positions and sizes are multiples of 0.192 um, the common pitch of the
M4 and M6 pin tracks and the M5 and M7 tracks along the spine.

Two outlines are built from one checkout. They differ only in the spine
between the columns (section Spine). Release 1.0's and 1.1's outline keeps
the 129.6 um spine of the first plan, and the derivative ``compact`` has an
88.896 um spine. The flow takes the spine width as its one setting
(``TOP_COMPACT_SPINE`` in ``flow/top/top.mk`` for the compact outline) and
derives the outline from it in ``flow/top/config.mk``. The floorplan, pin,
power grid and clock scripts find every position by query of the database.

* width: 2 x 1.728 um (margins) + 2 x 190.08 um (partitions) + the spine
* height: 55.104 um foot + 4 x 95.04 um bands + 3 x 5.184 um channels +
  1.704 um margin = 452.52 um
* notch: 191.808 x 30.24 um, under the right column, with its inner corner
  at x = 191.808 um + the spine, y = 30.24 um

.. list-table::
   :header-rows: 1

   * - outline
     - spine (um)
     - die (um)
     - bounding box (um2)
     - inside the L (um2)
   * - release 1.1 (``base``, ``eco1``)
     - 129.6
     - 513.216 x 452.52
     - 232,240.5
     - 226,440.2
   * - compact
     - 88.896 (463 grid steps)
     - 472.512 x 452.52
     - 213,821.1 (7.9% less)
     - 208,020.9

All four pairs sit above the notch, so the spine stays straight and every
pair is symmetric about it. This removes the jog that a pair beside the notch
would need.

Partition
~~~~~~~~~

The partition is 190.08 um wide and 95.04 um tall, which is 1:2.

* The width is 990 x 0.192 um, a multiple of both the M5 pitch (48 nm) and
  the M7 pitch (64 nm).
* The height is 352 rows of 0.27 um.
* Area: 190.08 x 95.04 = 18,065 um2.
* Utilization: SRAMs 5,618 um2 plus 24,000 cells at an estimated mean of
  0.17 um2, 4,080 um2, gives 9,698 / 18,065 = 54%.

The pairs are placed as four bands, with the left copy in R0 and the right
copy in MY. Slice ``2k`` is the left copy of band ``k`` and slice ``2k+1`` the
right copy. Band 0 is at the top, farthest from the notch. The channels
between bands are 5.184 um (27 x 0.192 um, band pitch 100.224 um), against
the limit of 12 um, and band ``k`` starts at y = 55.104 + (3 - k) x 100.224 um.

Inside the partition the SRAMs stand at the outer edge in four columns of two
macros, 4 x 16.72 = 67 um wide and 2 x 42 = 84 um tall. The tag SRAMs of the
four ways form the outer pair of columns and the sharer SRAMs the inner pair.
Each pair faces a channel that holds its half of the S1 loop. The pending
table, the pseudo-LRU flops, the queues and the multicast builder lie between
the SRAMs and the spine edge.

Partition pins
~~~~~~~~~~~~~~

All partition pins are on the spine edge, on M4 and M6, and the clock pin is
at the middle of the edge.

* The Slice ports table of *Interface specification* gives 379 pins. We
  size for about 400.
* The edge has 95 / 0.048 + 95 / 0.064 = 1,979 + 1,484 = 3,463 tracks on M4
  and M6, or 1,731 at half density.

MY mirrors about a vertical axis and keeps the height of every pin on a
horizontal layer. Both copies of a band present their pins in the same order,
facing each other across the spine. The partition origins lie on the
0.192 um grid in y, which puts every pin track on a track of the top, in R0
and in MY.

Spine
~~~~~

The first plan sized the spine for about 400 wires per slice and 3,200 at
its foot, with the hub in the foot.

* Vertical tracks per um: 1 / 0.036 (M3) + 1 / 0.048 (M5) + 1 / 0.064 (M7) =
  27.8 + 20.8 + 15.6 = 64.2, or 32.1 at half density.
* A 100 um spine gives 3,212 tracks, which leaves nothing for the top's power
  straps, via stacks, clock trunk and repeater pins.
* A 130 um spine gives 4,175 tracks, 1.30 tracks a wire for 3,200 wires
  (review finding R9).

Since the hub moved into the middle of the spine (section Foot, strip and
notch), the wires of the upper and lower slices end in the hub, and only the
718 mesh wires run on to the notch. ``make spine-wires``
(``scripts/spine_wires.py``) counts, on a routed top, the vertical segments
of top nets that cross a horizontal line through the spine, by layer. On
release 1.1's routed top:

.. list-table::
   :header-rows: 1

   * - cut y (um)
     - M3
     - M5
     - M7
     - all
   * - 40
     - 113
     - 146
     - 88
     - 347
   * - 100
     - 303
     - 428
     - 265
     - 996
   * - 160
     - 626
     - 627
     - 410
     - 1,663
   * - 240 (the hub)
     - 779
     - 830
     - 587
     - 2,196
   * - 320
     - 306
     - 424
     - 290
     - 1,020
   * - 400
     - 149
     - 217
     - 125
     - 491

With R9's own margin of 1.30 half-density tracks a wire, the busiest cut
needs 2,196 x 1.30 / 32.12 = 88.88 um over M3, M5 and M7 together, 88.896 um
on the grid. If M5 kept its 830 wires on its own tracks, it would need
830 x 1.30 / 10.42 = 103.58 um, 103.68 um on the grid. The compact spine was
therefore chosen between 88.896 and 103.68 um, narrowest first, at global
route: no overflow, no square of the spine used above release 1.1's worst
(97.3%), then no marker after detailed routing and placed timing met at SS.
The narrowest, 88.896 um, met all of these once the hub was placed at a lower
density with the placer's route target below its default (section Compact
outline; run record top-16-compact). Its own routed top carries at most
1,579 wires at a cut (y = 160 um), since the taller hub spreads its wires
over more of the spine's height.

M7 over the partitions is further margin. The power via stacks are kept out
of its signal lanes.

Foot, strip and notch
~~~~~~~~~~~~~~~~~~~~~

The foot of the L, below the lowest band, is 55.104 um tall. Its right part
is the notch, 30.24 um tall, with a strip of top logic 24.864 um tall above
it, so that both inner edges of the notch face top logic.

The plan put the hub (port buffers, router, dispatch queues, output arbiter
and tracker) in the foot. The first placements showed that the hub belongs
in the middle of the spine instead. Left free, the placer put the hub's
registers near x = 272 um, y = 217 um, where the links to all eight slices
are shortest. Held in the foot and the strip, the worst slack fell to
-730 ps and global routing overflowed across the spine, the foot and the
strip (run top-03-hub-foot). The foot now holds the mesh port registers and
their buffers, and the spine holds the hub.

* The multicast and completion ports have 2 x 194 + 34 = 422 wires. They
  cross into the strip on M4 and M6.
* M4 and M6 give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um, 18.2 at half
  density. The 422 wires therefore need 23 um of the strip's 25 um.

The mesh ports sit on the notch's two inner edges.

* Left inner edge (30 um): both request ports, the acknowledgment port, their
  credits, ``dir_ready`` and ``mesh_ready``, in all 2 x 130 + 34 + 2 = 296
  pins. M4 and M6 give 30 x 36.5 = 1,094 tracks, or 547 at half density.
* Top inner edge (190 um): both multicast ports, the completion port and
  their credits, 422 pins, clustered toward the notch's inner corner.

AHB-Lite, scan, clocks and resets sit on the top edge. The clocks and resets
enter over the spine.

Compact outline
~~~~~~~~~~~~~~~

The compact top uses release 1.1's slice as it is: the same netlist, layout,
abstract, timing views and partition budgets, and the same top netlist. Band
heights, channels, the foot, the strip and the notch are unchanged, and every
mesh pin keeps its position relative to the notch's inner corner, so the mesh
stop sees the same pins (``doc/mesh_pins.rst`` gives them from that corner).
The top-edge pins keep their order and stay centred on the die. The flow
variant is ``compact``, and the settings below apply to it alone.

* Hub: the narrower spine makes the hub taller, and its own vertical wiring
  filled the squares beside the mesh wires to 99% at global route. It is
  placed at a density of 0.40 (0.50 on release 1.1's outline), and the
  placer swells cells where its route estimate passes 0.9 of the capacity
  rather than 1.0. Either change alone left squares at 99% (run record
  top-16-compact).
* Mesh lane: the mesh wires run down the spine's right edge from the hub to
  the notch, where release 1.1's worst square was. A soft placement
  blockage 10.368 um wide (one M7 pitch) keeps that edge free of the hub's
  cells from the foot (y = 55.104 um) to the middle of the die (y =
  226.26 um). Only the taps and about a hundred repair buffers of the mesh
  wires stand in it.
* Mesh inputs: every mesh input with a load gets a ``BUFx4_ASAP7_75t_L``,
  the budgets' driver cell, at its pin before the first repair
  (``flow/top/mesh_input_buffers.tcl``, review finding C5). The flow's own
  port buffer of each of the 225 loaded inputs takes that cell and stands
  fixed on the free sites nearest its pin, at most 2.1 um away, kept from
  resizing and removal. The 70 reserved request bits have no load and no
  buffer. The port nets are then a few microns long whatever the wire behind
  the buffer routes to, so the timing model needs no rule on routed length.
* Hold after routing: the mesh input paths come out of detailed routing
  about 10 ps below the 15 ps margin that the repairs after the tree and
  after global routing leave, since their long wires extract faster than
  estimated. A hook after detailed routing (``flow/top/routed_hold.tcl``)
  extracts the routed top, buffers every path within 12 ps, places only the
  new buffers and routes only the nets they change. On the chosen outline
  it added 457 buffers and took the worst hold from 5.1 to 14.6 ps.
  Raising the flow's hold margin from 15 to 25 ps instead had added 10,336
  hold buffers after the tree, against 887.
* Power grid: the M7 pairs count from the column centre lines, each
  column's lattice reaching to the middle of the spine, so that the
  centre-line pairs belong to the lattice and no spine width can put a pair
  of one supply on a regular pair of the other (review finding C3). Where
  the two lattices meet, the pairs keep at least half a pitch (9.408 um at
  88.896 um). Release 1.1's database keeps its grid, anchored at the core's
  edge, on which no pair meets another.
* Clock and scan: the clock trunk stands at the middle of the spine between
  the partitions' clock pins, and the chains are stitched by location, both
  derived again by the same scripts.

What depends on the outline exists once for each:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1's outline
     - compact outline
   * - sign-off configuration
     - ``signoff/tsd_top_eco1.toml``
     - ``signoff/tsd_top_compact.toml``
   * - sign-off feed points, written by ``make top-power-sources``
     - ``signoff/tsd_top_power.toml``
     - ``signoff/tsd_top_compact_power.toml``
   * - hand-off folder
     - ``build/handoff/tsd_top``
     - ``build/handoff/tsd_top_compact``
   * - flat timing
     - ``build/handoff/flat_timing``
     - ``build/handoff/flat_timing_compact``

The floorplan check holds each placed top to its own outline's bounds, and
the mesh pin table, which counts from the notch's inner corner, is one file
for both.

Routing layers
~~~~~~~~~~~~~~

* Partitions route M1 to M6. Nothing of a partition goes above M6.
* The top routes M1 to M7.
* M8 and M9 carry power.

Clocking
--------

Clocks and corners
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous. In ``shift`` both run at 10 ns (100 MHz)
through the same ports as in ``func``. Setup is closed at SS, 0.63 V, 100 C
with 5% OCV, and hold at SS and at FF, in both modes.

Top port budgets
~~~~~~~~~~~~~~~~

Budgets are given as external delay from the clock edge at the port.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
   * - request ports
     - 410 ps (``reqN_valid``, ``reqN_data``)
     - 530 ps (``reqN_credit``)
   * - acknowledgment port
     - 470 ps (``ack_valid``, ``ack_data``)
     - 530 ps (``ack_credit``)
   * - multicast ports
     - 470 ps (``mcN_credit``)
     - 470 ps (``mcN_valid``, ``mcN_data``)
   * - completion port
     - 470 ps (``cpl_credit``)
     - 530 ps (``cpl_valid``, ``cpl_data``)
   * - link ready
     - 470 ps (``mesh_ready``)
     - 530 ps (``dir_ready``)
   * - AHB-Lite
     - 1.25 ns
     - 1.25 ns
   * - every port in ``shift``
     - 3.0 ns
     - 3.0 ns

Because the requirements give no budget for credits and ready signals, they
take the tighter input budget (470 ps) and the tighter output budget
(530 ps).
Inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs see 5 fF on mesh ports
and 10 fF elsewhere.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - method
   * - AHB request
     - fabric
     - core
     - two-flop synchronizer
   * - AHB acknowledge
     - core
     - fabric
     - two-flop synchronizer
   * - held address and write data
     - fabric
     - core
     - loaded only while request and synchronized acknowledge are both low,
       and held until the acknowledge is seen
   * - read data and response
     - core
     - fabric
     - held stable while the acknowledge is high
   * - core domain reset state
     - core
     - fabric
     - two-flop synchronizer (``STATUS`` bit 0 and the error response)
   * - fabric domain reset state
     - fabric
     - core
     - two-flop synchronizer, for the epoch

No other signal crosses between the domains.

Clock tree
~~~~~~~~~~

Skew is at most 100 ps and insertion delay at most 600 ps, both measured
through the hierarchy to the registers of both levels.

* The top's ``core_clk`` tree runs down the spine from the top edge, with a
  tap per band.
* Each tap drives a slice's clock pin early by that slice's own insertion
  delay, which its timing view gives.
* The SRAM clock pins hang on the register tree, not on a tree of their own.
* ``fab_clk`` serves only the AHB-Lite slave and its side of the
  synchronizers.

Every slice input and output is registered at the slice boundary, which
leaves the top most of the period for the spine wire (Budgets).

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asserted asynchronously
at the top ports. Each passes through its domain's reset synchronizer and is
used as a synchronous reset, because ASAP7 scan flops have no asynchronous
reset. *Interface specification*, Resets, gives each reset's minimum length
and what it clears, and Link start-up gives the quiet time and the order of
credits.

* Core reset alone. Every core-domain register but the epoch is cleared, and
  the epoch toggles. ``dir_ready`` stays low through the quiet time, in which
  each slice writes invalid tags and empty sharer words into all its sets
  (256 cycles). Then the tracker sends the start-up flush, an invalidate-all
  to every core counted to 64 acknowledgments, and only then are request
  credits returned. AHB-Lite accesses that need the core domain end with an
  error response while it is in reset.
* Fabric reset alone. The AHB-Lite slave's state is cleared and the held
  address and data are kept. The slave waits for the synchronized acknowledge
  to be low before its first request. The core domain is not affected.
* Both resets. As a core reset, but the epoch is set to 0. This is the
  power-on case, and it defines the epoch from a four-state start. A core
  reset alone leaves an unknown epoch unknown, and both resets are therefore
  asserted together at power-on (*Integration notes*, Clocks and resets).
* ``mesh_ready`` low. Handled as a core reset that lasts until
  ``mesh_ready`` rises, and at least the core reset's minimum length.

Start-up takes about 16 + 512 + 74 + 8 = 610 cycles from the start of a
minimum-length core reset to the last request credit, with the flush at the
bench's longest acknowledgment time (estimate).

The epoch is one bit and guards against acknowledgments from before a reset.
Across a reset of both domains it returns to 0, and it does not change when it
was 0 before. The quiet time is therefore the main guard. The mesh stop
discards acknowledgments while ``dir_ready`` is low, and the quiet time is
longer than the acknowledgment bound. The epoch remains as a second guard.

Page sizes
----------

Fills, hints and invalidations carry the page size of the mapping, never that
of a split TLB entry. The slice and set are folded from the page number
aligned to that size (*Interface specification*, Page number, slice and set),
so a fill and an invalidation of one mapping always reach the same set. An
invalidation by address whose size is unknown cannot be hashed. It is
broadcast by the tracker like an invalidation by ASID.

Scan
----

Scan is mux-D with ``SDFH`` flops. The chains are kept per clock domain, with
up to about 1,000 flops each, and are stitched by location after the first
global placement. *Interface specification*, Top-level ports, numbers them.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
   * - 8 per slice, 64 in all
     - core
   * - 8 in the top
     - core
   * - 1 in the top
     - fabric

Chains shift at 100 MHz through the functional clock ports. ``scan_en``
drives the test enable of every clock gate. It is held low by case analysis
in ``func`` and timed in ``shift`` under the 3.0 ns port budget, into every
scan flop's SE and every clock gate's TE, at the top against both clocks.
A shift simulation through every chain checks the stitching.

The top's core domain holds 10,182 flops, against 7,000 in the estimate, so
its eight chains alone would hold 1,273 each. Chains 0 to 63 therefore end
with a segment of 69 or 70 top flops next to their slice, between the
slice's ``scan_out`` pin and the ``scan_out`` port, and every core chain holds
722 flops over both levels. The top's own chains hold 714 or 715, and chain
72 of the fabric domain 94. The stitch measures the lengths from the slice's
chain listing. The slices' ``scan_in`` pins stay wired to their ports as in
the RTL, because the equivalence proof of the top compares every input of
the slices with the synthesized netlist.

Threshold voltage
-----------------

LVT is the main flavor. SLVT may be used for at most 35% of the cells at each
level, and the count is checked on the routed design.

Power and IR drop
-----------------

The static IR drop limit of 2% per rail is split between the levels, since
their drops add. Each SRAM is taken at 3 mW.

* 2% of 0.63 V is 12.6 mV.
* Top: 1.6%, 10.1 mV.
* Slice: 0.4%, 2.5 mV.
* An SRAM draws 3 mW on 702 um2, about 4.3 W/mm2. Eight per slice draw
  24 mW, 38 mA at 0.63 V.

A slice's own drop is expected near 0.2% on this kit (estimate), while the
SRAM columns concentrate current under the top's mesh, so the top takes the
larger share. The slices use followpin rails on M1 and M2 and straps on M5
and M6, with M5 over the SRAMs' M4 supply pins. The top's M8 and M9 mesh, its
bump pitch and strap widths are derived in *Power grid*. The standard-cell
power is measured with the workload run's activity in a later run.

Budgets
-------

One set of partition port budgets holds for all eight copies. It is derived
from the farthest band and checked by flat timing on every slice, on the
late side and the early side, in every mode and at both corners (review
finding C4: band 2 is nearest the hub and band 3 nearest the notch). The
budgets and their derivation are in *Partition budgets*.

RTL freeze and outline
----------------------

The RTL was frozen at commit 85a7104 (the second fold of the top page bits
into the set index). A later RTL change
needs a reason from a report, a review finding or a failing test, and is listed
here with it.

The outlines at freeze:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - bounding box (um2)
     - utilization, routed
   * - ``tsd_slice``
     - 190.08 x 95.04
     - 18,065.2
     - 52.1% (slice-09-signoff)
   * - ``tsd_top``
     - L, 513.216 x 452.52 less the notch of 191.808 x 30.24
     - 232,240.5 (226,440.2 inside the L)
     - 66.3% with the partitions (top-06-route)

The slice's 54% of the planning estimate gives its outline. At 17,500 cells
the routed slice fills 52.1% of it, and we keep the outline rather than
shrinking it, because the top's bands, channels and spine are drawn on it.
Each bounding box stands as a goal on ``die_area_um2`` in the level's locked
limits, at most the value above. The compact outline of the top (472.512 x
452.52 um, 213,821.1 um2) has its own goal, at most its bounding box, in
``signoff/tsd_top_compact.toml``.

RTL changes after freeze:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``tsd_ahb_slave``
     - An address phase seen while the synchronized fabric reset is still
       low is taken and waits in its data phase, with ``ahb_hreadyout`` low,
       until the slave and the register crossing are out of reset. It is
       then served as usual. A three-bit shift of such address phases drops
       the transfer if the slave is still in reset four edges later, because
       ``fab_rst_n`` must then have fallen again. The port level of
       ``fab_rst_n`` forces ``ahb_hreadyout`` high and ``ahb_hresp`` low
       during reset, which the synchronized reset did only from the fourth
       edge.
     - Review finding V1: a transfer at the first edges after ``fab_rst_n``
       rose was dropped with an OKAY response, and ``ahb_hreadyout`` could
       stay low for three edges into a reset.
   * - ``tsd_staging_buffer``, ``tsd_slice_completion``, ``tsd_slice_multicast``
     - The credit loop of the completion and multicast links is four cycles
       for two staging entries (see Slice rate below).
     - Review finding V2: a slice fell below one request every two cycles.
   * - ``tsd_top`` (request ports)
     - A request word that arrives while ``dir_ready`` is low is dropped and
       returns no credit.
     - Review finding V5: such a word was served and its credit returned,
       which left the sender with nine credits for eight words once it took
       its start-up credits.
   * - ``tsd_slice_input_queue``, ``tsd_slice_multicast``
     - ``page[8]`` enters the set index twice, at bits 0 and 7, and the
       multicast builder folds ``tag[0]`` into bit 7 of the page's low byte
       (interface specification, Page number, slice and set).
     - Bench run ``set_spread``: 2 MiB and 1 GiB pages and the 4 KiB pages
       of one 16 TiB region reached only 128 of a slice's 256 sets, with
       about four times the victims of pages spread over all 36 bits.

Slice rate (review finding V2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice fell below one request every two cycles whenever its requests sent
words on an output link. Measured at one slice with every port ready and
acknowledgments at the mesh stop model's shortest delay, each request type
alone ran as follows:

.. list-table::
   :header-rows: 1

   * - request
     - requests per cycle at freeze
     - after the change
   * - fill that hits
     - 0.333
     - 0.500
   * - fill into a free way
     - 0.333
     - 0.500
   * - fill with a victim that has holders
     - 0.333
     - 0.500
   * - eviction hint
     - 0.500
     - 0.500
   * - invalidation that misses
     - 0.333
     - 0.500
   * - invalidation that hits
     - 0.333
     - 0.500

The cause was the credit loop of the slice's completion and multicast links,
six cycles against two staging entries in the top. The top returned a
credit two cycles after the entry was freed, and the slice could spend it
only a cycle after its pin register held the pulse. Hints send nothing back,
so only they kept the rate.

We shortened the loop to four cycles rather than deepen the staging, because
a third multicast word per slice costs about 1,100 flops and the top is
within 3,000 cells of the size check's bar:

* ``tsd_staging_buffer`` (top) returns a freed entry's credit from the
  register that follows the take, ahead of any start-up credit still owed.
* ``tsd_slice_completion`` and ``tsd_slice_multicast`` (slice) can spend
  a credit while its pulse is in the pin register.

Every path across the slice boundary stays registered at both ends, and the
depths, ports and budgets are as before. Synthesis counts about 90 more
cells in the top and 120 more in the slice. The bench's ``inv_only`` run
rose from 1.986 to 1.998 requests per cycle. The ``fill_full`` run's figure
divides the request words sent by 2,500 cycles, but counts them until the
run's last ``PENDING_USED`` read ends, so it is not a rate at the ports,
which take at most 2.000 requests per cycle. The slice's netlist changes, so
both levels are laid out again from this RTL.

ECO 1: input buffers at the mesh pins
-------------------------------------

Release 1.0's top carries its mesh inputs from the notch pins to their first
cells on long port nets (up to 125 um and 26.6 fF). Its timing model can give
such a net only as lumped pin capacitance, which a driver at the mesh stop
then sees without the wire resistance that shields it in the layout: with
the budgets' ``BUFx4_ASAP7_75t_L`` driver the model was 10.9 ps pessimistic
in setup and 9.7 ps optimistic in hold at SS on 17 inputs, over the 7.2 ps
tolerance (run record top-11-model). ECO 1 puts a buffer at the pin of each
long input, so that the port net is a few microns long and the long wire
lies behind the buffer, inside the model's arcs.

The RTL, the constraints and the layout scripts of release 1.0 stay as they
are, and ``make`` rebuilds release 1.0's routed database unchanged
(``make eco-start`` compares its DEF with release 1.0's). The ECO is a stage
of its own on that database (``eco/eco1.tcl``, ``make eco1``), in the flow
variant ``eco1``.

The rule, from release 1.0's routed port nets and its driven model
comparison (run record top-14-eco1):

* The model's error at a port follows the length of its port net a little
  more closely than its capacitance. Of the 295 mesh inputs, those with
  80 um of wire or more had up to 10.9 ps of error, those from 70 to 80 um
  up to 7.1 ps, and those under 70 um up to 4.3 ps.
* Every mesh input whose routed port net has 70 um of wire or more gets a
  buffer: 126 ports on release 1.0's layout, all on the notch's inner
  vertical edge. Those left out stay within 4.3 ps, under two thirds of the
  tolerance, so that a mesh-stop driver somewhat weaker than the budgets'
  still fits.
* The buffer is ``BUFx4_ASAP7_75t_L``, the budgets' own driver cell, in the
  top's LVT. It drives the old port net's load, up to 26.6 fF and one
  input buffer, within the slew limits (sign-off ``electrical``), and its
  input adds 0.53 fF to the new port net.
* Each buffer stands in the row nearest its pin, on the sites nearest the
  core's edge, within 10 um of it, that hold only filler and decap cells.
  Those cells are taken out, and the gaps refilled afterwards. No other
  cell moves.
* The port keeps its net, pin and name; the loads move to the buffer's
  output net (``eco1_in_net*``). Both nets are routed again with the global
  router's incremental mode and the detailed router, and every other wire
  stays as routed. The final report, parasitics, fill and the GDS with the
  partitions merged follow as in the release flow.

Sign-off judges the ECO with ``signoff/tsd_top_eco1.toml``, which includes
the locked limits of ``tsd_top`` and freezes ports, pins, pin order,
outline, clock tree, logic and placement against the start. Its goals are
the ECO's targets: at most 126 cells added, setup slack no worse than
release 1.0's less the 2% of a period that the record check allows, and
hold slack of at least 7.2 ps, the tolerance of the timing model check.

1 GHz grade
-----------

The grade ``ghz`` is the design of the 850 MHz levels (``tsd_slice``,
``tsd_top_compact``) closed with ``core_clk`` at 1.000 ns, built from the
same RTL as they are: the same modules, ports, outlines, macro places and
pins, and the compact top's floorplan. Its levels are ``tsd_slice_ghz`` and
``tsd_top_ghz``, laid out as the flow variant ``ghz`` of each level beside
the 850 MHz levels' variants. ``fab_clk`` stays at 2.5 ns, both clocks run at
10 ns in ``shift``, and the uncertainty stays 35 ps for setup and 8 ps for
hold.

Settings
~~~~~~~~

One SDC per level serves both grades. The SDC takes the core clock's period
and the slice's partition budgets as settings, given by the flow's
configuration (``flow/grades.mk``) and by each sign-off mode's vars, and
fails without them. The reset and crossing bounds follow the period.

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.2 (``base``)
     - ``ghz``
   * - ``TSD_CORE_PERIOD_PS``
     - 1176
     - 1000
   * - ``TSD_SLICE_INPUT_PS``
     - 800
     - 700
   * - ``TSD_SLICE_SCAN_INPUT_PS``
     - 800
     - 800
   * - ``TSD_SLICE_OUTPUT_PS``
     - 800
     - 700

The mesh and AHB-Lite budgets are the requirements' figures in picoseconds
in both grades. The partition budgets are derived in *Partition budgets*,
section 1 GHz grade. ``scripts/check_grades.py`` holds the sign-off
configurations to ``flow/grades.mk``. The grade's design files
(``designs/tsd_top_ghz.json``, ``designs/tsd_slice_ghz.json``) are written
by ``scripts/grade_designs.py`` from the 850 MHz levels' (``design.json``,
``designs/tsd_slice.json``), with ``core_clk`` at 1.0 ns and
``+period_ns=1.0`` on every bench run, so that activity, power and drop are
those of 1 GHz.

How it closes
~~~~~~~~~~~~~

Release 1.2's routed layouts, timed at 1.000 ns with the grade's settings
and nothing else changed, miss setup by 43.4 ps in the slice (the S1 SRAM
loop, the S0 set match and accept, clock gates, the scan inputs and the
ring node) and by 58.5 ps at the top (the hub, mostly paths from the request
port registers into the hash and dispatch logic). No spine link, mesh port
or hold check fails (run record ghz-01-retime). Every class closes with the
layout's levers alone, each taken in the grade's own variant:

* synthesis at the new period, which maps the long S1, S0 and hub paths
  with larger and faster cells;
* the repairs' SLVT, which the timer picks where it buys most (9.1% of the
  slice's cells and 8.4% of the top's, against the 35% allowed), with hold
  repaired at FF after it;
* the wire estimate of placement and of the repairs, fitted per layer
  against extraction on each level (``flow/rc``, run record ghz-02-rc);
* the partition budgets by direction, which give the slice 265 ps on its
  inputs and outputs.

The clock tree is built as for release 1.2. The hub's tree comes out at
14 ps of skew with the builder's bound at 40 ps, and a bound of 10 ps gave
no less (13.8 ps) but 2,400 more cells and 29 ps more insertion, so the
bound stays. Of the 59 ps through both levels, 47 ps is the slice's own tree,
whose SRAM clock pins sit about 45 ps after its registers' mean.

The top's M8 and M9 straps are 2.0 um wide in the grade, the widest the kit
allows, against 1.6 um in release 1.2, at the same pitch and bumps. Power
at 1 GHz with each SRAM at 3.53 mW is 462 mW, and sign-off's drop is 1.36%
on VDD and 0.70% on VSS against the top's 1.6%. The derivation is in the
power document, section 1 GHz grade.

No RTL change is needed, so no spine station is added, the S0 set match and
accept decision stay in one cycle, and S1 keeps read, compare and write in
one cycle. The grade's netlists come from the same RTL as the 850 MHz
levels'. Release 1.2's layouts stay as released; ``make release-1.2``
compares them at commit beaf435, as the README says.
