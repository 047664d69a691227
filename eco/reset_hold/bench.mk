# Reference model and bench of release 1.7, on the patched copy in $(RH_SRC)
