# OpenSTA has no global set_thread_count; the alias lets the flow's setup,
# and with it the kit's Liberty list, load here
interp alias {} set_thread_count {} sta::set_thread_count
source $::env(FLOW_SCRIPTS)/setup.tcl
set mode $::env(VIEWS_MODE)
set failures 0

proc record {text} { puts "check_views: timing $::mode $text" }
proc fail {text} {
    incr ::failures
    record "FAIL $text"
}

# Runs a command and returns its report, which is printed as well
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$status} { error $result }
    return $output
}

foreach name {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
    if {![file exists $::env($name)]} { error "$::env($name) is missing" }
}

# KIT LIBERTY
define_corners ss ff
foreach corner {SS FF} {
    foreach file [liberty_files $corner] { read_liberty -corner [string tolower $corner] $file }
}

# NETLIST
read_verilog $::env(VIEWS_NETLIST)
set output [captured { set linked [link_design -no_black_boxes $top] }]
set unlinked [regexp -all -line {^Warning.* not found for instance} $output]
if {!$linked} {
    fail "$::env(VIEWS_NETLIST) does not link, $unlinked instances of unknown cells"
    exit 1
}
set instances [llength [get_cells *]]
set macros [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
record "read $::env(VIEWS_NETLIST): $instances instances linked to the kit Liberty ($macros SRAMs), $unlinked unlinked"
if {$unlinked} { fail "$unlinked instances of unknown cells" }

# PARASITICS
# A driver without a net or without a load has nothing to annotate
foreach corner {ss ff} {
    set output [captured { read_spef -corner $corner $::env(VIEWS_SPEF) }]
    set warnings [regexp -all -line {^Warning} $output]
    if {$warnings} { fail "$warnings warnings reading $::env(VIEWS_SPEF) at $corner" }
}
set report [captured { report_parasitic_annotation -report_unannotated }]
set section ""
set counts {}
set missing {}
set idle {}
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
        continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        fail "unparsed annotation line: $line"
        continue
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
        continue
    }
    set ends 0
    if {$net ni {"" NULL}} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$ends > 1} { lappend missing $name } else { lappend idle $name }
}
foreach section {unannotated "partially unannotated"} {
    if {![dict exists $counts $section]} { fail "no count of $section drivers in the annotation report" }
}
set nets [llength [get_nets *]]
record "read $::env(VIEWS_SPEF) at ss and ff: $nets nets, [llength $missing] loaded nets without parasitics, [llength $idle] drivers without a load and without parasitics ([join [lrange $idle 0 2] {, }][expr {[llength $idle] > 3 ? ", ..." : ""}])"
if {[llength $missing] > $::env(VIEWS_UNANNOTATED_MAX)} {
    fail "[llength $missing] loaded nets without parasitics, more than $::env(VIEWS_UNANNOTATED_MAX): [join [lrange $missing 0 9] {, }]"
}

# CONSTRAINTS
set output [captured { read_sdc $::env(VIEWS_SDC) }]
set warnings [regexp -all -line {^Warning} $output]
record "read $::env(VIEWS_SDC): [llength [all_clocks]] clocks, $warnings warnings"
if {$warnings} { fail "$warnings warnings reading $::env(VIEWS_SDC)" }
if {![llength [all_clocks]]} { fail "$::env(VIEWS_SDC) defines no clock" }

# GRADE
# A functional view is written for one grade and must carry its period
if {[info exists ::env(VIEWS_PERIOD_PS)] && $::env(VIEWS_PERIOD_PS) ne ""} {
    set clock [get_clocks -quiet clk_pix]
    if {$clock eq ""} {
        fail "$::env(VIEWS_SDC) defines no clk_pix"
    } else {
        set period [format %.1f [get_property $clock period]]
        record "clk_pix period $period ps, the grade sets $::env(VIEWS_PERIOD_PS) ps"
        if {abs($period - $::env(VIEWS_PERIOD_PS)) > 0.05} {
            fail "clk_pix has a period of $period ps, and the grade sets $::env(VIEWS_PERIOD_PS) ps"
        }
    }
}

# CLOCKED REGISTERS
# A register counts as clocked when the edge it samples on reaches its
# clock pin. A clock gate whose test enable is held at 1 passes only the
# falling edge in OpenSTA, and all_registers still counts the registers
# behind it, so the arrival of the edge is what is checked.
set registers [all_registers -edge_triggered -clock_pins]
set falling [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]]
set macros [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set unclocked {}
set spares 0
foreach pin [concat $registers $macros] {
    if {[regexp {^spare_[0-9]+_} [get_full_name $pin]] && [string match spare_tie_* [get_full_name [get_nets -of_objects $pin]]]} {
        incr spares
        continue
    }
    set edge [expr {$pin in $falling ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e12} { lappend unclocked [get_full_name $pin] }
}
record "[expr {[llength $registers] - $spares}] registers and [llength $macros] SRAMs ($spares spare flops apart, whose clock is tied), [llength $unclocked] unclocked[expr {[llength $unclocked] ? " ([join [lrange $unclocked 0 2] {, }][expr {[llength $unclocked] > 3 ? ", ..." : ""}])" : ""}]"
if {![llength $registers]} { fail "no register found" }
if {[llength $unclocked]} { fail "[llength $unclocked] registers unclocked" }

# UNCONSTRAINED ENDPOINTS
set report [captured { check_setup -verbose -unconstrained_endpoints }]
set endpoints {}
set count 0
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        fail "unparsed check_setup line: $line"
        continue
    }
    lappend endpoints $name
}
if {$count != [llength $endpoints]} { fail "check_setup counts $count unconstrained endpoints and lists [llength $endpoints]" }
record "[llength $endpoints] unconstrained endpoints[expr {[llength $endpoints] ? " ([join [lrange $endpoints 0 2] {, }][expr {[llength $endpoints] > 3 ? ", ..." : ""}])" : ""}]"
if {[llength $endpoints] > $::env(VIEWS_UNCONSTRAINED_MAX)} {
    fail "[llength $endpoints] unconstrained endpoints, more than $::env(VIEWS_UNCONSTRAINED_MAX)"
}

# TIMING
# A slack beyond a second means that no path was timed
foreach scene [sta::scenes] {
    set figures {}
    foreach delay {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
        if {![string is double -strict $slack] || abs($slack) > 1e12} {
            fail "no $delay path timed at $scene"
            continue
        }
        lappend figures [format "%s WNS %.1f ps, TNS %.0f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $slack $total]
    }
    record "$scene: [join $figures {, }]"
}

record "not checked: a SPEF of its own for each corner, since the platform has one extraction model"
if {$failures} { exit 1 }
record "PASS"
