Clocking of the top level
=========================

``core_clk`` enters at the top edge, at the middle of the spine, and a trunk carries it down the spine to
the lowest band. It has one tap per band, at the height of that band's partition clock pins, and each tap
drives the two partitions of its band. A further tap feeds the tree of the hub's registers. The
partitions have trees of their own, so the top drives each partition's clock pin early by that
partition's own insertion delay. Registers of both levels then see the clock at about the same time, and
the links between hub and partitions are timed as ordinary register-to-register paths with most of the
period for their wires.

``fab_clk`` has a small tree of its own for the AHB-Lite slave near the top edge. The two clocks are
asynchronous and are never balanced against each other. Scan shift runs on the same two trees at 10 ns.

Targets
-------

Both are counted through the hierarchy, from the clock port to every register at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - skew between any two registers of ``core_clk``
     - 100 ps
   * - insertion delay, port to register
     - 600 ps

Geometry
--------

.. list-table::
   :header-rows: 1

   * - point
     - x (um)
     - y (um)
   * - ``core_clk`` port, top edge
     - 256.7
     - 452.5
   * - band 0 clock pins (``u_slice0``, ``u_slice1``)
     - 191.8, 321.4
     - 403.3
   * - band 1 clock pins (``u_slice2``, ``u_slice3``)
     - 191.8, 321.4
     - 303.1
   * - band 2 clock pins (``u_slice4``, ``u_slice5``)
     - 191.8, 321.4
     - 202.9
   * - band 3 clock pins (``u_slice6``, ``u_slice7``)
     - 191.8, 321.4
     - 102.6
   * - hub registers, centre (80% of them between y = 142 and 274, run top-02-place)
     - 272
     - 217

A partition's clock pin sits at the middle of its spine edge, so the two pins of a band are at one height
in both orientations, 64.8 um to either side of the trunk.

Trunk and taps
--------------

* The trunk runs down the middle of the spine on M7, with a non-default rule of double width and spacing.
  A buffer stands at the entry and at each tap, about 100 um apart, which is also the band pitch.
* Each tap buffer drives two branch buffers near the spine edges, and each branch buffer drives one
  partition clock pin over a few um.
* The placer puts the hub in the middle of the spine, between bands 1 and 3, where the links to all
  eight partitions are shortest. Its tap sits at the hub's centre, and the tree builder makes the hub's
  tree from that one tap net. It builds nothing above that net.
* The trunk, taps and branches are placed by script at these positions before the tree builder runs, and
  the tree builder is given only the hub's tap net and the small nets of the top's registers in the spine.

Balance
-------

Let L be a partition's insertion delay, from its clock pin to its registers, as its slow and fast views
give it (``max_clock_tree_path`` and ``min_clock_tree_path`` of ``core_clk``). Let T be the insertion
delay of the top's registers. The aims are:

* all eight partition clock pins at T - L, within 10 ps of each other;
* the hub's registers at T.

The lowest band is reached last by the trunk, so the upper taps get delay cells until their pins arrive
with band 3's. The hub's tree, whose tap lies above band 3, is then padded up to T. Balancing the bands
keeps the clock skew on the link paths of every partition alike, which matters because one set of
partition budgets serves all eight copies.

Budget at the slow corner, as estimates until the partitions' trees and the top's trunk are built:

.. list-table::
   :header-rows: 1

   * - part
     - delay (ps)
   * - port to band 3 tap, 350 um of trunk and four buffers
     - 130
   * - tap to partition pin
     - 35
   * - upper bands, padded to band 3
     - 165 at every pin
   * - partition's own tree, L
     - about 250
   * - registers at both levels, T
     - about 415
   * - margin to the 600 ps limit
     - about 185

The partition's own figure comes from its views once its tree is built. Views written before that give
L = 0, and the top must then be balanced again on the final views, because a top balanced to early views
misses hold on the final ones.

Hold and checks
---------------

* The link paths start and end on registers at both ends, so their hold margin is the skew between the
  hub's registers and the partition's boundary registers, and the hold uncertainty of 8 ps.
* The sign-off run times the top with each partition by its views and reports skew among the top's own
  registers only. The skew and insertion across both levels are measured on the flat design, with each
  partition's netlist and parasitics.
