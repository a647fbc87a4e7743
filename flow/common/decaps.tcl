# Decaps before detailed routing
# Placed after routing, decap cells break IHP's M1.b against routed Metal1; placed first, they are obstructions that
# the router keeps clear of. Each gap takes decaps, and fill cells in what is left narrower than a decap.
filler_placement -prefix DECAP_ $::env(HSD_DECAP_CELLS)
global_connect
