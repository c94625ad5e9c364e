ghz-01-retime: release 1.2 re-timed at 1.000 ns
================================================

Release 1.2 closes the core clock at 1.176 ns (850 MHz). Before anything is
changed for the 1 GHz grade ``ghz``, we timed release 1.2's routed slice, its
compact top and the flat design of both against the grade's constraints and
nothing else: ``core_clk`` at 1000 ps, the slice's budgets at 800 ps for the
inputs and scan inputs and 700 ps for the outputs, func mode, the same
netlists and parasitics. Every failing endpoint was then sorted into one
class by its start and end pins, so that the levers can be chosen by what
fails.

How it was run
--------------

``scripts/retime.tcl`` times one level at one corner a session: setup at SS
and hold at FF, LVT and SLVT Liberty, the SRAM's typical view, propagated
clocks and the 5% derates of the SDCs (10% on the SRAM, which the flat level
adds as ``flat_timing.tcl`` does). The slice alone reads its own SDC with
its boundary drivers and loads. The compact top reads the slice's release
1.2 views (``tsd_slice_slow.lib``, ``tsd_slice_fast.lib``, LEF). Flat links
all eight slices from the slice's routed netlist, each with the slice's
SPEF. Each session writes every endpoint with negative slack to
``LEVEL_CORNER.csv`` (endpoint, startpoint, slack, group), the worst path of
each class to ``LEVEL_CORNER.CLASS.rpt``, the parasitic annotation report
and a summary line.
``scripts/endpoint_classes.py`` sorts the lists and writes
``classes.txt`` and ``classes.csv``. The inputs were release 1.2's clean-clone
build, read in place::

  R=/var/cache/tsd-rel-598fc94
  make -f flow/retime.mk ghz-retime \
    RETIME_SLICE_RESULTS=$R/flow-slice/results/asap7/tsd_slice/base \
    RETIME_TOP_RESULTS=$R/flow-top/results/asap7/tsd_top/compact \
    RETIME_SLICE_VIEWS=$R/views

The six sessions took 30 s in all. The same call with ``RETIME_GRADE=base``
and ``RETIME_DIR=build/retime-base`` gave the figures at 1.176 ns below.

The sessions run in the router's timer (``OPENROAD_EXE``), which takes
OpenROAD's command line. We ran them in OpenROAD first. At the slice and the
top it agreed with the router within 0.6 ps (slice -43.1 ps and 377
endpoints, top -57.9 ps and 446), but flat it left 1,400 drivers partly
annotated, one for every slice input with ``core_clk``, and the 1,632
drivers of the slice outputs without parasitics. The router leaves the same
877 drivers without parasitics as at the single levels (105 in each slice,
unconnected full-adder outputs in its listing, and 37 in the top). Those
spine wires then time fast, and OpenROAD found 22 hold misses at FF on the
multicast and completion links (-5.3 ps at
``u_slice1/u_multicast.mc_data[141]`` to
``gen_link[1].u_link.u_multicast_staging.input_data[141]``), where the router
gives +8.3 ps, the figure of release 1.2's flat timing. ``retime.tcl``
therefore stops when any driver is partly annotated.
``RETIME_OPENROAD=openroad`` still runs it in OpenROAD.

Classes
-------

Each endpoint takes the first class whose rule it meets. Flat, a path with
both ends inside the same slice is sorted by the slice's rules.

.. list-table::
   :header-rows: 1

   * - class
     - start and end
   * - clock gates
     - ends at the ``ENA`` pin of a clock gate (``u_gate*.u_cell``)
   * - scan inputs in func
     - starts at ``scan_in[*]``
   * - slice ports
     - slice alone: starts or ends at a slice port
   * - S1 SRAM loop
     - starts at an SRAM output, or starts at ``u_accept.s1_*`` or
       ``u_plru.read_bits`` and ends at an SRAM input, ``u_lookup.s2_*`` or the
       pseudo-LRU rows
   * - S0 set match and accept
     - ends at ``u_accept.s1_*``, ``u_plru.read_bits``, an SRAM address or
       chip enable, the pending entries' ``state``, ``request``, dependencies
       and order, or the input queue's pointers and credit
   * - mesh inputs
     - top and flat: starts at a mesh port (``req*``, ``ack_*``, ``mc*``,
       ``cpl_*``, ``mesh_ready``)
   * - mesh outputs
     - top and flat: ends at a mesh port (with ``dir_ready``)
   * - spine links
     - top and flat: one end in a slice, the other at a top register
   * - hub
     - top and flat: top register to top register
   * - other
     - anything else, listed with its count

The S0 and S1 rules follow the three stages of the pipeline (plan, Pipeline
and latency): S0 loads ``u_accept.s1_*``, reserves or parks a pending entry
and drives the SRAM address and enables, and S1 runs from the SRAM's read
data through compare and way choice to the SRAM's write port, the S2 register
and the pseudo-LRU update.

Setup at SS, 1.000 ns
---------------------

