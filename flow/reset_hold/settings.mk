# Release 1.7 layout settings: release 1.6's, on release 1.4's outline, pins
# and spare groups

include flow/crossing/settings.mk
