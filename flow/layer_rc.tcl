# Estimate RC for the slow corner, fitted to the sign-off's extraction of run r07 (kit rules, capacitance x 1.12).
# Fitted on 74130 nets of r07 5_1_grt.odb and 6_final.odb against the sign-off SPEF slow_1p08V_125C. Before the fit,
# -global_routing put 0.67 of the SPEF's capacitance on nets over 200 um, -placement 0.81 with a 1.9x
# resistance, and the estimates gave WNS 0.00 and -0.54 ns where the SPEF gives -1.26 ns.
# LAYER_PARASITICS_FILE replaces setRC.tcl in load_design, so the platform's values are loaded first.
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING LAYERS (kohm/um, pF/um)
# Metal2 is far below its routed value (about 0.15 fF/um) because global routes put twice the detailed length on
# short nets, most of it on Metal2. Metal3 to Metal5 carry the coupling of the long parallel runs.
set_layer_rc -layer Metal2 -resistance 4.351E-04 -capacitance 6.01E-05
set_layer_rc -layer Metal3 -resistance 4.406E-04 -capacitance 2.325E-04
set_layer_rc -layer Metal4 -resistance 4.361E-04 -capacitance 1.848E-04
set_layer_rc -layer Metal5 -resistance 4.395E-04 -capacitance 2.082E-04

# VIAS (kohm per cut)
# The sign-off sets these on the cut layers before extraction.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# PLACEMENT ESTIMATE (kohm/um, pF/um of Steiner length)
# Signal values hold the layer mix of the nets over 200 um (Metal5 51%, Metal3 20%, Metal4 20%, Metal2 9%),
# their 5% detour and their vias.
set_wire_rc -signal -resistance 1.0915E-03 -capacitance 2.0748E-04
set_wire_rc -clock -resistance 2.6155E-03 -capacitance 1.5963E-04
