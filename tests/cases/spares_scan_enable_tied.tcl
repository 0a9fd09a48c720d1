# A spare flip-flop of the spare check's layout with its scan enable on the module's tie-low net.
set block [ord::get_db_block]
set enable [[$block findInst spare05_sdfrbp_1_0] findITerm SCE]
$enable disconnect
$enable connect [[[$block findInst spare05_tielo_0] findITerm L_LO] getNet]
