# Testbench run record

package require json
package require csv

set usage "usage: tclsh testbench_record.tcl -name NAME -layout LAYOUT -commit COMMIT -runs RUNS\
\[-date DATE\] \[-starts STARTS\] \[-check LOG\] SIGNOFF_FOLDER"

proc fail {message} {
    puts stderr "testbench_record: FAIL, $message"
    exit 1
}

proc progress {message} {
    puts stderr "testbench_record: $message"
}

# Read the options
array set option {-name "" -layout "" -commit "" -runs "" -date "" -starts "seed1 seed2 seed3 ones" -check ""}
set arguments $argv
while {[llength $arguments] > 1} {
    set arguments [lassign $arguments key value]
    if {![info exists option($key)]} {
        puts stderr "testbench_record: unknown option $key\n$usage"
        exit 2
    }
    set option($key) $value
}
if {[llength $arguments] != 1} {
    puts stderr $usage
    exit 2
}
set folder [lindex $arguments 0]
foreach key {-name -layout -commit -runs} {
    if {$option($key) eq ""} {
        puts stderr "testbench_record: $key is required\n$usage"
        exit 2
    }
}
set runs $option(-runs)
set starts $option(-starts)

# Figures that a run must print as FIGURE lines
set expected_figures {workload {cycles_per_event latency_cycles}}

proc read_text {path} {
    if {[catch {open $path r} channel]} {
        fail "can't read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Read the report
set report_path [file join $folder report.json]
progress "reading $report_path"
if {[catch {json::json2dict [read_text $report_path]} report]} {
    fail "$report_path is not JSON: $report"
}
foreach key {version name verdict checks not_run figures} {
    if {![dict exists $report $key]} {
        fail "$report_path has no $key"
    }
}
set checks [dict get $report checks]

# Return a check of the report, or "" for one that the run left out
proc report_check {name} {
    global checks report report_path
    if {[dict exists $checks $name]} {
        return [dict get $checks $name]
    }
    if {$name in [dict get $report not_run]} {
        return ""
    }
    fail "$report_path has no $name check and does not list it as not run"
}

# Return the items of a check as a dictionary of name to {status text}
proc check_items {check name} {
    global report_path
    if {![dict exists $check items] || ![dict exists $check status]} {
        fail "the $name check of $report_path has no status or items"
    }
    set items {}
    foreach item [dict get $check items] {
        if {![dict exists $item name] || ![dict exists $item status] || ![dict exists $item text]} {
            fail "an item of the $name check of $report_path lacks a name, status or text"
        }
        dict set items [dict get $item name] [list [dict get $item status] [dict get $item text]]
    }
    return $items
}

# Parse one run's log
proc read_log {path run} {
    if {![file exists $path]} {
        fail "no log $path"
    }
    set log [dict create figures {} verdict "" case "" summary 0 counts 0]
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^cycle \d+: loaded case (\S+): (\d+) events( with alternative settings)?$} $line -> name events alternative]} {
            dict set log case $name
            dict set log case_events $events
            dict set log case_alternative [expr {$alternative ne ""}]
        } elseif {[string match "FIGURE*" $line]} {
            if {![regexp {^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> figure value]} {
                fail "unparsed line in $path: $line"
            }
            dict set log figures $figure $value
        } elseif {[string match "SUMMARY*" $line]} {
            if {[regexp {^SUMMARY (\S+): (\d+) starts accepted, (\d+) events compared \((\d+) jet words, (\d+) alternative\), (\d+) dropped, (\d+) broken$} \
                    $line -> name accepted compared words alternative dropped broken]} {
                foreach key {accepted compared words alternative dropped broken} {
                    dict set log $key [set $key]
                }
                dict incr log counts
            } elseif {[regexp {^SUMMARY (\S+): (\d+) register accesses, latency (-?\d+) cycles, (\d+) events started later than asked, (\d+) errors$} \
                    $line -> name accesses latency delayed errors]} {
                foreach key {accesses latency delayed errors} {
                    dict set log $key [set $key]
                }
                dict incr log summary
            } else {
                fail "unparsed line in $path: $line"
            }
            if {$name ne $run} {
                fail "$path summarizes run $name instead of $run"
            }
        } elseif {$line in {"BENCH PASS" "BENCH FAIL"}} {
            dict set log verdict $line
        }
    }
    if {[dict get $log case] eq ""} {
        fail "$path names no loaded case"
    }
    if {[dict get $log counts] != 1 || [dict get $log summary] != 1} {
        fail "$path does not hold exactly one pair of SUMMARY lines"
    }
    if {[dict get $log verdict] eq ""} {
        fail "$path has no BENCH PASS or BENCH FAIL line"
    }
    if {[dict exists $::expected_figures $run]} {
        foreach figure [dict get $::expected_figures $run] {
            if {![dict exists $log figures $figure]} {
                fail "$path has no FIGURE $figure line"
            }
        }
    }
    return $log
}

