# Parasitics at one corner

source flow/$::env(KIT).tcl
source flow/post_route.tcl
set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)

# Scale the capacitance unit as sign-off scales it at this corner. The
# typical corner takes the extraction as it is.
set scale [dict get $wire_cap_scale $corner]
scale_spef $views/${level}_typical.spef $views/${level}_$corner.spef $scale
puts "Wrote $views/${level}_$corner.spef, capacitance times $scale"
