# deliberate test bug: the test enable of index buffer 0's clock gate is tied low, so the flops behind it stop while the chains shift
/ \\u_intake\.g_buffer\[0\]\.u_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
