# clk_adc_x at 1.2 GHz in place of 1.125 GHz
s/^create_clock -name clk_adc_x -period 888\.9000 /create_clock -name clk_adc_x -period 833.3000 /

# no false path from the reset ports to the register data pins
/^set_false_path\\$/,/^####/{
  /^####/!d
}
