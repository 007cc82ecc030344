# Layout tool's price of period in cell area, for the speed grade's repair on the routed design

# Percent of cell area that the repair may spend for 1 % of the period. The repair's default stops where a
# step costs more area than that, which left the speed grade at +0.141 ns of setup with 84% of the cells'
# area still free in the core.
proc price_period_in_area {percent} {
  set_opt_config -area_per_period $percent
}
