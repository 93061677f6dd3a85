# Corner SPEFs from the flow's extraction, scaled as the ECO rounds read it

source [file dirname [info script]]/../oleander/eco_common.tcl

lassign $argv source stem
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  eco_corner_spef $source $scale ${stem}_$corner.spef
}
