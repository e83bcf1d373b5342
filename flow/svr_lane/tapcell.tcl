# TAPS
# Taps every 25 um in each row, offset by half in alternate rows, keep every cell well within 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
