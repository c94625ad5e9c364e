top-10-review: both levels from a clean clone, after the review's changes
=========================================================================

``make signoff RECORD=--record`` ran once from a clean clone of commit
dce0c31, on eight threads, with an empty build folder. It built both levels to
GDS, ran the sign-off command on each and the project's own scripts, and
wrote the views. The slice's checks ran beside the top's layout, and the
top's flat timing, shift simulation and four-state start beside its sign-off
run::

  pass  slice_layout (107 s)
  pass  slice_views (15 s)
  pass  top_layout (364 s)
  pass  slice_signoff (1499 s)
  pass  top_signoff (6776 s)
  pass  top_targets (8 s)
  pass  views (32 s)
  12 passed, 0 failed

  SIGNOFF PASS tsd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Three clean-clone runs came before it. The first (088b20f) ran the top's
targets script beside the top's sign-off run, and the script failed for want
of the sign-off reports whose drop figures it reads, so it now runs after
them. The second (6598f0e) was stopped once a sign-off run on a development
layout had shown that the notch obstruction pulled back along the edge fails
the routing check (top-09-notch). The third (dfb6228, with the obstruction
at the die edge) passed every step and both levels, and left the router's
1,436 markers at the notch. This run carries the notch windows of
top-09-notch, and the router reported none.

The RTL differs from top-08-chains in the three changes of the review (the
AHB-Lite slave after reset, the credit loop of the completion and multicast
links, the request ports while ``dir_ready`` is low), and the constraints in
one bound: the port level of ``fab_rst_n`` forces ``ahb_hreadyout`` and
``ahb_hresp`` through one gate each, and that path gets half a fabric period
beyond the output budget. A first layout bounded it at one fabric period,
2.5 ns, which the shift mode's 3 ns output budget left negative::

  FAIL  slack        33 of 36 items passed, 961 s
        fail output_setup/shift/SS: -0.61009 ns (at least 0), fab_rst_n to ahb_hreadyout

.. list-table::
   :header-rows: 1

   * - figure
     - top-08-chains
     - top-10-review
   * - setup, SS (sign-off)
     - +147.8 ps
     - +128.6 ps
   * - hold, FF (sign-off)
     - +4.9 ps
     - +7.2 ps
   * - top cells, synthesized
     - 42,012
     - 41,220
   * - skew and late insertion through both levels, SS
     - 62.8 ps, 486.9 ps
     - 53.0 ps, 475.7 ps
   * - static drop, VDD, and both levels
     - 1.32%, 1.51%
     - 1.317%, 1.5%
   * - SLVT share of the top's cells
     - 1.6%
     - 0.9%
   * - router markers
     - 1,436
     - 0
   * - coverage, lines and branches
     - 99.4%, 99.0%
     - 99.5%, 99.0%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Global routing ended with no overflow. The spine's squares were used 52% on
the mean and 97% at the worst, the strip above the notch 41% and 78%, and M7
over the partitions 42% and 74% (``doc/images/tsd_top_congestion.png``).

Flat timing of both levels' routed netlists and parasitics
(``make top-flat-timing``) met every check, the nearest and the farthest
pair in both orientations, both modes and both corners, with every slice
port within its partition budget::

  flat_timing: func slow design: setup 113.6 ps, hold 14.7 ps
  flat_timing: func slow pair u_slice6 (R0), u_slice7 (MY): setup 132.6 ps inside, 245.3 ps through ports; hold 26.0 ps inside, 57.9 ps through ports
  flat_timing: func slow pair u_slice0 (R0), u_slice1 (MY): setup 132.6 ps inside, 334.3 ps through ports; hold 26.0 ps inside, 71.1 ps through ports
  flat_timing: func slow pass
  flat_timing: shift slow design: setup 676.9 ps, hold 14.7 ps
  flat_timing: shift slow pair u_slice6 (R0), u_slice7 (MY): setup 6539.3 ps inside, 6539.3 ps through ports; hold 26.0 ps inside, 57.9 ps through ports
  flat_timing: shift slow pair u_slice0 (R0), u_slice1 (MY): setup 6645.0 ps inside, 6645.0 ps through ports; hold 26.0 ps inside, 71.1 ps through ports
  flat_timing: shift slow pass
  flat_timing: func fast design: setup 362.2 ps, hold 8.1 ps
  flat_timing: func fast pair u_slice6 (R0), u_slice7 (MY): setup 423.3 ps inside, 423.3 ps through ports; hold 8.3 ps inside, 31.0 ps through ports
  flat_timing: func fast pair u_slice0 (R0), u_slice1 (MY): setup 464.3 ps inside, 487.6 ps through ports; hold 8.3 ps inside, 33.7 ps through ports
  flat_timing: func fast pass
  flat_timing: shift fast design: setup 909.2 ps, hold 8.1 ps
  flat_timing: shift fast pair u_slice6 (R0), u_slice7 (MY): setup 6717.3 ps inside, 6717.3 ps through ports; hold 8.3 ps inside, 31.0 ps through ports
  flat_timing: shift fast pair u_slice0 (R0), u_slice1 (MY): setup 6781.6 ps inside, 6781.6 ps through ports; hold 8.3 ps inside, 33.7 ps through ports
  flat_timing: shift fast pass

The sign-off DRC drew 479 of the top's 2,392 windows and 40 of the slice's
200; the rest are unchecked. Mutants of the top that survived: the input
queue's credit return during start-up (control), which the slice's own bench
catches.
