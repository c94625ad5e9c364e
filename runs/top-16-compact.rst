top-16-compact: the compact outline, its spine derived again
============================================================

Release 1.1's spine is 129.6 um wide, sized for about 3,200 wires at its
foot with the hub in the foot (review finding R9). The hub has stood in the
middle of the spine since run top-03-hub-foot, so only the 718 mesh wires run
on to the notch. This record covers the development of the derivative
outline ``compact`` in the working build: the spine derived again from the
counted wires, the candidates judged at global route, and the compact top's
route and sign-off figures. Layout runs used four threads. The release run
of the commit that carries it is run record top-17-release.

The wires
---------

``make spine-wires`` (``scripts/spine_wires.py``) on release 1.1's routed DEF
counted 2,196 vertical segments of top nets across the hub's cut
(y = 240 um): 779 on M3, 830 on M5 and 587 on M7. M3, M5 and M7 give 32.12
half-density tracks a um, so R9's margin of 1.30 tracks a wire needs::

  | M3+M5+M7 together | 240 | 2,196 | 88.88  | 88.896  |
  | M5 alone          | 240 |   830 | 103.58 | 103.680 |

The candidates therefore ran from 88.896 um (463 grid steps) up to
103.68 um (540), narrowest first. A candidate passes global route with no
overflow and no square of the spine used above release 1.1's worst. That
worst is 97.3% (``make top-congestion TOP_CONGESTION_STAGE=5_1_grt`` on the
rebuilt release database, spine mean 52.1%).

Global route
------------

Each run placed the compact top from the release netlist, built the tree
and routed globally (``make top-grt``), then wrote the congestion map
(``make top-congestion``). The figures are those of the map's squares in
the spine above the foot: the worst, the mean, and how many exceed 97%.

.. list-table::
   :header-rows: 1

   * - spine (um)
     - settings
     - worst
     - mean
     - over 97%
     - slack after the tree
   * - 90.24
     - as release 1.1 (density 0.50, placer route target 1.0), no lane
     - 99.1%
     - 57.1%
     - 46
     - +65.1 ps
   * - 90.24
     - mesh lane of 10.368 um
     - 99.3%
     - 56.9%
     - 39
     - +59.4 ps
   * - 90.24
     - lane, density 0.40
     - 99.1%
     - 56.9%
     - 14
     - +71.5 ps
   * - 90.24
     - lane, route target 0.9
     - 99.0%
     - 56.8%
     - 22
     - +75.5 ps
   * - 96.0
     - lane
     - 98.8%
     - 55.5%
     - 31
     - +66.4 ps
   * - 96.0
     - lane, route target 0.9
     - 98.6%
     - 55.4%
     - 6
     - +58.9 ps
   * - 103.68
     - lane, route target 0.9
     - 98.1%
     - 54.8%
     - 5
     - +62.1 ps
   * - 90.24
     - lane, density 0.40, route target 0.9
     - 95.6%
     - 57.0%
     - 0
     - +70.7 ps
   * - 88.896
     - lane, density 0.40, route target 0.9
     - 95.6%
     - 57.3%
     - 0
     - +73.8 ps

No run overflowed. What limited the first seven was the same: the vertical
layers of a few dozen squares at 98 to 99%, with the horizontal ones at 60
to 75%, in the hub at x = 257 to 271 um and y = 145 to 200 um, just left of
the mesh wires' path to the notch. The nets there are the hub's own (link
registers, hold and repair buffers, the output arbiter and the completion
merge), most of them a few microns long, and the mesh wires run beside them.
The hub grows taller as the spine narrows, and more of its wiring runs
vertically.

