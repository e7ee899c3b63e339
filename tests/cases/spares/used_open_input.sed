# Use a spare as an ECO that forgets to connect its input would: drive pps_in's buffer from
# spare_03_buf_8 and take the spare's input off its tie net.
s/ ( spare_03_buf_8 A )//
s/^\(    - pps_in ( PIN pps_in ) ( port_buffer[0-9]* A )\)/\1 ( spare_03_buf_8 X )/
