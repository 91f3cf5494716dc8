# BANK PINS
# Every bank pin sits on the east edge, the side of the interface strip,
# which faces the centre column once the top has placed the bank.
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude left:* \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
