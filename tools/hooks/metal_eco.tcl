# Options of the router's own for the metal-only change. Its detailed route
# cures antenna violations, and may add cells to do it unless it is held to
# metal bridges, which a change of the wiring layers alone allows.
set ::metal_eco_route_options {-bridge_antennas}
