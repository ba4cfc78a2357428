# Options of the router for a metal-only change

# Cure antenna violations with metal bridges alone. Without it, the
# router's cure at the end of the route added a diode on ECO 2's first
# route of its changed nets.
set ::metal_route_options {-bridge_antennas}
