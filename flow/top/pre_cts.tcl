# Clock wires
# The platform estimates clock nets at 51 ohm/um, and the tree routes on M5 at about 19, so the tree is built
# against M5.
set_wire_rc -clock -layer M5

# The core clock's trunk and taps by band; the tree builder then builds below the taps and gates only
source $::env(FLOW_TOP)/clock_trunk.tcl
