# CONTROLLER REGION
# Only registers and kept cells are named, so the gates between them stay
# free. The detailed placer keeps every other cell out of a region, so the
# crossbar's units get none: tiling the strip with them left the gates no
# room (DPL-0036).
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $controller_cells {
        if {[string match $pattern $name]} {
            lappend members $inst
            break
        }
    }
}
if {[llength $members] == 0} {
    error "no controller cell matches $controller_cells"
}
set region [odb::dbRegion_create $block controllers]
lassign $controller_box x1 y1 x2 y2
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region controllers]
foreach inst $members {
    $group addInst $inst
}
puts "region controllers: [llength $members] instances in {$controller_box}"
