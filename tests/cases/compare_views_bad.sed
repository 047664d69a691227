# Bad fast view for compare-views-bad: the hold check of rx_xi_data[0]
# taken on the falling edge of clk_adc_x.
/^    pin("rx_xi_data\[0\]") {$/,/^    }$/s/timing_type : hold_rising;/timing_type : hold_falling;/
