# Written by scripts/rc_fit.py --basis global from /var/cache/tsd-wt-rc/ghz-02-rc/top_6_final_nets.tsv /var/cache/tsd-rel-598fc94/flow-top/results/asap7/tsd_top/compact/5_2_route_hold_before.spef /var/cache/tsd-wt-rc/ghz-02-rc/top_6_final_steiner.spef /var/cache/tsd-wt-rc/ghz-02-rc/top_5_1_grt_global /var/cache/tsd-rel-598fc94/flow-top/results/asap7/tsd_top/compact/6_final.spef
set_layer_rc -layer M2 -resistance 3.29144E-02 -capacitance 1.75211E-01
set_layer_rc -layer M3 -resistance 2.34216E-02 -capacitance 1.59307E-01
set_layer_rc -layer M4 -resistance 1.73740E-02 -capacitance 1.70296E-01
set_layer_rc -layer M5 -resistance 1.93775E-02 -capacitance 1.66682E-01
set_layer_rc -layer M6 -resistance 1.48390E-02 -capacitance 1.69018E-01
set_layer_rc -layer M7 -resistance 1.83065E-02 -capacitance 1.62782E-01
set_wire_rc -signal -resistance 2.62923E-02 -capacitance 1.66196E-01
set_wire_rc -clock -resistance 3.84795E-02 -capacitance 1.62870E-01

set_layer_rc -via V1 -resistance 1.70722E-02
set_layer_rc -via V2 -resistance 1.70335E-02
set_layer_rc -via V3 -resistance 1.69893E-02
set_layer_rc -via V4 -resistance 1.16269E-02
set_layer_rc -via V5 -resistance 1.13745E-02
set_layer_rc -via V6 -resistance 8.02185E-03
