# Hand-off SDC of one mode and corner, the port budgets resolved to numbers on the routed block
# Each corner gets a session of its own, as in sign-off, because the register that
# at_mean_arrival picks depends on the corners that are loaded.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_LEVEL_SETTINGS)
set constraints [set ::${mode}_sdc]

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
          RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
          RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/[dict get {slow final.spef fast final_fast.spef} $corner]
set ::clock_tree_built 1
read_sdc $constraints

# Clock arrivals at the reference registers
set arrivals {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pin [dict get [at_mean_arrival $clock] -reference_pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $clock [dict create mean [mean_clock_arrival $clock] pin [get_full_name $pin] \
        early $early late $late]
}

# Port delays
# The timer counts an input's -max from the late arrival at its reference register and its
# -min from the early one, an output's the other way round. Every number is rounded to the
# pessimistic side.
proc resolved_delay {command words arrival} {
    set at [lsearch -regexp $words {^-m(ax|in)$}]
    if {$at < 0} { error "$command without -max or -min: $words" }
    set side [lindex $words $at]
    set budget [lindex $words $at+1]
    set input [expr {$command eq "set_input_delay"}]
    set late [expr {($side eq "-max") == $input}]
    set time [dict get $arrival [expr {$late ? "late" : "early"}]]
    set delay [expr {$input ? $budget + $time : $budget - $time}]
    set delay [expr {($side eq "-max" ? ceil($delay * 1000) : floor($delay * 1000)) / 1000.0}]
    lreplace $words $at+1 $at+1 [format %.3f $delay]
}

proc arrival_comments {clock arrival} {
    list [format "# %s: mean arrival at the port registers %.3f ns at the %s corner" \
            $clock [dict get $arrival mean] $::corner] \
        [format "# reference %s, early %.3f ns, late %.3f ns" \
            [dict get $arrival pin] [dict get $arrival early] [dict get $arrival late]]
}

# Inlined constraints
# Sourced files of the project are copied in without their title, the clock-tree condition
# is taken as met, and every port delay gets its number. A line that would still need Tcl
# stops the script.
proc plain_lines {line} {
    if {[regexp {^source\s+/} $line]} {
        return {}
    } elseif {[regexp {^source\s+(\S+)$} $line -> included]} {
        return [lrange [expand $included] 1 end]
    } elseif {[regexp {^if \{.*clock_tree_built.*\} \{$} $line]} {
        set ::inside_condition 1
        return {}
    } elseif {[info exists ::inside_condition] && $line eq "\}"} {
        unset ::inside_condition
        return {}
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        set arrival [dict get $::arrivals $clock]
        set ::budgets($name) [list $clock $arrival]
        return [arrival_comments $clock $arrival]
    } elseif {[regexp {^set (\w+) (\[.*\]|[0-9.]+)$} $line -> name value]} {
        set ::objects($name) $value
        return {}
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $line -> command name rest]} {
        lassign $::budgets($name) clock arrival
        set words [resolved_delay $command [regexp -inline -all {\S+} $rest] $arrival]
        return [list "$command -clock $clock [join $words]"]
    }
    return [list [string trimleft $line]]
}

# Numbers that the constraints compute, such as a share of the period, are put in first
proc numbers_in {line} {
    while {[regexp {\[expr \{([^\}]*)\}\]} $line match formula]} {
        foreach {name_match name} [regexp -all -inline {\$(\w+)} $formula] {
            if {![info exists ::objects($name)]} { error "\$$name has no value in '$line'" }
            set formula [string map [list $name_match $::objects($name)] $formula]
        }
        set line [string map [list $match [format %.6g [expr $formula]]] $line]
    }
    return $line
}

proc expand {path} {
    set file [open $path]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    set output {}
    foreach line $lines {
        foreach line [plain_lines [numbers_in $line]] {
            if {[string match "#*" $line]} {
                lappend output $line
                continue
            }
            foreach {match name} [regexp -all -inline {\$(\w+)} $line] {
                if {![info exists ::objects($name)]} { error "$path: \$$name has no value to put in" }
                set line [string map [list $match $::objects($name)] $line]
            }
            if {[regexp {\$|\{\*\}|^(source|if|set|proc|foreach)\s} $line]} {
                error "$path: no plain SDC for '$line'"
            }
            lappend output $line
        }
    }
    return $output
}

# The file, with runs of blank lines closed up
set lines {}
foreach line [expand $constraints] {
    if {$line eq "" && [lindex $lines end] eq ""} continue
    lappend lines $line
}
set file [open $views/vaa_${mode}_$corner.sdc w]
puts $file "# Generated by make views from the $mode constraints and the routed block at the $corner corner"
puts $file [join $lines "\n"]
close $file
