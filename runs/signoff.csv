name,figure,value
perak_txc,bench_blocks_per_cycle,2.9412
perak_txc,bench_cycles,3310
perak_txc,cell_area_um2,6612.34
perak_txc,core_area_um2,120526
perak_txc,die_area_um2,122145
perak_txc,excepted_endpoints,0
perak_txc,exceptions,4
perak_txc,hold_slack_ns,0.005426
perak_txc,period_ns,0.941176
perak_txc,placed_cells_recorded,48805
perak_txc,power_mw,422.456
perak_txc,setup_slack_ns,0.012582
perak_txc,synth_cells,19018
perak_txc,timed_endpoints,55494
perak_txc,wire_length_um,1.79439e+06
perak_txc-eco,bench_blocks_per_cycle,2.9412
perak_txc-eco,bench_cycles,3310
perak_txc-eco,cell_area_um2,6612.34
perak_txc-eco,core_area_um2,120526
perak_txc-eco,die_area_um2,122145
perak_txc-eco,eco_cells_changed,0
perak_txc-eco,excepted_endpoints,0
perak_txc-eco,exceptions,4
perak_txc-eco,hold_slack_ns,0.005425
perak_txc-eco,period_ns,0.941176
perak_txc-eco,placed_cells_recorded,48805
perak_txc-eco,power_mw,423.085
perak_txc-eco,setup_slack_ns,0.012582
perak_txc-eco,synth_cells,18949
perak_txc-eco,timed_endpoints,55494
perak_txc-eco,wire_length_um,1.79456e+06
txc_tile,bench_cycles,2417
txc_tile,cell_area_um2,2883.91
txc_tile,core_area_um2,7220.95
txc_tile,die_area_um2,7610.41
txc_tile,excepted_endpoints,0
txc_tile,exceptions,4
txc_tile,hold_slack_ns,0.008199
txc_tile,period_ns,0.941176
txc_tile,placed_cells_recorded,20656
txc_tile,power_mw,47.7391
txc_tile,setup_slack_ns,0.017825
txc_tile,synth_cells,15219
txc_tile,timed_endpoints,14022
txc_tile,wire_length_um,134798
txc_tile-eco,bench_cycles,3258
txc_tile-eco,cell_area_um2,2883.91
txc_tile-eco,core_area_um2,7220.95
txc_tile-eco,die_area_um2,7610.41
txc_tile-eco,eco_cells_changed,0
txc_tile-eco,excepted_endpoints,0
txc_tile-eco,exceptions,4
txc_tile-eco,hold_slack_ns,0.008194
txc_tile-eco,period_ns,0.941176
txc_tile-eco,placed_cells_recorded,20656
txc_tile-eco,power_mw,47.8177
txc_tile-eco,setup_slack_ns,0.017881
txc_tile-eco,synth_cells,15400
txc_tile-eco,timed_endpoints,14022
txc_tile-eco,wire_length_um,135211
