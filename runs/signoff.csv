name,figure,value
scampi_lsc,bench_compaction_latency,5
scampi_lsc,bench_rays_per_kcycle,4000
scampi_lsc,cell_area_um2,15993.6
scampi_lsc,core_area_um2,82887.3
scampi_lsc,die_area_um2,85549
scampi_lsc,excepted_endpoints,20
scampi_lsc,exceptions,6
scampi_lsc,hold_slack_ns,-0.111151
scampi_lsc,max_delays_ns,10.8888
scampi_lsc,period_ns,0.8888
scampi_lsc,power_mw,212.962
scampi_lsc,setup_slack_ns,-0.419973
scampi_lsc,synth_cells,73119
scampi_lsc,timed_endpoints,74407
scampi_lsc,wire_length_um,2.68341e+06
