# Written by flow/scripts/rc_fit.py from sign-off's SS extraction of the routed slice (route-03) and its routes,
# with the other lines of /opt/orfs/flow/platforms/asap7/setRC.tcl
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.2073E-02 -capacitance 1.7035E-01
set_layer_rc -layer M3 -resistance 3.1711E-02 -capacitance 1.9619E-01
set_layer_rc -layer M4 -resistance 1.8560E-02 -capacitance 2.2846E-01
set_layer_rc -layer M5 -resistance 1.9022E-02 -capacitance 2.1038E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
set_wire_rc -signal -resistance 5.6522E-02 -capacitance 2.3272E-01
set_wire_rc -clock -resistance 5.7007E-02 -capacitance 2.1079E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
