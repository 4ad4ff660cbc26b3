# Staging regions released once the cells are spread
# Repair and legalization add cells that belong to no region, and would push
# them out of the regions onto the few rows left beside them.
set released 0
foreach region [[ord::get_db_block] getRegions] {
    if {[string match staging* [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr released
    }
}
utl::info FLW 531 "$released staging regions released"