* The lane, a soft placement blockage along the spine's right edge from
  the foot to the middle of the die, took the mesh wires out of the hub's
  squares (the lane's own squares were used about 45% on the mean), but the hub,
  10 um narrower, stayed as full.
* A density of 0.40, against 0.50, spread the hub and cut the squares over
  97% from 39 to 14, with the worst still at 99%.
* A route target of 0.9 for the placer, against its default of 1.0, swelled
  cells where its estimate passed 90% of the capacity. Alone at density 0.50
  it left 22 squares over 97%, at 96 um 6, at 103.68 um 5: width alone did
  not cure it.
* Both together spread the hub over the squares that the placer's estimate
  showed as full: the worst square fell to 95.6% at 90.24 um, and stayed
  there at 88.896 um, the narrowest that the counted wires allow.

The compact top takes 88.896 um, with the lane, density 0.40 and route
target 0.9 (``flow/top/top.mk``). The picture of its map is
``doc/images/tsd_top_compact_congestion.png``::

  region                 squares  mean use  worst use  overflow
  spine                      6825      0.57       0.96         0
  foot                       2952      0.39       0.79         0
  strip                       924      0.41       0.77         0
  over partitions (M7)      27888      0.42       0.75         0

Detailed route and hold
-----------------------

``make top-final TOP_VARIANT=compact`` routed the compact top with no marker
(``Number of violations = 0``) and met setup at SS by 117.5 ps in the flow's
final report, but hold by 5.1 ps only, below the 7.2 ps goal. The worst
paths run from the mesh inputs, through the buffer at the pin and a long
wire, to the hub's registers. The repairs after the tree and after global
routing had left them at the 15 ps margin on estimated parasitics, and
they extract about 10 ps faster.

* Raising the flow's hold margin to 25 ps (trial ``compact_h25``) met hold
  by 14.7 ps, but the tree's repair added 10,336 hold buffers, against 887
  at 15 ps. It was not kept.
* A hook after detailed routing (``flow/top/routed_hold.tcl``) extracts the
  routed top, repairs hold within 12 ps, legalizes only the new buffers and
  routes only the changed nets::

    routed_hold: worst hold before 5.10 ps
    routed_hold: 457 hold buffers
    routed_hold: 904 nets routed again
    routed_hold: worst hold after 14.62 ps, worst setup 118.00 ps

  The router's second pass ended with no marker. It is part of the compact
  flow.

The mesh inputs
---------------

Every mesh input with a load, 225 of the 295, has a ``BUFx4_ASAP7_75t_L``
at its pin, fixed before the first repair, at most 2.1 um from it
(``mesh_input_buffers.txt`` in the layout's results). The 70 reserved
request bits have no load. With the budgets' driver on every input, the
compact top's model agrees with its routed top within 1.0 ps at SS and
0.5 ps at FF (``make check-top-model-driven``, tolerance 7.2 ps), against
4.3 ps for release 1.1's ECO::

  slow   multicast          388        -1.0 mc1_data[51]        -0.7 mc0_data[72]  ok
  fast   multicast          388        -0.5 mc1_data[81]        -0.5 mc1_data[64]  ok
  top_model: pass

Flat timing
-----------

``make top-flat-timing TOP_FINAL_VARIANT=compact`` checked every slice's
budget on both sides (review finding C4) and passed in both modes and
corners::

  flat_timing: func slow design: setup 117.5 ps, hold 26.0 ps
  flat_timing: func fast design: setup 336.9 ps, hold 8.3 ps
  flat_timing: shift slow design: setup 670.1 ps, hold 26.0 ps
  flat_timing: shift fast design: setup 906.7 ps, hold 8.3 ps

The shift simulation through all 73 chains of the compact netlist passed
(``make scan-shift-top TOP_FINAL_VARIANT=compact``, ``SCAN PASS``).

Sign-off record run
-------------------

``signoff run signoff/tsd_top_compact.toml --record`` with every check but
``drc`` and ``mutants`` (the two longest, which the release run makes) took
60 minutes on four threads, beside a ``--seed 2`` DRC run of the same
layout. 27 checks passed, among them ``lvs`` and ``ir`` (review finding C3),
``routing``, ``slack``, ``clocks`` and ``electrical``, and it wrote 27
figures to ``runs/signoff.csv``. ``goals`` failed on the die's goal alone::

  fail die_area_um2: 2.1382e+05 (at most 2.1382e+05)

The bounding box is 213,821.13024 um2, and the goal had been set at
213,821.13. It is now 213,821.14, the box rounded up at two decimals. The
feed points' check (``make check-power-sources``) passed on both outlines
and failed on a copy of the compact file with one point moved by 1 um.

``make top-targets TOP_FINAL_VARIANT=compact`` on that run's report: skew
through both levels 50.4 ps at SS and 49.2 ps at FF, insertion 471.5 ps at
SS, SLVT share 1.5%, drop 1.4% at the top and 1.6% over both levels.

Before and after
----------------

Release 1.1's figures are those of run records top-14-eco1 (sign-off
figures) and top-15-release (targets), and its spine use that of the
rebuilt release database's global route.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO 1)
     - compact
   * - spine
     - 129.6 um
     - 88.896 um
   * - die, bounding box
     - 513.216 x 452.52 um, 232,240.5 um2
     - 472.512 x 452.52 um, 213,821.1 um2 (7.9% less)
   * - the top's routed wire
     - 778,600 um
     - 724,316 um
   * - power, workload at TT, with the slices
     - 393.37 mW
     - 393.98 mW
   * - setup slack, SS
     - +128.6 ps
     - +130.5 ps
   * - hold slack, worst corner
     - +8.5 ps
     - +14.3 ps
   * - global route, spine squares, mean and worst
     - 52.1%, 97.3%
     - 57.3%, 95.6%
   * - static drop of the top, worst rail
     - 1.32%
     - 1.43%
   * - skew through both levels, SS and FF
     - 53.0 ps, 42.2 ps
     - 50.4 ps, 49.2 ps
   * - insertion through both levels, SS
     - 475.7 ps
     - 471.5 ps
   * - cells placed at the top (sign-off's count)
     - 50,502
     - 50,886

The drop rises with the narrower die, since the compact top has 139 VDD
bumps against 151, and stays within the top's 1.6%.

Release 1.1 stays as built
--------------------------

A rebuild of release 1.1's top from the same scripts in a separate work
folder, from its synthesis on, gave routed DEFs equal to release 1.0's
(``make eco-start``) and to release 1.1's ECO (``make eco1-release``,
SHA-256 ``28c68d50...0d681e2096``, kept in ``eco/release-1.1-def.sha256``).
