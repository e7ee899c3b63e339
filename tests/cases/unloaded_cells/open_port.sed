# Move the lb_adc_en port onto mod_chip's net, so that the cell that drove it drives nothing.
s/^    - lb_adc_en + NET lb_adc_en /    - lb_adc_en + NET mod_chip /
s/( PIN lb_adc_en ) //
