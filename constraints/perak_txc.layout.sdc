# layout flow only, read after the functional constraints

# tile clock-to-output margin
# The tile's timing model gives 254 ps from clk to adv_ready_out[0] at the top's light loads, where the
# flat design with the tile's own netlist and parasitics gives 328 ps, so the layout times every arc of the
# model 30% late in place of the functional 5%.
set_timing_derate -late -cell_delay 1.30 [get_lib_cells */txc_tile]
