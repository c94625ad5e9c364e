top-14-eco1: input buffers at the mesh pins of tsd_top
======================================================

Release 1.0's top timing model was off by up to 10.9 ps in setup and 9.7 ps
in hold at SS at request and acknowledgment inputs once the budgets'
``BUFx4_ASAP7_75t_L`` drove them (run record top-11-model): 17 inputs were
over the 7.2 ps tolerance, all of them long port nets from the notch pins to
their first cells. ECO 1 (plan, section ECO 1) buffers those nets at the pin
on the frozen release database. This record covers the ECO's development
runs in the working build, on eight threads for layout and sign-off; the
release run of the commit that carries it is run record top-15-release.

The start
---------

``make top-final`` on commit a6db04c rebuilt the top in the working build,
synthesis included, and ``make eco-start`` found its routed DEF equal to
release 1.0's (SHA-256 ``c0042f9d...4a2874ce``, kept in
``eco/release-1.0-def.sha256``). Its database and final netlist are equal
to release 1.0's byte for byte too.

Choosing the ports
------------------

One session read release 1.0's routed database and parasitics at SS and
listed each of the 295 mesh inputs with its port net's wire and
capacitance, beside the driven comparison of release 1.0's clean-clone run
(model minus routed slack, each port). The error follows the wire's length
more closely than its capacitance, since it comes from the wire's
resistance that the lumped model leaves out:

.. list-table::
   :header-rows: 1

   * - port wire
     - inputs (timed)
     - largest error, SS or FF
   * - 80 um and more
     - 77 (77)
     - 10.9 ps
   * - 70 to 80 um
     - 49 (49)
     - 7.1 ps
   * - 60 to 70 um
     - 41 (41)
     - 4.3 ps
   * - under 60 um
     - 128 (58)
     - 2.8 ps

The 70 untimed inputs are the reserved request bits, which no cell reads.
A bound on capacitance served a little worse: buffering 12 fF or more (130
inputs) would leave 4.5 ps, and 14 fF or more (94) 7.6 ps. The rule buffers
every mesh input with 70 um of port wire or more (126 inputs), which leaves
those without a buffer at 4.3 ps at most. One input, ``mc0_credit``, is on the
notch's top edge; the other 125 are on its inner vertical edge.

The ECO stage
-------------

``make eco1`` (``eco/eco1.tcl``, then the flow's final report and GDS
steps in the variant ``eco1``) took about four minutes::

  eco1: 126 of 295 mesh inputs have 70.0 um of port wire or more
  eco1: 126 buffers placed, 169 filler and decap cells taken out
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DPL-0001] Placed 143 filler instances.

Each buffer stands in the row nearest its pin within 10 um of the core's
edge (``eco1_buffers.txt`` in the stage's reports lists the places and the
fillers taken out). The detailed router's first pass left 11 markers among
the rerouted nets and its second none.

Frozen figures
--------------

The sign-off ``frozen`` check against the rebuilt release 1.0 DEF, with
ports, pins, pin order, outline, clock tree, logic and placement kept
(``signoff/tsd_top_eco1.toml``)::

  PASS  frozen       7 of 7 items passed
  cells_added 126, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 252

The check does not count filler and decap cells: a first run that listed
them under ``except`` failed with "frozen.except names that match no
change", and the entry was dropped.

The 17 ports
------------

``make check-top-model-driven`` on the ECO's views, against the same check
of release 1.0's clean-clone run; table written by ``eco/port_table.py``
(model minus routed port slack; negative setup and positive hold mean the
model is pessimistic in setup and optimistic in hold):

.. list-table::
   :header-rows: 1

   * - port
     - port wire (um)
     - buffered
     - SS before: setup, hold (ps)
     - FF before: setup, hold (ps)
     - SS after: setup, hold (ps)
     - FF after: setup, hold (ps)
   * - ``req0_data[75]``
     - 113.2
     - yes
     - -10.9, +9.7
     - -6.9, +6.2
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req0_data[11]``
     - 119.9
     - yes
     - -10.4, +8.9
     - -6.4, +5.7
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req0_data[87]``
     - 124.6
     - yes
     - -9.3, +8.1
     - -5.8, +5.1
     - +0.2, -0.2
     - +0.1, -0.1
   * - ``req0_data[51]``
     - 122.0
     - yes
     - -9.1, +8.0
     - -6.3, +5.6
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req0_data[3]``
     - 119.6
     - yes
     - -8.9, +7.9
     - -5.8, +5.1
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req1_valid``
     - 107.2
     - yes
     - -8.8, +7.8
     - -6.6, +5.0
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req1_data[56]``
     - 90.2
     - yes
     - -8.3, +7.3
     - -5.5, +5.0
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``ack_data[15]``
     - 90.4
     - yes
     - -8.2, +7.2
     - -5.8, +5.1
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req0_data[60]``
     - 123.7
     - yes
     - -8.0, +8.0
     - -6.8, +6.0
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``ack_data[31]``
     - 89.7
     - yes
     - -7.9, +7.0
     - -5.6, +5.0
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``ack_data[24]``
     - 94.3
     - yes
     - -7.7, +6.9
     - -5.4, +4.8
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``ack_data[14]``
     - 88.3
     - yes
     - -7.7, +6.9
     - -5.4, +4.8
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``ack_data[29]``
     - 91.9
     - yes
     - -7.6, +6.7
     - -5.0, +4.4
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req0_data[8]``
     - 111.1
     - yes
     - -7.5, +6.6
     - -5.5, +4.9
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req0_data[21]``
     - 117.1
     - yes
     - -7.3, +6.7
     - -5.7, +5.1
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``req1_data[60]``
     - 91.2
     - yes
     - -7.3, +6.6
     - -5.2, +4.7
     - +0.1, -0.2
     - +0.1, -0.1
   * - ``ack_data[0]``
     - 87.3
     - yes
     - -7.3, +6.5
     - -5.4, +4.8
     - +0.1, -0.2
     - +0.1, -0.1

