# Router's own timing option, sourced by scripts/sdc_readback.tcl

# The router times inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. With scan_en held by case
# analysis that slowed full adders by up to 10 ps each, so the read-back
# times each input alone, as sign-off does.
set_joint_inputs 0
