name,figure,value
gandera_ipr,bench_dep_gap_16,78
gandera_ipr,bench_dep_gap_32,130
gandera_ipr,bench_dep_gap_4,30
gandera_ipr,bench_dep_gap_8,49
gandera_ipr,bench_dep_latency_16,82
gandera_ipr,bench_dep_latency_32,134
gandera_ipr,bench_dep_latency_4,34
gandera_ipr,bench_dep_latency_8,53
gandera_ipr,bench_tu32_cycles,374
gandera_ipr,bench_tu4_dep_cycles,33
gandera_ipr,cell_area_um2,19281.4
gandera_ipr,core_area_um2,57318.6
gandera_ipr,die_area_um2,58378.9
gandera_ipr,excepted_endpoints,0
gandera_ipr,exceptions,2
gandera_ipr,hold_slack_ns,0.007057
gandera_ipr,period_ns,0.941
gandera_ipr,power_mw,85.0214
gandera_ipr,setup_slack_ns,0.010579
gandera_ipr,synth_cells,131725
gandera_ipr,timed_endpoints,74092
gandera_ipr,wire_length_um,1.04002e+06
gandera_ipr_eco,bench_dep_gap_16,78
gandera_ipr_eco,bench_dep_gap_32,130
gandera_ipr_eco,bench_dep_gap_4,30
gandera_ipr_eco,bench_dep_gap_8,49
gandera_ipr_eco,bench_dep_latency_16,82
gandera_ipr_eco,bench_dep_latency_32,134
gandera_ipr_eco,bench_dep_latency_4,34
gandera_ipr_eco,bench_dep_latency_8,53
gandera_ipr_eco,bench_tu32_cycles,385
gandera_ipr_eco,bench_tu4_dep_cycles,33
gandera_ipr_eco,cell_area_um2,19266.4
gandera_ipr_eco,core_area_um2,57318.6
gandera_ipr_eco,die_area_um2,58378.9
gandera_ipr_eco,excepted_endpoints,0
gandera_ipr_eco,exceptions,2
gandera_ipr_eco,hold_slack_ns,0.009782
gandera_ipr_eco,period_ns,0.941
gandera_ipr_eco,power_mw,85.0648
gandera_ipr_eco,setup_slack_ns,0.011084
gandera_ipr_eco,synth_cells,130735
gandera_ipr_eco,timed_endpoints,74072
gandera_ipr_eco,wire_length_um,1.04254e+06
