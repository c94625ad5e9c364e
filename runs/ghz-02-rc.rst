ghz-02-rc: wire RC of the estimates, fitted to extraction
==========================================================

The repairs after the clock tree and after global routing time the design
with estimated wires, and sign-off times it with the extraction of the routed
layout. On the compact top the mesh input paths extract about 10 ps faster
than they were estimated, so the routed top needs its own hold repair, which
added 457 buffers and routed 904 nets again (review finding E1). The
estimate takes its resistance and capacitance per layer from the kit's RC
file. For the 1 GHz grade we fitted these values to the extraction of both
levels and compared estimated and extracted slack before and after. Release
1.2's variants keep the kit's file.

All figures are from run ghz-02-rc, on release 1.2's clean-clone build
(commit 598fc94): the slice's variant ``base`` and the compact top, timed
with the 1 GHz grade's settings (core period 1000 ps, slice budgets 800 ps
in and 700 ps out) in mode func. The router ran every step at four threads,
two sessions at a time.

Method
------

``scripts/rc_nets.tcl`` reads a database in the router and writes three
kinds of length a net:

* routed: the centre-line length of the wires of ``6_final.odb`` on each
  layer, and the vias on each cut layer;
* Steiner: the placement estimate of ``6_final.odb`` with 1 fF and 1 kOhm a
  micron on every layer, so each net's estimated capacitance is its tree
  length;
* global: the global-route estimate of ``5_1_grt.odb``, once a layer with
  1 fF and 1 kOhm a micron on that layer alone and once a cut layer with
  1 kOhm a via on it alone. The sum of the layers must give the estimate
  with all layers at 1, within 0.1%, or the fit stops.

