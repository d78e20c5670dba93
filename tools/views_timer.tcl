# Router timer settings for the timing views

# Time the inputs of a gate one at a time, as the sign-off timer does
# By default the router takes inputs that carry one signal as switching
# together, which cut early delays and made the hold arc of res_ready 85 ps
# longer than flat timing at ss_100C_1v60.
set_joint_inputs 0
