Power grid of the top level
===========================

The top level ``tsd_top`` carries the supply of all eight partitions and of its own logic from the bumps
down to the partitions' M6 supply pins and to its own rails. Each supply has a mesh of wide straps on M8
and M9 over the whole outline, except over the notch, which belongs to the mesh stop. The mesh is fed from
bumps on a square lattice and reaches down through M7 straps to the M6 straps of the partitions and of the
top's own grid.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD and VSS pair every (um)
     - serves
   * - M9
     - vertical
     - 1.6
     - 8.0
     - mesh, bump landing
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - mesh
   * - M7
     - vertical
     - 0.544
     - 10.368, and one pair over each column's centre line
     - mesh to the M6 straps of partitions and top
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - top's own grid (partitions bring their own)
   * - M5
     - vertical
     - 0.12
     - 4.32
     - top's own grid
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - followpin rails of the top's rows

The straps of each mesh layer alternate between VDD and VSS, so each supply has one strap every 8 um. VDD
straps are centred on x (M9) and y (M8) equal to 4 um plus a multiple of 8 um, VSS straps on multiples of
8 um. A partition's M6 supply pins meet the M7 straps above it, and those vias are the only connection
between a partition and the top. The M7 pairs are placed symmetrically about the middle of the spine and
keep 2 um from every partition edge.

Nothing of the grid lies over the notch. The M7 straps carry all via stacks from the mesh down, so the M7
tracks between them stay free for the spine's signals, about 89% of M7 in the spine and over the
partitions.

Load
----

The drop is computed at the slow corner's supply, 0.63 V. Each SRAM is taken at 3 mW. The logic is
estimated at 0.4 uW per cell at 850 MHz, clock tree and flip-flops included, which is an estimate until
the workload's power is measured on the routed design.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - power (mW)
   * - SRAMs, 3 mW each
     - 64
     - 192
   * - partition logic, 24,000 cells each as planned
     - 8
     - 77
   * - top logic, 41,400 cells as synthesized
     - 1
     - 17
   * - total
     -
     - 285

That is 0.45 A on each supply over 0.226 mm2, 1.3 W/mm2 on average. Locally the SRAM columns at the
outer edge of each partition draw about 4 W/mm2 (24 mW on about 80 um by 95 um, with some logic), and
they set the worst drop.

Drop budget
-----------

A drop of 2% of the supply is allowed in all. The partition keeps 0.4% for its own grid below its M6
pins, and the top gets 1.6%, which is 10.1 mV. The top's share covers the mesh, the M7 straps and the vias
down to the partitions' M6 pins.

Mesh and bump pitch
~~~~~~~~~~~~~~~~~~~

M8 and M9 have a sheet resistance of 0.4 ohm per square. With straps of width w every s um on each supply, the
mesh of one supply acts as a sheet of

  R = 0.4 ohm x s / w = 0.4 x 8 / 1.6 = 2.0 ohm per square.

Each supply is fed from bumps on a square lattice of pitch p, one feed point per bump on the M9 strap
under it. Under a uniform load J (A/um2), the largest drop lies midway between four bumps:

  dV = k x J x R x p^2

We took k from a resistor model of one periodic bump cell with the straps at their true pitch: k = 0.36
for p = 5 s. Feed points spread over a bump pad only lower the drop.

We keep 0.7 mV for the M7 straps and vias (below), which leaves 9.4 mV for the mesh. Over the SRAM
columns J = 4 W/mm2 / 0.63 V = 6.3e-6 A/um2, so

  p <= sqrt(9.4 mV / (0.36 x 6.3e-6 x 2.0)) = 45 um.

