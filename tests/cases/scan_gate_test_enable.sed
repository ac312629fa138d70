# Invert the test enable of port 1's TX FIS dword gate, as mutant 14 of the sign-off draw did.
/^ *sg13g2_slgcp_1 \\u_port1\.u_transport\.u_tx_fis_dwords_gate\.u_cell /,/;/s/\.SCE(\([^)]*\))/.SCE(~\1)/
