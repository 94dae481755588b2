name,figure,value
fhb,bench_ingress_cycles,256
fhb,bench_release_cycles,15
fhb,bench_underruns,0
fhb,cell_area_um2,462614
fhb,core_area_um2,3.38846e+06
fhb,die_area_um2,3.48862e+06
fhb,excepted_endpoints,8309
fhb,exceptions,15
fhb,hold_slack_ns,-0.444704
fhb,max_delays_ns,13.333
fhb,period_ns,13.333
fhb,power_mw,112.038
fhb,setup_slack_ns,-2.44292
fhb,synth_cells,36444
fhb,timed_endpoints,35963
fhb,wire_length_um,3.15488e+06
