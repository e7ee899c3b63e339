# Take one spare's input off its cluster's tie net, as an ECO that forgets to tie a released pin would.
s/( spare_05_nand2_1 A ) //
