# Reference model and bench of bagan_jc_lr 1.2, on the patched copy in $(LRH_SRC)
