# The platform ships Verilog models for RVT only. The other flavours have the same functions, so each
# file is written again under the LVT and SLVT cell names.
# Two changes are made on the way. A flop or latch output gets 10 ps of delay, because with zero-delay
# models a flop behind more buffers of a clock tree or a clock gate samples its data after the previous
# flop has already changed. The timing checks and the gates that only feed their conditions are removed,
# with the delayed copies of the inputs that they drive, since Icarus ignores the checks but still
# evaluates those gates, which made a shift about 40% slower.
proc write_cell_models {folder} {
    set source $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set files [glob -nocomplain $source/asap7sc7p5t_*_RVT_*.v]
    if {[llength $files] != 5} {
        error "expected five RVT model files in $source, found [llength $files]"
    }
    file mkdir $folder
    set written {}
    foreach path [concat $files [list $source/empty.v]] {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #(0.01) (\2, \3);} text]
        if {[string match *_SEQ_* $path] && $delayed == 0} {
            error "no flop output found to delay in $path"
        }
        regsub -all {\t// Timing.*?endspecify\n} $text {} text
        regsub -all {\mdelayed_(\w+)} $text {\1} text
        foreach flavour {R L SL} {
            set name [file rootname [file tail $path]]_$flavour.v
            set channel [open $folder/$name w]
            puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
            close $channel
            lappend written $folder/$name
        }
    }
    return $written
}

# Runs a command with its output in a log and returns its exit status, which is 124 after a time-out.
proc run_logged {log seconds args} {
    set status [catch {exec timeout $seconds {*}$args >& $log} message options]
    if {!$status} {
        return 0
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        return [lindex $code 2]
    }
    set channel [open $log a]
    puts $channel $message
    close $channel
    return 127
}
