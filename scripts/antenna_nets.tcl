# Nets that break an antenna rule, by OpenROAD's antenna check on a routed DEF
#
# The router's own check credits a protection diode on a net at every layer, also
# where only a higher metal joins the diode to the gate. OpenROAD's check does not,
# and the sign-off command runs it, so the antenna repair after the detailed route
# takes its list of nets from here.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "antenna_nets: $name is not set"
    }
    return $::env($name)
}

foreach lef [setting ANTENNA_LEFS] {
    read_lef $lef
}
read_def [setting ANTENNA_DEF]

set report [setting ANTENNA_REPORT]
file delete $report
set count [check_antennas -report_file $report]

# Each net's block of the report ends at the next net; a net is listed once
# when any of its layers is marked VIOLATED.
set nets {}
if {[file exists $report]} {
    set channel [open $report]
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {$net ne "" && [string match "*(VIOLATED)*" $line] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    close $channel
}

if {![string is integer -strict $count] || $count != [llength $nets]} {
    error "antenna_nets: the check counts '$count' nets, its report lists [llength $nets]"
}

set out [open [setting ANTENNA_NETS] w]
foreach net $nets {
    puts $out $net
}
close $out
puts "antenna_nets: [llength $nets] nets break an antenna rule[expr {[llength $nets] ? ": [join $nets { }]" : ""}]"
