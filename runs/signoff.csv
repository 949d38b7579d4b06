name,figure,value
mazurka_ofd,bench_messages_per_cycle,2
mazurka_ofd,cell_area_um2,14716.3
mazurka_ofd,core_area_um2,130460
mazurka_ofd,die_area_um2,133663
mazurka_ofd,excepted_endpoints,328
mazurka_ofd,exceptions,14
mazurka_ofd,hold_slack_ns,0.001372
mazurka_ofd,max_delays_ns,0.943
mazurka_ofd,period_ns,0.943
mazurka_ofd,power_mw,142.942
mazurka_ofd,setup_slack_ns,0.031096
mazurka_ofd,synth_cells,83427
mazurka_ofd,timed_endpoints,71786
mazurka_ofd,wire_length_um,1.05241e+06
