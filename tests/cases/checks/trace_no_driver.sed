s/\.Q(scan_lockup_0_0_q)/.Q(scan_lockup_0_0_open)/
