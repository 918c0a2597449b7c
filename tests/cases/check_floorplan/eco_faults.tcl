read_db $::env(DB)
set block [ord::get_db_block]

# USED SPARE LEFT EDITABLE
[$block findInst spare_bridgecore_nand2_0] setDoNotTouch 0

# UNUSED SPARE INPUT OFF ITS TIE NET
set inst [$block findInst spare_bridgecore_xor2_0]
set tie [$block findNet spare_bridgecore_tie]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
set pin [$inst findITerm A]
$pin disconnect
$pin connect [$block findNet eco2_perr_use]
$inst setDoNotTouch 1
$tie setDoNotTouch 1

write_db $::env(OUTPUT)
