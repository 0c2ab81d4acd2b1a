name,figure,value
pnc,bench_symbol_cycles,8177
pnc,bench_window_end_ns,55897
pnc,bench_window_start_ns,1514
pnc,cell_area_um2,7972.48
pnc,core_area_um2,40158.8
pnc,die_area_um2,41934.5
pnc,excepted_endpoints,0
pnc,exceptions,1
pnc,hold_slack_ns,0.00789
pnc,period_ns,0.941
pnc,power_mw,61.6857
pnc,setup_slack_ns,0.025017
pnc,synth_cells,47541
pnc,timed_endpoints,29507
pnc,wire_length_um,407768
pnc_5tap,bench_symbol_cycles,8181
pnc_5tap,bench_window_end_ns,55901
pnc_5tap,bench_window_start_ns,1514
pnc_5tap,cell_area_um2,10488.9
pnc_5tap,core_area_um2,44360.6
pnc_5tap,die_area_um2,46225.9
pnc_5tap,excepted_endpoints,0
pnc_5tap,exceptions,1
pnc_5tap,hold_slack_ns,0.007478
pnc_5tap,period_ns,0.941
pnc_5tap,power_mw,42.6642
pnc_5tap,setup_slack_ns,0.023663
pnc_5tap,synth_cells,63599
pnc_5tap,timed_endpoints,35180
pnc_5tap,wire_length_um,501157
pnc_compact,bench_symbol_cycles,8177
pnc_compact,bench_window_end_ns,55897
pnc_compact,bench_window_start_ns,1514
pnc_compact,cell_area_um2,7842.33
pnc_compact,core_area_um2,13640.7
pnc_compact,die_area_um2,33509.3
pnc_compact,excepted_endpoints,0
pnc_compact,exceptions,1
pnc_compact,hold_slack_ns,0.009515
pnc_compact,period_ns,0.941
pnc_compact,power_mw,61.1334
pnc_compact,setup_slack_ns,0.010631
pnc_compact,synth_cells,47740
pnc_compact,timed_endpoints,29531
pnc_compact,wire_length_um,407842
pnc_eco1,bench_symbol_cycles,8177
pnc_eco1,bench_window_end_ns,55897
pnc_eco1,bench_window_start_ns,1514
pnc_eco1,cell_area_um2,7972.48
pnc_eco1,core_area_um2,40158.8
pnc_eco1,die_area_um2,41934.5
pnc_eco1,excepted_endpoints,0
pnc_eco1,exceptions,1
pnc_eco1,hold_slack_ns,0.005032
pnc_eco1,period_ns,0.941
pnc_eco1,power_mw,61.6904
pnc_eco1,setup_slack_ns,0.02502
pnc_eco1,synth_cells,47553
pnc_eco1,timed_endpoints,29522
pnc_eco1,wire_length_um,409168
pnc_fast,bench_symbol_cycles,8177
pnc_fast,bench_window_end_ns,49482
pnc_fast,bench_window_start_ns,1340
pnc_fast,cell_area_um2,7840.98
pnc_fast,core_area_um2,40158.8
pnc_fast,die_area_um2,41934.5
pnc_fast,excepted_endpoints,0
pnc_fast,exceptions,1
pnc_fast,hold_slack_ns,0.008612
pnc_fast,period_ns,0.833
pnc_fast,power_mw,69.0907
pnc_fast,setup_slack_ns,0.027314
pnc_fast,synth_cells,46687
pnc_fast,timed_endpoints,29531
pnc_fast,wire_length_um,401907
pnc_lp,bench_symbol_cycles,8177
pnc_lp,bench_window_end_ns,55897
pnc_lp,bench_window_start_ns,1514
pnc_lp,cell_area_um2,8077.15
pnc_lp,core_area_um2,40158.8
pnc_lp,die_area_um2,41934.5
pnc_lp,excepted_endpoints,0
pnc_lp,exceptions,1
pnc_lp,hold_slack_ns,0.00858
pnc_lp,period_ns,0.941
pnc_lp,power_mw,36.9686
pnc_lp,setup_slack_ns,0.025071
pnc_lp,std_cell_power_mw,15.8892
pnc_lp,synth_cells,47745
pnc_lp,timed_endpoints,29715
pnc_lp,wire_length_um,398785
