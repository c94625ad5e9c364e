top-11-model: the top's timing model against the routed top at the mesh ports
==============================================================================

The mesh stop will be timed against the top's hand-off models
(``tsd_top_slow.lib``, ``tsd_top_fast.lib``). We compared each with the
routed top of the clean-clone run of dce0c31 (top-10-review) at the 718
mesh ports, in the func mode, at the slow and the fast corner
(``make check-top-model``, with ``HANDOFF_DIR``, ``TOP_RESULTS`` and
``TOP_VIEWS_DIR`` pointed at that run's build folder).

Each corner is timed twice, each time in a session of its own:

- the routed top, from its final database with the corner's kit and slice
  Liberty, its parasitics and propagated clocks;
- the model alone, as the one instance of a wrapper with the same ports,
  which is written from the model's own pins and buses.

Both read the project's SDC before the clock tree is marked built, so every
port budget stands against the clock source edge with no reference pin, the
only form that the model can take, since its registers are hidden. The
loads, the clock uncertainty and the derates are the SDC's own on both
sides. Each port's setup and hold slack is then compared, model minus
routed, by group. A comparison fails where a difference exceeds the
tolerance, where a group has a bus or a port on one side only, where a port
is timed on one side only, or where a table cannot be read.

We ran it twice:

- ``make check-top-model`` compares the arcs as the model was written, from
  the SDC without its ``set_driving_cell`` line on both sides (the inputs
  then switch with an ideal edge at the pin).
- ``make check-top-model-driven`` keeps the SDC's ``BUFx4_ASAP7_75t_L``
  driver on every input on both sides, as the mesh stop's own driver would
  be seen.

The tolerance is 7.2 ps, the top's smallest hold margin in sign-off (FF),
because a larger model error could turn a met hold check at the top into a
missed one. No compared path passes a slice (the script counts none through
a slice pin at either corner), so no figure here rests on the SRAM's
typical-only view. On both sides, 162 ports carry no timing at all
(``reqN_data[127:93]`` and ``mcN_data[127:82]``), and they count as equal.

Arcs
----

``make check-top-model`` passed. Every group agrees within 1.3 ps at both
corners::

  slow   multicast          388        -1.3 mc0_data[81]       -0.8 mc0_data[151]  ok
  fast   multicast          388        -0.6 mc0_data[81]        -0.4 mc1_data[52]  ok
  top_model: pass

So the clock's latency, the derates and the one corner per session of
``flow/top/views.tcl`` are carried into the model as they should be.

With the driving cell
---------------------

``make check-top-model-driven`` fails at the slow corner, and it stays in as
a listed miss::

  slow   requests           260      -10.9 req0_data[75]       +9.7 req0_data[75]  FAIL over tolerance
  slow   acknowledgments     34        -8.2 ack_data[15]        +7.2 ack_data[15]  FAIL over tolerance
  top_model: FAIL, 2 failures

.. list-table:: Largest difference with the driving cell, model minus routed (ps)
   :header-rows: 1

   * - group
     - slow, setup
     - slow, hold
     - fast, setup
     - fast, hold
   * - requests and credits
     - -10.9
     - +9.7
     - -6.9
     - +6.2
   * - acknowledgments
     - -8.2
     - +7.2
     - -5.8
     - +5.1
   * - multicast
     - -2.6
     - +2.9
     - -2.6
     - +2.9
   * - completions
     - -0.7
     - +0.7
     - -0.5
     - +0.6
   * - ready
     - -0.7
     - +0.5
     - -0.5
     - +0.5

At the slow corner, 17 ports are over the tolerance (11 request inputs and
6 acknowledgment data bits), and none at the fast corner. The outputs agree
within 0.9 ps everywhere. The model is pessimistic in setup at these inputs
and optimistic in hold by the same amount, so the data reaches the hidden
register later in the model than in the layout.

The model gives each input the whole capacitance of its port net as pin
capacitance. The driving cell then sees it as one lumped load, whereas in the
layout the wire resistance of the net shields much of it. The long nets from
the notch to the input buffers show it most. On ``req0_data[75]``, with
23.6 fF on the port net, the delay of ``BUFx4_ASAP7_75t_L`` is:

.. list-table::
   :header-rows: 1

   * - corner
     - routed top
     - model
   * - slow
     - 15.8 ps
     - 30.3 ps
   * - fast
     - 5.9 ps
     - 15.9 ps

The model's own tables partly make up for it through the slew at the pin,
which leaves the -10.9 and +9.7 ps above. The model writer gives no way to
change the pin capacitance, and leaving the driving cell in the views would
count it twice.

Input buffers at the notch pins would keep each port net short and close
it, which needs a new layout and sign-off. Until then the mesh stop must
time its request and acknowledgment outputs into the top with 10 ps of extra
hold margin against the model, or against the routed netlist and SPEF of the
hand-off (*Integration notes*, Hand-off views).

Bad input
---------

``make check-top-model-bad`` writes a copy of the fast model with the
setup arc of ``mesh_ready`` 20 ps later and compares it at the fast corner.
It is expected to fail, and it does::

  fast   ready                2         -20.5 mesh_ready          +0.5 mesh_ready  FAIL over tolerance
  top_model: FAIL, 1 failures

A model table with one port removed failed as ``FAIL missing cpl_credit
(model)``, and a missing table failed as ``cannot read``.

Not compared
------------

- The AHB-Lite, scan, clock and reset ports, which are not mesh ports.
- The typical model, and the shift mode.
- The absolute slacks here, which are not sign-off figures. Without a
  reference pin, the output budgets count the whole clock latency (at
  the slow corner, ``dir_ready`` shows -196.6 ps in both), while the SDC
  sets them against the registers' mean arrival.

Each session took 1 to 3 s on four threads, and each comparison 8 s in
all.