Slice alone:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - worst path
   * - S1 SRAM loop
     - 276
     - -43.4
     - ``u_tag1.u_ram/rd_out[58]`` -> ``u_sharer3.u_ram/ce_in``
   * - S0 set match and accept
     - 73
     - -32.0
     - ``u_pending_table.gen_entry[12].u_entry.state[1]`` -> ``u_plru.read_bits[2]/D``
   * - clock gates
     - 26
     - -29.7
     - ``u_input_queue.pin_data[9]`` -> ``u_input_queue.u_gate1.u_cell/ENA``
   * - slice ports
     - 9
     - -6.8
     - ``cfg_in[0]`` -> ``u_ring_node.word[0]/D``
   * - scan inputs in func
     - 2
     - -5.3
     - ``scan_in[1]`` -> ``u_multicast.mc_data[1]/SI``
   * - other
     - 2
     - -38.1
     - ``u_ring_node.word[18]`` -> ``u_ring_node.cfg_out[34]/D``

Compact top, with the slice's views:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - worst path
   * - hub
     - 470
     - -58.5
     - ``u_ack_router.tracker_count[0]`` -> ``u_tracker.drops[4]/D``
   * - other
     - 1
     - -18.8
     - ``gen_link[7].u_link.u_multicast_staging.input_data[139]`` -> ``scan_out[57]``

Flat, both levels:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - worst path
   * - S1 SRAM loop
     - 2,208
     - -43.4
     - ``u_slice0/u_tag1.u_ram/rd_out[58]`` -> ``u_slice0/u_sharer3.u_ram/ce_in``
   * - S0 set match and accept
     - 584
     - -32.0
     - ``u_slice6/u_pending_table.gen_entry[12].u_entry.state[1]`` -> ``u_slice6/u_plru.read_bits[2]/D``
   * - hub
     - 470
     - -58.5
     - ``u_ack_router.tracker_count[0]`` -> ``u_tracker.drops[4]/D``
   * - clock gates
     - 208
     - -29.7
     - ``u_slice1/u_input_queue.pin_data[9]`` -> ``u_slice1/u_input_queue.u_gate1.u_cell/ENA``
   * - other
     - 35
     - -57.9
     - ``gen_link[7].u_link.u_multicast_staging.input_data[139]`` -> ``scan_out[57]``

No spine link, mesh input or mesh output fails at either top level. Inside
the classes:

* S1 (slice): 242 pseudo-LRU rows (worst -22.4 ps), 30 bits of the S2
  register (-18.3 ps), three SRAM chip enables (-43.4, -25.0 and -14.4 ps)
  and ``u_ring_node.error_inject``. The worst path is the SRAM's derated
  239.8 ps clock to output, then 709 ps of logic through the parity check of
  the read tag into the write enables (``failed``, ``tag_update``) to
  ``ce_in``, against 50 ps of SRAM setup and 35 ps of uncertainty.
* S0 (slice): 70 endpoints start at the request pin register
  (``u_input_queue.pin_data``) and end in the pending table's dependencies,
  states and order (the set match and the park decision, worst -20.9 ps),
  and three at ``u_plru.read_bits`` from the pending table's state through the
  replay choice (-32.0 ps).
* clock gates (slice): the 22 pending entries' gates and the four input
  queue gates, all from ``u_input_queue.pin_data``.
* hub: 439 endpoints start at the request port registers
  (``u_request_buffer0/1.port_data``, worst -48.2 ps) and end in the dispatch
  queues, the tracker and the other port's buffer, which is the hash and
  dispatch cycle; 16 run from the acknowledgment router's tracker count
  through an adder chain of full adders to ``u_tracker.drops`` (-58.5 ps);
  15 from the multicast staging of ``gen_link[2]`` into the output arbiter
  (-17.4 ps).
* other: in the slice, the configuration ring's ``cfg_out[34]`` (-38.1 ps) and
  one completion credit from the S2 mask (-2.6 ps). Flat adds 19 of the
  top's ``scan_out`` ports in func (eight times the two slice endpoints make
  16). A scan output is timed against the top's 530 ps output budget from
  the register nearest the mean clock arrival. Flat that register lies in a
  slice (``u_slice1/u_pending_table.gen_entry[1].u_entry.request[56]``), whose
  clock path shares less with the hub's, so the same path has 7.8 ps of
  reconvergence credit in place of 53.2 ps and falls from -18.8 to -57.9 ps.

Hold at FF, 1.000 ns
--------------------

No endpoint fails hold at any level. The worst is +8.3 ps in the slice
(``req_data[59]`` to ``u_input_queue.pin_data[59]``), +14.6 ps at the compact
top (between two bits of ``gen_link[1].u_link.u_multicast_staging.hold_data``)
and +8.3 ps flat (``u_slice3/u_multicast.mc_data[59]`` to ``mc_data[39]/SI``). The class tables at FF are therefore empty. Hold
does not depend on the period, and these are release 1.2's margins.

Totals
------

