name,figure,value
jojoba_hdlc,bench_slot_rate_msps,68.65
jojoba_hdlc,cell_area_um2,709063
jojoba_hdlc,core_area_um2,6.4271e+06
jojoba_hdlc,die_area_um2,6.537e+06
jojoba_hdlc,excepted_endpoints,20581
jojoba_hdlc,exceptions,25
jojoba_hdlc,hold_slack_ns,0.034341
jojoba_hdlc,max_delays_ns,10
jojoba_hdlc,period_ns,13.333
jojoba_hdlc,power_mw,124.557
jojoba_hdlc,setup_slack_ns,0.032854
jojoba_hdlc,synth_cells,38516
jojoba_hdlc,timed_endpoints,61858
jojoba_hdlc,wire_length_um,3.984e+06
