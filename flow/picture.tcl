set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The supply straps and the signal wires would cover the rows, so this
# session drops them before the picture is drawn; the file stays as it is.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Fill and decap cells hide the density of the logic.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$die_height / 800.0}] $::env(IMAGE)
