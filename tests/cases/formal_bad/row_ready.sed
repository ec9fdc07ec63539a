# stripe_config.sv: a commit takes kernels 1 to 3 and 5
s/kernel_ok = kernel_next == 3'd3 ||/kernel_ok = (kernel_next != 3'd0 \&\& kernel_next <= 3'd3) ||/
