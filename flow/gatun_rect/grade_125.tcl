# Gatun-RECT top: settings of the 125 MHz grade, over those of setup.tcl
