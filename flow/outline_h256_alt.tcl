# The smaller outline of the 256-bin derivative that was judged against the one taken

# Street 1, measured under the template RAM, is sized for the cells that it held in the base's channel
# widths at 50% placed, so the rest moves into the north-west pocket, which the smaller histograms left
# about 900 um wide and a sixth full. The die is 2397.40 x 1557.68 um, 1.539:1.
set channel_west_strip 218.2
set channel_street1 162.0
set channel_street2 147.6
