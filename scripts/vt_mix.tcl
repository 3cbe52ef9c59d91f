# Threshold voltage mix

set usage "usage: tclsh vt_mix.tcl NETLIST.v|LAYOUT.def \[LIMIT_PERCENT\]"
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr $usage
    exit 2
}
lassign $argv path limit
if {$limit eq ""} { set limit 25 }
if {![string is double -strict $limit]} {
    puts stderr $usage
    exit 2
}

# Read the file
if {[catch {open $path r} channel]} {
    puts stderr "vt_mix: FAIL, can't read $path"
    exit 1
}
set text [read $channel]
close $channel
puts "vt_mix: reading $path"

# Collect instance masters from a DEF
proc def_masters {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} {
        error "no COMPONENTS section"
    }
    set section [string range $text $start $end]
    if {![regexp {^\s*COMPONENTS\s+(\d+)\s*;} $section head declared]} {
        error "unparsed COMPONENTS line"
    }
    set body [string range $section [string length $head] end]
    set masters {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+\S+\s+(\S+)} $statement -> master]} {
            error "unparsed component: [string range $statement 0 80]"
        }
        lappend masters $master
    }
    if {[llength $masters] != $declared} {
        error "COMPONENTS declares $declared, found [llength $masters]"
    }
    return $masters
}

# Collect instance masters from a flat Verilog netlist
# Escaped names, comments and attributes are removed first, since they may hold any character.
proc verilog_masters {text} {
    regsub -all {\\\S+} $text { name } text
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all {\mendmodule\M} $text { ; } text
    set modules [regexp -all -inline {\mmodule\s+\w+} $text]
    if {[llength $modules] != 1} {
        error "expected one flat module, found [llength $modules]"
    }
    set masters {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set word [lindex [regexp -inline {^\S+} $statement] 0]
        if {$word in {module input output inout wire reg assign supply0 supply1 tri parameter localparam}} continue
        if {[string match `* $statement]} continue
        if {![regexp {^([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?[A-Za-z_][\w$]*\s*\(} $statement -> master]} {
            error "unparsed statement: [string range $statement 0 80]"
        }
        lappend masters $master
    }
    return $masters
}

# Collect the masters
if {[catch {
    if {[string match *.def $path]} {
        set masters [def_masters $text]
    } else {
        set masters [verilog_masters $text]
    }
} message]} {
    puts stderr "vt_mix: FAIL, $message"
    exit 1
}

# Sort the instances by threshold voltage
# Tap, fill and decap cells carry no logic and are left out of the share.
array set count {LVT 0 SLVT 0 RVT 0 SRAM 0 physical 0 macro 0}
foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr count(physical)
    } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavor]} {
        incr count([dict get {L LVT SL SLVT R RVT SRAM SRAM} $flavor])
    } elseif {[string match fake* $master]} {
        incr count(macro)
    } else {
        puts stderr "vt_mix: FAIL, $master is neither a kit cell nor a kit memory"
        exit 1
    }
}
set cells [expr {$count(LVT) + $count(SLVT) + $count(RVT) + $count(SRAM)}]
if {$cells == 0} {
    puts stderr "vt_mix: FAIL, no standard cells in $path"
    exit 1
}

# Print the mix
foreach flavor {LVT SLVT RVT SRAM} {
    puts [format "  %-6s %8d  %5.1f%%" $flavor $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
puts [format "  %-6s %8d" cells $cells]
puts "  left out: $count(macro) macros, $count(physical) tap, fill and decap cells"
set share [expr {100.0 * $count(SLVT) / $cells}]
if {$share > $limit} {
    puts [format "vt_mix: FAIL, SLVT share %.2f%% is above %g%%" $share $limit]
    exit 1
}
puts [format "vt_mix: PASS, SLVT share %.2f%% is at most %g%%" $share $limit]
