source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5, whose resistance is well below the platform's blended clock estimate
set_wire_rc -clock -layer M5
