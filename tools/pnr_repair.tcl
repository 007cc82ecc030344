# Layout tool's own repair on a routed design, behind a plain procedure for the speed grade's ECO stage

# Setup and hold repair on extracted parasitics in small steps, each routed and extracted again; a step
# that loses is taken back. The extraction reads the slow corner's rules.
proc repair_on_routed_design {setup_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0.0 -extract_args [list -ext_model_file $rules]
}
