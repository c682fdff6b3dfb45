source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The spares run on four threads, whatever the release stages take.
set flow(threads) 4
set_thread_count $flow(threads)
set spares(base) [expr {[info exists ::env(SPARES_BASE)] ? $::env(SPARES_BASE) : "build/deep/pnr"}]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Function of a master: its name up to the drive (AO21x1_ASAP7_75t_R is AO21).
proc function_of {master_name} {
    if {[regexp {^([A-Za-z0-9]+?)x[p0-9]} $master_name -> function]} {
        return $function
    }
    return $master_name
}

proc unit_of {name} {
    foreach {unit patterns} $::spares(units) {
        set hit 0
        foreach pattern [dict get $patterns include] {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        foreach pattern [dict get $patterns exclude] {
            if {[string match $pattern $name]} {
                set hit 0
            }
        }
        if {$hit} {
            return $unit
        }
    }
    return ""
}

# Registers of each control unit, as a dict of unit and instances.
proc unit_registers {block} {
    set found [dict create]
    foreach {unit patterns} $::spares(units) {
        dict set found $unit {}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(S?DFF|SDF)} [$master getName]]} continue
        if {[string match $::spares(prefix)* [$inst getName]]} continue
        set unit [unit_of [plain [$inst getName]]]
        if {$unit ne ""} {
            dict lappend found $unit $inst
        }
    }
    dict for {unit insts} $found {
        if {![llength $insts]} {
            fail "control unit $unit matches no register"
        }
    }
    return $found
}

proc read_table {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            fail "$file: cannot read '$line'"
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}
