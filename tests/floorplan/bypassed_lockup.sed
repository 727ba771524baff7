/^ *- _015890_ /s/( scan_lockup_10_0 D )/( u_tap.dr_shift\\[31\\]$_DFFE_PP_ SI )/
/^ *- scan_lockup_q_10_0 /s/ ( u_tap\.dr_shift\\\[31\\\]\$_DFFE_PP_ SI )//
