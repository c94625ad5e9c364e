Partition budgets
=================

Every port of ``tsd_slice`` is registered inside the slice, at the pin. A
path between a slice register and a top register therefore crosses the
boundary once, and the period is shared between a short stub inside the slice
and the spine wire outside it. We give the slice only what its stub needs,
with margin, and leave the rest to the top. One set of budgets holds for all
eight copies, in R0 and in MY. It is sized from the farthest band (band 0),
whose pins lie up to about 500 um of spine wire from the hub in the foot.

The budgets are written in ``constraints/tsd_slice.sdc`` as input and output
delays. They count from the mean clock arrival at the slice's registers
(``at_mean_arrival core_clk``), so they do not depend on the slice's own
insertion delay. The top's clock tree drives each slice clock pin early by
that insertion delay, which the slice's timing view gives.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - outside, max
     - outside, min
     - left to the slice
   * - ``func``
     - every input but ``core_clk``
     - 800 ps
     - 0 ps
     - 1176 - 35 - 800 = 341 ps, pin to register including setup
   * - ``func``
     - every output
     - 800 ps
     - 0 ps
     - 341 ps, clock to pin
   * - ``shift``
     - every input but ``core_clk`` and ``scan_en``
     - 4000 ps
     - 0 ps
     - 10000 - 35 - 4000 = 5965 ps
   * - ``shift``
     - ``scan_en``
     - 5000 ps
     - -200 ps
     - 4965 ps
   * - ``shift``
     - every output
     - 4000 ps
     - 0 ps
     - 5965 ps

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.
The clock uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV (10%
on the SRAMs, which have only a typical view).

Derivation
----------

All figures are at the slow corner (SS, 0.63 V, 100 C) with the 5% derate.

Inside the slice
~~~~~~~~~~~~~~~~

* Input: port buffer, a short wire and the register's setup time. The placed
  slice (run slice-05-place) takes 70 ps from ``req_valid`` to the D pin of
  ``u_input_queue.pin_valid`` plus 28 ps of setup, 98 ps in all.
* Output: clock to QN of an ``SDFHx1`` (97 ps with its scan load), an
  inverter and the port buffer with its wire to the pin, 220 ps in all on
  ``mc_data[80]``.

A budget of 341 ps each way leaves 243 ps of margin on inputs and 121 ps on
outputs, for the clock tree's skew at the port registers and for repair.

The spine wire
~~~~~~~~~~~~~~

For band 0 the wire from a hub register to the far end of the slice edge runs
about 430 um up the spine and 70 um across, 500 um in all.

* A repeated wire on M5 and M7 with ``BUFx4`` every 150 um costs about
  0.6 ps per um (the buffer's drive of 1.3 ps per fF against 0.17 fF per um,
  plus the wire's own RC): 300 ps, or 315 ps derated.
* Launch at the hub: clock to Q of a scan flop, 80 ps.
* Skew between a hub register and the slice registers, with the tree aligned
  by tap: 50 ps (half the 100 ps limit through the hierarchy).
* OCV on the parts of the two trees that are not shared, about 300 ps of
  latency at 5% on each side: 30 ps.

The top's side of an input path thus needs about 80 + 315 + 50 + 30 = 475 ps
against the 800 ps it is given (325 ps of margin). An output path needs the
wire, the hub register's setup (30 ps), the skew and the OCV, about 425 ps
against 800 ps. These figures are estimates until the top is placed. The
margin is kept on the top's side because the spine carries the design's
known risk. About 3,200 wires funnel down it to the foot, and their detours
and repeaters are not known until the top is routed.

Hold
----

Both minimum delays are 0, but for ``scan_en`` (Scan shift below). The top
guarantees that no input changes before
the mean clock arrival at the slice's registers, and the slice guarantees
that no output changes before it. Each level repairs its own hold against
that line. Flat timing on the nearest and the farthest pair checks the sum.

Scan inputs
-----------

A scan input of chains 0 to 63 runs from its port on the top edge straight to
a slice pin. In ``func`` the port takes 470 ps of the slice's 800, which leaves
330 ps for the wire, and the wire to band 3 is about 400 um long. The slice's
timing view asks less of that pin than its budget does: with the top's mean
clock arrival of 429.5 ps and the view's setup of 21.4 ps at the slow corner,
the top reads 445 ps of slack less the wire (run top-05-views). The flow's
repair therefore left 338 ps of wire to ``u_slice7``, over the budget. In the
flow alone these inputs are timed 125 ps later, so that repair to its margin
of 20 ps bounds the wire at 445 - 125 - 20 = 300 ps, 30 ps inside the budget.
Sign-off and flat timing read the budget as it stands.

Scan shift
----------

In ``shift`` the top's port budget is 3.0 ns each way, and its path between
a top scan port and a slice pin adds at most about 0.5 ns of spine wire, so
4.0 ns outside each slice pin covers it. The slice keeps almost 6 ns, which
its chains never need.

``scan_en`` is timed in ``shift`` alone, and the flow times only its hold,
so the top's tree from the port on the top edge to the eight slice pins is
sized for load, not delay. Flat timing of the first layouts with every
budget at 4.0 ns and 0 ps read its latest arrival at 4,374.5 ps after the
mean clock arrival (``u_slice6`` of the compact top, SS) and its earliest at
129.6 ps before it (``u_slice0``, the band nearest the port, SS). The slice
therefore takes 5.0 ns outside ``scan_en`` and a minimum of -200 ps, which
leaves it 4,965 ps against the few hundred that its own tree needs.

1 GHz grade
-----------

The grade ``ghz`` runs ``core_clk`` at 1.000 ns, so every partition port has
176 ps less to share between its two sides. The settings stand in
``flow/grades.mk`` and reach the SDC as ``TSD_SLICE_INPUT_PS``,
``TSD_SLICE_SCAN_INPUT_PS`` and ``TSD_SLICE_OUTPUT_PS``. One figure for both
directions no longer fits, because the scan inputs of chains 0 to 63 come
from the top edge and need more of the period outside the slice than an
output can leave. The budgets are therefore set by direction, and the scan
inputs have their own.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - outside, max
     - left to the slice
     - worst use outside (SS)
     - worst use inside (SS)
   * - ``func``
     - inputs but ``scan_in`` and ``core_clk``
     - 700 ps
     - 1000 - 35 - 700 = 265 ps
     - 570 ps (``core_rst_n``), 336 ps on the links
     - about 100 ps
   * - ``func``
     - ``scan_in[*]``
     - 800 ps
     - 165 ps
     - 678 ps
     - about 100 ps
   * - ``func``
     - every output
     - 700 ps
     - 265 ps, clock to pin
     -
     - 190 ps (``scan_out``)
   * - ``shift``
     - every port but ``scan_en``, as at 850 MHz
     - 4000 ps
     - 5965 ps
     -
     -

The uses come from flat timing of the grade's routed layouts (all eight
slices, late side at SS, ``make top-flat-timing TOP_FINAL_VARIANT=ghz``).
The input budgets keep at least 120 ps above the worst use outside, and the
outputs keep 75 ps inside. The inside figure of an input is the port
buffer, a short wire and the register's setup, as derived above. Release
1.2's grade keeps 800 ps on every port, which the same settings give it.
Hold budgets stay at 0 ps.
