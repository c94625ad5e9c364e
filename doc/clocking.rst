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

* The trunk runs down the middle of the spine on M6 and M7, with a non-default rule of double width and
  spacing. A ``BUFx12f`` stands at the entry and one at each band, level with the band's clock pins, so
  the buffers are about 100 um apart, which is the band pitch.
* Each band buffer drives two ``BUFx8`` branch buffers at the spine edges, and each branch buffer drives
  one partition clock pin over 3 um.
* The placer puts the hub in the middle of the spine, between bands 1 and 3, where the links to all
  eight partitions are shortest. Its tap is a ``BUFx12f`` at the centre of the hub's registers, fed from
  the band buffer nearest to that centre (band 2), and the tree builder makes the hub's tree from that
  one tap net, with a skew bound of 40 ps. It builds nothing above that net. The fabric clock gets a
  tree of its own from its port.
* The trunk, taps and branches are placed by script before the tree builder runs
  (``flow/top/clock_trunk.tcl``), and balanced by script after it (``flow/top/post_cts.tcl``).

Balance
-------

Let L be a partition's insertion delay, the mean clock arrival at its registers from its clock pin, as
its own routed layout gives it at each corner. It is measured with no driving cell on the clock pin,
whose delay belongs to the top's tree. The partition's views give only the first and the last register,
and the middle of those two lies about 10 ps above the mean. Let T be the mean insertion delay of the
hub's registers. The aims are:

* all eight partition clock pins at T - L, within half the step of the smallest delay cell (7 ps);
* the hub's registers at T.

The lowest band is reached last by the trunk. The hub's tap is padded first, until T - L is no earlier
than band 3's pins, and the branch of every other partition is then padded with delay cells until its
pin arrives at T - L. Balancing the bands keeps the clock skew on the link paths of every partition
alike, which matters because one set of partition budgets serves all eight copies. The balance is made at
the slow corner and checked at the fast one.

Measured on the routed top of run top-06-route, with the slice's routed layout:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - L, the slice's own tree (mean)
     - 165 ps
     - 99 ps
   * - partition pins as built, band 0 to band 3
     - 108 to 243 ps
     - 62 to 143 ps
   * - delay cells added (hub's tap and branches)
     - 15
     -
   * - hub's registers after the balance, T
     - 403 ps
     - 238 ps
   * - partitions' registers after the balance (mean)
     - 398 to 411 ps
     - 232 to 241 ps
   * - skew among the hub's registers
     - 18 ps
     - 13 ps
   * - skew through both levels, every register of ``core_clk``
     - 66 ps
     - 39 ps
   * - insertion through both levels, late
     - 485 ps
     - 283 ps
   * - ``fab_clk`` skew and insertion
     - 1 ps, 70 ps
     - 1 ps, 41 ps

The skew through both levels is mostly the slice's own spread between its first and its last register
(about 48 ps at the slow corner). A balance on the views' middle, with the delay of a driving cell
counted into L, left the slices' registers 10 to 20 ps before the hub's in flat timing. Flat timing
counts the slices' registers into the mean clock arrival that the port budgets count from, so the input
hold of the mesh ports fell by as much.

Hold and checks
---------------

* The link paths start and end on registers at both ends, so their hold margin is the skew between the
  hub's registers and the partition's boundary registers, and the hold uncertainty of 8 ps.
* The sign-off run times the top with each partition by its views and reports skew among the top's own
  registers only. The skew and insertion across both levels are measured on the routed layouts of both
  levels (``make top-targets``), and the paths between them by flat timing (``make top-flat-timing``).
