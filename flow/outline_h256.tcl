# Outline of the 256-bin derivative, sized from its channels rather than from an overall utilization

# The base revision's channels: its west strip, and its streets as measured from the middle row to the
# lowest macro above and to the south row below. With the middle row's four windows and their 60 um gaps
# these give a die of 2397.40 x 1584.88 um, 1.513:1.
set channel_west_strip 218.2
set channel_street1 195.9
set channel_street2 147.6
