# generated from run 8 by: openroad -python flow/layer_rc.py --database /var/cache/miastko_build7/flow/6_final.odb --spef /var/cache/miastko_build7/signoff/full8/parasitics/slow_1p08V_125C.spef --run 8
# 53874 nets; capacitance rms 20.0%, resistance rms 0.5%
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.00000E-10
set_layer_rc -layer Metal2 -resistance 4.42390E-04 -capacitance 1.62766E-04
set_layer_rc -layer Metal3 -resistance 4.41306E-04 -capacitance 1.89772E-04
set_layer_rc -layer Metal4 -resistance 4.32907E-04 -capacitance 1.71563E-04
set_layer_rc -layer Metal5 -resistance 4.39757E-04 -capacitance 1.90114E-04
set_layer_rc -layer TopMetal1 -resistance 1.33471E-05 -capacitance 1.74988E-04
set_wire_rc -signal -resistance 4.39587E-04 -capacitance 1.80845E-04
set_wire_rc -clock -resistance 3.60752E-04 -capacitance 1.77775E-04

set_layer_rc -via Via1 -resistance 2.0095E-02
set_layer_rc -via Via2 -resistance 2.0021E-02
set_layer_rc -via Via3 -resistance 2.0095E-02
set_layer_rc -via Via4 -resistance 2.0106E-02
set_layer_rc -via TopVia1 -resistance 3.9195E-03
