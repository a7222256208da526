# clock network -- a NAND2 input on clk_core's port net, which no rule classifies
# expect: FAIL clock network: clk_core reaches stray_load
read_db $::env(CLOCK_CASE_ODB)
set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster NAND2xp33_ASAP7_75t_L] stray_load]
[$inst findITerm A] connect [[$block findBTerm clk_core] getNet]
write_db $::env(CLOCK_CASE_OUT)
