# layer parasitics for the flow's estimates (LAYER_PARASITICS_FILE)
# Fitted per layer to the extraction of the routed reva-route-3 at the slow corner's maximum
# RC, over 36,378 nets longer than 20 um (runs/correlation-1.rst). The platform's values
# put Metal5 at 0.086 fF/um against 0.199 extracted, so long nets on the upper layers looked
# twice as fast at global route as routed, and give resistances about five times the
# extracted ones.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 4.795E-04 -capacitance 1.677E-04
set_layer_rc -layer Metal3 -resistance 4.882E-04 -capacitance 1.952E-04
set_layer_rc -layer Metal4 -resistance 4.846E-04 -capacitance 1.902E-04
set_layer_rc -layer Metal5 -resistance 4.881E-04 -capacitance 1.994E-04
set_wire_rc -signal -resistance 4.86E-04 -capacitance 1.90E-04
set_wire_rc -clock -resistance 4.86E-04 -capacitance 1.90E-04

foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.2E-02
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
