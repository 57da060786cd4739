# Periods of the 900 MHz grade (ps), which the functional constraints read from the environment, and its settings
GRADE_ENV := CORE_PERIOD_PS=1111 CONFIG_PERIOD_PS=2222 GRADE_SETTINGS=flow/grade900.tcl
