# BUFFER SPLITTING A LOAD
# Two of the five loads of the sequencer's a21oi output (setup +3.22, hold +0.45).
gate buf split_load A=u_seq/_0813_ -> X=metal_split_load
move u_seq/_0813_ -> metal_split_load: u_seq/gain8380/A u_seq/gain8381/A

# CLONED GATE
# A copy of u_seq/_1373_ (nor2b, setup +3.21, hold +0.30) takes two of its four loads.
gate nor2b clone_gate A=u_seq/_0945_ B_N=u_seq/_0946_ -> Y=metal_clone_gate
move u_seq/_0947_ -> metal_clone_gate: u_seq/_1988_/A1 u_seq/_1485_/A2

# CLONED REGISTER
# gap[0] (D setup +4.27, hold +0.28, Q setup +5.04, hold +0.21) is copied with
# its clock leaf, reset net and chain place, and the copy takes two of its three
# functional loads.
register clone_register copies u_seq/gap\[0\]$_DFFE_PN0P_ D=u_seq/_0043_ -> Q=metal_clone_register
move u_seq/gap\[0\] -> metal_clone_register: u_seq/_1724_/A u_seq/_1196_/B

# DELAY CELL ON A HOLD PATH
# proj_idle's D input (setup +3.35, hold +0.42) behind a hold delay cell.
gate dlygate hold_delay A=u_seq/_0041_ -> X=metal_hold_delay
move u_seq/_0041_ -> metal_hold_delay: u_seq/proj_idle$_DFF_PN1_/D
