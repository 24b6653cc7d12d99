# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
