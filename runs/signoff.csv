name,figure,value
gcd_outer,bench_codeword_cycles,920
gcd_outer,cell_area_um2,3752.09
gcd_outer,core_area_um2,7631.68
gcd_outer,die_area_um2,7824.6
gcd_outer,excepted_endpoints,0
gcd_outer,exceptions,2
gcd_outer,hold_slack_ns,0.005404
gcd_outer,period_ns,1.176
gcd_outer,power_mw,10.7613
gcd_outer,setup_slack_ns,0.017471
gcd_outer,synth_cells,23926
gcd_outer,timed_endpoints,13138
gcd_outer,wire_length_um,184041
