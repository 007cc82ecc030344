# registers that the equivalence check found different, whose cones the simulation judged unchanged
u_regs.response_outcome\[1\]$_DFFE_PP_
u_regs.channel_write\[0\]$_DFF_PP0_
u_regs.channel_write\[1\]$_DFF_PP0_
u_regs.channel_write\[2\]$_DFF_PP0_
u_regs.channel_write\[3\]$_DFF_PP0_
