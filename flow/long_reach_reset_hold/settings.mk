# bagan_jc_lr 1.2 layout settings: bagan_jc_lr 1.1's, on bagan_jc_lr 1.0's
# outline, pins and spare groups

include flow/long_reach_crossing/settings.mk
