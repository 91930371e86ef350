# gate inputs that carry one signal are timed one by one, as sign-off times them
set_joint_inputs 0
