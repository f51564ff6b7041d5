# Scan flops for every register

# scan_replace stops with a crash once the power grid exists on this kit, so it
# runs ahead of the floorplan. It leaves SCD and SCE open.
scan_replace

set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan: the top has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set data_pin [$inst findITerm SCD]
  if {$data_pin eq "NULL"} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan: $scan_flops flops replaced, SCE on scan_en"
