# Wire RC after the clock tree

# Read the platform's layer and wire RC
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate clock wires on M5, as the block flow does before the tree
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# tree's trunks are routed.
set_wire_rc -clock -layer M5
