# Scan flip-flop swap

source flow/open.tcl
read_verilog $out/synth.v
link_design wus_top

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Swap every plain flip-flop for its scan twin of the same drive and
# threshold, keeping its name. The scan input is tied to the flop's own
# output until the chains are stitched, which leaves the D path functional.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[string match "${plain}*" $master_name]} {
      set twin [string map [list $plain $scan] $master_name]
    }
  }
  if {$twin eq ""} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm $scan_enable_pin] connect $scan_enable
  set output [[$scan_inst findITerm $scan_output_pin] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_inst findITerm $scan_output_pin] connect $output
  }
  [$scan_inst findITerm $scan_input_pin] connect $output
  incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops"

# Check that only the reset synchronizers stay without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[$inst findITerm $scan_enable_pin] ne "NULL"} {
    continue
  }
  set synchronizer 0
  foreach pattern $async_flops {
    if {[string match $pattern $master_name]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "flip-flops left without scan: [join [lrange $plain 0 9] {, }]"
}

write_db $out/1_scan.odb
