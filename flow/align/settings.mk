# Release 1.5 settings: release 1.4's, with the metal-only change on its
# routed database

include flow/spare/settings.mk

# metal-only change
# The change's own wires stay on M2 to M4, next to the cells they join,
# so that the upper masks keep release 1.4's wires.
export ECO_MIN_LAYER    = M2
export ECO_MAX_LAYER    = M4
export ECO_NET_PREFIX   = control_align
