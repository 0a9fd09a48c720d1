#!/bin/sh
# One clock step of the bank as a combinational module: RTL_DIR NAME, written to NAME.il in the current folder.
set -e
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
files=""
for unit in stq_pkg stq_clock_gate stq_reset_sync stq_repeater stq_sram_64x64 stq_sram_256x48 stq_bank_in \
            stq_bank_index stq_bank_line stq_bank_drain stq_bank_ft stq_bank; do
  files="$files $1/$unit.sv"
done

# READ
yosys -q -l $2_read.log -p "
read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top stq_bank $files
hierarchy -top stq_bank
proc
flatten
memory
opt_clean
async2sync
write_rtlil $2_flat.il
"

# REGISTER NAMES
# The reset mux takes the name of a register with a reset, so the register's own output is named after it.
awk '/^ *cell \$dff /{cell=$3} /^ *end/{cell=""}
     cell!="" && /connect \\Q \$/{name=cell; sub(/^\$driver\$/, "", name); printf "rename %s \\%s.state\n", $3, name}' \
  $2_flat.il > $2_rename.ys

# CUT
# Macros, clock gates, the reset mux and the repeaters become ports: their outputs are inputs shared by both
# banks, and their inputs are compared. Registers become a state input and a next-state output.
yosys -q -l $2_cut.log -p "
read_rtlil $2_flat.il
cd stq_bank
script $2_rename.ys
cd ..
select -set kept x:*
expose -evert -dff
expose -evert-dff -dff
select -set kept @kept x:*.u_cell.* x:*.u_macro.* x:*.u_bypass.* x:*.u_buffer.* x:*.q x:*.d x:*.c
delete -port x:* @kept %d
write_rtlil $2_cut.il
"

# PORT NAMES
awk '/^ *wire .*(input|output) .*\.state\.[qdc]$/{name=$NF; plain=name; sub(/\.state\./, ".", plain); printf "rename %s %s\n", name, plain}' \
  $2_cut.il > $2_ports.ys

# Unknown values of the RTL are taken as 0 in both banks, so that both resolve them alike.
yosys -q -l $2.log -p "
read_rtlil $2_cut.il
cd stq_bank
script $2_ports.ys
cd ..
delete A:blackbox
setundef -zero
opt_clean
rename stq_bank $2
write_rtlil $2.il
"