``scripts/rc_fit.py`` takes each net's total capacitance (its ``*D_NET``
figure, which must equal the sum of its ``*CAP`` lines) and the sum of its
resistors from the SPEF, and fits the layers' values by non-negative least
squares on the absolute values, so the long nets weigh most. The SPEF says
``PIN_CAP NONE`` (the fit stops otherwise): pin loads are not in its totals,
and the timer adds them from Liberty to both parasitics, so the fit has no
pin term. The estimate has resistance of vias but no capacitance, so each
cut layer gets its own resistance a via and the layers carry the via
capacitance (a term a via would take 5% of the slice's capacitance and 9%
of the top's). ``set_wire_rc`` is fitted against the Steiner length, which is
what the placement estimate multiplies. Clock nets are fitted apart from
signal nets, for ``set_wire_rc -clock``. A few nets have no placement
estimate (on the slice one, a tie cell's, at the top 93, of which 92 are
bits of ``mc0_data`` and ``mc1_data``), and only the Steiner fit leaves them
out.

On routed lengths the fit gives the physical values. These improved the
correlation little, because the estimate does not route as the router does.
The wire behind the mesh input ``req1_data[41]`` (net ``net6550``) is an
example: the global-route estimate runs it 59 um on M3 and 47 um on M4, the
router 51 um on M6 and 72 um on M7, and M3's resistance a micron is 2.5 times
M7's. The files that the flow is to source therefore take the layers' values
from the fit on global-route lengths, the vias' resistance from the fit on
routed lengths, and ``set_wire_rc`` from the Steiner fit. The estimate's
resistance on a layer runs over a longer path than its capacitance (74 um
against 59 um on M3 for ``net6550``), so the global fit keeps a resistive
length of its own.

The two levels differ by up to 24% on a layer (M3's resistance on global
lengths, 20% on routed lengths, where M4's capacitance is 0.182 fF/um on the
slice and 0.149 fF/um at the top), far beyond the 3% that one file for both
levels would allow. Each level has its own file, ``flow/rc/ghz_slice_rc.tcl`` and
``flow/rc/ghz_top_rc.tcl``, and each begins with the line of the script and
inputs that wrote it.

Fitted values
-------------

Signal nets, resistance in kOhm/um and capacitance in fF/um. The share is
that of the level's routed length.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - share
     - R kit
     - R routed fit
     - R written
     - C kit
     - C routed fit
     - C written
   * - slice
     - M2
     - 16.5%
     - 0.04623
     - 0.02971
     - 0.03174
     - 0.1845
     - 0.2231
     - 0.1955
   * - slice
     - M3
     - 24.4%
     - 0.03633
     - 0.03128
     - 0.02994
     - 0.1540
     - 0.1523
     - 0.1549
   * - slice
     - M4
     - 24.9%
     - 0.02031
     - 0.01805
     - 0.02090
     - 0.1894
     - 0.1823
     - 0.1717
   * - slice
     - M5
     - 17.8%
     - 0.01930
     - 0.01899
     - 0.02416
     - 0.1716
     - 0.1581
     - 0.1563
   * - slice
     - M6
     - 16.3%
     - 0.01186
     - 0.01189
     - 0.01509
     - 0.1762
     - 0.1666
     - 0.1564
   * - top
     - M2
     - 8.9%
     - 0.04623
     - 0.02972
     - 0.03291
     - 0.1845
     - 0.1894
     - 0.1752
   * - top
     - M3
     - 21.9%
     - 0.03633
     - 0.03129
     - 0.02342
     - 0.1540
     - 0.1458
     - 0.1593
   * - top
     - M4
     - 16.8%
     - 0.02031
     - 0.01804
     - 0.01737
     - 0.1894
     - 0.1486
     - 0.1703
   * - top
     - M5
     - 25.1%
     - 0.01930
     - 0.01900
     - 0.01938
     - 0.1716
     - 0.1762
     - 0.1667
   * - top
     - M6
     - 10.7%
     - 0.01186
     - 0.01189
     - 0.01484
     - 0.1762
     - 0.1633
     - 0.1690
   * - top
     - M7
     - 16.6%
     - 0.01253
     - 0.01251
     - 0.01831
     - 0.1470
     - 0.1725
     - 0.1628

The resistance fit on routed lengths is exact (r2 1.0000 on both levels).
The kit's M2 resistance is 56% above the extracted one and its M3
resistance 16% above. On routed lengths the kit's capacitance comes within
1.3% of the extraction in sum on both levels, its resistance 11% (slice) and
10% (top) above. The capacitance fits have r2 0.971 (slice) and 0.961 (top)
on routed lengths, 0.986 and 0.980 on global lengths.

.. list-table::
   :header-rows: 1

   * - value
     - kit
     - slice
     - top
   * - vias V1, V2, V3 (kOhm)
     - 0.0172
     - 0.01709, 0.01701, 0.01699
     - 0.01707, 0.01703, 0.01699
   * - vias V4, V5 (kOhm)
     - 0.0118
     - 0.01164, 0.01136
     - 0.01163, 0.01137
   * - via V6 (kOhm)
     - 0.0082
     - not used
     - 0.00802
   * - ``set_wire_rc -signal`` R, C
     - 0.03232, 0.1733
     - 0.03559, 0.1758
     - 0.02629, 0.1662
   * - ``set_wire_rc -clock`` R, C
     - 0.05140, 0.1445
     - 0.03471, 0.1640
     - 0.03848, 0.1629

No routed wire of either level lies on M1, M8 or M9, nor on M7 in the
slice, so the files do not set these layers and the estimate takes them from
the LEF. The flow routes M2 to M7 on both levels.

Correlation
-----------

``scripts/rc_correlation.tcl`` times ``5_1_grt.odb`` twice in one session:
with the SPEF of the routed layout, then with the estimate from the given RC
file. The slice's ``6_final`` has the netlist of its ``5_1_grt``. The routed
top has the 457 buffers of its hold repair, which ``5_1_grt`` lacks, so the
top is timed with ``5_2_route_hold_before.spef``, which the hold repair wrote
from the routed top before it changed anything. The session stops if the
SPEF leaves a net that the estimate annotated without parasitics, or any in
part. The SDC is read under the extraction, so ``at_mean_arrival`` picks
one reference register for both timings. The table is over the 200 endpoints
with the worst extracted slack, setup at the slow corner and hold at the
fast corner. The error is the estimated slack less the extracted one, so a
negative setup error is pessimism and a positive hold error is optimism.
The mesh inputs are the 225 loaded input ports of the mesh (``req*``,
``ack*``, ``mc*_credit``, ``cpl_credit``, ``mesh_ready``), each with the
worst path through it. The routed fit is the file that the fit on routed
lengths wrote, the calibrated one is in ``flow/rc``.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - check
     - estimate
     - RC
     - correlation
     - mean error (ps)
     - worst error (ps)
     - mesh inputs' mean (worst) error (ps)
   * - slice
     - slow
     - setup
     - global route
     - kit
     - 0.593
     - -27.63
     - -42.33
     -
   * - slice
     - slow
     - setup
     - global route
     - routed fit
     - 0.681
     - -26.44
     - -44.01
     -
   * - slice
     - slow
     - setup
     - global route
     - calibrated
     - 0.608
     - -22.69
     - -35.80
     -
   * - slice
     - fast
     - hold
     - global route
     - kit
     - 0.462
     - 1.15
     - 8.41
     -
   * - slice
     - fast
     - hold
     - global route
     - routed fit
     - 0.561
     - 1.07
     - 7.27
     -
   * - slice
     - fast
     - hold
     - global route
     - calibrated
     - 0.572
     - 0.88
     - 7.28
     -
   * - top
     - slow
     - setup
     - global route
     - kit
     - 0.828
     - -21.86
     - -35.73
     - -6.80 (-29.06)
   * - top
     - slow
     - setup
     - global route
     - routed fit
     - 0.865
     - -15.21
     - -29.90
     - -5.77 (-22.42)
   * - top
     - slow
     - setup
     - global route
     - calibrated
     - 0.890
     - -17.74
     - -30.45
     - -8.22 (-22.34)
   * - top
     - fast
     - hold
     - global route
     - kit
     - -0.714
     - 1.31
     - 17.02
     - 3.17 (17.02)
   * - top
     - fast
     - hold
     - global route
     - routed fit
     - -0.556
     - 0.93
     - 11.90
     - 1.64 (-12.83)
   * - top
     - fast
     - hold
     - global route
     - calibrated
     - -0.356
     - 0.86
     - 10.40
     - 1.20 (-10.47)
   * - slice
     - slow
     - setup
     - placement
     - kit
     - 0.552
     - -16.54
     - -36.14
     -
   * - slice
     - slow
     - setup
     - placement
     - calibrated
     - 0.474
     - -21.24
     - -43.32
     -
   * - slice
     - fast
     - hold
     - placement
     - kit
     - 0.310
     - 1.29
     - 13.17
     -
   * - slice
     - fast
     - hold
     - placement
     - calibrated
     - 0.253
     - 1.57
     - 15.51
     -
   * - top
     - slow
     - setup
     - placement
     - kit
     - 0.789
     - -19.06
     - -45.77
     - -23.40 (-50.49)
   * - top
     - slow
     - setup
     - placement
     - calibrated
     - 0.860
     - -8.61
     - -26.70
     - -19.85 (-44.23)
   * - top
     - fast
     - hold
     - placement
     - kit
     - -0.827
     - 2.14
     - 31.77
     - 16.67 (34.77)
   * - top
     - fast
     - hold
     - placement
     - calibrated
     - -0.793
     - 1.58
     - 22.68
     - 10.14 (25.37)

The worst endpoint of the top's hold is E1's path from ``req1_data[41]``::

  u_request_buffer1.port_data[41]$_DFFE_PP_/D  estimated 22.59  extracted 5.57  error 17.02   (kit)
  u_request_buffer1.port_data[41]$_DFFE_PP_/D  estimated 15.96  extracted 5.57  error 10.40   (calibrated)

The top's worst hold slack is estimated at 14.95 ps with the kit's file and
12.42 ps with the calibrated one, against 5.57 ps extracted. The worst setup
slack is estimated at -77.09 and -75.31 ps against -57.97 ps at the top, and
at -77.36 and -70.23 ps against -43.41 ps on the slice.

Against the global-route estimate the calibrated files cut the mean and
the worst error in every case. The mesh inputs' mean hold error falls from
3.2 to 1.2 ps and their worst from 17.0 ps optimistic to 10.5 ps
pessimistic. Only their mean setup error grows, from -6.8 to -8.2 ps. Against the placement
estimate the top improves (mesh inputs' mean hold error from 16.7 to
10.1 ps, mean setup error from -19.1 to -8.6 ps), while the slice gets
worse, since its placement estimate was pessimistic at setup before and the
fitted ``set_wire_rc -signal`` lies 1.4% above the kit's capacitance and 10%
above its resistance. The correlation coefficient of hold means little here:
the 200 worst extracted hold slacks of the top lie within a few ps of each
other, and the mesh inputs, which the kit's estimate puts far too high, are
among the worst, which makes it negative.

Bad inputs
----------

The fit was run once with the slice's SPEF cut off six lines into its
5,000th net, and stopped::

  rc_fit: FAIL: /var/cache/tsd-wt-rc/ghz-02-rc/bad_cut_short.spef: net _05000_ is cut short by the end of the file

The correlation was run once at the top with ``6_final.spef``, whose hold
buffers ``5_1_grt.odb`` lacks, and stopped::

  rc_correlation.tcl: .../tsd_top/compact/6_final.spef does not fit 5_1_grt.odb: 37 drivers without parasitics (the estimate left 136), 447 in part

What remains
------------

* After calibration the global-route estimate is still 15 to 23 ps
  pessimistic at setup on the mean of both levels, and the top's worst hold
  path 10 ps off. What is left is net by net: the estimate chooses other
  layers and other paths than the router. The clock nets also want less
  capacitance than the signal nets on the same layers (with the kit's
  values their estimate lies 20% above extraction on the slice and 10% at
  the top), and one set of layer values serves both. A per-layer value
  cannot follow that, so the calibration alone will not remove the routed
  top's hold repair.
* The values were fitted on release 1.2's layouts at 850 MHz. They should
  be fitted again from the 1 GHz grade's first routed layouts, with the same
  commands.
* No layout was run with the calibrated files. Their effect on the number
  of hold buffers after the tree, after global routing and after routing,
  and on sign-off, is unchecked.

Commands
--------

The router is ``OPENROAD_EXE`` of the tools' make include (``tools/``). With
``PLATFORM_DIR`` set to the kit's platform folder, and ``B`` the release
build's results of a level::

  RC_NETS_DB=$B/6_final.odb RC_NETS_OUT=nets.tsv RC_NETS_STEINER_SPEF=steiner.spef \
    [RC_NETS_LIBS=tsd_slice_slow.lib] $OPENROAD_EXE -exit -no_init -threads 4 scripts/rc_nets.tcl
  RC_NETS_DB=$B/5_1_grt.odb RC_NETS_GLOBAL_DIR=global [RC_NETS_LIBS=...] \
    $OPENROAD_EXE -exit -no_init -threads 4 scripts/rc_nets.tcl
  python3 scripts/rc_fit.py --basis global --kit $PLATFORM_DIR/setRC.tcl --out-dir flow/rc \
    --slice NETS SPEF STEINER --slice-global DIR SPEF --top NETS SPEF STEINER --top-global DIR SPEF
  TSD_CORE_PERIOD_PS=1000 TSD_SLICE_INPUT_PS=800 TSD_SLICE_SCAN_INPUT_PS=800 TSD_SLICE_OUTPUT_PS=700 \
    SIGNOFF_MODE=func RC_LEVEL=tsd_top RC_CORNER=fast RC_RESULTS=$B RC_SPEF=$B/5_2_route_hold_before.spef \
    RC_SDC=constraints/tsd_top.sdc RC_SLICE_VIEWS=views RC_FILE=flow/rc/ghz_top_rc.tcl \
    [RC_ESTIMATE=placement] $OPENROAD_EXE -exit -no_init -threads 4 scripts/rc_correlation.tcl
