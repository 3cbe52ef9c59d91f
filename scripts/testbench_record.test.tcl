# Testbench run record on spoiled copies

set script [file join [file dirname [file normalize [info script]]] testbench_record.tcl]
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh testbench_record.test.tcl SIGNOFF_FOLDER WORK_FOLDER RUNS"
    exit 2
}
lassign $argv source work runs
set runs [string map {+test= ""} $runs]

# Copy the report and the run logs of the folder
proc copy_folder {source target} {
    file delete -force $target
    file mkdir $target
    set files [list report.json coverage/uncovered.txt mutants/mutants.csv]
    foreach pattern {bench/run.*.log gatesim/synth/run.*.log gatesim/final/run.*.log} {
        foreach path [glob -nocomplain -directory $source $pattern] {
            lappend files [string range $path [string length $source/] end]
        }
    }
    foreach file $files {
        if {![file exists [file join $source $file]]} {
            puts "testbench_record test: FAIL, no $file in $source"
            exit 1
        }
        file mkdir [file dirname [file join $target $file]]
        file copy [file join $source $file] [file join $target $file]
    }
}

# Replace one exact text of a copied file
proc spoil {path old new} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[string first $old $text] < 0} {
        puts "testbench_record test: FAIL, $path does not hold \"$old\" to spoil"
        exit 1
    }
    set channel [open $path w]
    puts -nonewline $channel [string map [list $old $new] $text]
    close $channel
}

set source [file normalize $source]
set whole [file join $work whole]
copy_folder $source $whole

# List each copy with how it is spoiled, what that does and the exit it must give
set cases {
    whole {} "nothing changed" 0
    missing_log {file delete $copy/gatesim/final/run.test=spacing.ones.log}
        "final netlist log of spacing from all ones removed" 1
    missing_figure {spoil $copy/bench/run.test=workload.log "FIGURE latency_cycles" "latency_cycles"}
        "FIGURE latency_cycles line of the RTL workload run broken" 1
    unparsed_summary {spoil $copy/gatesim/synth/run.test=settings.seed2.log "events compared" "events checked"}
        "SUMMARY line of a synthesized netlist settings run reworded" 1
    missing_run {spoil $copy/report.json "\"run/test=registers\"" "\"other/test=registers\""}
        "registers run taken out of the report's bench check" 1
    missing_coverage_item {spoil $copy/report.json "\"name\": \"branches\"" "\"name\": \"branch\""}
        "branches item taken out of the report's coverage check" 1
    extra_start {file copy $copy/gatesim/synth/run.test=seam.seed1.log $copy/gatesim/synth/run.test=seam.seed4.log}
        "synthesized netlist log of seam from a fifth start added" 1
}

# Run the script on each copy
set failed 0
foreach {name spoiling description expected} $cases {
    set copy [file join $work $name]
    if {$name ne "whole"} {
        file delete -force $copy
        file copy $whole $copy
        eval $spoiling
    }
    set code [catch {exec tclsh $script -name check -layout check -commit check -date check -runs $runs $copy \
        > [file join $work $name.rst] 2> [file join $work $name.log]}]
    set status [expr {$code ? [lindex $::errorCode 2] : 0}]
    set channel [open [file join $work $name.log] r]
    set message [lindex [split [string trim [read $channel]] \n] end]
    close $channel
    if {$status ne $expected} {
        puts "testbench_record test: $name ($description) gave exit $status, expected $expected: $message"
        incr failed
    } elseif {$status == 0} {
        puts "testbench_record test: $name ($description) passed as it must"
    } else {
        puts "testbench_record test: $name ($description) failed as it must: $message"
    }
}
if {$failed} {
    puts "testbench_record test: FAIL, $failed cases"
    exit 1
}
puts "testbench_record test: PASS, [expr {[llength $cases] / 4 - 1}] spoiled copies failed and the whole copy passed"
