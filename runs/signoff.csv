name,figure,value
jojoba_hdlc,bench_slot_rate_msps,68.65
jojoba_hdlc,cell_area_um2,678716
jojoba_hdlc,core_area_um2,6.4271e+06
jojoba_hdlc,die_area_um2,6.537e+06
jojoba_hdlc,excepted_endpoints,20065
jojoba_hdlc,exceptions,25
jojoba_hdlc,hold_slack_ns,0.062289
jojoba_hdlc,max_delays_ns,10
jojoba_hdlc,period_ns,13.333
jojoba_hdlc,power_mw,122.206
jojoba_hdlc,setup_slack_ns,0.059518
jojoba_hdlc,synth_cells,36146
jojoba_hdlc,timed_endpoints,61180
jojoba_hdlc,wire_length_um,3.79827e+06