# Write a simple reStructuredText table
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            if {[string length $cell] > [lindex $widths $column]} {
                lset widths $column [string length $cell]
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return "[join $lines \n]\n"
}

# Fill a paragraph to 78 columns
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return "[join $lines \n]\n\n"
}

# Join words as a series with a last "and"
proc series {words} {
    if {[llength $words] < 2} {
        return [join $words]
    }
    return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}

# Write a list item filled to 78 columns
proc bullet {text} {
    set lines [split [string trimright [wrap $text]] \n]
    return "- [join $lines "\n  "]\n"
}

proc heading {title {mark -}} {
    return "$title\n[string repeat $mark [string length $title]]\n\n"
}

# Join the values of several starts, or give one value when they agree
proc across {logs key} {
    set values [dict values [dict map {start log} $logs {dict get $log $key}]]
    if {[llength [lsort -unique $values]] == 1} {
        return [lindex $values 0]
    }
    return [join [lmap {start log} $logs {format "%s %s" $start [dict get $log $key]}] ", "]
}

# Read the RTL runs
set bench [report_check bench]
if {$bench eq ""} {
    fail "the run left out the bench check, so there are no RTL runs to report"
}
set bench_items [check_items $bench bench]
foreach item [dict keys $bench_items] {
    if {[regexp {^run/test=(.*)$} $item -> run] && $run ni $runs} {
        fail "the bench check ran test=$run, which is not among the runs given"
    }
}
set rtl {}
foreach run $runs {
    if {![dict exists $bench_items run/test=$run]} {
        fail "the bench check of $report_path has no run test=$run"
    }
    dict set rtl $run [dict create rtl [read_log [file join $folder bench run.test=$run.log] $run]]
}
progress "read [llength $runs] RTL run logs"

# Read the gate-level runs of both netlists
set netlists {synth "synthesized netlist" final "final netlist"}
set gatesim [report_check gatesim]
set gate {}
set gate_missing {}
if {$gatesim ne ""} {
    set gatesim_items [check_items $gatesim gatesim]
    set count 0
    foreach netlist [dict keys $netlists] {
        foreach run $runs {
            set logs [glob -nocomplain -tails -directory [file join $folder gatesim $netlist] run.test=$run.*.log]
            set found [lsort [lmap log $logs {regsub {^run\.test=\w+\.(.*)\.log$} $log {\1}}]]
            if {![dict exists $gatesim_items $netlist/test=$run]} {
                if {[llength $found] > 0} {
                    fail "the gate-level check has no item for $run on the $netlist netlist, but logs of it exist"
                }
                lappend gate_missing "$run on the [dict get $netlists $netlist]"
                continue
            }
            foreach start $starts {
                if {$start ni $found} {
                    fail "no log [file join $folder gatesim $netlist run.test=$run.$start.log]"
                }
            }
            foreach start $found {
                if {$start ni $starts} {
                    fail "the $netlist logs of $run include start $start, which is not among [join $starts {, }]"
                }
            }
            foreach start $starts {
                dict set gate $netlist $run $start \
                    [read_log [file join $folder gatesim $netlist run.test=$run.$start.log] $run]
            }
            incr count
        }
    }
    progress "read $count gate-level runs of [llength $starts] starts each"
}