We chose p = 40 um, which is five strap pitches, so the bumps of both supplies land on straps of their
own: VDD bumps at x = 4 + 40 i and y = 4 + 40 j, VSS bumps at x = 24 + 40 i and y = 24 + 40 j (um, from
the die's lower left corner). The outline holds 151 VDD and 138 VSS bumps outside the notch. At this
pitch the mesh drops 7.3 mV over the SRAM columns and 2.4 mV at the average load.

The strap width is set by the rules of the two top layers. At 1.6 um the straps of the two supplies leave
2.4 um between them, above the 1.0 um that wide metal needs, and stay below the 1.805 um at which the kit
asks for two cuts per via. Wider straps of up to 2.0 um would lower R by a fifth.

M7 and vias
~~~~~~~~~~~

The current of a partition rises through its M6 pins into the M7 straps, and along them to the nearest
M8 strap of its supply, at most 4 um away. The M7 strap has 0.74 ohm/um (0.4 ohm per square at 0.544 um).

* Each M7 segment between two M8 straps of one supply collects 10.368 um x 8 um of load, 0.53 mA over the
  SRAM columns, fed from both ends: 0.53 mA x 0.74 ohm/um x 8 um / 8 = 0.39 mV.
* The M7 to M8 via at each end carries at most that current through its 147 cuts of 8.2 ohm: 0.03 mV.
* The M6 to M7 via on a partition's strap (one strap of each supply every 5.4 um) carries 0.35 mA
  through its 28 cuts: 0.10 mV.

That is 0.52 mV, within the 0.7 mV kept for it, so the top's drop over the SRAM columns is about 7.8 mV,
or 1.24% of the supply, against the 1.6% allowed. The top's own logic in the spine and the foot draws
under 1 W/mm2. Its path through the M6 straps (0.12 mV over 10.4 um between M7 straps), the M5 straps and
the rails (0.05 mV) stays well inside the margin.

Check on the placed design
--------------------------

The flow's static analysis (``make top-ir``, run top-02-place) solves the whole grid of the placed top,
with one source a bump and each partition at 33.6 mW spread evenly over its M6 pins. It leaves
the SRAM columns' local peak out, so its figures check the grid and its vias rather than the worst case
above.

.. list-table::
   :header-rows: 1

   * - supply
     - bumps
     - power (mW)
     - worst drop (mV)
     - worst drop (%)
   * - VDD
     - 151
     - 282
     - 3.7
     - 0.58
   * - VSS
     - 138
     - 282
     - 4.2
     - 0.67

Both supplies are connected throughout. VSS drops a little more because its lattice, offset by 20 um,
puts fewer bumps inside the outline.

Feed points and the partitions' load
------------------------------------

A bump's pad of 16 um covers its own M9 strap and half of the two straps of its supply at the pad's
edges. Each bump therefore feeds the grid at points 3 um apart along those three straps, over the
pad's middle 12 um (about 15 points a bump, 2,182 for VDD and 2,070 for VSS). The analysis writes them
in the form that the sign-off configuration takes (``power_sources.toml`` among the reports), and that
configuration holds them.

The sign-off analysis draws a hardened partition's current at the middle of each of its supply pins.
The partition's M6 straps span its whole width, so all its current enters the top's grid on its centre
line, where the regular M7 pairs leave 5 um of M6 on either side. One more M7 pair stands over each
column's centre line, which brings a via to those points.

.. list-table::
   :header-rows: 1

   * - grid and feed points
     - VDD drop (mV, %)
     - read by
   * - one point a bump, regular M7 pairs
     - 24.6, 3.51
     - sign-off
   * - one point a bump, with the centre-line M7 pairs
     - 16.2, 2.32
     - the grid solver alone, with sign-off's resistances and the partitions' load
   * - points over the pad, with the centre-line M7 pairs
     - 9.2, 1.32
     - sign-off (run top-06-route)

Routed design
-------------

The sign-off run (run top-06-route) takes each partition at the 46.8 mW of its own workload at the
typical corner, 0.7 V, and the top's cells at theirs, 394 mW in all.

.. list-table::
   :header-rows: 1

   * - supply
     - feed points
     - worst drop (mV)
     - worst drop (%)
     - limit (%)
   * - VDD
     - 2,182
     - 9.2
     - 1.32
     - 1.6
   * - VSS
     - 2,070
     - 5.6
     - 0.79
     - 1.6

The worst drop of both supplies lies at the partitions' centre lines. The partition's own drop, 0.19% in
its sign-off run, comes on top, which gives 1.51% for the two levels against the 2% allowed. The flow's
own analysis of the routed top (``make top-ir TOP_IR_STAGE=6_final``), which spreads each partition's
33.6 mW over its pins, reads 0.58% for VDD and 0.60% for VSS.

1 GHz grade
-----------

At 1 GHz the grade's workload draws 462 mW at TT, against 394 mW at 850 MHz:
each SRAM is taken at 3.53 mW, and each slice counts with the 54.8 mW of its
own sign-off run (46.7 mW in release 1.2). The split of the drop stays 0.4%
for the slice and 1.6% for the top. On release 1.2's mesh the top's drop
scales with the power to 1.68%, over its share, so the mesh is derived
again.

The worst drop lies on the partitions' centre lines, where sign-off feeds
each partition. Only the strap width can grow at the same pitch and bumps:
the bump lattice stays at five strap pitches, so that the bumps of both
supplies land on straps of their own. The kit allows at most 2.0 um on M8
and M9, which lowers the mesh's sheet resistance by a fifth, and the straps
of the two supplies still leave 2.0 um between them. We took 2.0 um
(``TOP_PDN_MESH_WIDTH``, flow/top/config.mk), for the grade only.

.. list-table::
   :header-rows: 1

   * - mesh
     - power (mW)
     - VDD drop (%)
     - VSS drop (%)
     - read by
   * - release 1.2's, 1.6 um straps
     - 462
     - 1.68
     -
     - sign-off ``power`` and ``ir`` of the grade's top laid out with
       1.6 um straps (study variant ``ghz_w16``)
   * - the grade's, 2.0 um straps
     - 462
     - 1.36
     - 0.70
     - sign-off ``power`` and ``ir`` of ``tsd_top_ghz`` in the working build

The slice's own drop in its grade's sign-off run is 0.30%, so both levels
take 1.66% against the 2% allowed. The table's figures come from sign-off
runs of the working build on the grade's layouts with the slice of an
earlier draft of the grade (run record ghz-03-layout), and the record run's
figures are in ``runs/signoff.csv``.
