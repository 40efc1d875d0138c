# EXTRACTION
# The technology LEF gives the cuts no resistance, so the extractor would
# count every via as a short. Each cut layer first gets the resistance that
# the platform's RC settings give it (in kilohms there, in ohms here).
proc set_cut_resistances {} {
    set handle [open $::platform/setRC.tcl]
    set text [read $handle]
    close $handle
    set count 0
    foreach {- layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "setRC.tcl names the cut layer $layer, which the technology lacks" }
        $tech_layer setResistance [expr {$value * 1000.0}]
        incr count
    }
    if {$count == 0} { error "no cut resistance found in $::platform/setRC.tcl" }
}

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
proc extract_spef {path} {
    set_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $path
}
