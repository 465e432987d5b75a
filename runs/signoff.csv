name,figure,value
challis_tsvad,bench_frame_cycles,1462
challis_tsvad,bench_frame_latency,1517
challis_tsvad,cell_area_um2,14847.6
challis_tsvad,core_area_um2,52051.1
challis_tsvad,die_area_um2,53062.2
challis_tsvad,excepted_endpoints,0
challis_tsvad,exceptions,1
challis_tsvad,hold_slack_ns,0.010043
challis_tsvad,period_ns,0.909
challis_tsvad,power_mw,74.0668
challis_tsvad,setup_slack_ns,0.023799
challis_tsvad,synth_cells,83111
challis_tsvad,timed_endpoints,88473
challis_tsvad,wire_length_um,980352
challis_tsvad_eco,bench_frame_cycles,1462
challis_tsvad_eco,bench_frame_latency,1517
challis_tsvad_eco,cell_area_um2,14840
challis_tsvad_eco,core_area_um2,52051.1
challis_tsvad_eco,die_area_um2,53062.2
challis_tsvad_eco,excepted_endpoints,0
challis_tsvad_eco,exceptions,1
challis_tsvad_eco,hold_slack_ns,0.010622
challis_tsvad_eco,period_ns,0.909
challis_tsvad_eco,power_mw,74.013
challis_tsvad_eco,setup_slack_ns,0.021069
challis_tsvad_eco,synth_cells,82860
challis_tsvad_eco,timed_endpoints,88394
challis_tsvad_eco,wire_length_um,998602
