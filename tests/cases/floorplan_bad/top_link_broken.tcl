# u_stripe1 scan_in[3] disconnected from u_stripe0 scan_out[3]
[[find_inst u_stripe1] findITerm {scan_in[3]}] disconnect
