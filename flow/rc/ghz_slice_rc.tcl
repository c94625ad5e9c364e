# Written by scripts/rc_fit.py --basis global from /var/cache/tsd-wt-rc/ghz-02-rc/slice_6_final_nets.tsv /var/cache/tsd-rel-598fc94/flow-slice/results/asap7/tsd_slice/base/6_final.spef /var/cache/tsd-wt-rc/ghz-02-rc/slice_6_final_steiner.spef /var/cache/tsd-wt-rc/ghz-02-rc/slice_5_1_grt_global
set_layer_rc -layer M2 -resistance 3.17402E-02 -capacitance 1.95459E-01
set_layer_rc -layer M3 -resistance 2.99362E-02 -capacitance 1.54872E-01
set_layer_rc -layer M4 -resistance 2.09036E-02 -capacitance 1.71749E-01
set_layer_rc -layer M5 -resistance 2.41574E-02 -capacitance 1.56345E-01
set_layer_rc -layer M6 -resistance 1.50917E-02 -capacitance 1.56376E-01
set_wire_rc -signal -resistance 3.55932E-02 -capacitance 1.75826E-01
set_wire_rc -clock -resistance 3.47085E-02 -capacitance 1.64048E-01

set_layer_rc -via V1 -resistance 1.70890E-02
set_layer_rc -via V2 -resistance 1.70121E-02
set_layer_rc -via V3 -resistance 1.69859E-02
set_layer_rc -via V4 -resistance 1.16350E-02
set_layer_rc -via V5 -resistance 1.13599E-02
