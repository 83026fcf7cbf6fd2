# Shifted clock-to-output arc

# Add 100 ps to every entry of the cell_rise table of out_tdata[0] in a scratch copy of the
# model, so that this one figure is late against the flat timing
set handle [open $model]
set text [read $handle]
close $handle
set pins [regexp -all -indices -inline {pin\("out_tdata\[0\]"\)\s*\{} $text]
if {[llength $pins] != 1} {
  error "[llength $pins] pin groups of out_tdata\[0\] in $model"
}
set start [lindex $pins 0 1]
set table {cell_rise\([^)]*\)\s*\{[^\}]*values\("([^"]*)"\)}
if {![regexp -indices -start $start $table $text -> values]} {
  error "no cell_rise table of out_tdata\[0\] in $model"
}
set shifted {}
foreach value [split [string range $text {*}$values] ,] {
  lappend shifted [format %.5f [expr {$value + 0.100}]]
}
set text [string replace $text {*}$values [join $shifted ,]]

set model $scratch_dir/daisy_rxfe_${corner}_shifted.lib
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "shifted the cell_rise table of out_tdata\[0\] by 100 ps into $model"
