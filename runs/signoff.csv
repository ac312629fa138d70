name,figure,value
mansard_ahci,bench_cycles,114783
mansard_ahci,bench_data_mbps,296.3
mansard_ahci,bench_host_hold_dwords,0
mansard_ahci,bench_tag_switch_cycles,2
mansard_ahci,cell_area_um2,1.40268e+06
mansard_ahci,core_area_um2,3.83966e+06
mansard_ahci,die_area_um2,4.11949e+06
mansard_ahci,excepted_endpoints,10848
mansard_ahci,exceptions,12
mansard_ahci,hold_slack_ns,0.075854
mansard_ahci,max_delays_ns,53.33
mansard_ahci,period_ns,6.666
mansard_ahci,power_mw,56.4114
mansard_ahci,setup_slack_ns,0.261595
mansard_ahci,synth_cells,41942
mansard_ahci,timed_endpoints,62082
mansard_ahci,wire_length_um,4.62496e+06
mansard_ahci_compact,bench_cycles,114335
mansard_ahci_compact,bench_data_mbps,296.3
mansard_ahci_compact,bench_host_hold_dwords,0
mansard_ahci_compact,bench_tag_switch_cycles,2
mansard_ahci_compact,cell_area_um2,1.31742e+06
mansard_ahci_compact,core_area_um2,3.0393e+06
mansard_ahci_compact,die_area_um2,3.28894e+06
mansard_ahci_compact,excepted_endpoints,10094
mansard_ahci_compact,exceptions,12
mansard_ahci_compact,hold_slack_ns,0.079032
mansard_ahci_compact,max_delays_ns,53.33
mansard_ahci_compact,period_ns,6.666
mansard_ahci_compact,power_mw,52.1869
mansard_ahci_compact,setup_slack_ns,0.136622
mansard_ahci_compact,synth_cells,38760
mansard_ahci_compact,timed_endpoints,58392
mansard_ahci_compact,wire_length_um,4.38295e+06
mansard_ahci_ofs,bench_cycles,114335
mansard_ahci_ofs,bench_data_mbps,296.3
mansard_ahci_ofs,bench_host_hold_dwords,0
mansard_ahci_ofs,bench_tag_switch_cycles,2
mansard_ahci_ofs,cell_area_um2,1.38482e+06
mansard_ahci_ofs,core_area_um2,4.0688e+06
mansard_ahci_ofs,die_area_um2,4.35485e+06
mansard_ahci_ofs,excepted_endpoints,10060
mansard_ahci_ofs,exceptions,12
mansard_ahci_ofs,hold_slack_ns,0.074156
mansard_ahci_ofs,max_delays_ns,53.33
mansard_ahci_ofs,period_ns,6.666
mansard_ahci_ofs,power_mw,113.756
mansard_ahci_ofs,setup_slack_ns,0.040532
mansard_ahci_ofs,synth_cells,59144
mansard_ahci_ofs,timed_endpoints,58600
mansard_ahci_ofs,wire_length_um,4.82541e+06
mansard_ahci_sclo,bench_cycles,114335
mansard_ahci_sclo,bench_data_mbps,296.3
mansard_ahci_sclo,bench_host_hold_dwords,0
mansard_ahci_sclo,bench_tag_switch_cycles,2
mansard_ahci_sclo,cell_area_um2,1.38482e+06
mansard_ahci_sclo,core_area_um2,4.0688e+06
mansard_ahci_sclo,die_area_um2,4.35485e+06
mansard_ahci_sclo,excepted_endpoints,10060
mansard_ahci_sclo,exceptions,12
mansard_ahci_sclo,hold_slack_ns,0.074156
mansard_ahci_sclo,max_delays_ns,53.33
mansard_ahci_sclo,period_ns,6.666
mansard_ahci_sclo,power_mw,113.756
mansard_ahci_sclo,setup_slack_ns,0.040532
mansard_ahci_sclo,synth_cells,59010
mansard_ahci_sclo,timed_endpoints,58600
mansard_ahci_sclo,wire_length_um,4.82549e+06
mansard_ahci_tx,bench_cycles,114335
mansard_ahci_tx,bench_data_mbps,296.3
mansard_ahci_tx,bench_host_hold_dwords,0
mansard_ahci_tx,bench_tag_switch_cycles,2
mansard_ahci_tx,cell_area_um2,1.32695e+06
mansard_ahci_tx,core_area_um2,3.83966e+06
mansard_ahci_tx,die_area_um2,4.11949e+06
mansard_ahci_tx,excepted_endpoints,10090
mansard_ahci_tx,exceptions,12
mansard_ahci_tx,hold_slack_ns,0.066574
mansard_ahci_tx,max_delays_ns,53.33
mansard_ahci_tx,period_ns,6.666
mansard_ahci_tx,power_mw,51.7714
mansard_ahci_tx,setup_slack_ns,0.086209
mansard_ahci_tx,synth_cells,38760
mansard_ahci_tx,timed_endpoints,58360
mansard_ahci_tx,wire_length_um,4.53762e+06
