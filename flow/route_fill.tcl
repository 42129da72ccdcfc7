# filler cells ahead of detailed routing
# Plain fill only: the decap cells break Metal1 spacing in the kit's rules.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
