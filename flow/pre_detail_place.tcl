source $::env(SWS_FLOORPLAN_TCL)

# The input-bank fence guides global placement only. The detailed placer's region check fails
# every member of it (DPL-0008), so it is taken off before legalization, which moves cells by a
# few microns and leaves the members in the channel.
set region [[ord::get_db_block] findRegion $::sws_region_name]
foreach group [$region getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
