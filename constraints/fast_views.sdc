# bagan_jc timing views of the routed 1.2 GHz block (ps, fF)

# The views take the flow's constraints, so scan enable is free and keeps its
# checks. Port drivers are left out, because the timing model can add the
# clock driver's delay to every arc.
set port_drivers 0

source [file join [file dirname [info script]] fast_flow.sdc]