# Read coverage
set coverage [report_check coverage]
set coverage_rows {}
if {$coverage ne ""} {
    set coverage_items [check_items $coverage coverage]
    foreach measure {lines branches} {
        if {![dict exists $coverage_items $measure]} {
            fail "the coverage check of $report_path has no $measure item"
        }
        lassign [dict get $coverage_items $measure] status text
        if {![regexp {^([0-9]+(?:\.[0-9]+)?) % \(at least ([0-9]+(?:\.[0-9]+)?)\), (\d+) of (\d+) covered(?:; not ([^;]+))?} $text -> share bar covered points missed]} {
            fail "unparsed coverage item $measure: $text"
        }
        if {$missed eq ""} {
            set missed none
        }
        lappend coverage_rows [list [string totitle $measure] "$covered of $points" "$share%" "$bar%" $missed $status]
    }
    set uncovered [split [string trim [read_text [file join $folder coverage uncovered.txt]]] "\n"]
}

# Read mutants
set mutants [report_check mutants]
set mutant_rows {}
set survivors {}
set caught_by {}
if {$mutants ne ""} {
    set mutant_items [check_items $mutants mutants]
    foreach {set label} {all "All modules" control "Control logic"} {
        if {![dict exists $mutant_items $set]} {
            fail "the mutants check of $report_path has no $set item"
        }
        lassign [dict get $mutant_items $set] status text
        if {![regexp {^([0-9]+(?:\.[0-9]+)?) % \(at least ([0-9]+(?:\.[0-9]+)?)\), (\d+) of (\d+) caught \((\d+) others proved equivalent\)} $text -> share bar caught drawn equivalent]} {
            fail "unparsed mutants item $set: $text"
        }
        lappend mutant_rows [list $label "$caught of $drawn" $equivalent "$share%" "$bar%" $status]
    }
    foreach note [dict get $mutants notes] {
        if {[regexp {^survivor (\d+) \((\w+)\): (.*)$} $note -> number set change]} {
            lappend survivors [list $number $set $change]
        }
    }

    # Count the mutants that each run caught
    set csv_path [file join $folder mutants mutants.csv]
    set csv_lines [split [string trim [read_text $csv_path]] "\n"]
    if {[lindex $csv_lines 0] ne "number,draw,verdict,run,change"} {
        fail "unexpected header in $csv_path: [lindex $csv_lines 0]"
    }
    foreach line [lrange $csv_lines 1 end] {
        lassign [csv::split $line] number set verdict run
        if {![string is integer -strict $number] || $set ni {all control}} {
            fail "unparsed line in $csv_path: $line"
        }
        if {$verdict eq "caught"} {
            if {![regexp {^test=(\w+)$} $run -> run] || $run ni $runs} {
                fail "caught mutant $number in $csv_path names no run of the bench"
            }
            dict incr caught_by "$run $set"
        }
    }
}

# Take the run's date from its folder unless given
if {$option(-date) eq ""} {
    if {![file exists [file join $folder .signoff]]} {
        fail "no .signoff mark in $folder to date the run by, so give -date"
    }
    set begun [file mtime [file join $folder .signoff]]
    set ended [file mtime $report_path]
    set option(-date) "[string trimleft [clock format $begun -format %d] 0] [clock format $begun -format {%B %Y, %H:%M}]\
to [clock format $ended -format %H:%M]"
}

# Read the bad-input check
set check_lines {}
if {$option(-check) ne ""} {
    set check_lines [split [string trim [read_text $option(-check)]] "\n"]
    if {![string match "testbench_record test: PASS*" [lindex $check_lines end]]} {
        fail "$option(-check) does not end with the PASS line of the bad-input check"
    }
}


# Build a row of counts for one run from one or more starts
proc count_row {run logs status} {
    set verdicts [lsort -unique [dict values [dict map {start log} $logs {dict get $log verdict}]]]
    return [list $run "[across $logs case], [across $logs case_events]" [across $logs accepted] \
        [across $logs compared] "[across $logs words] ([across $logs alternative])" [across $logs dropped] \
        [across $logs broken] [across $logs latency] [across $logs errors] "[join $verdicts {, }], $status"]
}
set count_header {Run "Case, events" Accepted Compared "Jet words (alt.)" Dropped Broken Latency Errors Result}

