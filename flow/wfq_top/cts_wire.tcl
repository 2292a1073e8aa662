# The platform's clock wire is 51 ohm/um, but the tree is routed on M4 and above,
# so its buffers are sized against M5.
set_wire_rc -clock -layer M5
