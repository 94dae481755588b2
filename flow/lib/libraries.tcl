# Timing views at the slow corner; the SRAM has only its typical view
read_liberty $slow_lib
read_liberty $sram_lib
