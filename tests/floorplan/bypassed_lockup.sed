/^ *- _026472_ /s/( scan_lockup_10_0 D )/( u_tap.ir_shift\\[1\\]$_DFFE_PP_ SI )/
/^ *- scan_lockup_q_10_0 /s/ ( u_tap\.ir_shift\\\[1\\\]\$_DFFE_PP_ SI )//
