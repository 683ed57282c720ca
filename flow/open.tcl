# Stage set-up

source flow/$::env(KIT).tcl
set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# Read the kit at the slow corner
# Silence the ASAP7 Liberty's warning on timing groups of output pins, which is harmless.
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Fail on any cell whose supply pins are not on a supply net
proc check_supplies {block} {
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected: [join [lrange $unconnected 0 9] {, }]"
  }
}
