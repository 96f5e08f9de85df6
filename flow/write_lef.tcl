# Abstract LEF of a routed level

read_db $::env(LAYOUT_DATABASE)

# Block every layer in use over the die, as the tile's own LEF does, so that the chip routes to the pins alone
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
