# turn each black box pin into a port named after the instance and pin
expose -evert t:hduc_*

# bring out antenna 0's pushes and the terms of chain 3's full check
expose w:u_ant0.u_ingress.push w:u_ant0.u_ingress.flush
expose w:u_ant0.u_ingress.g_ctrl?3?.arrive w:u_ant0.u_ingress.g_ctrl?3?.chain_count

# cut antenna 0's discard counts to values that both copies share
expose -input w:u_ant0.u_ingress.g_ctrl?*?.chain_discard
opt_clean
