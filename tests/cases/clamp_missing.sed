/u_clamp_in_credit\.g_bit\[0\]\.u_and /,/;/{
s/AND2x2_ASAP7_75t_[RL] /BUFx2_ASAP7_75t_R /
/\.B(/d
}
