# The platform's Liberty files of one corner (SS, TT or FF) in every threshold voltage, and the fakerams'.
#
# The kit's clock gates (ICG*) have one unconditional CLK to GCLK arc, the only one that rises, and
# a falling arc only when ENA + !ENA * SE. With scan_en held at 1 that condition is true, and OpenSTA
# then disables the unconditional arc, so that no rising clock passes a gate in shift mode. Given a
# folder, the sequential libraries are read from copies written there without that condition.
proc read_corner_libraries {corner {ungated ""}} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach {family date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    foreach flavour {R L SL} {
      lappend libraries {*}[glob $directory/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_$date.lib*]
    }
  }
  foreach library [concat $libraries [glob $directory/fakeram7_{128x64,64x256}.lib]] {
    if {$ungated ne "" && [string match *_SEQ_* [file tail $library]]} {
      set library [ungate_clock_arcs $library $ungated]
    }
    read_liberty $library
  }
}

proc ungate_clock_arcs {library folder} {
  set input [open $library]
  set text [read $input]
  close $input
  set gates [regsub -all {(\n\s*timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$gates != [regexp -all {\n  cell \(ICG} $text]} {
    error "[file tail $library]: $gates conditional clock-gate arcs for [regexp -all {\n  cell \(ICG} $text] gates"
  }
  file mkdir $folder
  set copy [file join $folder [file tail $library]]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}
