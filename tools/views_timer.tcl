# the layout tool times the inputs of one gate as switching together by default, which puts an
# output arc fed from bits of one counter up to 230 ps early; sign-off's timer does not
set_joint_inputs 0
