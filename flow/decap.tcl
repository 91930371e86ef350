# decoupling cells in the gaps, ahead of detailed routing, so that the router's pin access sees their Metal1
# plain fill takes the gaps narrower than four sites
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
