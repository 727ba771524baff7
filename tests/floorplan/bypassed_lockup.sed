/^ *- _026645_ /s/( scan_lockup_9_1 D )/( u_tap.dr_shift\\[2\\]$_DFFE_PP_ SI )/
/^ *- scan_lockup_q_9_1 /s/ ( u_tap\.dr_shift\\\[2\\\]\$_DFFE_PP_ SI )//
