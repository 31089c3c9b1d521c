# Global route hook

# Keep signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry the power mesh only. The tree is built against an M5 wire estimate (pre_cts.tcl),
# and a clock net routed on M2 and M3 (46 and 36 ohm/um against M5's 19) missed it: on the first
# clock tree (runs/cts_grt.rst) one gated trunk of 11 leaf buffers over 100 um reached a slew of
# 300 ps and clocked stage L 140 ps after stage R. With clocks on M4 to M7 the same tree gave stage R
# -42.9 ps in place of -90.4 ps before repair.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave room on the lower layers
# M2 and M3 carry the pin access of the dense band, so they are derated more than the upper layers.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Estimate M4 to M7 with the extraction's capacitance
# The platform gives these layers a capacitance that the sign-off's extraction of run full-6 exceeds
# by 12% on M4, 9% on M6 and 39% on M7 (and undercuts by 3% on M5), fitted over 7,130 routed signal
# nets. With these values the setup estimate at SS came 7 ps closer to extraction on the 100 worst
# endpoints. The resistance stays at the platform's, which the extraction confirms on these layers.
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.1246E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.6582E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.9246E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.0404E-01
