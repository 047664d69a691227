# clk_adc_x and clk_adc_y change places on the west edge
s/^  PIN clk_adc_x$/  PIN swapped_clock/
s/^  END clk_adc_x$/  END swapped_clock/
s/^  PIN clk_adc_y$/  PIN clk_adc_x/
s/^  END clk_adc_y$/  END clk_adc_x/
s/^  PIN swapped_clock$/  PIN clk_adc_y/
s/^  END swapped_clock$/  END clk_adc_y/
