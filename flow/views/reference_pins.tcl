# With every corner of the views loaded, at_mean_arrival picks the register
# nearest the mean arrival at all of them, so one pin serves each corner.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_PREFIX)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PINS THE SDC PICKED
# read_sdc leaves the SDC's variables global, so each one that holds the
# words of at_mean_arrival is read back as it was used.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
set measured [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text]
if {![llength $measured]} {
  error "reference_pins: $::env(VIEWS_SDC) measures no clock arrival"
}

set out [open $::env(VIEWS_REFERENCE) w]
foreach {line variable clock} $measured {
  set words [set ::$variable]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "reference_pins: $variable is '$words', without a reference pin; the database has no clock tree"
  }
  set pin [get_full_name [lindex $words $index+1]]
  puts $out "$variable $clock $pin"
  foreach corner $corners {
    puts [format "reference_pins: %s %s, mean arrival %.1f ps at %s" \
      $clock $pin [mean_clock_arrival $clock $corner] $corner]
  }
}
close $out
