# layout flow only, read after the functional constraints, from the clock tree on

# The tiles' own shares of the paths between two tiles: the top's. The tile's own constraints give the
# driving tile 25% of the period up to its bus_out pins and the receiving tile 30% from its bus_in pins, so
# the top's wires and repeaters between them get the other 45%; of the advance flags, the top gets 35%
# between adv_ready_out and adv_ready_in (specification, "Port budgets"). Timed only through the tiles'
# models, a crossing could take more where the receiving tile's own path had room, and the flat top then
# missed the receiving tile's budget (make check-lane-bus) or the advance loop. Here each crossing is held
# to its share from pin to pin: its paths start at the driving tile's pins, and the receiving model's setup
# and hold checks on those inputs are left out, so that each crossing ends at the pin. Sign-off, the views
# and the flow's closing check read only the functional constraints, with the model's checks.
set period 941.176
set tile_cell [get_lib_cells -of_objects [get_cells u_tile_0]]
foreach pin [get_pins {u_tile_0/bus_in_data[*] u_tile_0/bus_in_flags[*] u_tile_0/adv_ready_in[*]}] {
  set_disable_timing -from clk -to [get_property $pin name] $tile_cell
}

# lane bus, 45%
set_max_delay [expr {0.45 * $period}] \
  -from [get_pins {u_tile_*/bus_out_data[*] u_tile_*/bus_out_flags[*]}] \
  -to [get_pins {u_tile_*/bus_in_data[*] u_tile_*/bus_in_flags[*]}]

# advance flags, 35%
set_max_delay [expr {0.35 * $period}] \
  -from [get_pins {u_tile_*/adv_ready_out[*]}] \
  -to [get_pins {u_tile_*/adv_ready_in[*]}]
