name,figure,value
jojoba_hdlc,bench_slot_rate_msps,68.65
jojoba_hdlc,cell_area_um2,597089
jojoba_hdlc,core_area_um2,6.4271e+06
jojoba_hdlc,die_area_um2,6.537e+06
jojoba_hdlc,excepted_endpoints,20090
jojoba_hdlc,exceptions,24
jojoba_hdlc,hold_slack_ns,-2.86886
jojoba_hdlc,max_delays_ns,10
jojoba_hdlc,period_ns,13.333
jojoba_hdlc,setup_slack_ns,-3.25358
jojoba_hdlc,synth_cells,36143
jojoba_hdlc,timed_endpoints,58149
jojoba_hdlc,wire_length_um,3.60473e+06
