# A copy of a layout with two spare faults: one gate removed, one gate input moved to a signal net
read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
foreach net {spare_05_high spare_05_low spare_06_low} {
  [$block findNet $net] setDoNotTouch 0
}

set removed [$block findInst spare_05_nand2_0]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed

set signal [[[$block findInst {u_chain_tx.was_valid$_SDFF_PP0_}] findITerm QN] getNet]
set gate [$block findInst spare_06_xor2_0]
$gate setDoNotTouch 0
set input [$gate findITerm A]
$input disconnect
$input connect $signal
$gate setDoNotTouch 1

write_db $::env(SPARE_BROKEN)
