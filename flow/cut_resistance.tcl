# the flow's wire settings leave 2 ohm a cut in the database, a tenth of the kit's. extraction takes the
# technology LEF's cut resistances instead, or clock trees read up to 70 ps short at the fast corner
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  regexp {^LAYER\s+(\S+)} $line -> layer
  if { [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
    set cut [[ord::get_db_tech] findLayer $layer]
    if { [$cut getType] eq "CUT" } {
      $cut setResistance $ohms
    }
  }
}
close $lef
