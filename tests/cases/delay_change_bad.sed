# the half select and the valid tap back on DELAY of the cycle before, as in bagan_jc
s/upper_q <= read_sum\[0\];/upper_q <= ~read_sum[0];/
s/word_data = upper_read_q ?/word_data = upper_q ?/
s/valid_tap\[delay_q\]/valid_tap[delay]/
