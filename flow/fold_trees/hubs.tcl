# Tree "hubs" of the folded speed grade: the gate copies and trunk of flow/settings_fold.tcl, but a shallow
# trunk. The chained trunk put up to 14 trunk buffers ahead of street 1's sinks. Here the clock pin's buffer
# feeds the south pocket and a hub in street 2, which feeds street 2's points, the west strip and a hub in
# street 1 through the gap between the window RAMs of channels 1 and 2 (x 1252 to 1304 um), so no sink has
# more than four trunk buffers ahead of it. A skew limit as in fold_trees/builder.tcl. Read in place of
# flow/settings_fold.tcl.

source [file join [file dirname [file dirname [info script]]] settings_fold.tcl]
lappend cts_options -max_skew 0.50

# Each point: name, x and y in um, channel, the point that feeds it
set trunk_points {
  root       974   40  south    {}
  south_1    640  215  south    root
  south_2    300  215  south    root
  street2    1278 500  street2  root
  street2_w2 300  500  street2  street2
  street2_w1 740  500  street2  street2
  street2_e1 1820 500  street2  street2
  street2_e2 2250 500  street2  street2
  strip_1    120  650  middle   street2
  strip_2    120  900  middle   street2
  street1    1278 1070 street1  street2
  street1_w2 300  1070 street1  street1
  street1_w1 740  1070 street1  street1
  street1_e1 1820 1070 street1  street1
  street1_e2 2250 1070 street1  street1
  north      250  1380 north    street1
  template   1450 1575 template street1
}
