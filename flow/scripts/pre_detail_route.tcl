# Filler cells before detailed routing
# The router then sees every row filled and keeps its Metal1 clear of the
# fillers' rails, which a fill placed after routing can break.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
