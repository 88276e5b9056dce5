# Timing session for the comparisons

# The settings come from the environment, so that one script runs in the
# router and in sta. TIMING_CORNERS names the corners that are read: one corner
# alone as sign-off reads it, or SS FF linked as the layout flow reads them.
# TIMING_TIMED names the corner that is timed, hold at FF and setup at SS.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "timing-setup: $name is not set" }
    return $default
}
set corners [setting TIMING_CORNERS]
set timed [setting TIMING_TIMED FF]
set spef [setting TIMING_SPEF]
set sdc [setting TIMING_SDC]
set platform [setting FLOW_HOME]/platforms/asap7

# Pairs of a kit library and the run-time copy that stands in for it
set swaps [expr {[info exists ::env(TIMING_SWAPS)] ? $::env(TIMING_SWAPS) : ""}]

proc corner_libraries {corner} {
    set libraries {}
    foreach flavor {LVT RVT SLVT} {
        foreach family [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                            OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
                            SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
            set library $::platform/lib/NLDM/asap7sc7p5t_$family
            foreach {kit copy} $::swaps {
                if {$library eq $kit} { set library $copy }
            }
            lappend libraries $library
        }
    }
    lappend libraries $::platform/lib/NLDM/fakeram_256x128.lib $::platform/lib/NLDM/fakeregfile_128x64.lib
}

# Pick the check
if {$timed eq "FF"} {
    set check hold
    set delay min
} elseif {$timed eq "SS"} {
    set check setup
    set delay max
} else {
    error "timing-setup: TIMING_TIMED must be FF or SS, not $timed"
}
if {$timed ni $corners} { error "timing-setup: $timed is timed but not read" }

# Read the libraries
set libraries {}
if {[llength $corners] == 1} {
    set libraries [corner_libraries $corners]
    foreach library $libraries { read_liberty $library }
    set scene {}
    set view "$corners alone"
} elseif {$corners eq "SS FF"} {
    define_corners slow fast
    foreach library [corner_libraries SS] { read_liberty -corner slow $library; lappend libraries $library }
    foreach library [corner_libraries FF] { read_liberty -corner fast $library; lappend libraries $library }
    set scene [list -corner [dict get {SS slow FF fast} $timed]]
    set view "SS and FF linked"
} else {
    error "timing-setup: TIMING_CORNERS must be one corner or SS FF, not $corners"
}
foreach {kit copy} $swaps {
    if {$copy ni $libraries} { error "timing-setup: $kit is not read, so $copy stands in for nothing" }
    puts "timing-setup: $copy stands in for $kit"
}
puts "timing-setup: [llength $libraries] libraries read ($view), $check at $timed"

# Read the design
if {[info exists ::env(TIMING_DB)] && $::env(TIMING_DB) ne ""} {
    read_db $::env(TIMING_DB)
} else {
    read_verilog [setting TIMING_NETLIST]
    link_design [setting TIMING_TOP silkworm_ice]
}
if {[llength $corners] == 1} {
    read_spef $spef
} else {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
set ::clock_tree_built 1
read_sdc $sdc
puts "timing-setup: design, parasitics and constraints read"

# Source the tool's own settings, if any
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
    source $::env(TIMING_SETTINGS)
    puts "timing-setup: settings of $::env(TIMING_SETTINGS) applied"
}
