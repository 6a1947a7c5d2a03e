/^# REPORT STREAM$/i set_input_transition 0.2 [get_ports fe_valid]
