set layout $::env(EXTRACT_LAYOUT)
set out $::env(EXTRACT_OUT)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $layout/6_final.def
source $::env(DESIGN_HOME)/flow/cut_resistance.tcl

# one nominal extraction with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $out
write_spef $out/nominal.spef

# corners: wire capacitance 12% over nominal at slow, as extracted at typical and 12% under at fast,
# resistance as extracted. the scale goes into the capacitance unit, so every value stays as written
set nominal [open $out/nominal.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 typical 1 fast 0.88} {
  if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1 } {
    utl::error FLW 961 "$out/nominal.spef has no capacitance unit of 1 PF"
  }
  set file [open $out/$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
