slice-04-early: early sign-off of the slice constraints
=======================================================

The placed slice (``3_place.def``) was given to the sign-off command's early
run, which reads ``constraints/tsd_slice.sdc`` in ``func`` and ``shift`` at
every corner with ideal clocks, and judges the taps. The design description
of the configuration did not exist yet, so a scratch copy of the
configuration under ``build/`` named one with the slice's sources, clock and
reset.

The first run failed only on the port budgets::

  FAIL  sdc          12 of 20 items passed
        fail input_delay/func: ack_data[0], ack_data[10], ack_data[11] and 162 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.8] ns as written at SS)

The slice's budgets are the project's own, so the limits file has none, and
the configuration must state them. With two ``[[timing.port]]`` entries for
all ports (``func``: input and output [0.0, 0.8] ns; ``shift``: [0.0, 4.0]
ns; driver ``BUFx4_ASAP7_75t_L``; 10 fF) the same run gave:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - with the port entries
   * - lock
     - pass
     - pass
   * - placement (taps)
     - pass, 15,315 cells on rows
     - pass
   * - exceptions
     - pass (1, the case analysis on ``scan_en``)
     - pass
   * - constrained
     - pass, 17,194 timed endpoints
     - pass
   * - sdc
     - 12 of 20
     - 20 of 20
   * - verdict
     - FAIL
     - PARTIAL (the best an early run gives)

Unchecked: everything beyond the early run's groups. The scratch files are
not part of the project, and the entries belong in the slice's own
configuration.
