# Antenna repair

repair_antennas -iterations 5 -ratio_margin 30
check_antennas
