# QUEUE SRAM ON THE WEST EDGE, PINS FACING WEST
set block [ord::get_db_block]
set core [$block getCoreArea]
set inst [$block findInst u_queue_ram.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus FIRM
