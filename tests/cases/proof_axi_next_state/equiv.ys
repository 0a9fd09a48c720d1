read_slang stq_pkg.sv gold.sv --top stq_axi_wr
rename stq_axi_wr gold
read_slang stq_pkg.sv gate.sv --top stq_axi_wr
rename stq_axi_wr gate
proc
memory
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