# Write the record
set command "tclsh scripts/testbench_record.tcl"
foreach key {-name -layout -commit -runs -date -starts} {
    append command " $key \"$option($key)\""
}
if {$option(-check) ne ""} {
    append command " -check $option(-check)"
}
append command " $folder"

set name $option(-name)
set Name [string toupper $name 0 0]
set out [heading "Testbench runs of $name" =]
append out ".. Generated by scripts/testbench_record.tcl from a sign-off folder. Do not
   edit this file, but rerun make testbench-record.

"
append out [wrap "The testbench (``tb/gambrel_jf_tb.sv``) drives events from the cases that
the reference model writes into ``tests/cases`` and compares the three jet words
of every event that it checks with the model's words. This record gives its
[llength $runs] runs as the sign-off command ran them in $name, once on the RTL
and from [llength $starts] starts on each of the two netlists, with the coverage
and mutant figures of the same run."]
append out [wrap "$Name ran on $option(-date), on the $option(-layout) layout made by
the flow of commit $option(-commit). The sign-off command (version [dict get $report version])
gave SIGNOFF [dict get $report verdict] on [dict get $report name]. Every figure below
comes from that run's report and logs in ``$folder``."]
append out [string map {":\n\n" "::\n\n"} [wrap "The record is generated. You rebuild it with ``make testbench-record``,
which ran:"]]
append out "    $command\n\n"

# Counts on the RTL
append out [heading "Runs on the RTL"]
append out [wrap "Each run loads one case, whose event count the model gives. A run can
compare more events than its case holds, because some runs send events again.
The settings run, for example, sends each event with its own settings, with the
alternative settings and once more under a register write. Accepted counts the
starts that the block took, dropped the off-grid starts that it refused and
broken the events with missing rows or a second start. Jet words are the words
compared with the model's, and the number in parentheses was compared with the
jets of the alternative settings. Latency is the one that every compared event
showed. The result gives the log's BENCH line and the status of the run's item
in the bench check."]
set rows {}
foreach run $runs {
    lappend rows [count_row $run [dict get $rtl $run] [lindex [dict get $bench_items run/test=$run] 0]]
}
append out [table $count_header $rows]
append out "\n"

# FIGURE lines
append out [heading "FIGURE lines"]
set printed {}
set silent {}
foreach run $runs {
    if {[dict size [dict get $rtl $run rtl figures]] > 0} {
        lappend printed $run
    } else {
        lappend silent $run
    }
}
if {[llength $printed] == 0} {
    fail "no RTL run printed a FIGURE line"
}
append out [wrap "A run prints a FIGURE line for each figure that it measures.
[expr {[llength $printed] == 1 ? "Only the $printed run prints them" : "The runs [series $printed] print them"}],
and the runs [series $silent] print none. A gate-level value is given once when
every start printed it."]
set rows {}
foreach run $printed {
    foreach figure [dict keys [dict get $rtl $run rtl figures]] {
        set row [list $run $figure [dict get $rtl $run rtl figures $figure]]
        foreach netlist [dict keys $netlists] {
            if {![dict exists $gate $netlist $run]} {
                lappend row "not run"
                continue
            }
            set logs [dict get $gate $netlist $run]
            dict for {start log} $logs {
                if {![dict exists $log figures $figure]} {
                    fail "the $netlist run $run from $start printed no FIGURE $figure"
                }
            }
            lappend row [across [dict map {start log} $logs {dict get $log figures}] $figure]
        }
        lappend rows $row
    }
}
append out [table {Run Figure RTL Synthesized Final} $rows]
append out "\n"

set rows {}
dict for {figure value} [dict get $bench figures] {
    if {[string match bench_* $figure]} {
        lappend rows [list $figure [format %g [dict get $value value]]]
    }
}
if {[llength $rows] == 0} {
    fail "the bench check of $report_path gives no bench figures"
}
append out [wrap "The sign-off command turns each FIGURE line into a report figure, taken
from the workload run, with the least and the greatest value over the RTL runs.
Its report gives:"]
append out [table {"Report figure" Value} $rows]
append out "\n"

# Gate-level runs
append out [heading "Runs on the netlists"]
if {$gatesim eq ""} {
    append out [wrap "The gate-level check was not run in $name, so this record gives no run
on either netlist."]
} else {
    append out [wrap "The gate-level check runs the same bench on the synthesized netlist and on
the final netlist, which the sign-off command writes from the layout with its
scan chains. Every run is repeated from the starts [join [lrange $starts 0 end-1] {, }]
and [lindex $starts end] (the gate-level check's names). These fill the flip-flops, the memories and the bench's
uninitialized variables with random values of three seeds, or with all ones.
The cells have no delay, so these runs check the logic and not the timing.
A count is given once when every start gave it. The result gives the logs' BENCH
lines and the status of the run's item in the gate-level check."]
    if {[llength $gate_missing] == 0} {
        append out [wrap "All [llength $runs] runs ran from every start on both netlists."]
    } else {
        append out [wrap "The gate-level check did not run [series $gate_missing]. Those rows
are marked as not run, and no figure of another run stands in for them."]
    }
    foreach netlist [dict keys $netlists] {
        set rows {}
        foreach run $runs {
            if {![dict exists $gate $netlist $run]} {
                lappend rows [list $run "not run" - - - - - - - -]
                continue
            }
            lappend rows [count_row $run [dict get $gate $netlist $run] \
                [lindex [dict get $gatesim_items $netlist/test=$run] 0]]
        }
        append out "[string toupper [dict get $netlists $netlist] 0 0]:\n\n"
        append out [table $count_header $rows]
        append out "\n"
    }
}

# Coverage
append out [heading "Coverage"]
if {$coverage eq ""} {
    append out [wrap "The coverage check was not run in $name."]
} else {
    append out [wrap "The coverage check runs the same runs on the RTL and counts the lines and
the branches that they reach."]
    append out [table {Measure Covered Share Bar "Not covered" Status} $coverage_rows]
    if {[llength $uncovered] > 0} {
        append out "\nThe check lists as not reached::\n\n"
        foreach line $uncovered {
            append out "    [string map {\t "  "} $line]\n"
        }
    }
    if {[llength [dict get $coverage notes]] > 0} {
        append out "\nIts notes are:\n\n"
        foreach note [dict get $coverage notes] {
            append out [bullet $note]
        }
    }
    append out "\n"
}

# Mutants
append out [heading "Mutants"]
if {$mutants eq ""} {
    append out [wrap "The mutant check was not run in $name."]
} else {
    append out [wrap "The mutant check draws one set of mutants over all modules and another in
the control logic, and counts those that make a run fail or hang. A mutant that
is proved to change no output is replaced and counted apart."]
    append out [table {Set Caught "Proved equal" Share Bar Status} $mutant_rows]
    append out "\n"
    if {[llength $survivors] > 0} {
        append out "These mutants survived:\n\n"
        append out [table {Mutant Set Change} $survivors]
        append out "\n"
    }
    set rows {}
    foreach run $runs {
        set row [list $run]
        foreach set {all control} {
            lappend row [expr {[dict exists $caught_by "$run $set"] ? [dict get $caught_by "$run $set"] : 0}]
        }
        lappend rows $row
    }
    append out [wrap "Each caught mutant is counted under the run that ``mutants/mutants.csv``
names for it:"]
    append out [table {Run "All modules" "Control logic"} $rows]
    append out "\n"
}

# Checks of this record
append out [heading "Checking the record"]
append out [wrap "The script fails on a missing report, check, item, log, case line, SUMMARY
line, BENCH line or expected FIGURE line, on a gate-level log of a start that it
does not expect and on any FIGURE or SUMMARY line that it can't parse. It then
writes no record. It reports what the sign-off command found and judges
nothing again."]
if {[llength $check_lines] > 0} {
    append out [wrap "Before writing this record, ``make testbench-record`` copied the report
and logs of the folder, spoiled one file in each copy and required the script to
fail on every spoiled copy and to pass on the whole one. It printed::"]
    foreach line $check_lines {
        append out "    $line\n"
    }
} else {
    append out [wrap "The bad-input check was not run before this record was written."]
}

puts -nonewline [string trimright $out]\n
progress "record of $name written"
