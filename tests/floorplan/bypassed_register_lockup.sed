/^ *- _004826_ /s/( scan_lockup_8_0 D )/( u_lanes.g_lane\\[0\\].u_lane.part_cs_high\\[9\\]$_DFF_P_ SI )/
/^ *- scan_lockup_q_8_0 /s/ ( u_lanes\.g_lane\\\[0\\\]\.u_lane\.part_cs_high\\\[9\\\]\$_DFF_P_ SI )//
