# A spare flip-flop of the spare check's layout swapped to another drive.
set block [ord::get_db_block]
[$block findInst spare05_sdfrbp_1_0] swapMaster [[ord::get_db] findMaster sg13g2_sdfrbp_2]
