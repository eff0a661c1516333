# A buffer of the given cell at a port's pin, between the port and every load
# that its net had. The loads move to a new net of the given name.
proc buffer_at_pin {bterm master instance_name net_name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $master $instance_name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block $net_name]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}
