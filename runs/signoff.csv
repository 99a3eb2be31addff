name,figure,value
garonne_gcd,bench_codeword_cycles,920
garonne_gcd,cell_area_um2,2007.99
garonne_gcd,core_area_um2,90883.5
garonne_gcd,die_area_um2,91728.4
garonne_gcd,excepted_endpoints,500
garonne_gcd,exceptions,10
garonne_gcd,hold_slack_ns,0.008234
garonne_gcd,max_delays_ns,11.176
garonne_gcd,period_ns,1.176
garonne_gcd,power_mw,101.879
garonne_gcd,setup_slack_ns,0.000387
garonne_gcd,synth_cells,9716
garonne_gcd,timed_endpoints,12178
garonne_gcd,wire_length_um,396886
garonne_gcd_eco,bench_codeword_cycles,920
garonne_gcd_eco,cell_area_um2,2007.99
garonne_gcd_eco,core_area_um2,90883.5
garonne_gcd_eco,die_area_um2,91728.4
garonne_gcd_eco,excepted_endpoints,500
garonne_gcd_eco,exceptions,10
garonne_gcd_eco,hold_slack_ns,0.008234
garonne_gcd_eco,max_delays_ns,11.176
garonne_gcd_eco,period_ns,1.176
garonne_gcd_eco,power_mw,102.037
garonne_gcd_eco,setup_slack_ns,0.000387
garonne_gcd_eco,synth_cells,9716
garonne_gcd_eco,timed_endpoints,12178
garonne_gcd_eco,wire_length_um,396886
gcd_outer,bench_codeword_cycles,920
gcd_outer,cell_area_um2,3793.92
gcd_outer,core_area_um2,7586.92
gcd_outer,die_area_um2,7779.24
gcd_outer,excepted_endpoints,0
gcd_outer,exceptions,2
gcd_outer,hold_slack_ns,0.00729
gcd_outer,period_ns,1.176
gcd_outer,power_mw,10.7487
gcd_outer,setup_slack_ns,0.059352
gcd_outer,synth_cells,23946
gcd_outer,timed_endpoints,13142
gcd_outer,wire_length_um,156912
gcd_row,bench_codeword_cycles,920
gcd_row,cell_area_um2,6605.89
gcd_row,core_area_um2,13372.3
gcd_row,die_area_um2,13624.2
gcd_row,excepted_endpoints,0
gcd_row,exceptions,2
gcd_row,hold_slack_ns,0.002523
gcd_row,period_ns,1.176
gcd_row,power_mw,19.9463
gcd_row,setup_slack_ns,0.011867
gcd_row,synth_cells,41977
gcd_row,timed_endpoints,27088
gcd_row,wire_length_um,265938
gcd_row_eco,bench_codeword_cycles,920
gcd_row_eco,cell_area_um2,6686.75
gcd_row_eco,core_area_um2,13372.3
gcd_row_eco,die_area_um2,13624.2
gcd_row_eco,excepted_endpoints,0
gcd_row_eco,exceptions,2
gcd_row_eco,hold_slack_ns,0.009373
gcd_row_eco,period_ns,1.176
gcd_row_eco,power_mw,19.9858
gcd_row_eco,setup_slack_ns,0.012055
gcd_row_eco,synth_cells,41913
gcd_row_eco,timed_endpoints,27088
gcd_row_eco,wire_length_um,282837
