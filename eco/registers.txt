# Registers whose next state the ECO changes: both second report words hold check_ok in bit 48.
u_report_queue/second0_q[48]$_DFF_PP0_
u_report_queue/second1_q[48]$_DFF_PP0_
