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

# Put each cell that no column holds, such as a repair buffer, into the
# column that it lies in, because the legalizer keeps other cells out of
# every column. Cells west of the columns stay free in the west end, and
# cells beyond the east end join the last column.
proc join_columns {block} {
  set columns {}
  foreach group [$block getGroups] {
    lappend columns [list [[lindex [[$group getRegion] getBoundaries] 0] xMin] $group]
  }
  set columns [lsort -integer -index 0 $columns]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set found "NULL"
    foreach column $columns {
      if {$x >= [lindex $column 0]} {
        set found [lindex $column 1]
      }
    }
    if {$found ne "NULL"} {
      $found addInst $inst
      incr joined
    }
  }
  puts "Joined $joined cells to their columns"
}
