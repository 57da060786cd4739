# Flow settings of the 900 MHz grade, read after flow/settings.tcl
