# Layer resistance for the final report

# Give M8 and M9 the resistance of the extraction rules
# The technology LEF has none for them, and the drop analysis of the final report stops on a layer without one.
set_layer_rc -layer M8 -resistance 0.00844656
set_layer_rc -layer M9 -resistance 0.00889465

# Drop the ingress placement region
# It only steers placement, and the placement check of sign-off stops on a region in a finished layout.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
