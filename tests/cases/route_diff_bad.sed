# Layout with a planted fault for the route comparison: one wire of net
# _09018_, which the metal-only change does not touch, moved by one track.
/^    - _09018_ /,/;$/s/NEW M5 ( 85020 45804 ) ( \* 45948 )/NEW M5 ( 85020 45876 ) ( * 45948 )/
