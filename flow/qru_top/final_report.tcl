# M8 and M9 carry no resistance in the platform, which stops the drop analysis, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
