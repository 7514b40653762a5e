# engine of antenna 2 from the whole top, the other modules black boxes
hierarchy -check -top hduc_top
proc -norom
flatten
setattr -set keep 1 w:u_ant2.u_engine.*.check_*
memory
opt_clean
submod -name engine_cut hduc_top/c:*u_ant2.*u_engine.*
hierarchy -top engine_cut

# clock gates as register enables
gate_enable
opt_clean
select -assert-none t:sg13g2_slgcp_1

# RAM writes compared, read words shared
expose w:*.check_*
expose -input w:*.read_word
opt_clean
