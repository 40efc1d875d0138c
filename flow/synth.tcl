yosys -import

set top $::env(DESIGN)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(FLOW_DIR)
set corner $::env(SYNTH_CORNER)

proc corner_libs {lib_dir corner vts families} {
    set found {}
    foreach vt $vts {
        foreach family $families {
            lappend found {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib]
        }
    }
    return $found
}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# CELLS AND MACROS AS BLACK BOXES
set logic_libs [corner_libs $lib_dir $corner $::env(SYNTH_LOGIC_VTS) {SIMPLE AO OA INVBUF}]
set flop_lib [corner_libs $lib_dir $corner $::env(SYNTH_FLOP_VT) SEQ]
set cell_libs [corner_libs $lib_dir $corner {R L SL} {SIMPLE AO OA INVBUF SEQ}]
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
    read_liberty -lib $lib_dir/${macro}_nopower.lib
}

# RTL
# read_slang elaborates the design itself, so FAST_ENTRIES is set here by -G
# and not by a later chparam.
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top \
    -G FAST_ENTRIES=$::env(FAST_ENTRIES)]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Each module is mapped to generic gates on its own first, so that register
# cells can take the names of their own module's registers.
synth -top $top -noabc
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Keep all four group test enables, although the RTL may assign every gate
# to one group. The placement stage reassigns the gates by location.
setattr -set keep 1 ldq_clocks*/w:group_te

# The clock muxes are mapped on their own, so ABC never merges a clock root
# into the logic around it.
setattr -mod -set keep_hierarchy 1 ldq_clock_mux*
flatten
opt -fast -purge

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$::env(SYNTH_FLOP_VT)"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
# The script is ABC's delay script without its buffering and sizing steps.
# Placement repairs drive strength and fanout with real wire loads, and ABC's
# buffer trees would only be removed there again.
set script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;stime,-p"
abc -D $::env(SYNTH_PERIOD_PS) -script $script {*}$abc_libs {*}$dont_use -constr $constraints

# The clock mux modules are flattened only now that they are mapped
setattr -mod -unset keep_hierarchy ldq_clock_mux*
flatten
setundef -zero
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH BUFFERS
set vt $::env(SYNTH_FLOP_VT)
hilomap -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# REPORTS
set stat_libs {}
foreach lib $cell_libs {
    lappend stat_libs -liberty $lib
}
foreach macro $::env(MACROS) {
    lappend stat_libs -liberty $lib_dir/${macro}_nopower.lib
}
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
