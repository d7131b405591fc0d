# The tree is built from BUFx12 down against M5, where its trunks are routed,
# not against the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5
