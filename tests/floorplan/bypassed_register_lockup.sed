/^ *- _020209_ /s/( scan_lockup_8_0 D )/( u_lanes.g_lane\\[0\\].u_lane.u_divider.g_step\\[4\\].g_rest.rest\\[13\\]$_DFF_P_ SI )/
/^ *- scan_lockup_q_8_0 /s/ ( u_lanes\.g_lane\\\[0\\\]\.u_lane\.u_divider\.g_step\\\[4\\\]\.g_rest\.rest\\\[13\\\]\$_DFF_P_ SI )//
