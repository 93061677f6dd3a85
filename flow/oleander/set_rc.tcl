# Wire RC for the estimates before routing, fitted in runs rc-corr-1 and rc-corr-4 (runs/rc_correlation.rst)

# The slow corner matches sign-off's max-RC extraction (capacitance 12% above
# nominal). The fast corner takes the same resistance and 0.88/1.12 of the
# capacitance, as sign-off's min-RC extraction does. Only the slow corner was
# correlated.

# Placement estimate (Steiner trees), fitted over every net of the chip.
# The values carry the average detour of the routes over their Steiner
# trees. The fit over the worst paths alone (4.0E-04 pF/um for signals)
# read the chip's long nets at 1.7 times their extracted C.
set_wire_rc -corner slow -signal -resistance 1.38E-03 -capacitance 2.43E-04
set_wire_rc -corner slow -clock -resistance 1.46E-03 -capacitance 2.00E-04
set_wire_rc -corner fast -signal -resistance 1.38E-03 -capacitance 1.91E-04
set_wire_rc -corner fast -clock -resistance 1.46E-03 -capacitance 1.57E-04

# Global-route estimate (guides). Metal2 to Metal5 share one resistance,
# since the technology LEF gives them one sheet resistance and width.
# Metal1 and the vias keep the platform's values.
set_layer_rc -corner slow -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -corner slow -layer Metal2 -resistance 8.97E-04 -capacitance 1.48E-04
set_layer_rc -corner slow -layer Metal3 -resistance 8.97E-04 -capacitance 2.22E-04
set_layer_rc -corner slow -layer Metal4 -resistance 8.97E-04 -capacitance 2.08E-04
set_layer_rc -corner slow -layer Metal5 -resistance 8.97E-04 -capacitance 1.97E-04
set_layer_rc -corner fast -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -corner fast -layer Metal2 -resistance 8.97E-04 -capacitance 1.16E-04
set_layer_rc -corner fast -layer Metal3 -resistance 8.97E-04 -capacitance 1.74E-04
set_layer_rc -corner fast -layer Metal4 -resistance 8.97E-04 -capacitance 1.64E-04
set_layer_rc -corner fast -layer Metal5 -resistance 8.97E-04 -capacitance 1.55E-04

# vias
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
