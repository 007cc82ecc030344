# Layout tool's own commands behind plain procedures, for the flow's stages that need them

# Detailed route of the nets without fixed wires. Antennas are cured by metal bridges alone, so that the
# route adds no cell.
proc route_without_cells {report bottom_layer top_layer end_iteration} {
  detailed_route -output_drc $report -droute_end_iter $end_iteration -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -bridge_antennas -verbose 1
}

# Opens, dead ends and rings of the wires, by metal alone
proc wiring_faults {} {
  check_wiring -verbose
}
