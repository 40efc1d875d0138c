source [file join [file dirname [info script]] common.tcl]

# PROBE: BUFFER REMOVAL UNDER THE INCREMENTAL GLOBAL ROUTER
# Not a flow stage. Reads a routed database (PROBE_IN) in func mode, starts
# the incremental global router as the ECO sessions do, and removes the
# placement buffers (place*) one by one with remove_buffers, counting the
# removals that stop with an error (GRT-0703 on route-m's route.odb).
#   PROBE_ROUTES = stored   routes from the guides that the database holds
#                  none     guides cleared first
#                  fresh    a full global route in the session first
#   PROBE_COUNT  = how many buffers to try
# Run with the flow's exported settings, e.g. from a make rule that runs
# $(OPENROAD) -exit flow/probe_buffer_removal.tcl with FLOW_DIR set.
set step probe_buffer_removal
open_mode_session func $::env(PROBE_IN)
set with_guides 0
set nets 0
foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[llength [$net getGuides]] > 0} { incr with_guides }
}
puts "PROBE nets $nets with guides $with_guides"
switch $::env(PROBE_ROUTES) {
    stored {}
    none {
        foreach net [$::block getNets] { $net clearGuides }
    }
    fresh {
        foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
    }
    default { error "PROBE_ROUTES is stored, none or fresh" }
}
estimate_parasitics -placement
global_route -start_incremental
puts "PROBE routes $::env(PROBE_ROUTES) have_routes [grt::have_routes]"
set tried 0
set failed 0
foreach inst [$::block getInsts] {
    if {$tried >= $::env(PROBE_COUNT)} break
    if {![string match "place*" [$inst getName]]} continue
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    incr tried
    set name [$inst getName]
    set where [lmap value [$inst getLocation] {um $value}]
    if {[catch {remove_buffers $name} message]} {
        incr failed
        puts "PROBE failed $name at $where: $message"
    }
}
puts "PROBE tried $tried failed $failed"
