s/^ sg13g2_dllrq_1 scan_lockup_0_0 / sg13g2_dllrq_9 scan_lockup_0_0 /
