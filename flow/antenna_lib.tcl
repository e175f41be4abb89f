# Antenna screen at a lowered cumulative ratio, and its repair with diodes

# The kit's deck measures the cumulative ratio on the drawn shapes, and a gate counts as protected
# at a layer only when more than 0.16 um2 of diffusion is connected to it up to that layer. That
# reading reached 202 on net7246 of r17 where check_antennas read 198.8 and passed it. So for the
# screen the plain cumulative ratio of the routing layers, which applies to gates with no diffusion
# up to the layer, is lowered to 180 (10% below the rule, against the 1.7% seen) and then restored.
# The PWL for diffusion under 0.16 um2 is left alone because no output of the cell or SRAM views
# is that small.
set strict_antenna_ratio 180

proc routing_antenna_rules {} {
    set rules {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
            lappend rules [$layer getDefaultAntennaRule]
        }
    }
    if {[llength $rules] == 0} {
        error "antenna: the technology has no antenna rules on its routing layers"
    }
    return $rules
}

# Runs body with the cumulative ratio of the routing layers at ratio, and restores the kit's own
proc with_antenna_ratio {ratio body} {
    set saved {}
    foreach rule [routing_antenna_rules] {
        lappend saved $rule [$rule getCAR]
        $rule setCAR $ratio
    }
    catch {uplevel 1 $body} result options
    foreach {rule car} $saved {
        $rule setCAR $car
        if {[$rule getCAR] != $car} {
            error "antenna: the cumulative ratio of a layer could not be restored to $car"
        }
    }
    return -options $options $result
}

# Gates over the ratio, as a list of {instance pin}
proc strict_antenna_gates {report} {
    global strict_antenna_ratio
    file delete $report
    set violations [with_antenna_ratio $strict_antenna_ratio {
        check_antennas -report_file $report
    }]
    # The checker keeps the report name and rewrites the file at every later check_antennas
    ant::set_report_file_name ""
    if {![file readable $report]} {
        error "antenna: no report was written to $report"
    }

    # A report cut at a line end still parses, so its nets are counted against the checker's own
    set gates {}
    set nets {}
    foreach violation [parse_antenna_report $report] {
        lassign $violation net instance terminal
        dict set nets $net 1
        lappend gates [list $instance $terminal]
    }
    if {[dict size $nets] != $violations} {
        error "antenna: $report holds [dict size $nets] nets over the ratio where check_antennas counted $violations"
    }
    return [lsort -unique $gates]
}

# Violating pins of a check_antennas report, as a list of {net instance pin}
proc parse_antenna_report {report} {
    set found {}
    set net ""
    set pin ""
    set file [open $report]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
            continue
        }
        if {[regexp {^\s*$} $line] || [regexp {^\s+Layer: \S+$} $line]} {
            continue
        }
        if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)/(\S+) \(\S+\)$} $line -> instance terminal]} {
            set pin [list $net $instance $terminal]
            continue
        }
        if {[regexp {^\s+(Partial|Cumulative) (side )?area ratio:\s+[0-9.]+$} $line]} {
            continue
        }
        if {[regexp {^\s+Required ratio:\s+[0-9.]+ \([A-Za-z ]+\)\s*(\(VIOLATED\))?$} $line -> violated]} {
            if {$violated ne ""} {
                if {$pin eq ""} {
                    close $file
                    error "antenna: $report line $number has a violation before any pin"
                }
                lappend found $pin
            }
            continue
        }
        close $file
        error "antenna: $report line $number is not understood: $line"
    }
    close $file
    return [lsort -unique $found]
}

# Repair at the lowered ratio
# One repair_antennas call serves the kit's violations and the screen's gates together. With a
# second call in the same round, the nets of the first were left unrepaired (r18: 94 violations
# before the round and 94 after it). repair_antennas places and legalizes its diodes and updates
# the global routes of their nets.
proc repair_strict_antennas {} {
    global strict_antenna_ratio diode_master
    with_antenna_ratio $strict_antenna_ratio {
        repair_antennas $diode_master -iterations 5 -ratio_margin 20
    }
}
