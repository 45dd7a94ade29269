set views [file dirname $::env(VIEW_LIBERTY)]
set output $::env(STAGE_OUTPUT)

# every warning while the views load counts as a view that does not load
utl::teeStringBegin
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $views/tou.lef
read_liberty $::env(VIEW_LIBERTY)
set loading [utl::teeStringEnd]

set master [[ord::get_db] findMaster tou]
if {$master eq "NULL" || ![$master isBlock]} {
  utl::error FLW 40 "$views/tou.lef has no block named tou"
}

# wrapper with the abstract's signal pins as its ports
set buses {}
set supplies {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $pin
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    } else {
      dict set buses $base [list $direction $index $index]
    }
  } else {
    dict set buses $pin [list $direction {} {}]
  }
}
set wrapper [file rootname $output].v
set file [open $wrapper w]
puts $file "module tou_wrapper ([join [dict keys $buses] {, }]);"
dict for {port range} $buses {
  lassign $range direction low high
  if {$low eq ""} {
    puts $file "  $direction $port;"
  } else {
    puts $file "  $direction \[$high:$low\] $port;"
  }
}
puts $file "  tou u_tou ([join [lmap port [dict keys $buses] {string cat . $port ( $port )}] {, }]);"
puts $file "endmodule"
close $file

utl::teeStringBegin
read_verilog $wrapper
link_design tou_wrapper
append loading [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $loading]
if {[llength $warnings]} {
  utl::error FLW 41 "the views do not load cleanly:\n[join $warnings \n]"
}

# the abstract, the timing model and the linked instance agree pin for pin, supplies included
set cell [get_lib_cells */tou]
set library [get_name [$cell liberty_library]]
set abstract_pins [llength [$master getMTerms]]
set model_pins 0
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    incr model_pins
  }
}
set instance_pins [llength [get_pins u_tou/*]]
set arcs [llength [$cell timing_arc_sets]]
if {$model_pins != $abstract_pins || $instance_pins != $abstract_pins} {
  utl::error FLW 42 "$abstract_pins pins in the abstract, $model_pins in $library, $instance_pins on the instance"
}
if {!$arcs} {
  utl::error FLW 43 "$library has no timing arcs"
}

set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
if {"met5" in $obstructions} {
  utl::error FLW 44 "$views/tou.lef obstructs met5, which the top routes between the supply straps"
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set lines [list \
  "abstract $views/tou.lef: block tou $width by $height um, $abstract_pins pins, supplies [join $supplies { and }], obstructions on [join $obstructions {, }]" \
  "timing model $::env(VIEW_LIBERTY): library $library, cell tou, $model_pins pins, $arcs timing arc sets" \
  "wrapper $wrapper: tou_wrapper links u_tou with $instance_pins pins connected"]
set file [open $output w]
puts $file [join $lines \n]
close $file
utl::report [join $lines \n]