17 ports over 7.2 ps before; the largest error among them after: 0.2 ps

All groups at both corners, with the driver on every input (the largest
left is at ``req0_data[67]``, 66 um of port wire, unbuffered)::

  slow   requests           260       -4.2 req0_data[67]       +4.3 req0_data[67]  ok
  slow   acknowledgments     34         -1.3 ack_data[5]         +1.5 ack_data[5]  ok
  slow   multicast          388       -0.9 mc1_data[139]       -0.6 mc0_data[151]  ok
  slow   completions         34          -0.7 cpl_credit          +0.7 cpl_credit  ok
  slow   ready                2           -0.7 dir_ready          +0.5 mesh_ready  ok
  fast   requests           260       -3.7 req0_data[67]       +3.3 req0_data[67]  ok
  fast   acknowledgments     34         -1.8 ack_data[5]         +1.6 ack_data[5]  ok
  fast   multicast          388        -0.4 mc0_data[81]        -0.5 mc1_data[54]  ok
  fast   completions         34          -0.5 cpl_credit          +0.6 cpl_credit  ok
  fast   ready                2          -0.5 mesh_ready          +0.5 mesh_ready  ok
  top_model: pass

``make check-top-model`` (arcs as written, no driver) passed within 1.3 ps
at SS and 0.6 ps at FF.

Timing
------

Sign-off of the ECO configuration with ``--only`` the timing checks: setup
+128.6 ps at SS, as release 1.0's, and hold +8.5 ps at FF, against release
1.0's +7.2 ps. ``make top-flat-timing`` on the ECO database, both levels'
netlists and parasitics, every mode and corner passed its budgets::

  flat_timing: func slow design: setup 113.6 ps, hold 14.7 ps
  flat_timing: shift slow design: setup 676.9 ps, hold 14.7 ps
  flat_timing: func fast design: setup 362.2 ps, hold 8.3 ps
  flat_timing: shift fast design: setup 909.2 ps, hold 8.3 ps

Release 1.0 read 8.1 ps of flat hold at FF; the rest is unchanged.

Views
-----

``make views`` from the ECO database passed in 1 minute 55 seconds, with
each check and each damaged-input case. The top's LEF equals release 1.0's
byte for byte, and the mesh pin table passed; Liberty, netlist, SPEF, SDC
and GDS are new.

Record
------

One sign-off run of ``signoff/tsd_top_eco1.toml`` with ``--record`` and
``--only`` every check but ``drc`` and ``mutants`` (the two longest, which
the release run makes) wrote the ECO configuration's 27 figures to
``runs/signoff.csv``, after a whole run of the slice on the same build
(SIGNOFF PASS, 29 passed) gave the ``levels`` check and the power of the
partitions::

  PASS  frozen       7 of 7 items passed, 271 s
  PASS  power        4 of 4 items passed, 935 s
          note: each tsd_slice counts with the 46.74 mW of its own run
  PASS  ir           2 of 2 items passed, 1558 s
  PASS  routing      6 of 6 items passed, 1634 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL tsd_top_eco1 (not signed off): 29 passed; not applicable: antenna, rebuilt, record; not run: mutants, drc

The figures equal release 1.0's but for hold slack (+8.454 ps against
+7.184 ps: release 1.0's worst hold was ``req0_data[52]`` at FF, a mesh
input that now has a buffer, and the worst is now ``scan_in[68]`` at SS,
as it was at SS in release 1.0), cell area
(7,672.8 um2 against 7,659.9) and wire length (778,600 um against 778,476;
the recorded figure has four digits). A first such run, made before the
slice's whole run and without ``levels``, counted the partitions with no
power (19.5 mW) and was thrown away, its figures not committed.
