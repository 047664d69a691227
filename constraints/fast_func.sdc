# bagan_jc functional mode of the 1.2 GHz speed grade (ps, fF)

source [file join [file dirname [info script]] fast_flow.sdc]

# functional operation
# Scan enable is low in functional operation, so every scan flip-flop takes
# its functional input.
set_case_analysis 0 [get_ports scan_en]
