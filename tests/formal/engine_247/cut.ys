# engine of antenna 1 from the whole top, the other modules black boxes
hierarchy -check -top hduc_top
proc -norom
flatten
setattr -set keep 1 w:u_ant1.u_engine.*.check_*
memory
opt_clean
submod -name engine_cut hduc_top/c:*u_ant1.*u_engine.*
hierarchy -top engine_cut

# clock gates as register enables
gate_enable
opt_clean
select -assert-none t:sg13g2_slgcp_1

# RAM writes compared, read words shared
expose w:*.check_*
expose -input w:*.read_word

# registers kept in each copy: the turn valid, mode and old mask pipelines and the old state RAM's port and output registers
select -set kept w:u_ant1.u_engine.pipe_valid w:u_ant1.u_engine.pipe_mode w:u_ant1.u_engine.pipe_old_masked w:u_ant1.u_engine.state_old_enable w:u_ant1.u_engine.state_old_write w:*u_state_old*u_macro*dout w:*u_state_old*u_macro*primed %u %u %u %u %u %u %ci1 c:* %i
select -assert-count 7 @kept

# every other register shared, with its next value compared
dffunmap -ce-only c:* @kept %d
expose -evert-dff c:* @kept %d
opt_clean
select -assert-count 7 t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$sdff %u %u %u %u %u
expose -dff w:u_ant1.u_engine.pipe_valid w:u_ant1.u_engine.pipe_mode w:u_ant1.u_engine.pipe_old_masked w:u_ant1.u_engine.state_old_write %u %u %u
opt_clean
