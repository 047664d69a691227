# Release 1.5 on release 1.4's routed layout: LMS_EN, LMS_FREEZE and BYPASS
# reach the LMS through one core-clock register each. _47668_ (OR4) joins
# the three bits with the estimate flag for all four filters, so each of
# its three CONTROL inputs moves to a spare flip-flop placed next to it.
#
#   spare LABEL KIND NEAR      the nearest unused spare of KIND to NEAR
#   input LABEL/PIN INST/PIN   the spare's input leaves its tie net for
#                              the net on INST/PIN
#   output INST/PIN LABEL/PIN  INST/PIN leaves its net (the cut) for the
#                              net the spare's output drives
#
# The spare flip-flops give QN only, so each takes the bit of the polarity
# that makes QN what the OR4 pin had: LMS_EN from the inverter after
# control_q[0], LMS_FREEZE and BYPASS from the QN of control_q[1] and [2].

spare  lms_enable  DFFHQNx1     _47668_
spare  lms_freeze  DFFHQNx1     _47668_
spare  lms_bypass  DFFASRHQNx1  _47668_

input  lms_enable/D  _46694_/Y
input  lms_freeze/D  u_regs.control_q[1]$_DFFE_PP_/QN
input  lms_bypass/D  u_regs.control_q[2]$_DFFE_PP_/QN

output _47668_/D  lms_enable/QN
output _47668_/C  lms_freeze/QN
output _47668_/B  lms_bypass/QN
