# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wire at 51 ohm/um, while the tree runs on M5 at
# about 19, so estimate clock nets with the M5 figures.
set_wire_rc -clock -layer M5
