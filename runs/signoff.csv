name,figure,value
fhb,bench_ingress_cycles,256
fhb,bench_release_cycles,15
fhb,bench_underruns,0
fhb,cell_area_um2,507566
fhb,core_area_um2,3.38846e+06
fhb,die_area_um2,3.48862e+06
fhb,excepted_endpoints,9215
fhb,exceptions,15
fhb,hold_slack_ns,0.048418
fhb,max_delays_ns,13.333
fhb,period_ns,13.333
fhb,power_mw,114.337
fhb,setup_slack_ns,-0.734044
fhb,synth_cells,37281
fhb,timed_endpoints,37047
fhb,wire_length_um,2.78988e+06
