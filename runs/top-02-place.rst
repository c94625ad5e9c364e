top-02-place: floorplan and placement of the top
================================================

The top was synthesized at 1.176 ns with the eight partitions as instances
of ``tsd_slice``, timed by the slice's slow view, then floorplanned and placed
(``make top-place``): the L outline of 513.216 x 452.52 um with the notch of
191.808 x 30.24 um, four bands of mirrored pairs on a 129.6 um spine, the
pins on the notch's two inner edges and over the spine, and the supply mesh
of the power document. Timing was read from the project's SDC in ``func``
mode with placement parasitics, OCV and ideal clocks (``make top-timing``), the
global route of the placed design was mapped (``make top-congestion``) and
the static drop estimated (``make top-ir``). The slice's views were those of
its placed design.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cells of the top (logic, flops)
     - 41,388 (31,114, 10,274)
   * - area of the top's own cells, taps included
     - 6,831 um2
   * - SLVT share of the cells, taps aside
     - 2%
   * - setup WNS / TNS, slow
     - +42.2 ps / 0
   * - hold WNS, fast, before the clock tree
     - +4.0 ps
   * - global route overflow, spine / foot / strip
     - 0 / 0 / 0
   * - tracks in use, spine (mean, worst gcell square)
     - 51%, 96%
   * - tracks in use, strip above the notch
     - 41%, 71%
   * - M7 in use over the partitions
     - 41%, 74%
   * - static drop, VDD / VSS
     - 0.58% / 0.67%

Worst setup path of each interface, at the slow corner:

.. list-table::
   :header-rows: 1

   * - from, to
     - worst endpoint
     - slack (ps)
   * - mesh ports, registers
     - ``u_ack_router.port_data[24]``
     - 301.8
   * - registers, mesh ports
     - ``dir_ready``
     - 206.8
   * - hub registers, partitions
     - ``u_slice0/core_rst_n``
     - 586.0
   * - partitions, hub registers
     - ``gen_link[6].u_link.u_completion_staging.input_data[13]``
     - 433.9
   * - between the top's registers
     - ``u_tracker.drops[8]``
     - 137.3
   * - partitions, scan outputs
     - ``scan_out[52]``
     - 42.2

The worst path runs from the scan output of ``u_slice6``, in the lowest band,
up the whole spine to its pin on the top edge::

  Startpoint: u_slice6 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: scan_out[52] (output port clocked by core_clk)
    568.8   data arrival time
   -530.0   output external delay
     42.2   slack (MET)

The placer put the hub in the middle of the spine, between bands 1 and 3
(the registers' centre at 272, 217 um), where the links to all eight
partitions are shortest. The foot holds little beyond the buffers of the mesh ports.
Run top-03-hub-foot tried the hub in the foot and was dropped.

Unchecked: hold and skew after a clock tree, the ``shift`` mode's timing in
the flow (the early sign-off run reads both modes), scan at the top, and any
figure on the slice's final views, which will carry its clock insertion.
