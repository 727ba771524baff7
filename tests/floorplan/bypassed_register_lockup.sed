/^ *- _004954_ /s/( scan_lockup_8_0 D )/( u_lanes.g_lane\\[0\\].u_lane.u_divider.g_step\\[2\\].side\\[18\\]$_DFF_P_ SI )/
/^ *- scan_lockup_q_8_0 /s/ ( u_lanes\.g_lane\\\[0\\\]\.u_lane\.u_divider\.g_step\\\[2\\\]\.side\\\[18\\\]\$_DFF_P_ SI )//
