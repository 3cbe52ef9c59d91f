# Threshold voltage mix on good and bad inputs

set script [file join [file dirname [file normalize [info script]]] vt_mix.tcl]
set folder [file join [pwd] build synth vt_mix_test]
file mkdir $folder

# Write a small netlist with so many LVT and SLVT inverters
proc netlist {lvt slvt {extra ""}} {
    set text "module gambrel_jf (a, y);\n  input a;\n  output y;\n"
    for {set i 0} {$i < $lvt} {incr i} { append text "  INVx1_ASAP7_75t_L \\l$i\$x  (.A(a), .Y(y));\n" }
    for {set i 0} {$i < $slvt} {incr i} { append text "  INVx1_ASAP7_75t_SL s$i (.A(a), .Y(y));\n" }
    append text "  fakeregfile_128x64 \\u_raw.macro  ();\n$extra"
    return "$text  TAPCELL_ASAP7_75t_R tap ();\nendmodule\n"
}

# Write a small DEF with a declared component count
proc def {declared masters} {
    set text "VERSION 5.8 ;\nDESIGN gambrel_jf ;\nCOMPONENTS $declared ;\n"
    set i 0
    foreach master $masters { append text "    - c[incr i] $master + PLACED ( 0 0 ) N ;\n" }
    return "$text\nEND COMPONENTS\nEND DESIGN\n"
}

# List each case with its input and the exit it must give
set cases [list \
    under.v [netlist 4 1] 0 \
    at_limit.v [netlist 3 1] 0 \
    over.v [netlist 2 2] 1 \
    foreign_cell.v [netlist 3 1 "  sky_inv u1 (.A(a), .Y(y));\n"] 1 \
    unparsed.v [netlist 3 1 "  always @(posedge a) y <= a;\n"] 1 \
    hierarchical.v "[netlist 3 1]module other ();\nendmodule\n" 1 \
    under.def [def 4 {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL}] 0 \
    over.def [def 2 {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_SL}] 1 \
    short.def [def 5 {INVx1_ASAP7_75t_L}] 1 \
    empty.def [def 1 {FILLERxp5_ASAP7_75t_R}] 1 \
]

# Run each case
set failed 0
foreach {name text expected} $cases {
    set path [file join $folder $name]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    set code [catch {exec tclsh $script $path 2>@1} output]
    set status [expr {$code ? [lindex $::errorCode 2] : 0}]
    if {$status eq $expected} {
        puts "vt_mix test: $name gave exit $status as expected"
    } else {
        puts "vt_mix test: $name gave exit $status, expected $expected\n$output"
        incr failed
    }
}
if {$failed} {
    puts "vt_mix test: FAIL, $failed cases"
    exit 1
}
puts "vt_mix test: PASS"
