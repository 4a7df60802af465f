# per-layer values fitted to OpenRCX extraction of a routed pass, written by flow/measure_rc.tcl
# regenerate with RC_DB, RC_SPEF and RC_OUT set: openroad -threads 2 -exit flow/measure_rc.tcl
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 2.97210e-02 -capacitance 1.78134e-01
set_layer_rc -layer M3 -resistance 3.12821e-02 -capacitance 1.54023e-01
set_layer_rc -layer M4 -resistance 1.80086e-02 -capacitance 1.94991e-01
set_layer_rc -layer M5 -resistance 1.89598e-02 -capacitance 1.74095e-01
set_layer_rc -layer M6 -resistance 1.18675e-02 -capacitance 1.67878e-01
set_layer_rc -layer M7 -resistance 1.24892e-02 -capacitance 1.80526e-01
set_wire_rc -signal -resistance 2.39364e-02 -capacitance 1.73609e-01
set_wire_rc -clock -resistance 1.51220e-02 -capacitance 1.70867e-01

set_layer_rc -via V1 -resistance 1.74740e-02
set_layer_rc -via V2 -resistance 1.77433e-02
set_layer_rc -via V3 -resistance 1.77634e-02
set_layer_rc -via V4 -resistance 1.24302e-02
set_layer_rc -via V5 -resistance 1.21351e-02
set_layer_rc -via V6 -resistance 8.56701e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03

# M1 capacitance keeps the platform value, too little routed data to fit, 0 nets
# M1 resistance keeps the platform value, too little routed data to fit, 0 nets
# V7 resistance keeps the platform value, too little routed data to fit, 0 nets
# V8 resistance keeps the platform value, too little routed data to fit, 0 nets
