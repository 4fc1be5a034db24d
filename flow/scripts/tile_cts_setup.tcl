# Tile clock tree setup

# Estimate clock wires as M5. The platform's clock figure of 51 ohm/um averages
# in M2 and M3, which the tree doesn't use.
set_wire_rc -clock -layer M5
