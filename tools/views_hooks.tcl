# The sign-off's timer takes each input of a gate alone, also where two of
# them carry one signal, while laypnr by default times such inputs as
# switching together (6.8 ps more on an AO32x1 arc of apb_paddr[7] at SS).
# The models are written the sign-off's way, so that their arcs repeat the
# flat timing.
set_joint_inputs 0
