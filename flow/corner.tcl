# One corner's session on a final database

# Read the kit with this corner's Liberty alone, because a second corner's
# delays and conditions leak into a timing model when both are loaded
source flow/$::env(KIT).tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# Skip the driving cells of the constraints. write_timing_model counts an
# input's driving cell into every arc from that input, the clocks' too, and
# set_drive 0 does not remove a driving cell once set.
proc set_driving_cell {args} {}

# Count the port delays from the clock edge at the port rather than from
# the mean clock arrival at the registers, because OpenSTA cannot replace a
# delay with a reference pin
set handle [open $views/${level}_func.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^source /opt/signoff/sdc.tcl$} $constraints "" constraints
set handle [open ${scratch}_input.sdc w]
puts $handle $constraints
close $handle
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

read_db $database
set ::clock_tree_built 1
read_sdc ${scratch}_input.sdc
read_spef $views/${level}_$corner.spef
