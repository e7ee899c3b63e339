# Take a used spare's input off its net, as an ECO that forgets to connect a moved pin would.
s/ ( spare_03_buf_8 A )//
