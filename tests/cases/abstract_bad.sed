# Bad abstract for check-abstract-bad: rx_xi_valid written as an output,
# and the M9 blockage over the whole outline again, copied from M8's.
/^  PIN rx_xi_valid$/,/^  END rx_xi_valid$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
/^  OBS$/,/^  END$/{
  /^    LAYER M8 ;$/{
    n
    h
  }
  /^    LAYER M9 ;$/G
}
