top-09-notch: the notch obstruction off the mesh pins
=====================================================

Every top run since top-06-route left 1,436 markers in the router's report,
two on each of the 718 mesh pins at the notch::

  violation type: Short
    srcs: net:ack_credit obstruction:
    bbox = (321.4070, 1.4080) - (321.4090, 1.4400) on Layer M6
  violation type: Lef58SpacingEndOfLine
    srcs: net:ack_credit obstruction:
    bbox = (321.4080, 1.3680) - (321.4080, 1.4800) on Layer M6

The floorplan puts an obstruction over the notch, (321.408, 0) to
(513.216, 30.24) um, on every layer from M1 to M9 and their vias. The mesh
pins end on the same edge, so each one touches it: a short of one database
unit and an end-of-line fault, 148 of each on M4 and M6 (the left inner
edge) and 211 on M5 and M7 (the top inner edge). The sign-off routing check
reads the layout, where the obstruction is not drawn, and counted none.

After the pins are placed, the obstruction on the pins' four layers now
stands back from the pins' edge by the largest spacing that the layer asks
of a wide shape or a line end in the technology LEF (0.072 um on each). The
vias and the other metals stay blocked to the die edge, so a wire could
enter the gap only as a stub on one layer. The final report checks that no
cell, pin, wire, via or supply shape of the top lies inside the notch; it
failed on three damaged copies of the routed database (a signal wire, a VSS
stripe and a cell moved into the notch) and on a rectangular die.

The trial took the RTL and synthesis of top-08-chains, eight threads, from
the floorplan on. A pair of runs at four threads showed the flow repeating
exactly with either obstruction, so the moves below come from the gap, which
changes global placement's view of the routing room at the notch.

.. list-table::
   :header-rows: 1

   * - figure
     - top-08-chains
     - top-09-notch
   * - router markers
     - 1,436
     - 0
   * - wire length
     - 779,781 um
     - 781,581 um
   * - standard cells, area
     - 59,368, 7,951.5 um2
     - 59,611, 7,974.1 um2
   * - setup, core clock, slow and fast
     - +125.5, +308.0 ps
     - +149.1, +318.8 ps
   * - hold, core clock, slow and fast
     - +5.0, +3.8 ps
     - +11.6, +9.8 ps

The slacks are the flow's own final report on each database, not sign-off's.

The change then went into a layout of the RTL after the review's changes,
and a sign-off run of it without DRC failed the routing check, the first
time that check failed at the top::

  FAIL  routing      5 of 7 items passed, 2699 s
        fail rules/Lef58EolKeepOut/M4: 1 ... mc1_data[38] and obstruction: ... at 321.387 30.240 um
        fail rules/Metal_Spacing/M4: 2 ... ack_data[1] and obstruction: ... at 321.377 8.508 um, mc1_data[38] ...

The check rebuilds the layout from the DEF, whose L outline gives it the
notch obstruction at the die edge again. With the obstruction 72 nm back,
the router had run ``ack_data[1]`` down an M5 jog at x = 321.324 um, 84 nm
from the edge, and ended its M4 segment at y = 8.508 um about 48 nm from it.
The pins' own touches are not counted by the check, but these wire ends
are. The obstruction is back at the die edge, with the 1,436 markers, and
the notch check in the final report stays. Finding V4 remains open.

Second attempt: windows
-----------------------

The obstruction now stays on the die edge except for a window in front of
each pin, on the pin's own layer, as wide as the pin plus 0.072 um on each
side and 0.072 um deep (148 windows on M4 and M6, 211 on M5 and M7). Windows
alone were not enough: between two pins of one layer, 0.192 um apart, the
obstruction left between the windows is 16 to 24 nm wide, the router keeps
only the minimum spacing to so narrow a shape, and a track beside a pin runs
straight into a window. A scan of that trial's DEF found six shapes of other
nets 71 nm from the edge, inside the 72 nm that sign-off asks. Every other
track among the pins is therefore also closed for 0.072 um inside the die,
by a strip 1 nm narrower than a wire on each side (443 tracks on M4, 296 on
M6, 632 on M5, 422 on M7).

In that trial all 649 shapes within 72 nm of the notch lie inside their own
pin, the router reported no marker, and the sign-off routing check passed::

  PASS  routing      6 of 6 items passed, 1653 s

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - pulled back, first attempt
     - windows and closed tracks
   * - router markers
     - 0
     - 0
   * - sign-off routing check
     - 3 violations
     - pass
   * - setup, hold (core clock)
     - +88.3 ps, +7.3 ps
     - +134.3 ps, +8.7 ps
   * - wire length
     - 778,651 um
     - 779,632 um

Both trials took the netlist of the first layout after the review's RTL
changes. The change then went into the whole run of ``make signoff`` from a
clean clone of dce0c31 (top-10-review), where the router again reported no
marker and the sign-off routing check passed, which closes finding V4.
