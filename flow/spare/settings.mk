# Release 1.4 layout settings: release 1.3's netlist and settings with spare
# cell groups for metal-only changes

include flow/fast/settings.mk

# spare cells
# One group serves the changes listed in the specification's spare plan, and
# the grid keeps every point of the rows within 25 um of a group.
export SPARE_COLUMNS    = 8
export SPARE_ROWS       = 4
export SPARE_GROUP_SIZE = 4
export SPARE_PREFIX     = SPARE_
export SPARE_CELLS      = INVx2_ASAP7_75t_R:4 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                          AND2x2_ASAP7_75t_R:2 OR2x2_ASAP7_75t_R:2 XOR2x1_ASAP7_75t_R:4 AO22x1_ASAP7_75t_R:2 \
                          AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 DFFHQNx1_ASAP7_75t_R:2 DFFASRHQNx1_ASAP7_75t_R:1
# The spare flip-flops are sinks of the core clock's tree.
export SPARE_CLOCK      = clk_core
export SPARE_TIE_LOW    = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH   = TIEHIx1_ASAP7_75t_R
# The asynchronous flip-flop's set and reset are held inactive.
export SPARE_HIGH_PINS  = SETN RESETN
export SPARE_TIE_LOAD   = 12
# Every function cell lies within this distance (um) of a spare of each kind.
export SPARE_MAX_DISTANCE = 25
