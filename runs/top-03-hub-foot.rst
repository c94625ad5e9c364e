top-03-hub-foot: the hub kept to the foot
=========================================

The floorplan gives the foot, below the lowest band, to the hub. Run
top-02-place left the placer free, and it put the hub in the middle of the
spine. To see what the foot costs, the 10,002 registers of the hub's units
(links, request buffers, router, tracker, output arbiter, acknowledgment
router, completion merge, link and reset control) were kept by a placement
region to the foot and to the strip above the notch, and their logic was left
to follow. Everything else was as in top-02-place.

.. list-table::
   :header-rows: 1

   * - figure
     - hub free (top-02-place)
     - hub in the foot
   * - setup WNS, slow
     - +42.2 ps
     - -730.4 ps
   * - setup TNS, slow
     - 0
     - -61,721 ps
   * - global route overflow, spine
     - 0
     - 424,327
   * - global route overflow, foot
     - 0
     - 262,064
   * - global route overflow, strip
     - 0
     - 13,539
   * - M7 in use over the partitions, worst
     - 74%
     - 219%

The links of all eight partitions then funnel down the spine into a foot of
55 um, next to the 720 mesh wires, and the logic between the hub's registers
spreads up the spine's lower half to reach them. The region was dropped, and
the hub stays where the placer puts it.