.. list-table::
   :header-rows: 1

   * - level
     - check
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - slice
     - setup, SS
     - -43.4
     - -3,182.5
     - 388
   * - compact top
     - setup, SS
     - -58.5
     - -7,594.8
     - 471
   * - flat
     - setup, SS
     - -58.5
     - -33,073.1
     - 3,505
   * - slice
     - hold, FF
     - +8.3
     - 0
     - 0
   * - compact top
     - hold, FF
     - +14.6
     - 0
     - 0
   * - flat
     - hold, FF
     - +8.3
     - 0
     - 0

Release 1.2 at 1.176 ns
-----------------------

The same call at the base grade (1176 ps, budgets 800/800/800) found no
failing endpoint at either corner:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 figure
     - re-timed, setup at SS
     - re-timed, hold at FF
   * - slice
     - +136.9 ps (sign-off)
     - +112.3 ps
     - +8.3 ps
   * - compact top
     - +130.5 ps (sign-off)
     - +117.5 ps
     - +14.6 ps
   * - flat
     - +117.5 ps (flat timing)
     - +117.5 ps
     - +8.3 ps

Flat agrees exactly, since release 1.2's flat timing read the same SPEF
files. Sign-off extracts its own parasitics from the routed database. With
sign-off's SS SPEF in place of the flow's, the compact top gives +129.8 ps,
within 0.7 ps of its sign-off figure. The slice's worst path here is the
scan output ``u_input_queue.pin_data[84]`` to ``scan_out[6]`` at +112.3 ps
(+117.0 ps with sign-off's SPEF), where sign-off has +137.1 ps. The output
delay counts from the register nearest the mean clock arrival, which this
one-corner session picks as ``u_pending_table.gen_entry[14].u_entry.request[42]``
(168.6 ps) and sign-off as ``gen_entry[15].u_entry.request[0]`` (201.8 ps).
Sign-off's worst slice path, the S1 loop at +136.9 ps, is +132.6 ps here
(-43.4 ps at 1.000 ns plus 176 ps).

What this says about the levers
-------------------------------

* The period alone breaks the design in two places of equal weight: the
  slice's S1 loop (-43 ps) with its S0 and clock-gate paths (-30 to -32 ps),
  and the hub's request port and tracker paths (-48 and -59 ps). Nothing
  fails between the levels, so the spine and the partition budgets are not
  the limit. The slice-alone port misses (-6.8 ps at most) are budget
  pessimism that the flat timing does not show, and the 700 ps output budget
  costs nothing yet.
* Synthesis at 1.000 ns is the first lever. Both levels were mapped against
  1.176 ns, and the worst paths are long chains of small LVT gates (OR3x1
  stages of 83 to 88 ps on a 23-fanout net in S1, full-adder chains in the
  hub).
* SLVT is almost unused: 95 of 20,572 cells in the slice and 746 of 50,886
  in the top. The S1 loop needs about 6% off its 709 ps of logic and the
  tracker path about 7% off its 966 ps, which is within reach of SLVT on
  the critical cones, at a leakage cost that the power limits must take.
* Sizing and buffering after routing can take part of the remainder,
  starting with the high-fanout nets of the S1 compare and the request
  port's hash.
* Clock skew costs the hub's worst path 33.7 ps net (launch 436.8 ps,
  capture 367.9 ps plus 35.2 ps of reconvergence credit) and the S1 loop
  9.0 ps in the slice alone. Useful skew at ``u_tracker`` and at the dispatch queues is a
  cheap lever at the top.
* RTL is the fallback where the first four fall short: the parity check
  sits on the S1 write enables, and the tracker's drop count follows the
  acknowledgment router's count in the same cycle. The configuration ring's
  ``cfg_out[34]`` (-38 ps) is a ring register and can take a cycle more.

Checks seen to fail
-------------------

* ``make -f flow/retime.mk ghz-retime-bad-input`` cuts line 3 of the slice's
  list after the endpoint, and the classifier stopped there as it must::

    endpoint_classes: .../bad_input/slice_slow.csv:3: cannot parse 'slice,slow,setup,u_ring_node.cfg_out[34]$_DFF_P_/D'

* ``retime.tcl`` with the slice's folder one level too high exited 1::

    Error: retime.tcl, 30 retime.tcl: missing .../tsd_slice/6_final.v

* The flat FF session in OpenROAD (``RETIME_OPENROAD=openroad``, 15 minutes)
  stopped at the annotation check and make failed::

    Found 2509 unannotated drivers.
    Found 1400 partially unannotated drivers.
    Error: retime.tcl, 129 retime.tcl: 1400 drivers are partly annotated (flat fast)

What was not checked
--------------------

* A damaged top SPEF without the net of ``u_slice1/mc_data[141]`` did not
  trip the annotation check in the router, which counts that driver as
  annotated (hold fell to +2.4 ps), so the check does not catch a net
  missing from the top's SPEF.
* The failure on a session that times nothing was not provoked.
* The compact top times the slice through release 1.2's views, which
  carry the slice's port arcs only. The slice's own misses show at the
  slice and flat levels alone.
* Shift mode and the TT corner were not re-timed.
