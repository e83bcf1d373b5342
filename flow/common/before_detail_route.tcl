# FILL
# Filler and decap cells go in before detailed routing, so the router sees them and no wire is left too close.
filler_placement $::env(FILL_CELLS)
check_placement
