source [file join [file dirname [info script]] check_common.tcl]
set views [setting VIEW_DIR]
set design [setting DESIGN]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set out_dir [setting CHECK_OUT]
set platform [setting PLATFORM_DIR]
set name ${design}_${mode}_$corner
file mkdir $out_dir

# VIEWS
# Every view of the hand-off must be there, and must begin as its format does.
proc head {path size} {
    set handle [open $path rb]
    set text [read $handle $size]
    close $handle
    return $text
}
foreach file [list $design.gds $design.lef $design.v ${design}_pg.v $design.spef $name.lib $name.sdc] {
    require_file $views/$file view
    if {[file size $views/$file] == 0} { error "view $views/$file is empty" }
}
binary scan [head $views/$design.gds 4] H8 record
if {$record ne "00060002"} { error "$design.gds does not begin with a GDSII header record" }
if {![regexp "^\\*SPEF.*\\n\\*DESIGN \"$design\"" [head $views/$design.spef 1024]]} {
    error "$design.spef is not a SPEF of $design"
}
foreach {file power} [list $design.v 0 ${design}_pg.v 1] {
    set text [head $views/$file 65536]
    if {![regexp "(^|\\n)module $design \\(" $text]} { error "$file does not declare module $design" }
    if {[regexp {\n\s*inout VDD;} $text] != $power || [regexp {\n\s*inout VSS;} $text] != $power} {
        error "$file [expr {$power ? "lacks" : "has"}] supply ports"
    }
}
puts "views: GDS, LEF, both netlists, SPEF, $name.lib and $name.sdc present"

# TECHNOLOGY AND CELLS
read_lef -tech [require_file $platform/lef/asap7_tech_1x_201209.lef "technology LEF"]
foreach vt [setting LIB_VTS] {
    read_lef -library [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "cell LEF"]
}

# BLOCK ABSTRACT
read_lef -library $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$design.lef gives no macro $design" }
if {![$master isBlock]} { error "$design.lef gives $design as [$master getType], not a block" }
set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set signals {}
set edges {}
set supplies {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $shapes] == 0} { error "$design.lef pin $pin has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes { dict incr supplies "$pin [lindex $shape 0]" }
        continue
    }
    dict set signals $pin [$mterm getIoType]
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edge [expr {$y1 == $height ? "north" : $y0 == 0 ? "south" : $x0 == 0 ? "west" : $x1 == $width ? "east" : "inside"}]
    dict incr edges "$edge $layer"
}
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}

puts [format "%s abstract: %.2f x %.2f um, %d signal pins" $design \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [dict size $signals]]
puts [format "  %-8s %-6s %s" edge layer pins]
foreach key [lsort [dict keys $edges]] {
    puts [format "  %-8s %-6s %d" {*}$key [dict get $edges $key]]
}
foreach key [lsort [dict keys $supplies]] {
    puts [format "  %-8s %-6s %d shapes" {*}$key [dict get $supplies $key]]
}
puts "  obstructions: [join [lmap layer [lsort -dictionary [dict keys $obstructions]] {
    format "%s %d" $layer [llength [dict get $obstructions $layer]]
}] {, }]"
if {[dict size $supplies] == 0} { error "$design.lef has no supply pins" }

# TIMING MODEL
# The model must hold exactly the abstract's signal pins.
read_liberty $views/$name.lib
set cell [get_lib_cells -quiet $name/$design]
if {[llength $cell] != 1} { error "$name.lib holds no cell $design" }
set matches [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} [read_file $views/$name.lib]]
set model_pins [lsort -unique [lmap {match pin} $matches {set pin}]]
set missing {}
foreach pin [dict keys $signals] {
    if {$pin ni $model_pins} { lappend missing $pin }
}
set extra {}
foreach pin $model_pins {
    if {![dict exists $signals $pin]} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra]} {
    error "pins of $design.lef and $name.lib differ: [llength $missing] only in the LEF ([lrange $missing 0 4]),\
        [llength $extra] only in the model ([lrange $extra 0 4])"
}
set matches [regexp -all -inline {\n\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} [read_file $views/$name.lib]]
set model_supplies [lsort [lmap {match pin} $matches {set pin}]]
set lef_supplies [lsort -unique [lmap key [dict keys $supplies] {lindex $key 0}]]
if {$model_supplies ne $lef_supplies} {
    error "supply pins of $design.lef ($lef_supplies) and $name.lib ($model_supplies) differ"
}
puts "$name.lib: cell $design with the abstract's [llength $model_pins] signal pins and supplies $model_supplies"

# TOP NETLIST
# A top level with the block's ports, wired straight to one instance.
set buses {}
foreach pin [lsort -dictionary [dict keys $signals]] {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $pin {}
    }
    dict set directions [regsub {\[\d+\]$} $pin {}] [string tolower [dict get $signals $pin]]
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
write_file $out_dir/top.v [join [list "module ${design}_top ([join [dict keys $buses] {, }]);" \
    {*}$declarations "  $design u_block (" [join $connections ",\n"] "  );" "endmodule"] \n]
read_verilog $out_dir/top.v
link_design ${design}_top
if {[llength [get_cells -quiet u_block]] != 1} { error "the top netlist holds no instance of $design" }

# CONSTRAINTS
sta::redirect_string_begin
set failed [catch {read_sdc $views/$name.sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error "reading $name.sdc failed: $message" }
if {[regexp -line {^.*(Warning|Error).*$} $text line]} { error "reading $name.sdc: $line" }

# PORT TO REGISTER PATH
# The setup check of one input inside the model, reached from the top port.
set port_name [setting CHECK_PORT]
set port [get_ports -quiet $port_name]
if {[llength $port] != 1} { error "the top has no port $port_name" }
proc port_check_slack {port port_name name} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} { error "no path from $port_name in $name" }
    set end [lindex $ends 0]
    set endpoint [get_full_name [[$end vertex] pin]]
    if {![$end is_check] || $endpoint ne "u_block/$port_name"} {
        error "the path from $port_name ends at $endpoint, not at a setup check of u_block/$port_name"
    }
    return [sta::time_sta_ui [$end slack]]
}
set plain_slack [port_check_slack $port $port_name $name]

# OCV DERATE
# The model carries none, so the parent derates the instance, as the
# integration notes ask. The derate must move the slack of the setup check
# inside the model, or it did not reach it. It need not lower it: on
# route-l's shift views at TT and FF the slack rose (5613.4 ps to 5613.9 ps),
# as it does where the model's setup constraint is negative and the late
# check derate makes it more so (not traced in the model).
set_timing_derate -early -cell_delay 0.95 [get_cells u_block]
set_timing_derate -late -cell_delay 1.05 [get_cells u_block]
set_timing_derate -early -cell_check 0.95 [get_cells u_block]
set_timing_derate -late -cell_check 1.05 [get_cells u_block]
set slack [port_check_slack $port $port_name $name]
if {!(abs($slack - $plain_slack) > 0.05)} {
    error [format "the OCV derate did not change the setup check of %s (%.1f ps before, %.1f ps after)" \
        $port_name $plain_slack $slack]
}

# A new report runs the search again and frees the path found above
report_checks -from $port -path_delay max -format full_clock -digits 1
puts [format "%s: %s to its setup check in the model, slack %.1f ps with the OCV derate (%.1f ps without)" \
    $name $port_name $slack $plain_slack]
