set split [lsearch -exact $argv --]
set options [lrange $argv 0 $split-1]
set rtl_files [lmap file [lrange $argv $split+1 end] { file normalize $file }]
foreach key {-work -netlist -stages -top -parameters -clocks -constants -removed_ports -ignored_cells
             -synth -equiv -threads -wall_s -template} {
    if {![dict exists $options $key]} {
        puts stderr "equiv: missing $key"
        exit 5
    }
}
foreach file [concat $rtl_files [dict get $options -netlist] [dict get $options -template]] {
    if {![file isfile $file]} {
        puts stderr "equiv: no file $file"
        exit 5
    }
}
set template [file normalize [dict get $options -template]]
set netlist [file normalize [dict get $options -netlist]]
set stages [file normalize [dict get $options -stages]]
source [file join [file dirname [info script]] libraries.tcl]

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the physical path of the work folder with every input one level below.
file delete -force [dict get $options -work]
file mkdir [dict get $options -work]/in
cd [dict get $options -work]
set work [pwd]
file copy $stages in/stages

# reference from the RTL, without the outputs that only the netlist drives
set ref_command [list {*}[dict get $options -synth] ref --top [dict get $options -top] -o in/reference.v \
                     --findings in/reference.findings]
foreach library $libraries {
    lappend ref_command --lib $library
}
foreach parameter [dict get $options -parameters] {
    lappend ref_command -G $parameter
}
foreach port [dict get $options -removed_ports] {
    lappend ref_command --remove-port $port
}
if {[catch {exec {*}$ref_command {*}$rtl_files 2>@stderr >@stdout}]} {
    puts stderr "equiv: the reference could not be written"
    exit 5
}

# netlist copy without those outputs
set channel [open $netlist]
set text [read $channel]
close $channel
set module_at [string first "module [dict get $options -top]" $text]
set open_at [string first ( $text $module_at]
set close_at [string first ) $text $open_at]
set ports [lmap port [split [string range $text $open_at+1 $close_at-1] ,] { string trim $port }]
foreach port [dict get $options -removed_ports] {
    set ports [lsearch -all -inline -not -exact $ports $port]
    if {![regsub "(\n\[ \t\]*)output(\[^;\]*\[ \t\]$port;)" $text {\1wire\2} text]} {
        puts stderr "equiv: the netlist has no output $port"
        exit 5
    }
}
set text "[string range $text 0 $open_at]\n    [join $ports ",\n    "]\n[string range $text $close_at end]"
set channel [open in/netlist.v w]
puts -nonewline $channel $text
close $channel

# An x in the reference may take any value where the RTL leaves it open on purpose.
set golden_x free
set channel [open in/reference.findings]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

proc quoted {words} {
    join [lmap word $words { string cat ' $word ' }] ", "
}
set constants [join [lmap {port value} [dict get $options -constants] { string cat "$port: $value" }] ", "]
set channel [open $template]
set job [string map [list @TOP@ [dict get $options -top] @LIBRARIES@ [quoted $libraries] \
                         @GOLDEN_X@ $golden_x @CLOCKS@ [quoted [dict get $options -clocks]] \
                         @CONSTANTS@ $constants @IGNORED@ [quoted [dict get $options -ignored_cells]] \
                         @WALL_S@ [dict get $options -wall_s] @THREADS@ [dict get $options -threads]] \
             [read $channel]]
close $channel
set channel [open job.yaml w]
puts -nonewline $channel $job
close $channel

# only a proof passes: not equivalent, no answer and a refusal all fail
set status [catch {exec {*}[dict get $options -equiv] --config job.yaml 2>@stderr >@stdout} result options_out]
set code 0
if {$status} {
    set code 5
    set error_code [dict get $options_out -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
    }
}
puts "equiv: exit $code in $work"
exit $code
