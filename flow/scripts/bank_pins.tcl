# BANK PINS
# Every bank pin sits on the east edge, the side of the interface strip,
# which faces the centre column once the top has placed the bank.

# The clock pin is on M6, a trunk layer, and the root buffer sits beneath
# it, so that the wire between them stays off M2 to M4.
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name core_clk -layer M6 -location [list [ord::dbu_to_microns [$die xMax]] 8.4] \
  -pin_size {0.4 0.032} -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude left:* \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
