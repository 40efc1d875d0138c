set db_path $::env(CHECK_DB)
set limit $::env(SLVT_MAX_PCT)
set out_dir $::env(CHECKS_DIR)/check_slvt
if {![file exists $db_path]} {
    error "database $db_path not found"
}
if {![string is double -strict $limit] || $limit <= 0} {
    error "SLVT_MAX_PCT is not a positive number: '$limit'"
}
file mkdir $out_dir

read_db $db_path
set block [ord::get_db_block]

# CELL COUNT
# Macros, taps, fill and decap are left out. Every remaining cell must be
# placed, so that a database before placement cannot pass by accident.
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 other 0 unplaced 0 skipped 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts skipped
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        dict incr counts unplaced
        continue
    }
    dict incr counts cells
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr counts slvt }
        {_ASAP7_75t_L$}  { dict incr counts lvt }
        {_ASAP7_75t_R$}  { dict incr counts rvt }
        default          { dict incr counts other }
    }
}

set cells [dict get $counts cells]
set faults {}
if {$cells == 0} {
    lappend faults "no placed standard cells in $db_path"
    set share 0.0
} else {
    set share [expr {100.0 * [dict get $counts slvt] / $cells}]
}
if {[dict get $counts unplaced] > 0} {
    lappend faults "[dict get $counts unplaced] standard cells are not placed"
}
if {[dict get $counts other] > 0} {
    lappend faults "[dict get $counts other] cells have no Vt suffix that this check knows"
}
if {$cells > 0 && $share >= $limit} {
    lappend faults [format "SLVT share %.3f%% is at or above the limit of %s%%" $share $limit]
}

# REPORT
set lines {}
lappend lines "database: [file normalize $db_path]"
lappend lines [format "%-28s %8s %9s" "" cells share]
foreach {key label} {cells "placed standard cells" slvt "SLVT (_SL)" lvt "LVT (_L)" rvt "RVT (_R)"} {
    set count [dict get $counts $key]
    lappend lines [format "%-28s %8d %8.3f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
lappend lines [format "%-28s %8d" "macros, taps, fill, decap" [dict get $counts skipped]]
lappend lines "limit: SLVT below $limit% of placed standard cells"
if {[llength $faults] == 0} {
    lappend lines [format "CHECK_SLVT PASS: %.3f%% SLVT" $share]
} else {
    foreach fault $faults { lappend lines "FAIL: $fault" }
    lappend lines "CHECK_SLVT FAIL"
}
set report [join $lines \n]
puts $report
set handle [open $out_dir/check_slvt.txt w]
puts $handle $report
close $handle
exit [expr {[llength $faults] > 0}]
