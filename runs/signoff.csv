name,figure,value
mazurka_ofd,bench_messages_per_cycle,2
mazurka_ofd,bench_records_per_cycle,1
mazurka_ofd,cell_area_um2,17525.4
mazurka_ofd,core_area_um2,130587
mazurka_ofd,die_area_um2,133793
mazurka_ofd,excepted_endpoints,328
mazurka_ofd,exceptions,14
mazurka_ofd,hold_slack_ns,0.002037
mazurka_ofd,max_delays_ns,0.943
mazurka_ofd,period_ns,0.943
mazurka_ofd,power_mw,144.811
mazurka_ofd,setup_slack_ns,0.016321
mazurka_ofd,synth_cells,94181
mazurka_ofd,timed_endpoints,85570
mazurka_ofd,wire_length_um,1.59898e+06
mazurka_ofd_eco1,bench_messages_per_cycle,2
mazurka_ofd_eco1,cell_area_um2,14844.1
mazurka_ofd_eco1,core_area_um2,130460
mazurka_ofd_eco1,die_area_um2,133663
mazurka_ofd_eco1,excepted_endpoints,328
mazurka_ofd_eco1,exceptions,14
mazurka_ofd_eco1,hold_slack_ns,0.002068
mazurka_ofd_eco1,max_delays_ns,0.943
mazurka_ofd_eco1,period_ns,0.943
mazurka_ofd_eco1,power_mw,144.159
mazurka_ofd_eco1,setup_slack_ns,0.01623
mazurka_ofd_eco1,synth_cells,83527
mazurka_ofd_eco1,timed_endpoints,71982
mazurka_ofd_eco1,wire_length_um,1.34612e+06
